#!/usr/bin/env python3
"""Count the flops a scan shift passes: scan flops, and plain spares that the chain table lists."""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: chained_flops.py NETLIST CHAIN_TABLE")
netlist = open(sys.argv[1]).read()
chained = {line.strip() for line in open(sys.argv[2]) if line.startswith("  ")}
if not chained:
    sys.exit(f"chained_flops.py: {sys.argv[2]} lists no flop")
count = 0
for match in re.finditer(r"^\s*(SDFHx\d+|DFFHQNx\d+)_ASAP7_75t_\w+\s+(\S+)", netlist, re.M):
    kind, name = match.groups()
    if kind.startswith("SDFH") or name.replace("\\", "") in chained:
        count += 1
if count == 0:
    sys.exit(f"chained_flops.py: {sys.argv[1]} holds no scan flop")
print(count)
