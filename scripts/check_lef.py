#!/usr/bin/env python3
"""Holds the LEF abstract to the block's supply straps and signal layers in the final DEF."""

import re
import sys
from collections import defaultdict
from decimal import Decimal
from fractions import Fraction

# M8 and M9 are fed from the top, and signals route on M1 to M7.
OPEN_LAYERS = ("M8", "M9")
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_USES = ("POWER", "GROUND")
SIGNAL_ROUTE = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M8|M9)\s")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def tokens_of(text):
    return text.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()


def skip_statement(tokens, i):
    while tokens[i] != ";":
        i += 1
    return i + 1


# LEF abstract

def read_lef(path, units):
    with open(path) as handle:
        text = "\n".join(line.split("#")[0] for line in handle)
    tokens = tokens_of(text)

    def dbu(token):
        return int(Decimal(token) * units)

    macro = None
    pins = {}
    obstructions = defaultdict(list)
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "MACRO" and macro is None:
            macro = tokens[i + 1]
            i += 2
        elif macro is None:
            i += 1
        elif token == "PIN":
            pin = {"use": "SIGNAL", "shapes": defaultdict(list)}
            pins[tokens[i + 1]] = pin
            name = tokens[i + 1]
            i += 2
            while not (tokens[i] == "END" and tokens[i + 1] == name):
                if tokens[i] == "USE":
                    pin["use"] = tokens[i + 1]
                    i = skip_statement(tokens, i)
                elif tokens[i] == "PORT":
                    i = read_geometry(tokens, i + 1, pin["shapes"], dbu)
                else:
                    i = skip_statement(tokens, i)
            i += 2
        elif token == "OBS":
            i = read_geometry(tokens, i + 1, obstructions, dbu)
        elif token == "END" and tokens[i + 1] == macro:
            break
        else:
            i = skip_statement(tokens, i)
    if macro is None:
        raise ValueError(f"{path}: no MACRO")
    return macro, pins, obstructions


def read_geometry(tokens, i, shapes, dbu):
    layer = None
    while tokens[i] != "END":
        keyword = tokens[i]
        end = tokens.index(";", i)
        if keyword == "LAYER":
            layer = tokens[i + 1]
        elif keyword in ("RECT", "POLYGON", "PATH"):
            values = tokens[i + 1:end]
            if values[0] == "MASK":
                values = values[2:]
            numbers = [dbu(value) for value in values]
            xs, ys = numbers[0::2], numbers[1::2]
            shapes[layer].append((keyword, (min(xs), min(ys), max(xs), max(ys))))
        i = end + 1
    return i + 1


# Final DEF

def def_statements(handle, section_end):
    statement = []
    for line in handle:
        if line.startswith(section_end):
            return
        statement.extend(tokens_of(line))
        if statement and statement[-1] == ";":
            yield statement
            statement = []


def read_def(path):
    units = None
    rows = []
    vias = {}
    supply = {}
    signal_wiring = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                rows.append(words)
            elif words[0] == "VIAS":
                for statement in def_statements(handle, "END VIAS"):
                    vias[statement[1]] = via_pads(statement)
            elif words[0] == "SPECIALNETS":
                for statement in def_statements(handle, "END SPECIALNETS"):
                    net = special_net(statement, vias)
                    if net["use"] in SUPPLY_USES:
                        supply[net["name"]] = net
                    elif net["wires"] or net["vias"]:
                        layers = sorted(set(net["wires"]) | {layer for layer, _, _ in net["vias"]})
                        signal_wiring.append(f"special net {net['name']} has wiring on {' '.join(layers)}")
            elif words[0] == "NETS":
                name = None
                for line in handle:
                    if line.startswith("END NETS"):
                        break
                    if line.lstrip().startswith("- "):
                        name = line.split()[1]
                    match = SIGNAL_ROUTE.search(line)
                    if match:
                        signal_wiring.append(f"net {name} has wiring on {match.group(1)}")
    if units is None or len(rows) < 2:
        raise ValueError(f"{path}: no UNITS or fewer than two rows")
    return units, core_box(rows), supply, signal_wiring


def core_box(rows):
    """The rows' extent. The DEF gives no row height, so the top row takes the rows' pitch."""
    heights = sorted({int(words[4]) for words in rows})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    west = min(int(words[3]) for words in rows)
    east = max(int(words[3]) + int(words[7]) * int(words[11]) for words in rows)
    return (west, heights[0], east, heights[-1] + pitch)


