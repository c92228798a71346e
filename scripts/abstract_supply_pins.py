#!/usr/bin/env python3
"""Supply straps as pin shapes of a LEF abstract, with their layers opened."""

import sys
from collections import defaultdict
from decimal import Decimal


def read_straps(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    units = int(lines[0].split()[1])
    straps = defaultdict(lambda: defaultdict(list))
    for line in lines[1:]:
        if line.strip():
            net, layer, *box = line.split()
            straps[net][layer].append([int(value) for value in box])
    return units, straps


def rewrite(lines, units, straps):
    open_layers = {layer for layers in straps.values() for layer in layers}
    missing = set(straps)
    dropped = defaultdict(int)
    output = []
    pin = None
    in_port = False
    in_obs = False
    ported = False
    skipping = False

    for line in lines:
        words = line.replace(";", " ;").split()
        key = words[0] if words else ""

        if pin is None and not in_obs and key == "PIN":
            pin = words[1]
            ported = False
        elif pin is not None and key == "END" and words[1:2] == [pin]:
            pin = None
        elif pin is not None and key == "PORT":
            in_port = True
        elif not in_port and key == "OBS":
            in_obs = True
        elif (in_port or in_obs) and key == "LAYER":
            supply_pin = in_port and pin in straps
            skipping = words[1] in open_layers and (in_obs or supply_pin)
            if skipping:
                dropped["obstruction" if in_obs else "pin shape"] += 1
                continue
        elif (in_port or in_obs) and key == "END":
            if in_port and pin in straps and not ported:
                for layer in sorted(straps[pin]):
                    output.append(f"      LAYER {layer} ;")
                    for box in straps[pin][layer]:
                        output.append("        RECT  " + " ".join(microns(value, units) for value in box) + " ;")
                ported = True
                missing.discard(pin)
            in_port = in_obs = skipping = False
        elif skipping:
            continue
        output.append(line)

    if missing:
        raise SystemExit(f"abstract has no PORT for supply pins: {' '.join(sorted(missing))}")
    return output, open_layers, dropped


def microns(value, units):
    return str(Decimal(value) / Decimal(units))


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: abstract_supply_pins.py WRITTEN_LEF STRAPS OUTPUT_LEF")
    written, straps_file, output_file = sys.argv[1:]
    units, straps = read_straps(straps_file)
    if not straps:
        raise SystemExit(f"{straps_file}: no supply straps")
    with open(written) as handle:
        lines = handle.read().splitlines()
    output, open_layers, dropped = rewrite(lines, units, straps)
    with open(output_file, "w") as handle:
        handle.write("\n".join(output) + "\n")

    for net in sorted(straps):
        shapes = ", ".join(f"{len(straps[net][layer])} on {layer}" for layer in sorted(straps[net]))
        print(f"{net}: {shapes}")
    print(f"opened {' '.join(sorted(open_layers))}: {dropped['obstruction']} obstruction layers "
          f"and {dropped['pin shape']} supply pin layers of the written abstract replaced")


if __name__ == "__main__":
    main()
