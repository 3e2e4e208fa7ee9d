#!/usr/bin/env python3
"""Share of the M5, M6 and M7 signal tracks that the supply straps take, by region.

usage: grid_tracks.py DEF MACRO_LEF [MACRO_LEF ...]

A strap takes its own width and, on each side, the spacing that the kit's
spacing table asks beside a wire wider than 0.025 um (0.072 um on M5 to M7).
The regions are the logic (the core less the bank row and the count memory),
the bank row (from the west edge of bank 0 to the east edge of bank 7) and
the register file's fence.
"""

import re
import sys

LAYERS = ("M5", "M6", "M7")
SPACING = 0.072


def overlap(box, other):
    x0, y0 = max(box[0], other[0]), max(box[1], other[1])
    x1, y1 = min(box[2], other[2]), min(box[3], other[3])
    return max(0.0, x1 - x0) * max(0.0, y1 - y0)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    sizes = {}
    for path in sys.argv[2:]:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))

    units = 1000.0
    rows = []
    macros = []
    fence = None
    shapes = {layer: [] for layer in LAYERS}
    section = None
    with open(sys.argv[1]) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                rows.append((x / units, y / units, (x + count * step) / units))
            elif words[0] in ("REGIONS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "REGIONS" and words[0] == "-" and words[1] == "srf_region":
                numbers = [float(n) / units for n in re.findall(r"-?\d+", " ".join(words[2:]))]
                fence = tuple(numbers[:4])
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in sizes:
                index = words.index("(")
                x, y = float(words[index + 1]) / units, float(words[index + 2]) / units
                width, height = sizes[words[2]]
                if words[index + 4] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((words[2], (x, y, x + width, y + height)))
            elif section == "SPECIALNETS" and ("ROUTED" in words or words[0] == "NEW"):
                start = words.index("ROUTED") + 1 if "ROUTED" in words else 1
                layer = words[start]
                if layer not in LAYERS:
                    continue
                points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
                if len(points) != 2 or "*" in points[0] + points[1]:
                    continue
                half = float(words[start + 1]) / units / 2 + SPACING
                (x0, y0), (x1, y1) = [(float(x) / units, float(y) / units) for x, y in points]
                x0, x1 = sorted((x0, x1))
                y0, y1 = sorted((y0, y1))
                if y0 == y1:
                    shapes[layer].append((x0, y0 - half, x1, y0 + half))
                else:
                    shapes[layer].append((x0 - half, y0, x0 + half, y1))

    if not rows or fence is None or not macros:
        sys.exit("grid_tracks: the DEF lacks rows, the register file fence or the memories")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    banks = [box for name, box in macros if not name.startswith("fakeregfile")]
    count = [box for name, box in macros if name.startswith("fakeregfile")][0]
    bank_row = (min(b[0] for b in banks), min(b[1] for b in banks), max(b[2] for b in banks), max(b[3] for b in banks))

    print("%-8s %10s %10s %22s" % ("layer", "logic", "bank row", "register-file region"))
    for layer in LAYERS:
        taken = {}
        for name, region in (("core", core), ("bank row", bank_row), ("count", count), ("fence", fence)):
            taken[name] = sum(overlap(shape, region) for shape in shapes[layer])
        logic_area = area(core) - area(bank_row) - area(count)
        logic = (taken["core"] - taken["bank row"] - taken["count"]) / logic_area
        print("%-8s %9.1f%% %9.1f%% %21.1f%%" % (layer, 100 * logic, 100 * taken["bank row"] / area(bank_row),
                                                100 * taken["fence"] / area(fence)))


if __name__ == "__main__":
    main()
