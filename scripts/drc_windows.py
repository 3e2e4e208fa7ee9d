"""Windows drawn by sign-off's DRC runs, read back from their marker databases.

    python3 scripts/drc_windows.py DEF RUN_FOLDER... > runs/NN_drc_windows.txt
    python3 scripts/drc_windows.py --eco ECO_CHANGES.txt DEF RUN_FOLDER...
    python3 scripts/drc_windows.py --wires METAL_CHANGES.txt --start START.def DEF RUN_FOLDER...

With --eco, the cells that an ECO added (its eco_changes.txt) and the spare
cells are also counted by window, to tell how much of the change was drawn.
With --wires, the windows that hold a wire of a net that a metal ECO routed
again (the net lines of its metal_changes.txt) are listed, drawn or not, and
the script fails while any of them is undrawn. The router may also move the
wires of a net next to a changed one, so --start also counts the lines of
every other net whose wiring differs from the start's.

Each window's markers lie inside it, so the median marker gives its column and
row on the die's 10 um grid. The logic cells of the DEF (fill and taps aside)
are counted by window to tell how much of the logic the draws have seen.
"""
import collections
import glob
import json
import math
import re
import statistics
import sys

WINDOW_UM = 10.0

def die_size(def_path):
    for line in open(def_path):
        match = re.match(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
        if match:
            x0, y0, x1, y1 = map(int, match.groups())
            return (x1 - x0) / 1000.0, (y1 - y0) / 1000.0
    sys.exit('no DIEAREA in ' + def_path)

def cells_by_window(def_path, pitch_x, pitch_y, columns, rows, names=None):
    counts = collections.Counter()
    inside = False
    for line in open(def_path):
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        match = inside and re.match(r'\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
        if not match or match.group(2).startswith(('FILLER', 'TAPCELL', 'DECAP')):
            continue
        if names is not None and match.group(1).replace('\\', '') not in names:
            continue
        x, y = int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0
        counts[(min(int(x / pitch_x), columns - 1), min(int(y / pitch_y), rows - 1))] += 1
    return counts

def wire_windows(def_path, net_names, pitch_x, pitch_y, columns, rows, moved):
    """Windows crossed by the routed wires of the named nets, from the DEF's NETS section. Of a net in
    'moved' only the given lines count."""
    windows = collections.defaultdict(set)
    inside = False
    net = None
    found = set()
    for line in open(def_path):
        if line.startswith('NETS '):
            inside = True
            continue
        if line.startswith('END NETS'):
            break
        if not inside:
            continue
        match = re.match(r'\s*- (\S+)', line)
        if match:
            net = match.group(1).replace('\\', '')
        if net not in net_names:
            continue
        found.add(net)
        if net in moved and line.rstrip('\n') not in moved[net]:
            continue
        points = []
        for x, y in re.findall(r'\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)', line):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == '*' else int(x) / 1000.0, last[1] if y == '*' else int(y) / 1000.0))
        for index, point in enumerate(points):
            previous = points[index - 1] if index else point
            steps = max(1, int(max(abs(point[0] - previous[0]), abs(point[1] - previous[1])) / 1.0))
            for step in range(steps + 1):
                x = previous[0] + (point[0] - previous[0]) * step / steps
                y = previous[1] + (point[1] - previous[1]) * step / steps
                windows[(min(int(x / pitch_x), columns - 1), min(int(y / pitch_y), rows - 1))].add(net)
    missing = net_names - found
    if missing:
        sys.exit('no wiring in %s for %d changed nets, such as %s' % (def_path, len(missing), sorted(missing)[0]))
    return windows

def net_texts(def_path):
    """Each net's text in the DEF's NETS section, wiring included."""
    texts = {}
    inside = False
    net = None
    for line in open(def_path):
        if line.startswith('NETS '):
            inside = True
            continue
        if line.startswith('END NETS'):
            break
        if not inside:
            continue
        match = re.match(r'\s*- (\S+)', line)
        if match:
            net = match.group(1).replace('\\', '')
            texts[net] = []
        texts[net].append(line)
    return {name: ''.join(lines) for name, lines in texts.items()}

