#!/usr/bin/env python3
"""Write the fan-in cones that a functional ECO copies into the layout.

The registers whose next state changed come from the equivalence check of
the two synthesized netlists (its report.json), and new registers and clock
gates from their names. Each cone is followed back to register outputs,
input ports and memory outputs, which the layout already has by name.

    eco_cones.py pad OLD.v NEW.v LIBERTY... --out PADDED.v
    eco_cones.py cones OLD.v NEW.v CHECK.json LIBERTY... --edits EDITS.txt --report REPORT.txt

The check pairs registers by name and cannot judge a register that rests on
one without a partner, so it reads the old netlist padded with a flop for
each new register, on the same clock, with its data tied low and its output
unused.
"""

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_base(name):
    return SUFFIX.sub("", name)


# Liberty

def read_liberty(paths):
    """Pin directions and output functions of each cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", rest.split("pin (")[0].split("pin(")[0])
                pins[pin.group(2)] = {
                    "bus": pin.group(1) == "bus",
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                }
            cells.setdefault(name, {"pins": pins, "ff": "ff (" in body or "ff(" in body,
                                    "clock_gate": "clock_gating_integrated_cell" in body})
    return cells


# Verilog netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\[|\]|\{|\}|\(|\)|,|;|\.|:|=")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.tokens = tokens_of(handle.read())
        self.position = 0
        self.ports = {}          # name -> (direction, msb, lsb)
        self.vectors = {}        # wire name -> (msb, lsb)
        self.instances = {}      # name -> (cell, {pin: [bits]})
        self.aliases = {}        # bit -> bit
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    @staticmethod
    def clean(name):
        return name[1:] if name.startswith("\\") else name

    def range_of(self):
        if self.peek() != "[":
            return None
        self.next()
        msb = int(self.next())
        self.next()
        lsb = int(self.next())
        self.next()
        return msb, lsb

    def bits_of_name(self, name, selection=None):
        if selection is not None:
            return [f"{name}[{selection}]"]
        span = self.ports.get(name, (None, None, None))[1:] if name in self.ports else self.vectors.get(name)
        if span and span[0] is not None:
            msb, lsb = span
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self):
        """Bits of a connection, most significant first."""
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                token = self.next()
                if token == "}":
                    return bits
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            base = token.split("'")[1][0]
            digits = token.split("'")[1][1:].replace("_", "")
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"const:{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        name = self.clean(token)
        if self.peek() == "[":
            self.next()
            first = int(self.next())
            if self.peek() == ":":
                self.next()
                second = int(self.next())
                self.next()
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.next()
            return self.bits_of_name(name, first)
        return self.bits_of_name(name)

    def parse(self):
        while self.position < len(self.tokens):
            token = self.next()
            if token == "module":
                while self.next() != ";":
                    pass
            elif token in ("input", "output", "inout"):
                span = self.range_of()
                while True:
                    name = self.clean(self.next())
                    self.ports[name] = (token, *(span or (None, None)))
                    if self.next() == ";":
                        break
            elif token == "wire":
                span = self.range_of()
                while True:
                    name = self.clean(self.next())
                    if span:
                        self.vectors[name] = span
                    if self.next() == ";":
                        break
            elif token == "assign":
                left = self.expression()
                self.next()
                right = self.expression()
                self.next()
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif token == "endmodule":
                break
            else:
                cell = token
                name = self.clean(self.next())
                self.next()
                pins = {}
                while True:
                    token = self.next()
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    pin = self.next()
                    self.next()
                    bits = [] if self.peek() == ")" else self.expression()
                    self.next()
                    pins[pin] = bits
                self.next()
                self.instances[name] = (cell, pins)

    def resolve(self, bit):
        seen = 0
        while bit in self.aliases and seen < 100:
            bit = self.aliases[bit]
            seen += 1
        return bit


# Evaluation

class Model:
    """One netlist with its drivers, leaves and endpoints."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}          # bit -> (instance, pin) or ("port", name)
        self.leaves = {}          # bit -> leaf key
        self.endpoints = {}       # endpoint key -> bit
        self.registers = {}       # register base -> instance name
        self.clock_gates = {}     # instance -> cell
        self.clock_of = {}        # register or gate instance -> clock bit
        for name, (direction, msb, lsb) in netlist.ports.items():
            for bit in netlist.bits_of_name(name):
                if direction == "input":
                    self.leaves[bit] = ("port", bit)
                else:
                    self.endpoints[("port", bit)] = netlist.resolve(bit)
        for name, (cell, pins) in netlist.instances.items():
            info = library.get(cell)
            if info is None:
                raise SystemExit(f"eco_cones: no Liberty for cell {cell} of {name}")
            if info["ff"]:
                base = register_base(name)
                self.registers[base] = name
                for pin, bits in pins.items():
                    pin_info = info["pins"].get(pin, {})
                    if pin_info.get("direction") == "output":
                        for bit in bits:
                            self.leaves[netlist.resolve(bit)] = ("reg", base, pin)
                    elif pin == "D":
                        self.endpoints[("reg", base)] = netlist.resolve(bits[0])
                    elif pin == "CLK":
                        self.clock_of[name] = netlist.resolve(bits[0])
                continue
            if info["clock_gate"]:
                self.clock_gates[name] = cell
                for pin, bits in pins.items():
                    if info["pins"].get(pin, {}).get("direction") == "output":
                        for bit in bits:
                            self.leaves[netlist.resolve(bit)] = ("gclk", name)
                    elif pin == "CLK":
                        self.clock_of[name] = netlist.resolve(bits[0])
                    else:
                        self.endpoints[("gate", name, pin)] = netlist.resolve(bits[0])
                continue
            combinational = all(
                pin_info["direction"] != "output" or pin_info["function"] is not None
                for pin_info in info["pins"].values())
            if not combinational or any(pin_info["bus"] for pin_info in info["pins"].values()):
                # memories: outputs are leaves and inputs are endpoints, bit by bit
                for pin, bits in pins.items():
                    direction = info["pins"].get(pin, {}).get("direction", "input")
                    count = len(bits)
                    for offset, bit in enumerate(bits):
                        index = count - 1 - offset
                        key_pin = f"{pin}[{index}]" if count > 1 or info["pins"].get(pin, {}).get("bus") else pin
                        if direction == "output":
                            self.leaves[netlist.resolve(bit)] = ("macro", name, key_pin)
                        else:
                            self.endpoints[("macro", name, key_pin)] = netlist.resolve(bit)
                continue
            for pin, bits in pins.items():
                if info["pins"].get(pin, {}).get("direction") == "output" and bits:
                    self.driver[netlist.resolve(bits[0])] = (name, pin)

    def cone(self, bit):
        """Combinational instances behind a bit, and the leaves it reaches."""
        instances = []
        seen = set()
        leaves = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("const:") or current in self.leaves or current not in self.driver:
                leaves.add(current)
                continue
            instance, _ = self.driver[current]
            if instance not in instances:
                instances.append(instance)
            cell, pins = self.netlist.instances[instance]
            for input_pin, bits in pins.items():
                if self.library[cell]["pins"].get(input_pin, {}).get("direction") != "output" and bits:
                    stack.append(self.netlist.resolve(bits[0]))
        return instances, leaves


