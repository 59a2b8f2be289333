#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=${ASSUMPTIONS_OUT:-build/assumptions}
jobs=${JOBS:-3}
rm -rf "$out"
mkdir -p "$out/runs"

# KIT CELLS
# Behaviour of the three kit cells that the RTL instantiates
cat > "$out/cells.sv" <<'CELLS'
module ICGx2_ASAP7_75t_SL (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module OR2x2_ASAP7_75t_SL (output logic Y, input logic A, input logic B);
  assign Y = A | B;
endmodule

module OR3x2_ASAP7_75t_SL (output logic Y, input logic A, input logic B, input logic C);
  assign Y = A | B | C;
endmodule
CELLS

# BUILD
read -r -a rtl <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"
read -r -a bench <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")"
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module munia_pfe_tb \
    -o bench --x-initial unique --x-assign unique -Itb -Irtl "$out/cells.sv" tb/models/fakeram7_256x256.sv \
    tb/models/fakeregfile_128x64.sv "${rtl[@]}" "${bench[@]}" tb/return_buffer_assumptions.sv > "$out/build.log" 2>&1 \
    || ! make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "assumptions: 0 passed, 1 failed"
  exit 1
fi

# RUNS
# Extra arguments go to every run, for example +return_buffer_held_max=35
passed=0
failed=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$out/runs/$name.log"
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 $plusargs "$@" +period_ns="$period" > "$log" 2>&1
  status=$?
  if [ "$status" = 0 ] && [ "$(grep -v '^- ' "$log" | grep -v '^return buffer:' | tail -1)" = "BENCH PASS" ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $log)"
    grep -m 5 '^ERROR\|%Error' "$log"
    failed=$((failed + 1))
  fi
done < <(python3 -c "import json; [print(p) for p in json.load(open('design.json'))['bench']['plusargs']]")

echo "assumptions: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
