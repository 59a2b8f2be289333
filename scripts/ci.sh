#!/usr/bin/env bash
# Landing checks: function, the switch, the flow through placement, and the floorplan.
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (see $out/$name.log)"
        tail -20 "$out/$name.log"
        failed=$((failed + 1))
    fi
}

# FLOW THROUGH PLACEMENT
# It runs beside the function checks; 8 threads keep placement repeatable.
( make place NUM_CORES=8 > "$out/flow.log" 2>&1; echo $? > "$out/flow.rc" ) &
flow_job=$!

# FUNCTION
step model python3 model/test_model.py
step switch tests/switch/run.sh
step switch_broken tests/switch/run.sh --expect-fail-broken
step signoff_function signoff run signoff/munia_pfe.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_function" -j 6
step assumptions env ASSUMPTIONS_OUT="$out/assumptions" JOBS=3 bash scripts/bench_assumptions.sh

wait "$flow_job"
if [ "$(cat "$out/flow.rc")" = 0 ]; then
    echo "PASS flow"
    passed=$((passed + 1))
else
    echo "FAIL flow (see $out/flow.log)"
    tail -20 "$out/flow.log"
    failed=$((failed + 1))
fi

# PLACED DESIGN
placed=build/flow/results/asap7/munia_pfe/base/3_place.odb
step floorplan make check-floorplan
step floorplan_perturbed make check-floorplan-perturbed
step supply openroad -no_splash -exit scripts/check_supply.tcl
step signoff_early signoff run signoff/munia_pfe.toml --early "$placed" --out "$out/signoff_early" -j 8

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
