#!/usr/bin/env python3
"""Writes the bench's state dump task and clock root names for one netlist."""

import re
import sys

netlist_path, include_path, names_path = sys.argv[1:4]

# The clock controllers' own registers are on no scan chain, so the tester never sees them.
UNSCANNED = ("u_smp_clock.", "u_core_clock.")
ROOTS = {"SMP_ROOT": "u_smp_clock.u_mux.u_cell", "CORE_ROOT": "u_core_clock.u_mux.u_cell",
         "APB_ROOT": "u_pclk_mux.u_cell"}

text = open(netlist_path).read()
instance = re.compile(r"^\s*([A-Za-z0-9_]+)\s+\\?(\S+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

registers = []
roots = {}
for cell, name, body in instance.findall(text):
    pins = dict(pin.findall(body))
    if cell.startswith(("DFF", "SDF")):
        if not name.startswith(UNSCANNED):
            registers.append((name, pins["QN"]))
    for define, root in ROOTS.items():
        if name == root:
            roots[define] = pins["Y"]

flop_cells = len(re.findall(r"^\s*(?:DFF|SDF)\w+\s", text, re.M))
unscanned = sum(1 for name in re.findall(r"^\s*(?:DFF|SDF)\w+\s+\\?(\S+)", text, re.M) if name.startswith(UNSCANNED))
if not registers or len(registers) + unscanned != flop_cells or len(roots) != len(ROOTS):
    sys.exit(f"make_state_dump: found {len(registers)} of {flop_cells - unscanned} registers "
             f"and {len(roots)} of {len(ROOTS)} clock roots in {netlist_path}")


def reference(net):
    return net + " " if net.startswith("\\") else net


with open(include_path, "w") as handle:
    for define, net in sorted(roots.items()):
        handle.write(f"`define {define} dut.{reference(net)}\n")
    handle.write("\ntask automatic dump_state(input int file);\n")
    for name, net in registers:
        handle.write(f'  $fdisplay(file, "%b", dut.{reference(net)});\n')
    handle.write("endtask\n")

with open(names_path, "w") as handle:
    for name, _ in registers:
        handle.write(name + "\n")

print(f"{len(registers)} scanned registers, {unscanned} controller registers left out")
