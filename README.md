# Munia-PFE

Munia-PFE is the surface fetch stage of one video pipe of a phone display controller. It reads a
10-bit 4:2:0 surface stored as compressed 8x8 tiles (a luma plane and an interleaved Cb/Cr plane,
each with a header surface) over a 256-bit AXI4 read port, decodes the tiles, turns them by 0, 90,
180 or 270 degrees with optional flips through strip buffers, and delivers 4:4:4 pixels to the
layer mixer, two per core cycle. The core clock is 1.1 GHz in func_hi and 550 MHz in func_lo,
chosen by a glitch-free switch inside the block. The block is one flat level, `munia_pfe`, in
ASAP7 with 13 SRAM macros, built with OpenROAD-flow-scripts and the project's own floorplan, grid,
scan and clock scripts.

![Routed design, run r11](runs/r11_final.png)

The picture is the routed design of run r11 (cells coloured by unit, fill and taps left out,
macros grey).

## Status

Not signed off. RTL freeze is declared at commit 4bf175a (synthesis: 86,737 cells, 11,074.9 um2;
macros 26,260.6 um2; core 285.66 x 238.14 um and die 289.98 x 242.46 um at 54% and 1.2:1, see
the specification's Floorplan section). One RTL change has followed it, 12341d6, which makes
STATUS.WALKER_BUSY follow the interface specification (the reason is named in the commit).

Run r11 (runs/r11_latest_sinks.rst) is the latest routed database. It was built by `make
signoff` from a clean clone of 48fc3f5 with an empty build folder; global routing stopped on
congestion, and the clone continued from its tree database with the fix of a6a58e8 (`make
eco`). Its synthesis and placement equal r08's. Its sign-off groups ran in two parts beside
each other (`signoff run --only slack,electrical,clocks,corners,parasitics -j 4` and `--only
routing,drc,lvs,placement,grid,structure,antenna,macros,size,ir,power -j 3`), not as one run,
so there is no verdict. On r11 every one of those groups passes except electrical (two pins
over the slew limit, pending) and slack, whose only failure is the pending row of r09's hold
miss, which r11 no longer has (the row is removed). The groups lock, design, bench, coverage,
mutants, gatesim, equiv, rtl, crossings, sdc, constrained, exceptions, goals, faults and record
and the views have not run on r11; their figures below are r09's, whose synthesis and RTL r11
shares (goals, faults and record have not run since r07). The last complete
`signoff run` is r07's (SIGNOFF FAIL, runs/signoff.csv).

| target (the specification's) | limit | measured | run, database |
|---|---|---|---|
| throughput, func_hi, 90 degrees, mixed tiles | 2 pixels per core cycle | 2.0, and 2.0 for the ROT 0 frame | r09 sign-off run (bench) |
| line-start strobe to first valid pixel | at most 8 core cycles | 2 | same |
| setup at SS, TT and FF with OCV, extracted | 0 ps | worst +0.1 ps (func_hi, SS); func_lo +164.5, scan_shift +206.7 ps at SS | r11 (signoff slack) |
| hold at SS, TT and FF | 0 ps | worst +0.7 ps at FF in every mode (SRAM data inputs) | r11 (signoff slack) |
| core-clock insertion, func_hi and func_lo | at most 350 ps, modes within 40 ps | 362.9 and 362.3 ps, 0.5 ps apart | r11, scripts/clock_tree_report.tcl (pending) |
| clk_fab insertion | at most 350 ps | 337.5 ps | r11, scripts/clock_tree_report.tcl |
| skew per tree, every sink | at most 80 ps | core 71.3, clk_fab 45.3, clk_apb 20.0 ps | r11, scripts/clock_tree_report.tcl |
| clocks: built tree, clock slew, port registers | pass | pass in every mode and corner | r11 (signoff clocks) |
| power, func_hi workload at TT | no limit | 142.0 mW total | r11 (signoff power) |
| slew, capacitance, port buffers | pass | port buffers and capacitance pass; 2 pins over 320 ps at SS (331.6 ps, one net), none at TT or FF | r11 (signoff electrical, pending) |
| static IR drop | at most 2% per rail | 1.55% VSS, 1.29% VDD | r11 (signoff ir) |
| routing, LVS, parasitics | pass | pass | r11 (signoff routing, lvs, parasitics) |
| DRC | no class beyond a stock block's | pass (145 of the die's 725 windows; 104,323 markers in 19 classes that stock blocks break too, not judged) | r11 (signoff drc) |
| clock-domain crossings | every crossing listed | pass | r09 (signoff crossings) |
| starting utilization, outline | 54%, 1.2:1, long sides north and south | 53.99%, core 285.66 x 238.14 um, die 289.98 x 242.46 um | r07 to r09, frozen outline |
| signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7, clock nets on M6 and M7 | r11 |
| size | about 87,000 cells planned (the requirements estimate 50,000), at most 100,000 | 86,559 synthesized | r08 synthesis of 12341d6, used by r09 |
| mode switches at random phase | over 50, no pulse under 454.5 ps, no pixel lost | RTL and gate netlist pass (65 switches); routed netlist with SDF: no glitch, but every clk_disp low phase 437.7 ps (SS), 446.75 ps (FF), because the source's phases are exactly 454.5 ps and the mux falls slower than it rises (runs/switch_duty.rst); mode bench on the final netlist passes | r11 (tests/switch, pending: switch_routed) |
| scan chains | 16, each within one clock tree | 16 chains shift a pattern end to end | r11, scripts/scan_shift_sim.py |
| no unknown control output after reset | none | pass | r09, scripts/reset_xcheck.py |
| SLVT share, utilization, outline | SLVT at most 35% | pass | r11, scripts/cell_mix.py |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | pass; 29 of 30 and 19 of 20, the two survivors proved equivalent under port conditions that the bench checks (open items) | r09 sign-off run (coverage, mutants) |
| equivalence, final against synthesized | proved | proved | r09 (signoff equiv) |

The hand-off views (`make views`) build from r09's ECO database with no failure: the plain SDC
reads alone and gives the project's slack in every mode, the insertion delay file equals the
clock-tree report, and the Liberty models read 2 to 43 ps more setup slack at the ports than
flat timing (doc/integration.rst). Release 1.0 is not declared.

## Open items

- The core tree misses its insertion limit: 362.9 ps (func_hi) and 362.3 ps (func_lo) against
  350 ps in r11, after 394.3 ps (r07), 450.1 ps (r08) and 364.0 ps (r09). Skew passes (71.3
  ps). Clock nets on M6 and M7 and regions lined up by their latest sinks gave 18.7 ps at
  global route but only 1.1 ps once routed, because the global-route estimate of M6 and M7 is
  close to their extraction. The latest sink's branch runs past its region to the north-west
  sub-hub, and the feed comes back (76 ps of sub-hub and feed). A trial with each sub-hub at
  the corner of its group nearest the root (r12, global route only, not in the flow) cut that
  region by 27 ps but made a south-west region 39 ps later (one more repeater stage and a
  heavier hub), 373.9 ps in all at global route. The corner for the north-west group and the
  centre for the south-west one would give 341.9 ps at global route; the hub is next to be
  chosen per group by timing its candidates (design review, finding 31).
- Two pins on one net exceed the 320 ps transition limit at SS (331.6 ps; r09 had 69 pins).
  The net is a 47 um wire from an x1 scan flop that the global-route estimate put under the
  192 ps that the last repair allowed. Repair on the routed database needs the touched nets routed again.
  flow/eco_route.tcl does that (`make eco-route`); its first trial on r08 stopped in detailed
  routing on a pin without access point (DRT-1231), and the retry it now makes has not run,
  so it is not part of `make signoff`.
- Setup passes by 0.1 ps and hold by 0.7 ps in r11 (ECO database), so small changes of the
  tree move them. The r11 tree stage read -63.1 ps of setup after the fanout limit's new
  buffers (BUFx4 RVT drivers with up to 64 loads); global routing and the ECO recovered it.
- The routed switch test fails: every clk_disp low phase at the switch output is 437.7 ps at SS
  and 446.75 ps at FF against 454.5 ps. The test's source runs at exactly 454.5 ps a phase, so
  it passes only with a mux whose rise and fall delays are equal at every corner. The OR3 gives
  15.0 of the 17.0 ps at SS. Balanced chains of kit cells still miss by 0.2 to 2.7 ps at some
  corner and add 7 to 17 ps of core insertion (runs/switch_duty.rst), so no cell is changed.
  The flops' pulse-width checks pass in sign-off.
- A full `signoff run` at `-j 8` was killed out of memory on r08 and again on r09 (47 GB
  machine). scripts/signoff.sh now runs it at `-j 4`, which has not yet run in full. On r11 the
  groups ran in two parts beside each other (37 minutes and 2.4 GB at most in one process for
  the timing part, 62 minutes and 11.9 GB for the layout part), and 15 groups have not run on
  r11 (see Status).
- The register-file grid candidate (M7 offset 1.8 um, M9 at 10.8 um, a denser M5/M6 grid over
  the register files) read 0.78% and 0.95% of drop on r07's database. It is not in the flow,
  since the grid passes with M8 at 10.8 um alone.
- The two surviving mutants are proved equivalent under conditions at the return buffer's
  ports (63 words held a plane, 36 chroma words held and reserved, the clear order, resets of
  both sides together), which scripts/bench_assumptions.sh checks in every bench run. The
  conditions are not proved from the walker and decoder RTL, and the bench's runs reach only
  36 luma and 23 chroma words. The proof's first conditions were wrong for the design (34
  chroma words against the 36 that an all-raw frame reaches, no grant at frame start, no
  early clear, reset at power-on only); the bench showed each, and the proof now assumes the
  corrected conditions.