def main():
    arguments = sys.argv[1:]
    eco_names = None
    wire_nets = None
    moved = {}
    if arguments[:1] == ['--wires']:
        wire_nets = set()
        for line in open(arguments[1]):
            fields = line.split()
            if fields and fields[0] == 'net':
                wire_nets.add(fields[1].replace('\\', ''))
        if not wire_nets:
            sys.exit('no net line in ' + arguments[1])
        arguments = arguments[2:]
        listed = len(wire_nets)
        if arguments[:1] == ['--start']:
            start, final = net_texts(arguments[1]), net_texts(arguments[2])
            for name, text in final.items():
                if name not in wire_nets and start.get(name) != text:
                    old_lines = set(start.get(name, '').splitlines())
                    moved[name] = {line for line in text.splitlines() if line not in old_lines}
            wire_nets |= set(moved)
            arguments = arguments[2:]
        else:
            sys.exit('--wires needs --start START.def')
    if arguments[:1] == ['--eco']:
        eco_names = set()
        for line in open(arguments[1]):
            fields = line.split()
            if fields and fields[0] == 'added':
                eco_names.add(fields[1].replace('\\', ''))
        arguments = arguments[2:]
    def_path, runs = arguments[0], arguments[1:]
    width, height = die_size(def_path)
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    pitch_x, pitch_y = width / columns, height / rows
    cells = cells_by_window(def_path, pitch_x, pitch_y, columns, rows)
    if eco_names is not None:
        spares = set()
        for line in open(def_path):
            match = re.match(r'\s*- (spare_\S+) ', line)
            if match:
                spares.add(match.group(1))
        eco_cells = cells_by_window(def_path, pitch_x, pitch_y, columns, rows, eco_names)
        spare_cells = cells_by_window(def_path, pitch_x, pitch_y, columns, rows, spares)
    total_cells = sum(cells.values())
    print('# Generated by scripts/drc_windows.py from the DRC runs named below; do not edit.')
    print('# Windows are column,row on a %d x %d grid of %.3f x %.3f um, counted from the south-west corner.'
          % (columns, rows, pitch_x, pitch_y))
    seen = set()
    for run in runs:
        drawn = set()
        for path in glob.glob(run + '/drc/window*.lyrdb'):
            points = [(float(a), float(b)) for a, b in re.findall(r'\((-?[\d.]+),(-?[\d.]+)[;)]', open(path).read())]
            if not points:
                sys.exit('no marker in ' + path + ', so its window is unknown')
            x = statistics.median(p[0] for p in points)
            y = statistics.median(p[1] for p in points)
            drawn.add((min(int(x / pitch_x), columns - 1), min(int(y / pitch_y), rows - 1)))
        drc = json.load(open(run + '/report.json'))['checks']['drc']
        figures = drc['figures']
        failed = [item['name'] + ': ' + item['text'] for item in drc['items'] if item['status'] != 'pass']
        print('%s: %s, %d windows (%d not drawn before), %d markers beyond the stock classes, %d stock markers'
              % (run.rstrip('/').split('/')[-1], drc['status'], len(drawn), len(drawn - seen),
                 figures['drc_violations']['value'], figures['drc_stock_markers']['value']))
        for line in failed:
            print('  ' + line)
        seen |= drawn
        print('  ' + ' '.join('%d,%d' % window for window in sorted(drawn)))
    empty = {(i, j) for i in range(columns) for j in range(rows) if cells[(i, j)] == 0}
    seen_cells = sum(count for window, count in cells.items() if window in seen)
    print('union: %d of %d windows; %d of %d logic cells (%.1f%%) lie in drawn windows'
          % (len(seen), columns * rows, seen_cells, total_cells, 100.0 * seen_cells / total_cells))
    print('not drawn: %d windows, %d of them with no logic cell (over the memories or empty)'
          % (columns * rows - len(seen), len(empty - seen)))
    left = sorted(((cells[w], w) for w in set((i, j) for i in range(columns) for j in range(rows)) - seen - empty),
                  reverse=True)
    print('  with logic cells: ' + ' '.join('%d,%d (%d)' % (w[0], w[1], n) for n, w in left))
    if wire_nets is not None:
        windows = wire_windows(def_path, wire_nets, pitch_x, pitch_y, columns, rows, moved)
        missed = sorted(set(windows) - seen)
        print('windows with changed wires: %d of %d drawn (%d nets, %d of them changed beside the ECO\'s list); not drawn: %s'
              % (len(windows) - len(missed), len(windows), len(wire_nets), len(wire_nets) - listed,
                 ' '.join('%d,%d' % w for w in missed) or 'none'))
        print('  ' + ' '.join('%d,%d' % window for window in sorted(windows)))
        if missed:
            sys.exit('drc_windows.py: %d windows with changed wires were never drawn' % len(missed))
    if eco_names is not None:
        for label, counts in (('cells added by the ECO', eco_cells), ('spare cells', spare_cells)):
            total = sum(counts.values())
            drawn_count = sum(count for window, count in counts.items() if window in seen)
            missed = sorted(((n, w) for w, n in counts.items() if w not in seen and n), reverse=True)
            print('%s: %d of %d in drawn windows; %d windows with them, %d not drawn%s'
                  % (label, drawn_count, total, len([n for n in counts.values() if n]), len(missed),
                     (': ' + ' '.join('%d,%d (%d)' % (w[0], w[1], n) for n, w in missed)) if missed else ''))

main()
