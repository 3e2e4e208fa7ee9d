#!/usr/bin/env python3
"""Picture of an ECO layout with the new cells and the spare cells marked, as a small PNG.

usage: eco_map.py FINAL.def ECO_CHANGES.txt OUT.png

Each pixel is a 0.5 um square of the die. Memories are grey, cells of the
start layout dim, cells that the ECO added red, and spare cells cyan. Fill and
taps are left out. A metal ECO's metal_changes.txt names the spares it used,
drawn red, and the nets it routed again, drawn yellow.
"""

import re
import sys

from drop_map import write_png

PIXEL_UM = 0.5
MACROS = {"fakeram_256x64": (16.72, 42.0), "fakeregfile_128x64": (8.36, 33.6)}
START = (70, 70, 80)
ADDED = (235, 50, 40)
SPARE = (40, 220, 230)
WIRE = (250, 220, 30)
MACRO = (150, 150, 150)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    added = set()
    rerouted = set()
    with open(sys.argv[2]) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] in ("added", "spare"):
                added.add(fields[1].replace("\\", ""))
            elif fields and fields[0] == "net":
                rerouted.add(fields[1].replace("\\", ""))
    wires = []
    units = 1000.0
    die = None
    cells = []
    in_components = False
    in_nets = False
    net = None
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if in_nets and rerouted:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1).replace("\\", "")
                if net in rerouted:
                    points = []
                    for x, y in re.findall(r"\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)", line):
                        last = points[-1] if points else (None, None)
                        points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
                    wires.extend(zip(points, points[1:]))
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                if not rerouted:
                    break
            if in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    if die is None:
        sys.exit("eco_map: no DIEAREA in %s" % sys.argv[1])
    columns = int((die[2] - die[0]) / PIXEL_UM) + 1
    rows = int((die[3] - die[1]) / PIXEL_UM) + 1
    image = [[(0, 0, 0)] * columns for _ in range(rows)]

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 / PIXEL_UM)), min(rows, int(y1 / PIXEL_UM) + 1)):
            for column in range(max(0, int(x0 / PIXEL_UM)), min(columns, int(x1 / PIXEL_UM) + 1)):
                image[row][column] = colour

    counts = {"added": 0, "spare": 0}
    marked = []
    for name, master, x, y, orient in cells:
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if master in MACROS:
            width, height = MACROS[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            paint(x, y, x + width, y + height, MACRO)
        elif name in added:
            marked.append((x, y, ADDED))
            counts["added"] += 1
        elif name.startswith("spare_"):
            marked.append((x, y, SPARE))
            counts["spare"] += 1
        else:
            paint(x, y, x + 0.4, y + 0.27, START)
    for (x0, y0), (x1, y1) in wires:
        paint(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), WIRE)
    if rerouted and not wires:
        sys.exit("eco_map: no wiring of the rerouted nets in %s" % sys.argv[1])
    for x, y, colour in marked:
        if colour == SPARE:
            paint(x - 0.5, y - 0.5, x + 1.0, y + 0.8, colour)
    for x, y, colour in marked:
        if colour == ADDED:
            paint(x - 0.5, y - 0.5, x + 1.0, y + 0.8, colour)
    write_png(sys.argv[3], columns, rows, [[channel for pixel in row for channel in pixel] for row in reversed(image)])
    print("eco_map: %s, %d added or used cells, %d other spare cells, %d wire segments"
          % (sys.argv[3], counts["added"], counts["spare"], len(wires)))


if __name__ == "__main__":
    main()
