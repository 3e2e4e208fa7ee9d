#!/usr/bin/env python3
"""Tables of the buffer census that scripts/buffer_census.tcl writes for one final layout.

usage: buffer_census.py OUT [--signoff SIGNOFF_DIR] [--stage NAME=DEF ...] [--title TITLE]

OUT is the census folder (buffers.tsv, layout.txt, hold_endpoints.tsv,
hold_func.rpt). SIGNOFF_DIR is the part's sign-off folder, whose report.json
must name the census's DEF by its sha256 and whose power/instances.tsv gives
each cell's power at TT on the workload. Each --stage DEF, in flow order,
dates the hold buffers that it already holds. The tables go to stdout and to
OUT/census.rst.
"""

import argparse
import hashlib
import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

KINDS = ["hold", "setup", "electrical", "port", "clock", "spare", "netlist"]
KIND_NAMES = {
    "hold": "hold",
    "setup": "setup repair",
    "electrical": "slew, load and fanout repair",
    "port": "port",
    "clock": "clock tree",
    "spare": "spare (unused)",
    "netlist": "from synthesis",
}
PATH_KINDS = ["scan_link", "sram_input", "register_to_register", "port", "other"]
PATH_NAMES = {
    "scan_link": "scan links (SI pins, scan_out)",
    "sram_input": "SRAM inputs",
    "register_to_register": "register to register, no logic",
    "port": "ports",
    "other": "other, through logic",
}
FLOW_HOLD_MARGIN = 10.0
# On-chip variation of the constraints, on cells and nets alike
EARLY_DERATE = 0.95
LATE_DERATE = 1.05
MACRO_CELLS = ("fakeram", "fakeregfile")


def fail(message):
    print(f"FAIL buffer_census {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    return path


def read_tsv(path):
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]


def sha256(path):
    digest = hashlib.sha256()
    with open(need(path), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def quantile(values, share):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    index = share * (len(ordered) - 1)
    low = int(index)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (index - low)


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def figure(value, digits=0):
    return f"{value:,.{digits}f}"


# Hold report

POINT = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.*\S)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", re.M)


def read_paths(path):
    """Worst hold path to each end: clock arrivals, clock to Q, hold buffer delay."""
    with open(need(path)) as handle:
        text = handle.read()
    paths = {}
    for block in text.split("Startpoint: ")[1:]:
        endpoint = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        arrival, required = block.split("data arrival time", 1)
        path = {"hold_delay": 0.0, "hold_cells": [], "clock_to_q": None, "launch": 0.0, "capture": 0.0,
                "crpr": 0.0, "library_hold": 0.0}
        points = []
        for line in arrival.splitlines():
            match = POINT.match(line)
            if match:
                points.append((float(match.group(1)), match.group(4), match.group(5)))
            elif "clock network delay" in line:
                path["launch"] = float(LINE.match(line).group(1))
        for index, (delay, pin, _) in enumerate(points):
            instance = pin.rsplit("/", 1)[0]
            if index == 1 and points[0][1].endswith("/CLK"):
                path["clock_to_q"] = delay
            elif re.match(r"hold\d+$", instance):
                path["hold_delay"] += delay
                path["hold_cells"].append(instance)
        for line in required.splitlines():
            match = LINE.match(line)
            if not match:
                continue
            what = match.group(3)
            if what.startswith("clock network delay"):
                path["capture"] = float(match.group(1))
            elif what.startswith("clock reconvergence pessimism"):
                path["crpr"] = float(match.group(1))
            elif what.startswith(("library hold time", "output external delay")):
                path["library_hold"] = float(match.group(1))
        slack = SLACK.search(required)
        if not slack:
            fail(f"no slack for {endpoint} in {path}")
        path["slack"] = float(slack.group(1))
        # A register end is named by its instance, so the key is the last pin.
        paths[points[-1][1] if points else endpoint] = path
    return paths


