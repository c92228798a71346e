#!/bin/bash
# Marker arbitration at the widest spread of the marker schedule, in Verilator
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/tests}/arbitration
mkdir -p "$build"

# The register files and the clock gate cell run on the project's own models
cat rtl/files.f models/files.f > "$build/files.f"
echo tests/arbitration/arbitration_tb.sv >> "$build/files.f"

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -j 3 --Mdir "$build/obj" --top-module arbitration_tb -o arbitration \
    -f "$build/files.f" > "$build/compile.log" 2>&1; then
  tail -20 "$build/compile.log"
  echo "arbitration test: does not compile"
  exit 1
fi

"$build/obj/arbitration" "$@" > "$build/arbitration.log" 2>&1
result=$?
grep -E "ERROR|packet|threshold|MARKER_LANE|ARBITRATION" "$build/arbitration.log"
if [ $result -ne 0 ] || ! grep -q "^ARBITRATION PASS" "$build/arbitration.log"; then
  echo "arbitration test: FAIL"
  exit 1
fi
echo "arbitration test: pass"
