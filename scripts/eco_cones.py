#!/usr/bin/env python3
"""Functional ECO patch: the cones of a resynthesized netlist that a routed
database lacks, as a list of cells to add and pins to connect.

Synthesis of a changed RTL restructures logic far from the change, so cones
are compared by function, not by structure. Both the new netlist and the
database's netlist are simulated on the same random words: every register,
macro output and input port gets a word drawn from its own name, scan_en and
scan_mode are 0, and each gate's Liberty function is evaluated bit-parallel.
An endpoint (register or macro input, output port) whose word differs, or
that the database lacks, is changed. Its cone is copied gate by gate from the
new netlist, down to registers, ports and nets whose word the database
already has on some net, and those nets are reused. The sign-off equivalence
check then proves the patched database against the new netlist.
"""

import argparse
import collections
import fnmatch
import gzip
import hashlib
import random
import re
import sys

WIDTH = 65536
MASK = (1 << WIDTH) - 1
ZERO_PORTS = ("scan_en", "scan_mode")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(paths):
    """Output functions of combinational cells, and the names of the others"""
    functions = {}
    directions = collections.defaultdict(dict)
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            if re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", body):
                sequential.add(cell)
            for pin_match in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin = pin_match.group(1)
                block = body[pin_match.end():pin_match.end() + 3000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                if direction:
                    directions[cell][pin] = direction.group(1)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]+)\"", block.split("\n    pin")[0])
                if direction and direction.group(1) == "output" and function and cell not in sequential:
                    functions.setdefault(cell, {})[pin] = function.group(1)
    return functions, directions, sequential


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b1\b", "(-1)", expression).strip()
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    return names, compile(expression, text, "eval")


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.cells = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = clean(name)
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        body = re.sub(r"^\s*(input|output|wire|module)[^;]*;", "", text, flags=re.M)
        instance = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S)
        connection = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for master, name, pins in instance.findall(body):
            name = clean(name)
            self.cells[name] = master
            for pin, net in connection.findall(pins):
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net[1:-1].split(",")]
                    pairs = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                elif net:
                    pairs = [(pin, clean(net))]
                else:
                    pairs = []
                for pin_name, net_name in pairs:
                    direction = directions.get(master, {}).get(pin_name.split("[")[0]) \
                        or directions.get(master, {}).get(pin_name)
                    if direction is None:
                        sys.exit(f"eco_cones: {path}: no direction for {master}/{pin_name}")
                    if direction == "output":
                        self.driver[net_name] = (name, pin_name)
                        self.outputs[name].append((pin_name, net_name))
                    else:
                        self.loads[net_name].append((name, pin_name))
                        self.inputs[name].append((pin_name, net_name))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)

    def simulate(self, functions):
        """A word for every net"""
        words = {}
        compiled = {}
        for master, pins in functions.items():
            compiled[master] = {pin: compile_function(text) for pin, text in pins.items()}
        self.compiled = compiled
        for net in list(self.driver) + list(self.loads):
            if net in words:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in words:
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None:
                    words[current] = 0
                    stack.pop()
                    continue
                name, pin = driver
                if name == "port":
                    words[current] = 0 if current in ZERO_PORTS else leaf_word("port " + current)
                    stack.pop()
                    continue
                master = self.cells[name]
                if master not in compiled:
                    words[current] = leaf_word(f"{name} {pin}")
                    stack.pop()
                    continue
                values = {p: n for p, n in self.inputs[name]}
                missing = [n for n in values.values() if n not in words]
                if missing:
                    stack.extend(missing)
                    continue
                for output_pin, output_net in self.outputs[name]:
                    names, code = compiled[master][output_pin]
                    scope = {variable: words[values[variable]] for variable in names}
                    words[output_net] = eval(code, {}, scope) & MASK
                stack.pop()
        self.words = words


