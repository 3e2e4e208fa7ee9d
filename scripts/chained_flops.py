#!/usr/bin/env python3
"""Count the flops a scan shift must pass: scan flops, and plain flops clocked outside the reset synchronizers."""
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: chained_flops.py NETLIST")
netlist = open(sys.argv[1]).read()

# A plain spare whose clock still sits on its cluster's tie net is unused and
# needs no chain; one that a metal ECO clocked must be in a chain.
count = 0
for match in re.finditer(r"^\s*(SDFHx\d+|DFFHQNx\d+)_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", netlist, re.M | re.S):
    kind, name, pins = match.groups()
    if kind.startswith("SDFH"):
        count += 1
        continue
    clock = re.search(r"\.CLK\(([^()]*)\)", pins)
    if name.lstrip("\\").startswith("u_rst_"):
        continue
    if clock is None or re.fullmatch(r"\s*spare_c\d+_low\s*", clock.group(1)):
        continue
    count += 1
if count == 0:
    sys.exit(f"chained_flops.py: {sys.argv[1]} holds no scan flop")
print(count)
