#!/usr/bin/env python3
"""Distance of the pass signature's crc32 over the 64 bits of a record.

usage: crc_distance.py [--poly HEX] [--cancel BITS] [--top-bit BITS]
"""

import argparse
import random
import sys
import time
import zlib

import numpy as np

RECORD_BITS = 64
IEEE_POLY = 0x04C11DB7

# Patterns of the interface specification, as atom_data bit numbers
CANCEL_BITS = [0, 15, 17, 20, 23, 26, 28, 46, 50, 53]
TOP_BIT_BITS = [5, 19, 20, 24, 27, 36, 54, 55]

# Table of the interface specification
KNOWN_VALUES = [(0x0000000000000000, 0x6522DF69), (0x0123456789ABCDEF, 0x443BE247)]


def reflect32(value):
    return int(f'{value:032b}'[::-1], 2)


def crc32(record, poly):
    # Reflected CRC-32 over the record's eight bytes, atom_data[7:0] first, so bit i of the
    # record is the i-th bit into the register.
    feedback = reflect32(poly)
    crc = 0xFFFFFFFF
    for i in range(RECORD_BITS):
        if (crc ^ (record >> i)) & 1:
            crc = (crc >> 1) ^ feedback
        else:
            crc >>= 1
    return crc ^ 0xFFFFFFFF


def pattern(bits):
    return sum(1 << b for b in bits)


def syndromes(poly):
    # crc32(r ^ e) ^ crc32(r) does not depend on r, so a change is seen exactly when the XOR of
    # its bits' syndromes is not 0.
    base = crc32(0, poly)
    return np.array([crc32(1 << i, poly) ^ base for i in range(RECORD_BITS)], dtype=np.uint32)


def next_weight(values, highest, single):
    # Patterns of one more bit, each new bit above the highest bit of the pattern it extends.
    parts = []
    tops = []
    for bit in range(RECORD_BITS):
        below = highest < bit
        parts.append(values[below] ^ single[bit])
        tops.append(np.full(int(below.sum()), bit, dtype=np.uint8))
    return np.concatenate(parts), np.concatenate(tops)


def parse_bits(text):
    bits = sorted({int(b) for b in text.split(',')})
    if not bits or bits[0] < 0 or bits[-1] >= RECORD_BITS:
        raise argparse.ArgumentTypeError(f'bits must lie in 0..{RECORD_BITS - 1}: {text}')
    return bits


def main():
    parser = argparse.ArgumentParser(description='crc32 distance over 64 record bits')
    parser.add_argument('--poly', type=lambda text: int(text, 16), default=IEEE_POLY,
                        help='generator polynomial, normal form without x^32 (default 04C11DB7)')
    parser.add_argument('--cancel', type=parse_bits, default=CANCEL_BITS,
                        help='bits that must leave crc32 unchanged')
    parser.add_argument('--top-bit', type=parse_bits, default=TOP_BIT_BITS,
                        help='bits that must change crc32 in bit 31 alone')
    args = parser.parse_args()
    start = time.time()
    failures = []

    def check(ok, text):
        print(('PASS ' if ok else 'FAIL ') + text)
        if not ok:
            failures.append(text)

    print(f'polynomial 0x{args.poly:08X}')

    # The bitwise model against zlib and the specification's table
    if args.poly == IEEE_POLY:
        mismatched = [r for r in range(0, 1 << 64, (1 << 64) // 997) if crc32(r, args.poly) != zlib.crc32(r.to_bytes(8, 'little'))]
        check(not mismatched, f'bitwise crc32 equals zlib on 998 records ({len(mismatched)} differ)')
    for record, value in KNOWN_VALUES:
        got = crc32(record, args.poly)
        check(got == value, f'crc32(0x{record:016X}) = 0x{got:08X}, table 0x{value:08X}')

    single = syndromes(args.poly)

    # Weights 1 to 4: every pattern's syndrome is non-zero and no two are equal, which leaves
    # no unseen change of 1 to 8 bits.
    values = single.copy()
    highest = np.arange(RECORD_BITS, dtype=np.uint8)
    low_weights = [values]
    for weight in range(2, 5):
        values, highest = next_weight(values, highest, single)
        low_weights.append(values)
    low = np.concatenate(low_weights)
    counts = [len(v) for v in low_weights]
    zero = int((low == 0).sum())
    distinct = len(np.unique(low))
    check(zero == 0 and distinct == len(low),
          f'weights 1 to 4: {len(low)} patterns {counts}, {zero} with syndrome 0, {len(low) - distinct} repeated syndromes')

    # Weight 5 against weights 0 to 4 covers every change of 9 bits.
    values, highest = next_weight(values, highest, single)
    zero = int((values == 0).sum())
    clashes = int(np.isin(values, low, assume_unique=False).sum())
    check(zero == 0 and clashes == 0,
          f'weight 5: {len(values)} patterns, {zero} with syndrome 0, {clashes} equal to a pattern of weight 1 to 4')

    # Two weight-5 patterns with one syndrome make an unseen change of 10 bits, and each such
    # change splits into 126 of these pairs.
    _, repeats = np.unique(values, return_counts=True)
    pairs = int((repeats * (repeats - 1) // 2).sum())
    if not failures:
        print(f'note: {pairs} pairs of weight-5 patterns share a syndrome, so {pairs // 126} changes of 10 bits go unseen')

    # The specification's patterns
    cancel = pattern(args.cancel)
    change = crc32(cancel, args.poly) ^ crc32(0, args.poly)
    check(len(args.cancel) == 10 and change == 0,
          f'pattern of {len(args.cancel)} bits {args.cancel} changes crc32 by 0x{change:08X}, expected 10 bits and 0')
    top = pattern(args.top_bit)
    change = crc32(top, args.poly) ^ crc32(0, args.poly)
    check(len(args.top_bit) == 8 and change == 0x80000000,
          f'pattern of {len(args.top_bit)} bits {args.top_bit} changes crc32 by 0x{change:08X}, expected 8 bits and 0x80000000')

    # The changes are the same from any record.
    draw = random.Random(1)
    records = [draw.getrandbits(RECORD_BITS) for _ in range(64)]
    moved = [crc32(r ^ top, args.poly) ^ crc32(r, args.poly) for r in records]
    kept = [crc32(r ^ cancel, args.poly) ^ crc32(r, args.poly) for r in records]
    check(all(m == 0x80000000 for m in moved) and all(k == 0 for k in kept),
          'both patterns give the same change on 64 random records')

    print(f'{time.time() - start:.1f} s')
    if failures:
        print(f'CRC DISTANCE FAIL: {len(failures)} checks failed')
        return 1
    print('CRC DISTANCE PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
