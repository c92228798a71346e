#!/bin/bash
# Fails when a tool that the build or the tests call is not on PATH
missing=""
for tool in signoff gatesyn laypnr poppy eqcheck verilator iverilog openroad sta tclsh make; do
    command -v "$tool" >/dev/null || missing="$missing $tool"
done
if [ -n "$missing" ]; then
    echo "missing tools:$missing"
    exit 1
fi
