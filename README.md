# Munia-PFE

Munia-PFE is the surface fetch stage of one video pipe of a phone display controller. It reads a
10-bit 4:2:0 surface stored as compressed 8x8 tiles (a luma plane and an interleaved Cb/Cr plane,
each with a header surface) over a 256-bit AXI4 read port, decodes the tiles, turns them by 0, 90,
180 or 270 degrees with optional flips through strip buffers, and delivers 4:4:4 pixels to the
layer mixer, two per core cycle. The core clock is 1.1 GHz in func_hi and 550 MHz in func_lo,
chosen by a glitch-free switch inside the block. The block is one flat level, `munia_pfe`, in
ASAP7 with 13 SRAM macros, built with OpenROAD-flow-scripts and the project's own floorplan, grid,
scan and clock scripts.

![Placement, commit 0b7bab6](runs/r04_place.png)

The picture is the placed design of run r04 (cells coloured by unit, macros grey).

## Status

Not signed off. The design is complete in RTL, passes its bench, coverage and mutant checks,
and has been placed at full size; the clock trees, routing, GDS and the full sign-off run are
open. The figures below come from the commits named in each row.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| throughput, func_hi, 90 degrees, mixed tiles | 2 pixels per core cycle | 2.0 | bench test=workload, 798ff18 |
| line-start strobe to first valid pixel | at most 8 core cycles | 2 | bench test=workload, 798ff18 |
| setup, func_hi at SS, placement parasitics, before repair | 0 ps | -34.4 ps | r04, 0b7bab6 |
| setup, func_lo at SS, placement parasitics | 0 ps | +192.3 ps | r04, 0b7bab6 |
| setup, scan_shift at SS, placement parasitics | 0 ps | +696.9 ps | r04, 0b7bab6 |
| setup and hold at SS and FF with OCV, routed | 0 ps | not measured (no routed database of this RTL) | open |
| core-clock insertion, func_hi and func_lo | at most 350 ps, modes within 40 ps | 338.4 and 341.6 ps, 3.2 ps apart, at the tree stage with placement parasitics (RTL of 85d1c1e) | r05, 78bbe31 |
| clk_fab insertion | at most 350 ps | 337.6 ps at the tree stage | r05, 78bbe31 |
| skew per tree | at most 80 ps | core 62.5, clk_fab 54.3, clk_apb 22.4 ps at the tree stage | r05, 78bbe31 |
| starting utilization, outline | 54%, 1.2:1, long sides north and south | 53.99%, 285.66 x 238.14 um core | r04, 0b7bab6 |
| signal layers | M1 to M7, M8 and M9 for power | set in the flow and checked by scripts/check_floorplan.tcl; not routed | r04 |
| SLVT share | at most 35% of cells | 9.4% at synthesis | r04, 0b7bab6 |
| static IR drop | at most 2% per rail | not measured | open |
| mode switches at random phase | over 50, no pulse under 454.5 ps, no pixel lost | switch test: 65 switches pass on RTL and gate netlist; bench test=modes passes | tests/switch and bench, 798ff18 |
| scan chains | 16, each within one clock tree | 16 chains shift a pattern end to end (scripts/scan_shift_sim.py, placed netlist) | 85d1c1e |
| no unknown control output after reset | none | 181 checks pass (scripts/reset_xcheck.py) | 4bf175a |
| size | about 50,000 cells | 86,737 synthesized | r04, 0b7bab6 |

## Open items

- Detailed routing, GDS and the full `make signoff` run (routed timing at every corner,
  IR drop, DRC and LVS) have not been run. The tree and global route have run on the
  placement of 85d1c1e (r05): the tree meets its targets at the tree stage, global routing
  has no overflow, and detailed routing was stopped after its first iteration with 33,531
  violations.
- scan_shift misses hold at FF by 14.9 ps on the AXI read data inputs at the tree stage (r05).
- On the current RTL's placement the tree stage was stopped in hold repair, which stalled at
  -6.0 ps on one scan-in pin after 4,800 buffers (r06).
- func_hi misses 909 ps by 34.4 ps at placement before repair (r04); the worst paths are in the
  chroma write assembly's segment enables.
- The design has 86,737 synthesized cells against about 50,000 in the requirements (r01, r04);
  the rotation buffers, the walker's header stores and the decoders hold most of them.
- The east half of the core holds little logic, and the south-east luma banks lie about 150 um
  from their write assembly (r04).
- The mutant draw leaves three survivors over all modules and one in control logic (bars pass);
  the return buffer's write enable, the APB test clock mux in functional mode and one write
  assembly accept are not seen at the ports by the bench.
- RTL freeze is not declared yet.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `munia_pfe` |
| tb/ | self-checking top-level testbench and the macro models |
| model/ | reference model and the generator of tests/cases/ |
| tests/ | generated cases, the clock switch test |
| constraints/ | SDC for func_hi, func_lo and scan_shift |
| flow/ | ORFS configuration and the project's Tcl hooks |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface specification, design review |
| runs/ | table of runs and their records |

## Tools

The project needs the machine's installed tools: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys
(read_slang built in), Verilator, Icarus Verilog, Python 3 and KLayout's Python module. Nothing is
downloaded.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, switch test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, floorplan and supply checks, `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | the flow's stages (ORFS results under build/flow/) |
| `make place-timing` | placed timing per mode at SS |
| `make cts`, `make clock-tree` | the clock tree and its insertion and skew report per mode |
| `make route`, `make final`, `make gds`, `make eco` | routing, the final report and GDS, and the ECO stage on the routed database; written but not yet run to completion |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |
| `tests/switch/run.sh` | the clock switch test |

build/ holds every generated result and is not committed; a checkout rebuilds it.