def via_pads(statement):
    """Metal of a generated via on each of its layers, around its origin."""
    fields = defaultdict(list)
    pads = defaultdict(list)
    i = 2
    while i < len(statement) - 1:
        if statement[i] == "+":
            key = statement[i + 1]
            i += 2
            values = []
            while statement[i] not in ("+", ";"):
                values.append(statement[i])
                i += 1
            if key == "RECT":
                numbers = [int(value) for value in values[1:] if value not in ("(", ")")]
                pads[values[0]].append(tuple(numbers))
            else:
                fields[key] = values
        else:
            i += 1
    if "LAYERS" in fields:
        bottom, _, top = fields["LAYERS"]
        cut_x, cut_y = map(int, fields["CUTSIZE"])
        space_x, space_y = map(int, fields["CUTSPACING"])
        rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
        enclosure = list(map(int, fields["ENCLOSURE"]))
        offset = list(map(int, fields.get("OFFSET", ["0"] * 4)))
        origin = list(map(int, fields.get("ORIGIN", ["0", "0"])))
        half_x = Fraction(columns * cut_x + (columns - 1) * space_x, 2)
        half_y = Fraction(rows * cut_y + (rows - 1) * space_y, 2)
        for layer, k in ((bottom, 0), (top, 2)):
            center_x = origin[0] + offset[k]
            center_y = origin[1] + offset[k + 1]
            pads[layer].append((center_x - half_x - enclosure[k], center_y - half_y - enclosure[k + 1],
                                center_x + half_x + enclosure[k], center_y + half_y + enclosure[k + 1]))
    return pads


