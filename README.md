# Munia-PFE

Munia-PFE is the surface fetch stage of one video pipe of a phone display controller. It reads a
10-bit 4:2:0 surface stored as compressed 8x8 tiles (a luma plane and an interleaved Cb/Cr plane,
each with a header surface) over a 256-bit AXI4 read port, decodes the tiles, turns them by 0, 90,
180 or 270 degrees with optional flips through strip buffers, and delivers 4:4:4 pixels to the
layer mixer, two per core cycle. The core clock is 1.1 GHz in func_hi and 550 MHz in func_lo,
chosen by a glitch-free switch inside the block. The block is one flat level, `munia_pfe`, in
ASAP7 with 13 SRAM macros, built with OpenROAD-flow-scripts and the project's own floorplan, grid,
scan and clock scripts.

![Routed design, run r09](runs/r09_final.png)

The picture is the routed design of run r09 (cells coloured by unit, fill and taps left out,
macros grey).

## Status

Not signed off. RTL freeze is declared at commit 4bf175a (synthesis: 86,737 cells, 11,074.9 um2;
macros 26,260.6 um2; core 285.66 x 238.14 um and die 289.98 x 242.46 um at 54% and 1.2:1, see
the specification's Floorplan section). One RTL change has followed it, 12341d6, which makes
STATUS.WALKER_BUSY follow the interface specification (the reason is named in the commit).

Run r09 (runs/r09_branch_paths.rst) is the latest routed database: the RTL of 12341d6, r08's
synthesis and placement, and the tree, global-route and ECO hooks of 77936b6. Its full
`signoff run` (scripts/signoff.sh, then at -j 8) passed 19 groups, left electrical and slack open on their
pending rows, and was then killed out of memory by the machine (38 GB in the command's own
process) before ten groups had reported (routing, clocks, antenna, macros, sdc, constrained,
exceptions, frozen, rebuilt, levels), so it wrote no verdict and no runs/signoff.csv.
Routing and clocks were then run alone with `signoff run --only routing,clocks -j 6`: routing
passes (6 of 6 items) and clocks passes (27 of 27). The other eight groups, run alone in the
same way, pass (macros, sdc, constrained, exceptions) or have nothing to judge (antenna: the kit
has no antenna rules; frozen, rebuilt, levels). The last
complete `signoff run` is r07's (SIGNOFF FAIL, runs/signoff.csv). The figures below name their
run; r09's come from its ECO database.

| target (the specification's) | limit | measured | run, database |
|---|---|---|---|
| throughput, func_hi, 90 degrees, mixed tiles | 2 pixels per core cycle | 2.0, and 2.0 for the ROT 0 frame | r09 sign-off run (bench) |
| line-start strobe to first valid pixel | at most 8 core cycles | 2 | same |
| setup at SS, TT and FF with OCV, extracted | 0 ps | worst +3.2 ps (func_hi, SS) | r09 (signoff slack) |
| hold at SS, TT and FF | 0 ps | functional modes +5.6 ps at FF; scan_shift -3.6 ps at FF on one scan input | r09 (signoff slack, pending) |
| core-clock insertion, func_hi and func_lo | at most 350 ps, modes within 40 ps | 364.0 and 363.9 ps, 0.3 ps apart | r09, scripts/clock_tree_report.tcl (pending) |
| clk_fab insertion | at most 350 ps | 334.2 ps | r09, scripts/clock_tree_report.tcl |
| skew per tree, every sink | at most 80 ps | core 57.5, clk_fab 32.4, clk_apb 20.2 ps | r09, scripts/clock_tree_report.tcl |
| clocks: built tree, clock slew, port registers | pass | pass in every mode and corner | r09 (signoff clocks, run alone) |
| power, func_hi workload at TT | no limit | 142 mW total, as in r08 (1.42e-01 W in the IR analysis) | r09 (signoff power) |
| slew, capacitance, port buffers | pass | port buffers and capacitance pass; 69 pins over 320 ps at SS (worst 337.8 ps), 60 at TT, 86 at FF | r09 (signoff electrical, pending) |
| static IR drop | at most 2% per rail | 1.55% VSS, 1.29% VDD | r09 (signoff ir) |
| routing, LVS, parasitics | pass | pass | r09 (signoff routing run alone, lvs, parasitics) |
| DRC | no class beyond a stock block's | pass (145 of the die's 725 windows; 103,779 markers in 18 classes that stock blocks break too, not judged) | r09 (signoff drc) |
| clock-domain crossings | every crossing listed | pass | r09 (signoff crossings) |
| starting utilization, outline | 54%, 1.2:1, long sides north and south | 53.99%, core 285.66 x 238.14 um, die 289.98 x 242.46 um | r07 to r09, frozen outline |
| signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7 | r09 |
| size | about 87,000 cells planned (the requirements estimate 50,000), at most 100,000 | 86,559 synthesized | r08 synthesis of 12341d6, used by r09 |
| mode switches at random phase | over 50, no pulse under 454.5 ps, no pixel lost | RTL and gate netlist pass (65 switches); routed netlist with SDF: no glitch, but every clk_disp low phase 437.6 ps (SS), 446.7 ps (FF); mode bench on the final netlist passes | r09 (tests/switch, pending: switch_routed) |
| scan chains | 16, each within one clock tree | 16 chains shift a pattern end to end | r09, scripts/scan_shift_sim.py |
| no unknown control output after reset | none | pass | r09, scripts/reset_xcheck.py |
| SLVT share, utilization, outline | SLVT at most 35% | pass | r09, scripts/cell_mix.py |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | pass; 29 of 30 and 19 of 20, the two survivors proved equivalent | r09 sign-off run (coverage, mutants) |
| equivalence, final against synthesized | proved | proved | r09 (signoff equiv) |

The hand-off views (`make views`) build from r09's ECO database with no failure: the plain SDC
reads alone and gives the project's slack in every mode, the insertion delay file equals the
clock-tree report, and the Liberty models read 2 to 43 ps more setup slack at the ports than
flat timing (doc/integration.rst). Release 1.0 is not declared.

## Open items

- The core tree misses its insertion limit: 364.0 ps (func_hi) and 363.9 ps (func_lo) against
  350 ps in r09, after 394.3 ps in r07 and 450.1 ps in r08. Skew now passes (57.5 ps). The
  far regions lie about 330 um from the clock pins, and their branch paths and region trees
  alone reach about 350 ps. Clock nets on M6 and M7 (in the flow from 2306d5a) read 7 ps less
  for the core and 19 ps less for clk_fab at global route (r10) and have not been routed.
  Lining up the regions' late ends instead of their middles would take about 12 ps more.
- Hold misses by 3.6 ps at FF in scan_shift on one scan input. 69 pins exceed the 320 ps
  transition limit at SS (worst 337.8 ps, against 458 ps in r08). Both need repair on the
  routed database with the touched nets routed again. flow/eco_route.tcl does that
  (`make eco-route`); its first trial on r08 stopped in detailed routing on a pin without
  access point (DRT-1231), and the retry it now makes has not run, so it is not part of
  `make signoff`.
- At the switch output every clk_disp low phase is 437.6 ps at SS and 446.7 ps at FF against
  the 454.5 ps of the requirements, with or without a switch, because the OR3 falls slower
  than it rises (design review, finding 24). The specification leaves the cells' duty
  distortion to the pulse-width slack, which passes at every flop. No fix is chosen yet.
- A full `signoff run` at `-j 8` was killed out of memory on r08 and again on r09 (47 GB
  machine). scripts/signoff.sh now runs it at `-j 4`, which has not yet run in full. Every
  group has run on r09, but in three separate runs, so there is no verdict.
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
- Release 1.0 is not declared: no SIGNOFF PASS, and no `make signoff` from a clean checkout has
  run.
- CI took 23.3 minutes (1,399 s) on a clean clone of 8073848 (aim 20).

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
