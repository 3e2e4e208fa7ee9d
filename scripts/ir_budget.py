#!/usr/bin/env python3
"""Static drop along the supply path, by part of the grid, from sign-off's ir tables.

usage: ir_budget.py IR_FOLDER DEF MACRO_LEF [MACRO_LEF ...] -- NET [NET ...]

IR_FOLDER holds NET.current.csv, NET.voltage.csv and NET.tcl of one sign-off run,
DEF is the layout that run read, and the LEFs give the memories' sizes.

Each segment's drop is its current times its resistance, which comes from its
length and its wire's width in the DEF, or from its via's cut count, with the
layer figures that the ir check used. The drop from M9 to a node is then the
shortest path over these drops: along the current the drop only grows and no
other path can be shorter, so that path is the one the current takes. The
path is reported by part for the worst M4 pin node of the count memory and of
the banks, and for the worst standard-cell pin.

The voltage table gives a standard cell's drop at its own pin, and the path
must agree with it within 10%. It gives one figure for each memory, which is
not its worst node's, so that figure is printed beside the path but not
compared.
"""

import collections
import csv
import heapq
import re
import sys

PARTS = [
    ("M9 and V8", {"M9", "V8"}),
    ("M8", {"M8"}),
    ("V7", {"V7"}),
    ("M7 stitches", {"M7"}),
    ("V6", {"V6"}),
    ("M6 straps", {"M6"}),
    ("V5", {"V5"}),
    ("M5 straps", {"M5"}),
    ("M2 to M5 via stacks", {"V2", "V3", "V4", "M3", "M4stack"}),
    ("M1 and M2 rails", {"M1", "M2", "V1"}),
    ("macro M4 pins and their vias", {"M4pin", "V4pin"}),
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CUT_OF = {(LAYERS[i], LAYERS[i + 1]): "V%d" % (i + 1) for i in range(len(LAYERS) - 1)}
TOLERANCE = 0.10
MACRO_PIN_WIDTH = 0.096
VIA_REACH = 1.7
FOLLOWPIN_CUTS = 1
RAIL_REACH = 0.5


def read_ohms(path):
    text = open(path).read()
    found = re.search(r'set ::so::ohms \[list ([^\]]*)\]', text)
    if not found:
        sys.exit("ir_budget: no layer resistances in %s" % path)
    items = re.findall(r'"([^"]*)"', found.group(1))
    return {items[i]: float(items[i + 1]) for i in range(0, len(items), 2)}


def read_def(path, net):
    """Stripes by layer, via cut counts by (layer pair, x, y), macro names, units."""
    cuts_of_via = {}
    stripes = collections.defaultdict(list)
    vias = {}
    macros = {}
    units = 1000.0
    section = None
    current_net = None
    via_name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS":
                if words[0] == "-":
                    via_name = words[1]
                    cuts_of_via[via_name] = 0
                if "ROWCOL" in words:
                    index = words.index("ROWCOL")
                    cuts_of_via[via_name] = int(words[index + 1]) * int(words[index + 2])
                cuts_of_via[via_name] += sum(1 for i, w in enumerate(words[:-1])
                                             if w == "RECT" and words[i + 1].startswith("V"))
            elif section == "COMPONENTS":
                if words[0] == "-" and words[2].startswith("fake"):
                    macros[words[1].replace("\\", "")] = words[2]
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    current_net = words[1]
                    continue
                if current_net != net:
                    continue
                if words[0] in ("+", "NEW") and ("ROUTED" in words or words[0] == "NEW"):
                    start = words.index("ROUTED") + 1 if "ROUTED" in words else 1
                    layer = words[start]
                    width = float(words[start + 1]) / units
                    points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
                    coords = []
                    for x, y in points:
                        px = coords[-1][0] if x == "*" else float(x) / units
                        py = coords[-1][1] if y == "*" else float(y) / units
                        coords.append((px, py))
                    tail = line.rstrip().rstrip(";").split()[-1]
                    if len(coords) == 1 and tail in cuts_of_via:
                        vias[(layer, round(coords[0][0], 3), round(coords[0][1], 3))] = cuts_of_via[tail]
                    elif len(coords) == 2:
                        (x0, y0), (x1, y1) = coords
                        stripes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), width))
    return stripes, vias, macros


