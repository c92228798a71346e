#!/usr/bin/env python3
"""Capture-mode mask list, from the crossing report and the netlist it was searched in."""

import argparse
import collections
import json
import os
import re
import sys

# Clocks that pulse in capture, each at a phase unrelated to the others
CAPTURE_CLOCKS = {"clk_smp", "clk_core", "pclk"}
KNOWN_SOURCES = CAPTURE_CLOCKS | {"scan_clk", "asynchronous"}
REPORT_HEADER = ["mode", "from", "clock", "to", "clock", "entry"]

FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Failure(Exception):
    pass


def read_report(path, mode):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the crossing report: {error}")
    if not lines or lines[0].split("\t") != REPORT_HEADER:
        raise Failure(f"{path}:1: not a crossing report header")

    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if (len(fields) != 6 or not all(fields) or fields[2] not in KNOWN_SOURCES
                or fields[4] not in KNOWN_SOURCES):
            raise Failure(f"{path}:{number}: unparsed line: {line!r}")
        rows.append(fields)

    selected = [row for row in rows if row[0] == mode]
    if not selected:
        raise Failure(f"{path}: no crossing in mode {mode}")
    return selected


def check_run(path, mode):
    # The report counts only if the check searched the mode to its end.
    try:
        check = json.load(open(path))["checks"]["crossings"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"no crossing check in the sign-off report {path}: {error!r}")
    items = check.get("items", [])
    errors = [item["name"] for item in items if item.get("status") == "error"]
    if errors:
        raise Failure(f"the crossing check did not run to its end: {', '.join(errors)}")
    if not any(item.get("name", "").endswith("/" + mode) for item in items):
        raise Failure(f"the crossing check did not search mode {mode}")