def leaf_word(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


def endpoints(netlist, functions):
    points = {}
    for name, master in netlist.cells.items():
        if master in functions:
            continue
        for pin, net in netlist.inputs[name]:
            points[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = port
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of copied cells")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that layout adds or rewires, such as scan outputs, left as the database has them")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    functions, directions, sequential = read_liberty(arguments.liberty)
    new = Netlist(arguments.new, directions)
    database = Netlist(arguments.database, directions)
    for netlist in (new, database):
        unknown = sorted({m for m in netlist.cells.values() if m not in functions and m not in sequential
                          and not m.startswith(("fakeregfile", "TAPCELL", "FILLER", "DECAP", "TIE"))
                          and netlist is new})
        if unknown:
            sys.exit(f"eco_cones: cells without a function: {unknown[:8]}")
        netlist.simulate(functions)

    # Changed endpoints. Clock pins are left out: the clock tree is the
    # database's own, and a new register takes a clock from a neighbour.
    new_points = endpoints(new, functions)
    database_points = endpoints(database, functions)
    clock_pins = ("CLK", "rclk", "wclk", "GCLK")
    changed = []
    for point, net in sorted(new_points.items()):
        if point[1] in clock_pins:
            continue
        if point[0] == "port" and any(fnmatch.fnmatchcase(point[1], pattern) for pattern in arguments.inserted):
            continue
        other = database_points.get(point)
        if other is None or database.words[other] != new.words[net]:
            changed.append(point)
    new_registers = sorted(name for name, master in new.cells.items()
                           if master not in functions and not master.startswith("TIE") and name not in database.cells)

    # Nets of the database by word, gate outputs before ports
    known = {}
    for net, (name, pin) in database.driver.items():
        word = database.words.get(net)
        if word in (None, 0, MASK):
            continue
        if name == "port":
            continue
        known.setdefault(word, (name, pin))

    copied = {}
    lines = []
    counter = collections.Counter()

    def reference(net):
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_cones: net {net} of the new netlist has no driver")
        name, pin = driver
        word = new.words[net]
        if name != "port" and name in new_registers:
            return f"new_pin\t{name}\t{pin}"
        if word in known:
            counter["nets reused"] += 1
            return "pin\t" + "\t".join(known[word])
        if name == "port":
            return f"port\t{net}"
        master = new.cells[name]
        if master.startswith("TIE"):
            return f"tie\t{master[3:5]}"
        if master not in functions:
            sys.exit(f"eco_cones: {name} ({master}) of the new netlist has no match in the database")
        return f"new_pin\t{copy(name)}\t{pin}"

    def copy(name):
        if name in copied:
            return copied[name]
        copied_name = f"{arguments.prefix}{len(copied)}"
        copied[name] = copied_name
        master = new.cells[name]
        connections = [(pin, reference(net)) for pin, net in sorted(new.inputs[name])]
        lines.append(f"cell\t{copied_name}\t{master}")
        for pin, target in connections:
            lines.append(f"connect\t{copied_name}\t{pin}\t{target}")
        return copied_name

    for name in new_registers:
        lines.append(f"register\t{name}\t{new.cells[name]}")
        clock = [net for pin, net in new.inputs[name] if pin == "CLK"]
        siblings = sorted(load for load, pin in new.loads[clock[0]]
                          if pin == "CLK" and load in database.cells and load.split(".")[0] == name.split(".")[0])
        if not siblings:
            sys.exit(f"eco_cones: new register {name} has no old register on its clock")
        lines.append("clock\t" + name + "\t" + "\t".join(siblings))

    for point in changed:
        if point[0] == "port":
            lines.append(f"output\t{point[1]}\t{reference(point[1])}")
        else:
            lines.append(f"input\t{point[0]}\t{point[1]}\t{reference(new_points[point])}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"endpoints: {len(new_points)}, {len(changed)} changed")
    print(f"registers: {len(new_registers)} new")
    print(f"cells: {len(copied)} copied, {counter['nets reused']} nets reused")
    for point in changed:
        print("  changed " + " ".join(point))


if __name__ == "__main__":
    main()
