#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."

expect_broken=0
routed=0
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --expect-fail-broken) expect_broken=1 ;;
    --routed) routed=1 ;;
    --seed) seed="$2"; shift ;;
    *) echo "usage: tests/switch/run.sh [--expect-fail-broken | --routed] [--seed N]" >&2; exit 2 ;;
  esac
  shift
done

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell

# ROUTED DATABASE
# The switch cut from the final netlist, with the SDF of the slow and the fast corner, and the
# bench's mode run on the whole final netlist without delays.
if [ "$routed" = 1 ]; then
  results=${FINAL_RESULTS:-build/flow/results/asap7/munia_pfe/eco}
  settings=${FLOW_SETTINGS:-build/flow/objects/asap7/munia_pfe/base/vars.tcl}
  build=${SWITCH_BUILD:-build/switch_routed}
  threads=${SWITCH_THREADS:-3}

  missing=0
  for input in "$results/6_final.v" "$results/6_final.spef" "$results/6_final.sdc" "$settings" "$kit_models"; do
    if [ ! -e "$input" ]; then
      echo "switch routed: missing $input"
      missing=$((missing + 1))
    fi
  done
  for tool in sta iverilog vvp verilator python3; do
    if ! command -v "$tool" > /dev/null; then
      echo "switch routed: missing tool $tool"
      missing=$((missing + 1))
    fi
  done
  if [ "$missing" != 0 ]; then
    echo "switch: 0 passed, 1 failed"
    exit 1
  fi

  rm -rf "$build"
  mkdir -p "$build"
  echo "switch routed: $results"
  passed=0
  failed=0

  # SDF PER CORNER
  for corner in slow fast; do
    if ! FLOW_SETTINGS=$settings FINAL_RESULTS=$results SDF_CORNER=$corner SDF_FILE=$build/$corner.sdf \
        sta -no_splash -threads "$threads" -exit tests/switch/write_sdf.tcl > "$build/$corner.sdf.log" 2>&1 \
        || [ ! -s "$build/$corner.sdf" ]; then
      tail -5 "$build/$corner.sdf.log"
      echo "switch routed: no $corner SDF"
      echo "switch: 0 passed, 1 failed"
      exit 1
    fi
  done

  # SWITCH FROM THE FINAL NETLIST
  python3 tests/switch/routed_switch.py --netlist "$results/6_final.v" --kit "$kit_models" \
    --out "$build/switch" --sdf "slow=$build/slow.sdf" --sdf "fast=$build/fast.sdf" || {
      echo "switch: 0 passed, 1 failed"
      exit 1
    }
  iverilog -g2012 -gspecify -ginterconnect -o "$build/switch.vvp" -s switch_tb tests/switch/switch_tb.sv \
    "$build/switch/pfe_clock_switch_routed.v" "$build/switch/cells.v" > "$build/switch.compile.log" 2>&1 || {
      cat "$build/switch.compile.log"
      echo "switch: 0 passed, 1 failed"
      exit 1
    }

  for corner in slow fast; do
    vvp -n "$build/switch.vvp" "+seed=$seed" "+sdf=$build/switch/switch_$corner.sdf" \
      $(cat "$build/switch/latency_$corner.args") > "$build/$corner.log" 2>&1 || true
    if grep -q "^SDF ERROR" "$build/$corner.log"; then
      grep "^SDF ERROR" "$build/$corner.log" | head -5 | sed "s/^/$corner: /"
      failed=$((failed + 1))
      continue
    fi
    grep -E "^(ERROR|SHORT PULSE|SHORTEST PULSES|SWITCH TEST)" "$build/$corner.log" | sed "s/^/$corner: /" || true
    if grep "^SWITCH TEST" "$build/$corner.log" | tail -n 1 | grep -q "^SWITCH TEST PASS"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done

  # MODE RUN ON THE FINAL NETLIST
  if python3 tests/switch/netlist_bench.py --netlist "$results/6_final.v" --work "$build/modes" \
      --run "+test=modes +seed=3" --jobs "$threads"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi

  echo "switch: $passed passed, $failed failed"
  [ "$failed" = 0 ]
  exit
fi

build=${SWITCH_BUILD:-build/switch}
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
  grep -E "^(ERROR|SHORT PULSE|SHORTEST PULSES|SWITCH TEST)" "$build/$view.log" | sed "s/^/$view: /" || true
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
