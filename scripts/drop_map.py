#!/usr/bin/env python3
"""Static drop map of one supply net, as a small PNG, from sign-off's voltage table.

usage: drop_map.py NET.voltage.csv SUPPLY_VOLTS OUT.png [FULL_SCALE_MV]

Each pixel is a 1 um square of the die and shows the worst pin drop in it,
from dark blue (no drop) through green and yellow to red at the full scale
(7 mV by default, the block's 1% share at 0.7 V), and white above it. The net
is taken as a ground net when SUPPLY_VOLTS is 0.
"""

import csv
import struct
import sys
import zlib

PIXEL_UM = 1.0
SCALE = 2


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 90)), (0.35, (30, 160, 200)), (0.6, (60, 200, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    volts = float(sys.argv[2])
    full_scale = float(sys.argv[4]) if len(sys.argv) > 4 else 7.0
    worst = {}
    width_um = height_um = 0.0
    with open(sys.argv[1]) as handle:
        for row in csv.DictReader(handle):
            x, y = float(row["X location"]), float(row["Y location"])
            drop = (float(row["Voltage"]) if volts == 0 else volts - float(row["Voltage"])) * 1e3
            key = (int(x / PIXEL_UM), int(y / PIXEL_UM))
            worst[key] = max(worst.get(key, 0.0), drop)
            width_um, height_um = max(width_um, x), max(height_um, y)
    if not worst:
        sys.exit("drop_map: no pins in %s" % sys.argv[1])
    columns, rows = int(width_um / PIXEL_UM) + 1, int(height_um / PIXEL_UM) + 1
    image = []
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            rgb = colour(worst[(column, row)] / full_scale) if (column, row) in worst else (0, 0, 0)
            line.extend(rgb * SCALE)
        image.extend([line] * SCALE)
    write_png(sys.argv[3], columns * SCALE, rows * SCALE, image)
    print("drop_map: %s, worst %.2f mV, full scale %.1f mV" % (sys.argv[3], max(worst.values()), full_scale))


if __name__ == "__main__":
    main()
