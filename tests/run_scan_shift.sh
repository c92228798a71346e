#!/bin/bash
# Scan shift simulation of the stitched netlist through all eight chains
set -u
cd "$(dirname "$0")/.."

netlist=${NETLIST:-build/final/meadowlark_sync.v}
build=${BUILD_DIR:-build/tests}/scan
tools=${TOOLS_DIR:-tools}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
time_limit=${SCAN_TIME_LIMIT:-900}
start=$(date +%s)

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

if [ ! -s "$netlist" ]; then
  fail "no netlist at $netlist"
fi
mkdir -p "$build/cells"
rm -f "$build/files.f" "$build/chains.args" "$build/scan_shift.log"

# chain structure and expected lengths
tclsh tests/scan/chains.tcl "$netlist" "$build" > "$build/chains.log" 2>&1
structure=$?
cat "$build/chains.log"
if [ ! -s "$build/chains.args" ]; then
  fail "the chains could not be traced"
fi

# The kit models only its regular-threshold cells. The low and super-low
# threshold cells have the same function, so they get renamed copies here.
for file in "$kit"/asap7sc7p5t_*.v "$kit/empty.v"; do
  [ -f "$file" ] || fail "no cell models in $kit"
  echo "$file" >> "$build/files.f"
  for threshold in L SL; do
    copy="$build/cells/$(basename "$file" .v)_$threshold.v"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" "$file" > "$copy"
    echo "$copy" >> "$build/files.f"
  done
done

# register files on the project's models, every other cell on the kit's
grep -v '_ASAP7_75t_' models/files.f >> "$build/files.f"
echo "$netlist" >> "$build/files.f"
echo tests/scan/scan_shift_tb.sv >> "$build/files.f"

timeout --kill-after=10 "$time_limit" "$tools/netlist_sim.sh" "$build/files.f" scan_shift_tb $(cat "$build/chains.args") \
  > "$build/scan_shift.log" 2>&1
result=$?
grep -E "^chain|shift cycles" "$build/scan_shift.log"
echo "run time $(( $(date +%s) - start )) s"

if [ $result -eq 124 ] || [ $result -eq 137 ]; then
  fail "the simulation did not end within $time_limit s"
fi
if [ $result -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$build/scan_shift.log"; then
  tail -20 "$build/scan_shift.log" | grep -vE "^(chain|SCAN SHIFT)"
  reason=$(grep -m1 "^SCAN SHIFT FAIL" "$build/scan_shift.log" | sed "s/^SCAN SHIFT FAIL: //")
  fail "${reason:-the simulation ended without a result (exit $result)}"
fi
if [ $structure -ne 0 ]; then
  fail "the chain structure is wrong"
fi
echo "SCAN SHIFT PASS"
