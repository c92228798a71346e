#!/bin/bash
# Four-state check that no control output is unknown after reset
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/tests}/xcheck
tools=${TOOLS_DIR:-tools}
mkdir -p "$build"

# The register files and the clock gate cell run on the project's own models
cat rtl/files.f models/files.f > "$build/files.f"
echo tests/xcheck/xcheck_tb.sv >> "$build/files.f"

"$tools/four_state_sim.sh" "$build/files.f" xcheck_tb "$@" > "$build/xcheck.log" 2>&1
result=$?
grep -E "unknown|packets|XCHECK" "$build/xcheck.log"
if [ $result -ne 0 ] || ! grep -q "^XCHECK PASS" "$build/xcheck.log"; then
  tail -20 "$build/xcheck.log"
  echo "four-state check: FAIL"
  exit 1
fi
echo "four-state check: pass"