def special_net(statement, vias):
    """Shapes on M8 and M9 of one special net: wires by layer, and via metal."""
    net = {"name": statement[1], "use": "SIGNAL", "pins": [], "wires": defaultdict(list), "vias": [],
           "unresolved": set()}
    i = 2
    while i < len(statement):
        token = statement[i]
        if token == "(" and statement[i + 1] == "PIN":
            net["pins"].append(statement[i + 2])
            i += 4
        elif token == "+" and statement[i + 1] == "USE":
            net["use"] = statement[i + 2]
            i += 3
        elif token == "+" and statement[i + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            i += 3 if statement[i + 1] == "SHIELD" else 2
            i = special_route(statement, i, net, vias)
        elif token == "+" and statement[i + 1] in ("RECT", "POLYGON"):
            layer = statement[i + 2]
            i += 3
            points = []
            while statement[i] == "(":
                points.append((int(statement[i + 1]), int(statement[i + 2])))
                i += 4
            if layer in OPEN_LAYERS:
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                net["wires"][layer].append((min(xs), min(ys), max(xs), max(ys)))
        else:
            i += 1
    if not net["pins"]:
        net["pins"] = [net["name"]]
    return net


def special_route(statement, i, net, vias):
    """One routing statement and its NEW parts, from the layer of the first."""
    while True:
        layer, width = statement[i], int(statement[i + 1])
        i += 2
        previous = None
        while True:
            token = statement[i]
            if token == "+" and statement[i + 1] in ("SHAPE", "STYLE", "MASK"):
                i += 3
            elif token == "MASK":
                i += 2
            elif token == "(":
                close = statement.index(")", i)
                values = statement[i + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                point = (x, y, int(values[2]) if len(values) > 2 else 0)
                if previous is not None and width > 0 and layer in OPEN_LAYERS:
                    net["wires"][layer].append(wire_box(previous, point, width))
                previous = point
                i = close + 1
            elif token in ("NEW", ";", "+"):
                break
            elif token in ORIENTATIONS:
                if token != "N":
                    net["unresolved"].add(f"{statement[i - 1]} turned {token}")
                i += 1
            else:
                count_x, count_y, step_x, step_y = 1, 1, 0, 0
                if statement[i + 1] == "DO":
                    count_x, count_y = int(statement[i + 2]), int(statement[i + 4])
                    step_x, step_y = int(statement[i + 6]), int(statement[i + 7])
                    i += 7
                if token not in vias:
                    if layer in ("M7",) + OPEN_LAYERS:
                        net["unresolved"].add(token)
                else:
                    for column in range(count_x):
                        for row in range(count_y):
                            at_x = previous[0] + column * step_x
                            at_y = previous[1] + row * step_y
                            for pad_layer, pads in vias[token].items():
                                if pad_layer in OPEN_LAYERS:
                                    for pad in pads:
                                        box = (pad[0] + at_x, pad[1] + at_y, pad[2] + at_x, pad[3] + at_y)
                                        net["vias"].append((pad_layer, token, box))
                i += 1
        if statement[i] != "NEW":
            return i
        i += 1


def wire_box(start, end, width):
    """A special wire's segment, which ends at its points unless they give an extension."""
    half = Fraction(width, 2)
    (x1, y1, extension1), (x2, y2, extension2) = sorted([start, end])
    if y1 == y2:
        return (x1 - extension1, y1 - half, x2 + extension2, y1 + half)
    return (x1 - half, y1 - extension1, x1 + half, y2 + extension2)


# Checks

def covers(boxes, area):
    """Whether the union of boxes covers area."""
    xs = sorted({area[0], area[2]} | {x for box in boxes for x in (box[0], box[2]) if area[0] < x < area[2]})
    for west, east in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= west and box[2] >= east)
        reached = area[1]
        for south, north in spans:
            if south > reached:
                break
            reached = max(reached, north)
        if reached < area[3]:
            return False
    return True


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_lef.py ABSTRACT_LEF FINAL_DEF")
    lef_path, def_path = sys.argv[1:]
    try:
        units, core, supply, signal_wiring = read_def(def_path)
        macro, pins, obstructions = read_lef(lef_path, units)
    except (OSError, ValueError, IndexError, KeyError, ArithmeticError) as error:
        print(f"check-lef: FAIL, the abstract or the DEF could not be read: {error}")
        sys.exit(1)

    def microns(box):
        return " ".join(f"{float(value) / units:g}" for value in box)

    results = []

    problems = [f"OBS on {layer}: {microns(box)}"
                for layer in OPEN_LAYERS for _, box in obstructions.get(layer, [])]
    results.append(("no obstruction on M8 or M9", problems))

    problems = []
    if not supply:
        problems.append("the DEF has no supply net")
    for name, net in sorted(supply.items()):
        for pin_name in net["pins"]:
            pin = pins.get(pin_name)
            if pin is None:
                problems.append(f"{name} has no pin {pin_name} in the abstract")
            elif pin["use"] != net["use"]:
                problems.append(f"pin {pin_name} is USE {pin['use']}, its net {name} is {net['use']}")
        for layer in OPEN_LAYERS:
            if not net["wires"].get(layer):
                problems.append(f"{name} has no strap on {layer} in the DEF")
            for box in net["wires"].get(layer, []):
                shaped = any(("RECT", box) in pins[pin_name]["shapes"].get(layer, [])
                             for pin_name in net["pins"] if pin_name in pins)
                if not shaped:
                    problems.append(f"{name} strap on {layer} at {microns(box)} is not a pin shape")
    results.append(("every supply strap on M8 and M9 is a pin shape of its supply pin", problems))

    problems = []
    for pin_name, pin in sorted(pins.items()):
        for layer in OPEN_LAYERS:
            for kind, box in pin["shapes"].get(layer, []):
                nets = [name for name, net in supply.items() if pin_name in net["pins"]]
                if kind != "RECT" or not any(box in supply[name]["wires"].get(layer, []) for name in nets):
                    problems.append(f"pin {pin_name} {kind} on {layer} at {microns(box)} is no strap of its net")
    results.append(("every pin shape on M8 and M9 is a supply strap", problems))

    problems = []
    for name, net in sorted(supply.items()):
        for via in sorted(net["unresolved"]):
            problems.append(f"{name}: via {via} is not defined in the DEF, so its metal is unknown")
        outside = defaultdict(list)
        for layer, via, box in net["vias"]:
            pin_boxes = [shape for pin_name in net["pins"] if pin_name in pins
                         for kind, shape in pins[pin_name]["shapes"].get(layer, [])]
            if not any(inside(box, shape) for shape in pin_boxes):
                outside[(layer, via)].append(box)
        for (layer, via), boxes in sorted(outside.items()):
            problems.append(f"{name}: {len(boxes)} vias {via} reach outside the pin shapes on {layer}, "
                            f"the first at {microns(boxes[0])}")
    results.append(("supply via metal on M8 and M9 lies within the pin shapes", problems))

    results.append(("no signal wiring on M8 or M9", signal_wiring))

    problems = []
    for layer in SIGNAL_LAYERS:
        boxes = [box for _, box in obstructions.get(layer, [])]
        if not covers(boxes, core):
            problems.append(f"{layer} is not obstructed over the whole core ({microns(core)})")
    results.append(("M1 to M7 obstructed over the core", problems))

    print(f"Abstract {macro} against {def_path}")
    for name, net in sorted(supply.items()):
        counts = ", ".join(f"{sum(len(pins[p]['shapes'].get(layer, [])) for p in net['pins'] if p in pins)} on {layer}"
                           for layer in OPEN_LAYERS)
        straps = ", ".join(f"{len(net['wires'].get(layer, []))} on {layer}" for layer in OPEN_LAYERS)
        print(f"  {name} ({net['use']}): pin shapes {counts}; straps in the DEF {straps}")
    print(f"  obstructed layers: {' '.join(layer for layer in obstructions if obstructions[layer])}")

    failed = 0
    for name, problems in results:
        print(f"{'FAIL' if problems else 'PASS'} {name}")
        for problem in problems[:20]:
            print(f"     {problem}")
        if len(problems) > 20:
            print(f"     ... and {len(problems) - 20} more")
        failed += bool(problems)
    if failed:
        print(f"check-lef: FAIL, {failed} of {len(results)} checks failed")
        sys.exit(1)
    print(f"check-lef: PASS, {len(results)} checks")


if __name__ == "__main__":
    main()