def stripe_width(stripes, layer, a, b):
    (ax, ay), (bx, by) = a[1:], b[1:]
    for x0, y0, x1, y1, width in stripes.get(layer, []):
        half = width / 2 + 1e-3
        if y0 == y1:
            if abs(ay - y0) <= half and abs(by - y0) <= half and x0 - half <= min(ax, bx) and max(ax, bx) <= x1 + half:
                return width
        elif abs(ax - x0) <= half and abs(bx - x0) <= half and y0 - half <= min(ay, by) and max(ay, by) <= y1 + half:
            return width
    return None


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_places(path, macros, units):
    places = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) > 8 and words[0] == "-" and words[1].replace("\\", "") in macros and "(" in words:
                index = words.index("(")
                places[words[1].replace("\\", "")] = (float(words[index + 1]) / units, float(words[index + 2]) / units,
                                                       words[index + 4])
    return places


class Grid:
    def __init__(self, folder, def_path, net, sizes):
        script = open("%s/%s.tcl" % (folder, net)).read()
        self.ohms = read_ohms("%s/%s.tcl" % (folder, net))
        self.volts = float(re.search(r'set ::so::volts "([^"]*)"', script).group(1))
        self.ground = net.upper().startswith("VSS")
        self.stripes, vias, self.macros = read_def(def_path, net)
        self.via_bins = collections.defaultdict(list)
        for (layer, x, y), cuts in vias.items():
            self.via_bins[(layer, int(x), int(y))].append((x, y, cuts))
        places = read_places(def_path, self.macros, 1000.0)
        self.boxes = {}
        for name, (x, y, orient) in places.items():
            width, height = sizes[self.macros[name]]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.boxes[name] = (x, y, x + width, y + height)

        # Every segment's drop, and the part of the path that it belongs to
        self.edges = collections.defaultdict(list)
        self.unresolved = collections.Counter()
        with open("%s/%s.current.csv" % (folder, net)) as handle:
            reader = csv.reader(handle)
            next(reader)
            for row in reader:
                a = (row[0], round(float(row[1]), 3), round(float(row[2]), 3))
                b = (row[3], round(float(row[4]), 3), round(float(row[5]), 3))
                ohm, part = self.resistance(a, b)
                if ohm is None:
                    self.unresolved[part] += 1
                    continue
                volts = float(row[6]) * ohm
                self.edges[a].append((volts, b, part))
                self.edges[b].append((volts, a, part))

    def via_cuts(self, layer, x, y):
        best = None
        for bx in (int(x) - 1, int(x), int(x) + 1):
            for by in (int(y) - 1, int(y), int(y) + 1):
                for vx, vy, cuts in self.via_bins.get((layer, bx, by), []):
                    distance = abs(vx - x) + abs(vy - y)
                    if distance <= VIA_REACH and (best is None or distance < best[0]):
                        best = (distance, cuts)
        return None if best is None else best[1]

    def resistance(self, a, b):
        if a[0] != b[0]:
            low, high = sorted([a, b], key=lambda n: LAYERS.index(n[0]))
            cut = CUT_OF[(low[0], high[0])]
            cuts = self.via_cuts(low[0], low[1], low[2]) or self.via_cuts(low[0], high[1], high[2])
            if cuts is None and cut == "V1":
                cuts = FOLLOWPIN_CUTS
            if cut == "V4" and self.in_macro(low):
                cut_part = "V4pin"
            else:
                cut_part = cut
            return (None if cuts is None else self.ohms[cut] / cuts), cut_part
        layer = a[0]
        length = abs(a[1] - b[1]) + abs(a[2] - b[2])
        width = stripe_width(self.stripes, layer, a, b)
        part = layer
        if layer == "M4":
            if self.in_macro(a):
                part = "M4pin"
                width = width or MACRO_PIN_WIDTH
            else:
                part = "M4stack"
        if width is None:
            return None, part
        return self.ohms[layer] * length / width, part

    def in_macro(self, node):
        return any(box[0] <= node[1] <= box[2] and box[1] <= node[2] <= box[3] for box in self.boxes.values())

    def drops(self):
        """Shortest drop from the M9 source to every node, and the segment it came through.

        Along the current the drop only grows, and no other path can be shorter,
        so the shortest path from the source is the current's own path."""
        best = {}
        came = {}
        heap = []
        for node in self.edges:
            if node[0] == "M9":
                best[node] = 0.0
                heap.append((0.0, node))
        heapq.heapify(heap)
        while heap:
            drop, node = heapq.heappop(heap)
            if drop > best.get(node, 1e9):
                continue
            for volts, there, part in self.edges[node]:
                if drop + volts < best.get(there, 1e9):
                    best[there] = drop + volts
                    came[there] = (node, volts, part)
                    heapq.heappush(heap, (drop + volts, there))
        return best, came


