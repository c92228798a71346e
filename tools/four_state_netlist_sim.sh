#!/bin/bash
# Four-state simulation of a netlist on the kit's cell models, with their
# specify blocks off. Words: file list, top module, the registers' start
# (unknown, or random:SEED as if loaded by the scan chains), then plusargs.
# The compiled design is kept beside the file list for the next run.
set -u
file_list=$1
top=$2
start=$3
shift 3
case "$start" in
  unknown) start_options=() ;;
  random:[0-9]*) start_options=(-initreg "$start") ;;
  *) echo "four_state_netlist_sim.sh: unknown start $start"; exit 2 ;;
esac
exec poppy sim -f "$file_list" --top "$top" --seed 1 -nospecify --threads 1 --build-threads 1 --cache "$(dirname "$file_list")/simulator_cache" "${start_options[@]}" "$@"