def pad(arguments):
    library = read_liberty(arguments.liberty)
    old = Model(Netlist(arguments.old), library)
    new = Model(Netlist(arguments.new), library)
    gate_clock = {}
    for name, (cell, pins) in old.netlist.instances.items():
        if name in old.clock_gates:
            gate_clock[name] = pins["GCLK"][0]
    lines = []
    for base in sorted(set(new.registers) - set(old.registers)):
        name = new.registers[base]
        cell = new.netlist.instances[name][0]
        clock = new.clock_of[name]
        driver = new.driver.get(clock)
        source = [gate for gate in new.clock_gates
                  if new.netlist.resolve(new.netlist.instances[gate][1]["GCLK"][0]) == clock]
        if source:
            if source[0] not in gate_clock:
                sys.exit(f"eco_cones: {name} is clocked by the new gate {source[0]}")
            clock = gate_clock[source[0]]
        elif driver is not None or clock not in old.leaves:
            sys.exit(f"eco_cones: cannot follow the clock of {name}")
        bit = re.sub(r"\[(\d+)\]$", r"[\1]", clock)
        clock_text = bit if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", bit) else f"\\{bit} "
        lines.append(f"  {cell} \\{name}  ( .CLK({clock_text}), .D(1'b0), .QN() );\n")
    with open(arguments.old) as handle:
        text = handle.read()
    position = text.rindex("endmodule")
    with open(arguments.out, "w") as out:
        out.write(text[:position] + "".join(lines) + text[position:])
    print(f"eco_cones: {len(lines)} flops padded into {arguments.out}")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "pad":
        parser = argparse.ArgumentParser()
        parser.add_argument("mode")
        parser.add_argument("old")
        parser.add_argument("new")
        parser.add_argument("liberty", nargs="+")
        parser.add_argument("--out", required=True)
        pad(parser.parse_args())
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["cones"])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("check")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    old = Model(Netlist(arguments.old), library)
    new = Model(Netlist(arguments.new), library)

    # A point that the check could not decide stops the patch, since its cone
    # would be left out.
    with open(arguments.check) as handle:
        check = json.load(handle)
    diagnosis = check.get("diagnosis") or {}
    counts = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", check.get("why") or "")
    if check.get("exit_code") == 0:
        points = []
    elif check.get("exit_code") in (1, 2) and counts:
        differing, open_points = int(counts.group(1)), int(counts.group(2))
        objects = [entry for reason in check.get("reasons", []) for entry in reason.get("objects", [])]
        points = [entry.split(" ", 1)[1] for entry in objects if entry.startswith("differs ")]
        others = [entry for entry in objects if not entry.startswith("differs ")]
        if others:
            sys.exit(f"eco_cones: {arguments.check} names points that are not differences: {others[:5]}")
        if open_points or diagnosis.get("open"):
            sys.exit(f"eco_cones: {arguments.check} leaves {open_points} points undecided")
        if len(points) != differing:
            sys.exit(f"eco_cones: {arguments.check} lists {len(points)} of {differing} differing points")
    else:
        sys.exit(f"eco_cones: {arguments.check} holds no list of differing points")

    changed = set()
    for point in points:
        name, _, kind = point.rpartition(":")
        if kind == "data" and register_base(name) in new.registers:
            changed.add(("reg", register_base(name)))
        elif ("port", point) in new.endpoints:
            changed.add(("port", point))
        else:
            matches = [key for key in new.endpoints if key[0] in ("gate", "macro")
                       and f"{key[1]}/{key[2]}" in (point, name)]
            if len(matches) != 1:
                sys.exit(f"eco_cones: point {point} matches no register, gate or memory pin")
            changed.add(matches[0])

    added_registers = sorted(set(new.registers) - set(old.registers))
    removed_registers = sorted(set(old.registers) - set(new.registers))
    added_gates = sorted(set(new.clock_gates) - set(old.clock_gates))
    removed_gates = sorted(set(old.clock_gates) - set(new.clock_gates))
    changed_ports = sorted(key for key in changed if key[0] == "port")
    if removed_registers or removed_gates or changed_ports:
        print("eco_cones: registers or gates removed, or output ports changed:",
              removed_registers[:10], removed_gates[:10], changed_ports[:10], file=sys.stderr)
        sys.exit(1)

    # Endpoints to drive from copied cones
    targets = sorted(key for key in changed if key[0] != "port")
    for base in added_registers:
        targets.append(("reg", base))
    for gate in added_gates:
        for key in new.endpoints:
            if key[0] == "gate" and key[1] == gate:
                targets.append(key)

    # Cones
    copied = []
    leaves = set()
    for key in targets:
        instances, reached = new.cone(new.endpoints[key])
        for instance in instances:
            if instance not in copied:
                copied.append(instance)
        leaves |= reached

    net_names = {}

    def reference(bit):
        """How the layout finds the net of a bit of the new netlist."""
        if bit.startswith("const:"):
            return f"tie:{bit[-1]}"
        if bit in new.leaves:
            leaf = new.leaves[bit]
            if leaf[0] == "reg":
                return f"reg:{leaf[1]}:{leaf[2]}"
            if leaf[0] == "port":
                return f"port:{leaf[1]}"
            if leaf[0] == "macro":
                return f"macro:{leaf[1]}:{leaf[2]}"
            return f"gclk:{leaf[1]}"
        if bit not in new.driver:
            return "tie:0"
        return f"net:{net_names.setdefault(bit, f'eco_net_{len(net_names)}')}"

    with open(arguments.edits, "w") as out:
        out.write(f"# written by scripts/eco_cones.py from {arguments.old} and {arguments.new}\n")
        for index, instance in enumerate(copied):
            cell, pins = new.netlist.instances[instance]
            out.write(f"cell eco_cell_{index} {cell}\n")
            for pin, bits in pins.items():
                if bits:
                    out.write(f"pin eco_cell_{index} {pin} {reference(new.netlist.resolve(bits[0]))}\n")
        for base in added_registers:
            name = new.registers[base]
            cell, pins = new.netlist.instances[name]
            out.write(f"flop {name} {cell}\n")
            out.write(f"pin {name} D {reference(new.endpoints[('reg', base)])}\n")
            out.write(f"clock {name} {reference(new.clock_of[name])}\n")
        for gate in added_gates:
            cell, pins = new.netlist.instances[gate]
            out.write(f"gate {gate} {cell}\n")
            for pin, bits in pins.items():
                if pin not in ("CLK", "GCLK") and bits:
                    out.write(f"pin {gate} {pin} {reference(new.netlist.resolve(bits[0]))}\n")
            out.write(f"clock {gate} {reference(new.clock_of[gate])}\n")
        for key in sorted(key for key in changed if key[0] != "port"):
            bit = new.endpoints[key]
            if key[0] == "reg":
                out.write(f"drive reg:{key[1]}:D {reference(bit)}\n")
            elif key[0] == "gate":
                out.write(f"drive gate:{key[1]}:{key[2]} {reference(bit)}\n")
            else:
                out.write(f"drive macro:{key[1]}:{key[2]} {reference(bit)}\n")

    with open(arguments.report, "w") as out:
        out.write(f"registers: {len(old.registers)} before, {len(new.registers)} after\n")
        out.write(f"new registers: {len(added_registers)}\n")
        for base in added_registers:
            out.write(f"  {base}\n")
        out.write(f"new clock gates: {len(added_gates)}\n")
        for gate in added_gates:
            out.write(f"  {gate}\n")
        out.write(f"changed endpoints: {len([key for key in changed if key[0] != 'port'])}\n")
        for key in sorted(key for key in changed if key[0] != "port"):
            out.write(f"  {':'.join(key)}\n")
        out.write(f"cells copied: {len(copied)}\n")
        by_cell = defaultdict(int)
        for instance in copied:
            by_cell[new.netlist.instances[instance][0]] += 1
        for cell, count in sorted(by_cell.items(), key=lambda item: -item[1])[:20]:
            out.write(f"  {cell} {count}\n")
    print(f"eco_cones: {len(added_registers)} new registers, {len(added_gates)} new gates, "
          f"{len([k for k in changed if k[0] != 'port'])} changed endpoints, {len(copied)} cells to copy")


if __name__ == "__main__":
    main()