def read_lef_pins(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions, blocks


def net_names(tokens):
    # A connection is a net, a bit of a bus or a concatenation of them.
    names = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if token.startswith("\\"):
            name = token[1:]
        elif re.match(r"[A-Za-z_]", token):
            name = token
        elif "'" in token:
            index += 1
            continue
        else:
            raise Failure(f"unexpected connection {' '.join(tokens)}")
        if tokens[index + 1:index + 2] == ["["]:
            if tokens[index + 3:index + 4] != ["]"]:
                raise Failure(f"unexpected connection {' '.join(tokens)}")
            name += "[" + tokens[index + 2] + "]"
            index += 3
        names.append(name)
        index += 1
    return names


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read the netlist: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    instances = {}
    index = 0
    in_top = False
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            in_top = tokens[index + 1] == top
            index = tokens.index(";", index) + 1
            continue
        if token == "endmodule":
            in_top = False
            index += 1
            continue
        end = tokens.index(";", index)
        statement = tokens[index:end]
        index = end + 1
        if not in_top:
            continue
        if statement[0] in ("input", "output", "inout", "wire"):
            continue
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise Failure(f"unparsed netlist statement: {' '.join(statement[:12])}")
        cell = statement[0]
        name = statement[1].lstrip("\\")
        connections = []
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != "." or statement[position + 2] != "(":
                raise Failure(f"unparsed connection of {name}")
            pin = statement[position + 1]
            depth = 0
            close = position + 2
            while True:
                if statement[close] == "(":
                    depth += 1
                elif statement[close] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            connections.append((pin, net_names(statement[position + 3:close])))
            position = close + 1
        instances[name] = (cell, connections)
    if not instances:
        raise Failure(f"{path}: no instance in module {top}")
    return instances


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def registers_behind(gate, instances, sinks, outputs):
    """Flops clocked through a clock gate, past clock buffers, inverters and further gates."""
    found = set()
    queue = collections.deque(outputs(gate))
    seen = set(queue)
    while queue:
        net = queue.popleft()
        for sink, pin in sinks[net]:
            cell = instances[sink][0]
            if FLOP.match(cell) and pin == "CLK":
                found.add(sink)
            elif re.match(r"^(BUF|INV|CKINV|HB)", cell) or (CLOCK_GATE.match(cell) and pin == "CLK"):
                for output in outputs(sink):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
    return found


def second_pulse_registers(first_level, instances, directions, blocks):
    sinks = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        pins = directions.get(cell)
        if pins is None:
            raise Failure(f"no LEF pins for cell {cell} of {name}")
        for pin, nets in connections:
            direction = pins.get(pin)
            if direction is None:
                raise Failure(f"cell {cell} has no pin {pin} in the LEF")
            if direction != "OUTPUT":
                for net in nets:
                    sinks[net].append((name, pin))

    def outputs(name):
        cell, connections = instances[name]
        return [net for pin, nets in connections if directions[cell][pin] == "OUTPUT" for net in nets]

    reached = set()
    stops = collections.Counter()
    seen = set()
    queue = collections.deque()
    for name in first_level:
        for net in outputs(name):
            if net not in seen:
                seen.add(net)
                queue.append(net)
    while queue:
        net = queue.popleft()
        for sink, pin in sinks[net]:
            cell = instances[sink][0]
            if FLOP.match(cell):
                # In capture scan_en is 0, so only the data pin takes part.
                if pin == "D":
                    reached.add(sink)
                elif pin == "CLK":
                    raise Failure(f"register data reaches the clock of {sink}")
            elif LATCH.match(cell):
                stops["scan lockup latches"] += 1
            elif cell in blocks:
                stops["register file inputs"] += 1
            elif CLOCK_GATE.match(cell):
                # Whether the gate's registers load on the second pulse then
                # depends on the unknown value, so all of them are masked.
                if pin not in ("ENA", "SE"):
                    raise Failure(f"register data reaches the clock pin of the clock gate {sink}")
                gated = registers_behind(sink, instances, sinks, outputs)
                if not gated:
                    raise Failure(f"no register found behind the clock gate {sink}")
                reached.update(gated)
                stops["clock gate enables"] += 1
            else:
                for output in outputs(sink):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
    return reached, stops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="crossings.tsv of the sign-off crossing check")
    parser.add_argument("--signoff-report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--netlist", required=True, help="the netlist that the check searched")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF of every cell and register file")
    parser.add_argument("--top", default="meadowlark_sync")
    parser.add_argument("--mode", default="capture")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # A failed run leaves no list behind.
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    try:
        check_run(arguments.signoff_report, arguments.mode)
        rows = read_report(arguments.report, arguments.mode)
        directions, blocks = read_lef_pins(arguments.lef)
        instances = read_netlist(arguments.netlist, arguments.top)

        registers = {}
        for name, (cell, _) in instances.items():
            if FLOP.match(cell):
                registers.setdefault(register_name(name), []).append(name)

        # first pulse: registers that a path from another pulsing clock reaches
        pairs = collections.Counter()
        skipped = collections.Counter()
        first_level = set()
        unknown = set()
        for _, _, from_clock, target, to_clock, _ in rows:
            if from_clock not in CAPTURE_CLOCKS or to_clock not in CAPTURE_CLOCKS or from_clock == to_clock:
                skipped[f"{from_clock} to {to_clock}"] += 1
                continue
            pairs[f"{from_clock} to {to_clock}"] += 1
            matches = registers.get(target, [target] if target in instances else [])
            if not matches:
                unknown.add(target)
            first_level.update(matches)
        if unknown:
            raise Failure("crossing targets not found as registers in the netlist: "
                          + ", ".join(sorted(unknown)[:10]))
        if not first_level:
            raise Failure("no register is reached from another pulsing clock, so the list would be empty")

        # second pulse: registers that the first-level registers feed
        reached, stops = second_pulse_registers(first_level, instances, directions, blocks)
        mask = first_level | reached
    except Failure as failure:
        print(f"capture_mask_list: FAIL: {failure}")
        return 1

    with open(arguments.out, "w") as handle:
        handle.write(f"# Generated by scripts/capture_mask_list.py from {arguments.report} "
                     f"and {arguments.netlist}; {len(mask)} registers\n")
        for name in sorted(mask):
            handle.write(name + "\n")

    for pair, count in sorted(pairs.items()):
        print(f"crossings {pair}: {count}")
    for pair, count in sorted(skipped.items()):
        print(f"crossings {pair}, not masked: {count}")
    for stop, count in sorted(stops.items()):
        print(f"second-pulse search stops at {stop}: {count}")
    print(f"registers: {len(first_level)} reached from another clock, "
          f"{len(mask - first_level)} more on the second pulse, {len(mask)} masked")
    print(f"mask list written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
