#!/bin/bash
# Status snapshot copy across core-domain resets, in Verilator
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/tests}/status_copy
mkdir -p "$build"

# The register files and the clock gate cell run on the project's own models
cat rtl/files.f models/files.f > "$build/files.f"
echo tests/status_copy/status_copy_tb.sv >> "$build/files.f"

# At -O0 the design compiles in a few minutes, where the default takes about
# half an hour, and the run still takes only seconds
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -j 3 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
    --Mdir "$build/obj" --top-module status_copy_tb -o status_copy \
    -f "$build/files.f" > "$build/compile.log" 2>&1; then
  tail -20 "$build/compile.log"
  echo "status copy test: does not compile"
  exit 1
fi

"$build/obj/status_copy" "$@" > "$build/status_copy.log" 2>&1
result=$?
grep -E "ERROR|copy edges|resets|STATUS COPY" "$build/status_copy.log"
if [ $result -ne 0 ] || ! grep -q "^STATUS COPY PASS" "$build/status_copy.log"; then
  echo "status copy test: FAIL"
  exit 1
fi
echo "status copy test: pass"
