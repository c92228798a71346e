#!/bin/bash
# Capture simulation of the synthesized netlist at several trigger phases, held to the mask list
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/tests}/capture
tools=${TOOLS_DIR:-tools}
netlist=${NETLIST:-build/synth/meadowlark_sync.v}
mask=${MASK_LIST:-build/capture/mask_list.txt}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

fail() {
  echo "CAPTURE FAIL: $1"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -s "$mask" ] || fail "no mask list at $mask"

# The kit's Verilog models cover RVT alone, and the other flavours have the same functions.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$build/netlist_rvt.v" || fail "cannot copy the netlist"
python3 tests/capture/make_state_dump.py "$build/netlist_rvt.v" "$build/state_dump.svh" "$build/registers.txt" \
  || fail "cannot list the registers"

{
  for library in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
    echo "$kit/asap7sc7p5t_$library.v"
  done
  grep fakeregfile models/files.f
  echo "$build/netlist_rvt.v"
  echo "+incdir+$build"
  echo tests/capture/capture_tb.sv
} > "$build/files.f"

# Phases: name, then the restart of clk_smp, clk_core and pclk in ns after the fall of scan_en.
# The first two put the pulse pairs far apart, the others let them overlap or follow closely.
phases="core_far_first 40 10 25
core_far_after 10 40 60
core_early 10 8.3 2
core_overlap_before 10 9.65 5
core_overlap_after 10 10.25 30
core_late 10 11.3 10.5"

# Starts: functional traffic stopped by test mode, and states as if loaded by the scan chains
starts="traffic unknown"
for seed in $(seq 1 16); do
  starts+=$'\n'"scan$seed random:$seed"
done

groups=()
while read -r start loaded; do
  group=(--start "$start")
  while read -r phase smp core apb; do
    name=${start}_$phase
    rm -f "$build/$name.before" "$build/$name.after"
    "$tools/four_state_netlist_sim.sh" "$build/files.f" capture_tb "$loaded" +start="${start%%[0-9]*}" \
      +case=workload +lines=1300 +smp_start="$smp" +core_start="$core" +apb_start="$apb" +state="$build/$name" \
      > "$build/$name.log" 2>&1
    result=$?
    if [ $result -ne 0 ] || ! grep -q "^CAPTURE RUN DONE" "$build/$name.log"; then
      tail -20 "$build/$name.log"
      fail "the run $name did not finish"
    fi
    if [ "$start" = traffic ]; then
      echo "$phase: $(grep '^pulses after' "$build/$name.log")"
    fi
    group+=("$build/$name")
  done <<< "$phases"
  groups+=("${group[@]}")
done <<< "$starts"

python3 tests/capture/compare_states.py --registers "$build/registers.txt" --mask "$mask" "${groups[@]}" \
  > "$build/compare.log" 2>&1
result=$?
cat "$build/compare.log"
if [ $result -ne 0 ]; then
  grep -q "^CAPTURE FAIL" "$build/compare.log" || echo "CAPTURE FAIL"
  exit 1
fi
echo "CAPTURE PASS"
