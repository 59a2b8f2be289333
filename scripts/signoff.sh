#!/usr/bin/env bash
# Sign-off of the routed design: the signoff command with every group, then the project's own checks.
set -u
cd "$(dirname "$0")/.."

results=${FINAL_RESULTS:-build/flow/results/asap7/munia_pfe/eco}
base=build/flow/results/asap7/munia_pfe/base
out=build/verify/signoff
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
        tail -25 "$out/$name.log"
        failed=$((failed + 1))
    fi
}

# SIGNOFF COMMAND
# SIGNOFF OPEN exits 0 as well; its verdict line is printed below. SIGNOFF_ARGS=--record renews
# runs/signoff.csv. At -j 8 the run was killed out of memory twice on this 47 GB machine (r08,
# r09: 38 GB in the command's own process besides its jobs), so it runs four jobs at a time.
step signoff signoff run signoff/munia_pfe.toml -j 4 ${SIGNOFF_ARGS:-}
grep -E "^SIGNOFF" "$out/signoff.log" || echo "no verdict line in $out/signoff.log"

# OWN CHECKS
step scan_shift python3 scripts/scan_shift_sim.py --odb "$results/6_final.odb" --chains "$base/scan_chains.txt"
step scan_enable env FINAL_RESULTS="$results" SCAN_ENABLE_REPORT="$out/scan_enable/paths.txt" \
    openroad -no_splash -threads 8 -exit scripts/scan_enable_timing.tcl
step reset_xcheck python3 scripts/reset_xcheck.py
step assumptions env ASSUMPTIONS_OUT="$out/assumptions" bash scripts/bench_assumptions.sh
step switch tests/switch/run.sh
step switch_routed env FINAL_RESULTS="$results" tests/switch/run.sh --routed
step clock_tree env FLOW_RESULTS="$results" FLOW_REPORTS="$out/clock_tree" \
    FLOW_SETTINGS=build/flow/objects/asap7/munia_pfe/base/vars.tcl \
    openroad -no_splash -threads 8 -exit scripts/clock_tree_report.tcl
step cell_mix python3 scripts/cell_mix.py --odb "$results/6_final.odb" \
    --floorplan "$base/2_1_floorplan.odb" --scan-floorplan "$base/2_floorplan.odb"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