- The Liberty models are optimistic at the ports (write_timing_model sets the derates aside
  and keeps one delay per arc); the top owner times the boundary flat.
- Release 1.0 is not declared: no SIGNOFF PASS. `make signoff` from a clean clone (r11) ran to
  global routing, which stopped on congestion; the run continued with the fix but without its
  full sign-off run.
- The hand-off views were last built from r09's database and have not been built from r11.
- CI took 23.6 minutes (1,414 s) on a clean clone of 8a9aeb5 (aim 20).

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
| `make ci` | the test command: model self-test, switch test, `signoff run --only lock,design,bench,coverage,mutants`, the proof conditions in every bench run, the flow through placement, floorplan and supply checks, `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | the flow's stages (ORFS results under build/flow/) |
| `make place-timing` | placed timing per mode at SS |
| `make cts`, `make clock-tree` | the clock tree and its insertion and skew report per mode |
| `make route`, `make final`, `make gds`, `make eco` | routing, the final report and GDS, and the ECO stage on the routed database (threshold-voltage swaps) |
| `make eco-route` | slew and hold repair on the routed database with the touched nets routed again (flow variant reroute); not yet part of `make signoff` |
| `make signoff` | from a clean checkout to GDS and the ECO, then `signoff run` with every group, the project's own checks (scripts/signoff.sh) and the hand-off views; about 5 hours on 8 threads |
| `make views` | the hand-off views of the ECO database into build/views/: GDS, LEF, netlist, SPEF, plain SDC per mode, Liberty models of func_hi and func_lo at SS and FF, insertion delay, and their read-back (doc/integration.rst) |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |
| `scripts/bench_assumptions.sh` | every bench run on the RTL with the return buffer's proof conditions checked (tb/return_buffer_assumptions.sv); plusargs such as `+return_buffer_chroma_words=22` set other limits |
| `tests/switch/run.sh` | the clock switch test on RTL and gate netlist; `--routed` runs it on the final netlist with SDF at SS and FF |

build/ holds every generated result and is not committed; a checkout rebuilds it.
