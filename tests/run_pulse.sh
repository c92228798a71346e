#!/bin/bash
# Pulse test of the clock controller in Icarus, once with the kit's cell models and once with the project's
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/tests}/pulse
mkdir -p "$build"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
controller="rtl/clock_controller.v rtl/clock_gate.v rtl/clock_mux.v rtl/sync_2ff.v"
bench="tests/pulse/clock_controller_pulse_tb.v tests/pulse/pulse_monitor.v"

# The kit's models compile with notes on specify paths that Icarus ignores, and
# those paths carry no delay.
status=0
for model in kit project; do
  if [ "$model" = kit ]; then
    cells="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v $kit/asap7sc7p5t_AO_RVT_TT_201020.v"
  else
    cells=$(ls models/*_ASAP7_75t_R.v)
  fi
  if ! iverilog -g2012 -o "$build/pulse_$model.vvp" $bench $controller $cells 2> "$build/compile_$model.log"; then
    cat "$build/compile_$model.log"
    echo "pulse test with the $model cell models: does not compile"
    status=1
    continue
  fi
  vvp -n "$build/pulse_$model.vvp" > "$build/pulse_$model.log" 2>&1
  result=$?
  grep -v '\$finish called' "$build/pulse_$model.log"
  if [ $result -ne 0 ] || ! grep -q "^PULSE TEST PASS" "$build/pulse_$model.log"; then
    echo "pulse test with the $model cell models: FAIL"
    status=1
  else
    echo "pulse test with the $model cell models: pass"
  fi
done
exit $status