def main():
    if "--" not in sys.argv or len(sys.argv) < 6:
        sys.exit(__doc__)
    split = sys.argv.index("--")
    folder, def_path = sys.argv[1], sys.argv[2]
    sizes = read_sizes(sys.argv[3:split])
    nets = sys.argv[split + 1:]
    failed = False
    kinds = ["count memory", "bank", "standard cell"]
    for net in nets:
        grid = Grid(folder, def_path, net, sizes)
        best, came = grid.drops()

        # Worst node of each kind, and its drop in the voltage table
        table = {}
        worst = {}
        with open("%s/%s.voltage.csv" % (folder, net)) as handle:
            for row in csv.DictReader(handle):
                volt = float(row["Voltage"])
                drop = (volt if grid.ground else grid.volts - volt) * 1e3
                instance = row["Instance"].replace("\\", "")
                if instance in grid.macros:
                    table[instance] = drop
                    continue
                node = (row["Layer"], round(float(row["X location"]), 3), round(float(row["Y location"]), 3))
                if "standard cell" not in worst or drop > worst["standard cell"][2]:
                    worst["standard cell"] = (node, instance, drop)

        # A pin that is not a node of the solver's mesh takes the nearest
        # node on its rail.
        if "standard cell" in worst and worst["standard cell"][0] not in came:
            node, instance, drop = worst["standard cell"]
            rail = [other for other in came if other[0] == node[0] and abs(other[2] - node[2]) < 1e-3]
            if rail:
                nearest = min(rail, key=lambda other: abs(other[1] - node[1]))
                if abs(nearest[1] - node[1]) <= RAIL_REACH:
                    worst["standard cell"] = (nearest, instance, drop)
        for instance, box in grid.boxes.items():
            kind = "count memory" if grid.macros[instance].startswith("fakeregfile") else "bank"
            for node in came:
                if node[0] == "M4" and box[0] <= node[1] <= box[2] and box[1] <= node[2] <= box[3]:
                    if kind not in worst or best[node] * 1e3 > worst[kind][3]:
                        worst[kind] = (node, instance, table.get(instance, 0.0), best[node] * 1e3)

        results = {}
        for kind in kinds:
            if kind not in worst:
                print("ir_budget: no %s node on %s" % (kind, net))
                failed = True
                continue
            node, instance, measured = worst[kind][:3]
            parts = collections.Counter()
            here = node
            while here in came:
                here, volts, part = came[here]
                parts[part] += volts * 1e3
            results[kind] = (parts, sum(parts.values()), measured, instance, node)

        print("%s: drop along the path, mV" % net)
        print("%-30s" % "part" + "".join("%16s" % k for k in kinds))
        for name, members in PARTS:
            print("%-30s" % name + "".join("%16.2f" % sum(results[k][0][m] for m in members) if k in results else "%16s" % "-"
                                           for k in kinds))
        print("%-30s" % "sum of the path" + "".join("%16.2f" % results[k][1] if k in results else "%16s" % "-" for k in kinds))
        print("%-30s" % "drop in the voltage table" + "".join("%16.2f" % results[k][2] if k in results else "%16s" % "-"
                                                              for k in kinds))
        for kind in kinds:
            if kind in results:
                parts, total, measured, instance, node = results[kind]
                print("  %s: %s, node %s %.3f %.3f" % (kind, instance, *node))
                if kind == "standard cell" and abs(total - measured) > TOLERANCE * measured:
                    print("ir_budget: the %s path sums to %.2f mV against %.2f mV in the table" % (kind, total, measured))
                    failed = True
        if grid.unresolved:
            print("ir_budget: segments of unknown resistance: %s" % dict(grid.unresolved))
            failed = True
        print()
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