def clock_terms(path):
    """Skew as timed, its part from the derates, and the skew without them.

    The launch clock is timed early and the capture clock late, and the
    pessimism that the common part of the two paths would add is given back.
    """
    launch = path["launch"]
    capture = path["capture"]
    timed = capture - launch + path["crpr"]
    nominal = capture / LATE_DERATE - launch / EARLY_DERATE
    return timed, timed - nominal, nominal


# Stages

def hold_names(def_path):
    names = set()
    inside = False
    with open(need(def_path)) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- hold"):
                names.add(line.split()[1])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out")
    parser.add_argument("--signoff")
    parser.add_argument("--stage", action="append", default=[])
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()
    out = arguments.out

    layout = {}
    with open(need(os.path.join(out, "layout.txt"))) as handle:
        for line in handle:
            key, value = line.rstrip("\n").split("\t", 1)
            layout[key] = value
    cell_area = float(layout["standard_cell_area_um2"])
    def_sha = sha256(layout["def_file"])
    buffers = read_tsv(os.path.join(out, "buffers.tsv"))
    if len(buffers) != int(layout["buffers_and_repair_inverters"]):
        fail("buffers.tsv does not hold every buffer that the census counted")
    endpoint_kind = {}
    shared_clock = {}
    with open(need(os.path.join(out, "hold_endpoints.tsv"))) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            endpoint_kind[fields[0]] = fields[1]
            shared_clock[fields[0]] = fields[2] if len(fields) > 2 else ""
    paths = read_paths(os.path.join(out, "hold_func.rpt"))
    missing = [name for name in endpoint_kind if name not in paths]
    if missing:
        fail(f"{len(missing)} hold ends without a path in hold_func.rpt ({', '.join(missing[:3])})")

    # Power from sign-off, checked against the census's layout
    power = None
    logic_power = None
    if arguments.signoff:
        with open(need(os.path.join(arguments.signoff, "report.json"))) as handle:
            report = json.load(handle)
        if def_sha not in report.get("inputs", {}).values():
            fail(f"{arguments.signoff} did not read the DEF with sha256 {def_sha[:8]}")
        power = {}
        for row in read_tsv(os.path.join(arguments.signoff, "power", "instances.tsv")):
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]))
        logic_power = sum(sum(entry[1:]) for entry in power.values() if not entry[0].startswith(MACRO_CELLS))
        figures = report.get("figures", {})
        if "logic_power_mw" in figures and abs(logic_power * 1e3 - figures["logic_power_mw"]) > 0.01:
            fail(f"power table sums to {logic_power * 1e3:.3f} mW of logic, report.json gives "
                 f"{figures['logic_power_mw']:.3f}")
        for buffer in buffers:
            entry = power.get(buffer["instance"])
            if entry is None or entry[0] != buffer["master"]:
                fail(f"{buffer['instance']} ({buffer['master']}) is not in sign-off's power table")

    stage_of = {}
    for stage in arguments.stage:
        name, _, def_path = stage.partition("=")
        for cell in hold_names(def_path):
            stage_of.setdefault(cell, name)

    text = []
    if arguments.title:
        text.append(arguments.title)
    text.append(f"Layout {layout['def']}, sha256 {def_sha}")
    text.append(f"Standard-cell area {figure(cell_area, 2)} um2"
                + (f", logic power {logic_power * 1e3:.2f} mW at TT on the workload" if power else ""))
    text.append(f"Scan links from a register {figure(int(layout['scan_links']))}, of which "
                f"{figure(int(layout['scan_links_on_one_clock_net']))} join two registers on one clock net")
    text.append("")

    # By kind
    by_kind = defaultdict(lambda: {"buffers": 0, "inverters": 0, "area": 0.0, "power": 0.0, "own": 0.0})
    for buffer in buffers:
        entry = by_kind[buffer["kind"]]
        entry["inverters" if buffer["inverter"] == "1" else "buffers"] += 1
        entry["area"] += float(buffer["area_um2"])
        if power:
            _, internal, switching, leakage = power[buffer["instance"]]
            entry["power"] += internal + switching + leakage
            entry["own"] += internal + leakage
    rows = []
    total = {"buffers": 0, "inverters": 0, "area": 0.0, "power": 0.0, "own": 0.0}
    for kind in KINDS:
        entry = by_kind.get(kind)
        if not entry:
            continue
        for key in total:
            total[key] += entry[key]
        rows.append([KIND_NAMES[kind], figure(entry["buffers"]), figure(entry["inverters"]),
                     figure(entry["area"], 1), f"{100 * entry['area'] / cell_area:.1f}"]
                    + ([f"{entry['power'] * 1e3:.2f}", f"{100 * entry['power'] / logic_power:.1f}",
                        f"{entry['own'] * 1e3:.2f}"] if power else []))
    rows.append(["total", figure(total["buffers"]), figure(total["inverters"]), figure(total["area"], 1),
                 f"{100 * total['area'] / cell_area:.1f}"]
                + ([f"{total['power'] * 1e3:.2f}", f"{100 * total['power'] / logic_power:.1f}",
                    f"{total['own'] * 1e3:.2f}"] if power else []))
    header = ["kind", "buffers", "inverters", "area (um2)", "% of cell area"]
    if power:
        header += ["power (mW)", "% of logic power", "internal and leakage (mW)"]
    text.append("Buffers by kind")
    text.append("")
    text.append(table(header, rows))

    # By unit
    units = defaultdict(Counter)
    for buffer in buffers:
        units[buffer["unit"]][buffer["kind"]] += 1
    kinds = [kind for kind in KINDS if kind in by_kind]
    rows = []
    for unit in sorted(units, key=lambda name: (-sum(units[name].values()), name)):
        counts = units[unit]
        rows.append([unit] + [figure(counts[kind]) for kind in kinds] + [figure(sum(counts.values()))])
    text.append("Buffers by unit (a cell without a unit in its name goes to the unit of its loads)")
    text.append("")
    text.append(table(["unit"] + [KIND_NAMES[kind] for kind in kinds] + ["total"], rows))

    # Hold buffers by path kind, and by stage
    holds = [buffer for buffer in buffers if buffer["kind"] == "hold"]
    stages = [stage.partition("=")[0] for stage in arguments.stage]
    by_path = defaultdict(lambda: {"count": 0, "area": 0.0, "power": 0.0, "stages": Counter()})
    for buffer in holds:
        entry = by_path[buffer["path_kind"]]
        entry["count"] += 1
        entry["area"] += float(buffer["area_um2"])
        if power:
            entry["power"] += sum(power[buffer["instance"]][1:])
        entry["stages"][stage_of.get(buffer["instance"], "later")] += 1
    ends = Counter(endpoint_kind.values())
    rows = []
    for kind in PATH_KINDS:
        entry = by_path.get(kind, {"count": 0, "area": 0.0, "power": 0.0, "stages": Counter()})
        rows.append([PATH_NAMES[kind], figure(entry["count"]), figure(ends[kind]), figure(entry["area"], 1)]
                    + ([f"{entry['power'] * 1e3:.2f}"] if power else [])
                    + ([figure(entry["stages"][stage]) for stage in stages + ["later"]] if stages else []))
    header = ["path kind", "hold buffers", "ends fed", "area (um2)"] + (["power (mW)"] if power else [])
    if stages:
        header += [f"from {stage}" for stage in stages] + ["after the last"]
    text.append("Hold buffers by path kind")
    text.append("")
    text.append(table(header, rows))

    # Hold paths at FF
    rows = []
    for kind in PATH_KINDS:
        chosen = [paths[name] for name, path_kind in endpoint_kind.items() if path_kind == kind]
        if not chosen:
            continue
        buffered = [path for path in chosen if path["hold_cells"]]
        terms = [clock_terms(path) for path in chosen]
        clock_to_q = [path["clock_to_q"] for path in chosen if path["clock_to_q"] is not None]
        without = [path["slack"] - path["hold_delay"] for path in buffered]
        rows.append([
            PATH_NAMES[kind], figure(len(chosen)), figure(len(buffered)),
            f"{statistics.median([term[0] for term in terms]):+.1f}",
            f"{quantile([term[0] for term in terms], 0.9):+.1f}",
            f"{statistics.median([term[2] for term in terms]):+.1f}",
            f"{statistics.median([term[1] for term in terms]):.1f}",
            f"{statistics.median(clock_to_q):.1f}" if clock_to_q else "",
            f"{statistics.median([path['library_hold'] for path in chosen]):.1f}",
            f"{statistics.median([path['hold_delay'] for path in buffered]):.1f}" if buffered else "",
            f"{statistics.median([path['slack'] for path in chosen]):.1f}",
            figure(sum(1 for value in without if value < 0)),
            figure(sum(1 for value in without if 0 <= value < FLOW_HOLD_MARGIN)),
            figure(sum(1 for value in without if value >= FLOW_HOLD_MARGIN)),
        ])
    text.append("Worst hold path at FF to each end fed by a hold buffer, functional mode (ps, medians"
                " unless stated)")
    text.append("")
    text.append(table(["path kind", "ends", "through a hold buffer", "skew as timed", "skew, 90th percentile",
                       "skew without derate", "derate part", "clock to Q", "library hold", "hold buffer delay",
                       "slack", "less the buffers: below 0", "0 to 10", "10 and over"], rows))

    # Hold buffers by what their end would read without them
    # Each buffer takes the lowest such slack over the ends whose worst path
    # runs through it.
    without_of = {}
    for path in paths.values():
        value = path["slack"] - path["hold_delay"]
        for cell in path["hold_cells"]:
            without_of[cell] = min(value, without_of.get(cell, value))
    rows = []
    for kind in PATH_KINDS:
        values = [without_of.get(buffer["instance"]) for buffer in holds if buffer["path_kind"] == kind]
        if not values:
            continue
        timed = [value for value in values if value is not None]
        rows.append([PATH_NAMES[kind], figure(sum(1 for value in timed if value < 0)),
                     figure(sum(1 for value in timed if 0 <= value < FLOW_HOLD_MARGIN)),
                     figure(sum(1 for value in timed if value >= FLOW_HOLD_MARGIN)),
                     figure(len(values) - len(timed))])
    text.append("Hold buffers by the slack that their end would read without its hold buffers (ps)")
    text.append("")
    text.append(table(["path kind", "below 0", "0 to 10", "10 and over", "on no worst path"], rows))

    # Scan links by clock branch
    rows = []
    for flag, name in (("1", "same clock net"), ("0", "different clock nets")):
        chosen = [paths[end] for end, kind in endpoint_kind.items() if kind == "scan_link" and shared_clock[end] == flag]
        if not chosen:
            continue
        terms = [clock_terms(path) for path in chosen]
        rows.append([name, figure(len(chosen)), f"{statistics.median([term[0] for term in terms]):+.1f}",
                     f"{statistics.median([-path['crpr'] for path in chosen]):.1f}",
                     f"{statistics.median([path['slack'] - path['hold_delay'] for path in chosen]):+.1f}",
                     figure(sum(1 for path in chosen if path["slack"] - path["hold_delay"] < 0))])
    if rows:
        text.append("Buffered scan links from a register, by whether launch and capture register share"
                    " their clock net (ps, medians)")
        text.append("")
        text.append(table(["launch and capture on", "ends", "skew as timed", "pessimism removed",
                           "slack less the buffers", "below 0 less the buffers"], rows))

    result = "\n".join(text)
    print(result)
    with open(os.path.join(out, "census.rst"), "w") as handle:
        handle.write(result)


if __name__ == "__main__":
    main()
