# Munia-PFE

Munia-PFE is the surface fetch stage of one video pipe of a phone display controller. It reads a
10-bit 4:2:0 surface stored as compressed 8x8 tiles (a luma plane and an interleaved Cb/Cr plane,
each with a header surface) over a 256-bit AXI4 read port, decodes the tiles, turns them by 0, 90,
180 or 270 degrees with optional flips through strip buffers, and delivers 4:4:4 pixels to the
layer mixer, two per core cycle. The core clock is 1.1 GHz in func_hi and 550 MHz in func_lo,
chosen by a glitch-free switch inside the block. The block is one flat level, `munia_pfe`, in
ASAP7 with 13 SRAM macros, built with OpenROAD-flow-scripts and the project's own floorplan, grid,
scan and clock scripts.

![Routed design, run r08](runs/r08_final.png)

The picture is the routed design of run r08 (cells coloured by unit, fill and taps left out,
macros grey).

## Status

Not signed off. RTL freeze is declared at commit 4bf175a (synthesis: 86,737 cells, 11,074.9 um2;
macros 26,260.6 um2; core 285.66 x 238.14 um and die 289.98 x 242.46 um at 54% and 1.2:1, see
the specification's Floorplan section). One RTL change has followed it, 12341d6, which makes
STATUS.WALKER_BUSY follow the interface specification (the reason is named in the commit).

Run r08 (RTL of 12341d6, flow of 234ca48, runs/r08_tree_top.rst) is the latest routed
database, with the ECO of 01cf2db. Its full sign-off run was started and stopped part way
(out of memory, beside an experiment), so r08 has been judged by parts with `signoff run
--only`: the layout and timing groups on the flow's own database, and lvs, parasitics, slack,
routing, electrical, ir and crossings on the ECO's database. The figures below name their run. The last
complete `signoff run` is r07's (SIGNOFF FAIL, 19 checks passed, runs/signoff.csv).

| target (the specification's) | limit | measured | run, database |
|---|---|---|---|
| throughput, func_hi, 90 degrees, mixed tiles | 2 pixels per core cycle | 2.0, and 2.0 for the ROT 0 frame | bench on the RTL of 12341d6 (signoff run --only bench) |
| line-start strobe to first valid pixel | at most 8 core cycles | 2 | same |
| setup at SS, TT and FF with OCV, extracted | 0 ps | worst +3.7 ps (func_hi, SS); -15.1 ps before the ECO | r08, ECO database (signoff slack) |
| hold at SS, TT and FF | 0 ps | -4.0 ps at FF in each mode, one SRAM input; -18.4 ps before the ECO | r08, ECO database (pending) |
| core-clock insertion, func_hi and func_lo | at most 350 ps, modes within 40 ps | 450.1 and 449.9 ps, 0.2 ps apart | r08, scripts/clock_tree_report.tcl (pending) |
| clk_fab insertion | at most 350 ps | 341.4 ps | r08, scripts/clock_tree_report.tcl |
| skew per tree, every sink | at most 80 ps | core 132.0, clk_fab 34.2, clk_apb 19.7 ps | r08, scripts/clock_tree_report.tcl (pending for the core) |
| clocks: built tree, clock slew, port registers | pass | pass in every mode and corner (clock slew 52.4 ps) | r08, flow database (signoff clocks) |
| power, func_hi workload at TT | no limit | 142.0 mW (19.9 mW clock, 1.8 mW leakage, 101.5 mW macros from their Liberty) | r08, flow database (signoff power) |
| slew, capacitance, port buffers | pass | port buffers pass; 82 pins over 320 ps at SS (worst 458.0 ps) | r08, flow database (signoff electrical, pending) |
| static IR drop | at most 2% per rail | 1.55% VSS, 1.29% VDD, at the north register file | r08, flow database (signoff ir) |
| routing, LVS, parasitics | pass | pass; LVS and parasitics also on the ECO database | r08 (signoff routing, lvs, parasitics) |
| DRC | no class beyond a stock block's | pass (145 of the die's 725 windows; 103,835 markers in 17 classes that stock blocks break too, not judged) | r08, flow database (signoff drc) |
| clock-domain crossings | every crossing listed | pass, after the entry for the luma queue's shared top pointer bit | r08, ECO database (signoff crossings) |
| starting utilization, outline | 54%, 1.2:1, long sides north and south | 53.99%, core 285.66 x 238.14 um, die 289.98 x 242.46 um | r07 and r08, frozen outline |
| signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7 | r08 |
| size | about 87,000 cells planned (the requirements estimate 50,000), at most 100,000 | 86,559 synthesized | r08 synthesis of 12341d6 |
| mode switches at random phase | over 50, no pulse under 454.5 ps, no pixel lost | RTL and gate netlist pass (65 switches); routed netlist with SDF: no glitch, but every clk_disp low phase 437.6 ps (SS), 446.8 ps (FF); mode bench on the final netlist passes | r08 (tests/switch, pending: switch_routed) |
| scan chains | 16, each within one clock tree | 16 chains shift a pattern end to end | r08 first ECO database, scripts/scan_shift_sim.py |
| no unknown control output after reset | none | 181 checks pass | r08 stopped run, scripts/reset_xcheck.py |
| SLVT share, utilization, outline | SLVT at most 35% | pass | r08 stopped run, scripts/cell_mix.py |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | 99.55%, 99.33%; 29 of 30 and 19 of 20, the two survivors proved equivalent | bench of 60d0dee (signoff coverage, mutants) |
| equivalence, final against synthesized | proved | proved | r08 stopped run (signoff equiv) |

The hand-off views (`make views`) build from r08's ECO database with no failure: the plain
SDC reads alone and gives the project's slack in every mode, the insertion delay file equals
the clock-tree report, and the Liberty models read 2 to 44 ps more setup slack at the ports
than flat timing (runs/r07_views.rst for the method). Release 1.0 is not declared.

## Open items

- The core tree misses on the routed database (450.1 ps, skew 132.0 ps). The tree stage read
  384.2 ps and 51.7 ps. The router took the branch to the east channel's regions around the
  luma banks (about 180 um for 78), and those regions carry delay buffers that were set on the
  placement estimate. Balancing again after global routing, with delay taken out as well as
  added, is the next step (runs/r08_tree_top.rst).
- One hold miss at FF (-4.0 ps) on an SRAM data input behind the late east-channel regions.
- 82 pins exceed the 320 ps transition limit at SS (worst 458 ps) in spite of the 30% margin.
  Repair after detailed routing needs routing of the touched nets, which the ECO does not do.
- At the switch output every clk_disp low phase is 437.6 ps at SS and 446.8 ps at FF against
  the 454.5 ps of the requirements, with or without a switch, because the OR3 falls slower
  than it rises (design review, finding 24). No fix is chosen yet.
- No full `signoff run` has finished on r08; the checks above ran by parts on the flow's and
  the ECO's databases. Placement guides by unit were not tried.
- The register-file grid candidate (M7 offset 1.8 um, M9 at 10.8 um, a denser M5/M6 grid over
  the register files) read 0.78% and 0.95% of drop on r07's database. It is not in the flow,
  since r08 passes with M8 at 10.8 um alone.
- The two surviving mutants are proved equivalent under an assumed bound on the words held
  (51 luma, 34 chroma); the bound itself is not proved.
- The Liberty models are optimistic at the ports by up to 44 ps of setup (write_timing_model
  sets the derates aside and keeps one delay per arc); the top owner times the boundary flat.
- CI took 21 minutes (1,267 s) on a clean clone of 83987b2 (aim 20).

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
| `make route`, `make final`, `make gds`, `make eco` | routing, the final report and GDS, and the ECO stage on the routed database |
| `make signoff` | from a clean checkout to GDS and the ECO, then `signoff run` with every group, the project's own checks (scripts/signoff.sh) and the hand-off views; about 5 hours on 8 threads |
| `make views` | the hand-off views of the ECO database into build/views/: GDS, LEF, netlist, SPEF, plain SDC per mode, Liberty models of func_hi and func_lo at SS and FF, insertion delay, and their read-back (doc/integration.rst) |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |
| `tests/switch/run.sh` | the clock switch test on RTL and gate netlist; `--routed` runs it on the final netlist with SDF at SS and FF |

build/ holds every generated result and is not committed; a checkout rebuilds it.
