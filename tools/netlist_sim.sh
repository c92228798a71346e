#!/bin/bash
# Four-state simulation of a gate-level netlist without the cells' timing. Words: file list, top module, then plusargs.
set -u
file_list=$1
top=$2
shift 2
exec poppy sim -f "$file_list" --top "$top" --seed 1 -nospecify --threads 4 "$@"
