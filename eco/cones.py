#!/usr/bin/env python3
"""Fan-in cones of named registers in a synthesized netlist, as a Tcl patch.

Reads the netlist that synthesis wrote from the patched RTL, follows each
named register's data input back to register outputs, ports and constants,
and writes the gates found on the way as Tcl data for eco/framing.tcl.
"""

import argparse
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)")
BUFFER = re.compile(r"^(BUFx|HB)")


# LIBRARY PINS
def read_output_pins(lef_paths):
    outputs = {}
    for path in lef_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


# NETLIST
def strip_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(split_bits(part, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", expression)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3)
        value = int(digits, 2 if constant.group(2) == "b" else 16)
        return ["1'b%d" % ((value >> index) & 1) for index in reversed(range(width))]
    name = strip_name(expression)
    part = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if part and not expression.startswith("\\"):
        high, low = int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return ["%s[%d]" % (part.group(1), index) for index in range(high, low + step, step)]
    if name in widths and "[" not in name:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    return [name]


def split_top(text):
    parts = []
    depth = 0
    start = 0
    escaped = False
    for index, char in enumerate(text):
        if char == "\\":
            escaped = True
        elif char == " " and escaped:
            escaped = False
        elif char == "{" and not escaped:
            depth += 1
        elif char == "}" and not escaped:
            depth -= 1
        elif char == "," and depth == 0 and not escaped:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statements = text.split(";")
    widths = {}
    ports = {}
    cells = {}
    aliases = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if declaration:
            for name in declaration.group(5).split(","):
                name = strip_name(name)
                if declaration.group(2):
                    widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if declaration.group(1) in ("input", "output", "inout"):
                    ports[name] = declaration.group(1)
            continue
        assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            aliases.append((assign.group(1), assign.group(2)))
            continue
        if statement.startswith("module") or statement.startswith("endmodule"):
            continue
        instance = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if instance:
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", instance.group(3), re.S):
                pins[pin] = expression
            cells[strip_name(instance.group(2))] = (instance.group(1), pins)
    return widths, ports, cells, aliases


class Netlist:
    def __init__(self, path, outputs):
        widths, ports, cells, aliases = read_netlist(path)
        self.parent = {}
        for left, right in aliases:
            for a, b in zip(split_bits(left, widths), split_bits(right, widths)):
                self.union(a, b)
        self.ports = set()
        for name, direction in ports.items():
            if direction == "input":
                self.ports.update(self.find(bit) for bit in split_bits(name, widths))
        self.input_bits = {}
        for name, direction in ports.items():
            if direction == "input":
                for bit in split_bits(name, widths):
                    self.input_bits[self.find(bit)] = bit
        self.cells = {}
        self.driver = {}
        for name, (master, pins) in cells.items():
            connections = {}
            for pin, expression in pins.items():
                bits = [self.find(bit) for bit in split_bits(expression, widths)]
                connections[pin] = bits
                if pin in outputs.get(master, ()):
                    for index, bit in enumerate(reversed(bits)):
                        pin_name = pin if len(bits) == 1 else "%s[%d]" % (pin, index)
                        self.driver[bit] = (name, pin_name)
            self.cells[name] = (master, connections)
        self.outputs = outputs

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a.startswith("1'b"):
                a, b = b, a
            self.parent[a] = b

    def through_buffers(self, bit):
        while bit in self.driver:
            cell, _ = self.driver[bit]
            master, connections = self.cells[cell]
            if not BUFFER.match(master):
                break
            bit = connections["A"][0]
        return bit

    def leaf(self, bit):
        bit = self.through_buffers(bit)
        if bit.startswith("1'b"):
            return ("const", bit[3:])
        if bit in self.driver:
            cell, pin = self.driver[bit]
            if SEQUENTIAL.match(self.cells[cell][0]):
                return ("register", cell, pin)
            return None
        if bit in self.input_bits:
            return ("port", self.input_bits[bit])
        raise SystemExit("cones: net %s has no driver and is no input port" % bit)

    def cone(self, endpoints):
        gates = []
        seen = set()
        pending = [bit for _, _, bit in endpoints]
        while pending:
            bit = self.through_buffers(pending.pop())
            if self.leaf(bit) is not None:
                continue
            cell, _ = self.driver[bit]
            if cell in seen:
                continue
            seen.add(cell)
            gates.append(cell)
            master, connections = self.cells[cell]
            for pin, bits in connections.items():
                if pin not in self.outputs.get(master, ()):
                    pending.extend(bits)
        return sorted(gates)


# TCL OUTPUT
def tcl_word(text):
    return "{" + text + "}"


def reference(netlist, bit, internal):
    bit = netlist.through_buffers(bit)
    leaf = netlist.leaf(bit)
    if leaf is None:
        return "net " + tcl_word(internal[bit])
    return " ".join(tcl_word(part) for part in leaf)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for pin directions")
    parser.add_argument("--changed", nargs="*", default=[], help="registers whose next state changed")
    parser.add_argument("--added", nargs="*", default=[], help="registers that the patch adds")
    parser.add_argument("--prefix", default="eco_framing", help="name prefix of new gates and nets")
    parser.add_argument("--out", required=True, help="Tcl data file for the ECO stage")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, read_output_pins(arguments.lef))
    endpoints = []
    for name in arguments.changed + arguments.added:
        if name not in netlist.cells:
            raise SystemExit("cones: register %s is not in %s" % (name, arguments.netlist))
        master, connections = netlist.cells[name]
        if not SEQUENTIAL.match(master):
            raise SystemExit("cones: %s is a %s, not a register" % (name, master))
        for pin, bits in connections.items():
            if pin in ("D",):
                endpoints.append((name, pin, bits[0]))
    gates = netlist.cone(endpoints)

    internal = {}
    for gate in gates:
        master, connections = netlist.cells[gate]
        for pin, bits in connections.items():
            if pin in netlist.outputs.get(master, ()):
                internal[bits[0]] = "%s_net_%d" % (arguments.prefix, len(internal))

    with open(arguments.out, "w") as handle:
        handle.write("# Generated by eco/cones.py from %s\n" % arguments.netlist)
        handle.write("set eco_gates {\n")
        for index, gate in enumerate(gates):
            master, connections = netlist.cells[gate]
            pins = []
            for pin, bits in sorted(connections.items()):
                pins.append("%s {%s}" % (pin, reference(netlist, bits[0], internal)))
            handle.write("  {%s %s %s {%s}}\n" % (tcl_word("%s_%d" % (arguments.prefix, index)), master,
                                                  tcl_word(gate), " ".join(pins)))
        handle.write("}\n")
        handle.write("set eco_registers {\n")
        for name in arguments.changed + arguments.added:
            master, connections = netlist.cells[name]
            kind = "added" if name in arguments.added else "changed"
            pins = []
            for pin, bits in sorted(connections.items()):
                if pin == "D":
                    pins.append("%s {%s}" % (pin, reference(netlist, bits[0], internal)))
            handle.write("  {%s %s %s {%s}}\n" % (tcl_word(name), kind, master, " ".join(pins)))
        handle.write("}\n")
    print("cones: %d registers, %d gates, %d new nets" % (len(endpoints), len(gates), len(internal)))
    masters = {}
    for gate in gates:
        masters[netlist.cells[gate][0]] = masters.get(netlist.cells[gate][0], 0) + 1
    for master in sorted(masters):
        print("  %-28s %d" % (master, masters[master]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
