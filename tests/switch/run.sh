#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."

expect_broken=0
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --expect-fail-broken) expect_broken=1 ;;
    --seed) seed="$2"; shift ;;
    *) echo "usage: tests/switch/run.sh [--expect-fail-broken] [--seed N]" >&2; exit 2 ;;
  esac
  shift
done

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
build=build/switch
rm -rf "$build"
mkdir -p "$build"

rtl_files="pfe_clock_gate.sv pfe_clock_or.sv pfe_sync.sv pfe_reset_sync.sv pfe_clock_switch.sv"
rtl_dir=rtl

# BROKEN COPY
if [ "$expect_broken" = 1 ]; then
  mkdir -p "$build/broken/rtl"
  for file in $rtl_files; do
    cp "rtl/$file" "$build/broken/rtl/"
  done
  patch -s -d "$build/broken" -p1 < tests/switch/broken_switch.patch
  rtl_dir=$build/broken/rtl
fi

sources=""
for file in $rtl_files; do
  sources="$sources $rtl_dir/$file"
done

# GATE NETLIST
SWITCH_NETLIST=$build/pfe_clock_switch_netlist.v SWITCH_SOURCES="$sources" \
  yosys -q -l "$build/synth.log" -c tests/switch/synth.tcl > /dev/null

python3 tests/switch/kit_shim.py "$build/kit_shim.v" "$kit_models" $sources "$build/pfe_clock_switch_netlist.v"

kit_files="$kit_models/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit_models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $kit_models/asap7sc7p5t_INVBUF_RVT_TT_201020.v $kit_models/asap7sc7p5t_AO_RVT_TT_201020.v
  $kit_models/asap7sc7p5t_OA_RVT_TT_201020.v"

# SIMULATIONS
passed=0
failed=0
for view in rtl netlist; do
  if [ "$view" = rtl ]; then
    design=$sources
  else
    design=$build/pfe_clock_switch_netlist.v
  fi
  iverilog -g2012 -o "$build/$view.vvp" -s switch_tb tests/switch/switch_tb.sv $design \
    "$build/kit_shim.v" $kit_files > "$build/$view.compile.log" 2>&1 || {
      cat "$build/$view.compile.log"
      echo "switch $view: compile failed"
      failed=$((failed + 1))
      continue
    }
  vvp -n "$build/$view.vvp" "+seed=$seed" > "$build/$view.log" 2>&1 || true
  grep -E "^(ERROR|SWITCH TEST)" "$build/$view.log" | sed "s/^/$view: /" || true
  if grep "^SWITCH TEST" "$build/$view.log" | tail -n 1 | grep -q "^SWITCH TEST PASS"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# SUMMARY
if [ "$expect_broken" = 1 ]; then
  if [ "$failed" = 2 ]; then
    echo "switch: the checks caught the broken switch in both views"
    echo "switch: 1 passed, 0 failed"
    exit 0
  fi
  echo "switch: the broken switch was not caught in $passed view(s)"
  echo "switch: 0 passed, 1 failed"
  exit 1
fi

echo "switch: $passed passed, $failed failed"
[ "$failed" = 0 ]
