# Munia-PFE

Munia-PFE is the surface fetch stage of one video pipe of a phone display controller. It reads a
10-bit 4:2:0 surface stored as compressed 8x8 tiles (a luma plane and an interleaved Cb/Cr plane,
each with a header surface) over a 256-bit AXI4 read port, decodes the tiles, turns them by 0, 90,
180 or 270 degrees with optional flips through strip buffers, and delivers 4:4:4 pixels to the
layer mixer, two per core cycle. The core clock is 1.1 GHz in func_hi and 550 MHz in func_lo,
chosen by a glitch-free switch inside the block. The block is one flat level, `munia_pfe`, in
ASAP7 with 13 SRAM macros, built with OpenROAD-flow-scripts and the project's own floorplan, grid,
scan and clock scripts.

![Routed design, run r16](runs/r16_final.png)

The picture is the ECO database of run r16, the release build (cells coloured by unit, fill
and taps left out, macros grey).

## Status

Not signed off. RTL freeze is declared at commit 4bf175a (synthesis: 86,737 cells, 11,074.9 um2;
macros 26,260.6 um2; core 285.66 x 238.14 um and die 289.98 x 242.46 um at 54% and 1.2:1, see
the specification's Floorplan section). One RTL change has followed it, 12341d6, which makes
STATUS.WALKER_BUSY follow the interface specification (the reason is named in the commit).

Run r16 (runs/r16_release.rst) is release 1.0 (below), not signed off: `make signoff` with
`SIGNOFF_ARGS=--record` from a clean clone of d876f81 with an empty build folder, 8 threads.
Every figure below is r16's unless the row says otherwise. Its sign-off run (`signoff run
signoff/munia_pfe.toml -j 4 --record`, 2 h 32 min) gave **SIGNOFF PASS**: 28 groups passed,
and frozen, antenna, rebuilt, levels, faults and record were not applicable (runs/signoff.csv
holds its figures), and its release run (`--release`) passed as well. The design is still not signed off as a whole, because two of the
project's own checks fail on the same database: the clock-tree report (core insertion 362.9
ps against 350) and the routed switch test (low phase 437.7 ps against 454.5). Both stay in
signoff/pending with their best figures and causes, each after more than three attempts: the
tree after four routed attempts and five trials at global route, the switch's duty after
three attempts and a fourth built into r16's netlist and parasitics, in which no chain of kit
cells balanced it at every corner (runs/switch_duty.rst). Scan shift, the four-state reset
check and the cell mix pass. The make run's own checks gave 6 passed and 2 failed (those
two). The views were built from r16's database in a second clone beside the sign-off run; the
make run's own views step had not ended when its record was written.

Later commits leave the RTL and the constraints as r16 built them. Up to 8632c9d they change
the records (runs/signoff.csv among them), the documents, the switch's duty attempts
(tests/switch/duty), the power measurement per mode (scripts/mode_power.py), the routed ECO's
logging and round guard (flow/eco.tcl), the stage dates by content (scripts/input_dates.py,
runs/r23_stage_inputs.rst), the hand-off models calibrated on flat timing
(scripts/views/calibrate.py, runs/model_calibration.rst), a macro-enable check in the scan
shift simulation, and release 1.2's ECO in eco/ and its scripts. Release 1.0 rebuilds from its
own commit. Commit c49b307 changes the flow's tree: the sub-hubs are chosen by timing, which
r20 and r22 routed at 341.1 ps with every clock line passing (runs/r14_hub_choice.rst), and
the routed repair (`make eco-route`) becomes a stage between the routed database and the swap
ECO. Run r24 ran that repair on r22's routed database: it buffered ten nets but left r22's one
transition miss (357.0 ps against 320), because the resizer judges a routed database by
wire-load models; slack passes 66 of 66 (+2.98 ps setup, +1.38 ps hold) and the clock-tree
report 11 of 11 (core 339.8 ps) (runs/r24_routed_repair.rst). Commit 416b576 gives the repair
a buffer halfway along each such wire. Release 1.1's build, r25 (below), reached its ECO
database: the buffer took the miss away, and the sign-off command's timing and electrical
groups pass on it (setup +3.05 ps, hold +1.38 ps, no transition over 320 ps), with the
clock-tree report passing all 11 lines (core 339.8 ps). Its full sign-off run has not been
made, so the table's figures are still r16's unless a row names another run.

| target (the specification's) | limit | measured | run, check |
|---|---|---|---|
| throughput, func_hi, 90 degrees, mixed tiles | 2 pixels per core cycle | 2.0, and 2.0 for the ROT 0 frame | r16 sign-off run (bench) |
| line-start strobe to first valid pixel | at most 8 core cycles | 2 | same |
| setup at SS, TT and FF with OCV, extracted | 0 ps | worst +0.1 ps (func_hi, SS, u_chroma_decoder.beat_read_pointer[1] to extract_bits[2]); func_lo +164.5, scan_shift +206.7 ps at SS | r16 (signoff slack) |
| hold at SS, TT and FF | 0 ps | worst +0.7 ps at FF in every mode (bank_write_word[214] into a luma bank) | r16 (signoff slack) |
| core-clock insertion, func_hi and func_lo | at most 350 ps, modes within 40 ps | 362.9 and 362.3 ps, 0.5 ps apart; the hub-choice tree, now the flow's, not yet released: 339.8 and 340.0 ps on r25's ECO database, every clock line passes, sign-off timing and electrical groups pass, full sign-off run not made | r16, r25, scripts/clock_tree_report.tcl (pending: clock_tree) |
| clk_fab insertion | at most 350 ps | 337.5 ps | r16, scripts/clock_tree_report.tcl |
| skew per tree, every sink | at most 80 ps | core 71.3, clk_fab 45.3, clk_apb 20.0 ps | r16, scripts/clock_tree_report.tcl |
| clocks: built tree, clock slew, port registers | pass | pass in every mode and corner (clock slew figure 53.1 ps) | r16 (signoff clocks) |
| power, func_hi workload at TT | no limit | 142.0 mW total, 101.5 mW of it in the macros (estimate: typical-only SRAM views; the macros are counted twice, see open items) | r16 (signoff power) |
| power per mode at TT, Liberty alone | no limit | func_hi frame 91.3 mW, func_lo 55.3 mW, scan_shift 15.3 mW (random fill); macros 48.8, 29.5 and 6.3 mW of them (estimates) | r16, scripts/mode_power.py (runs/r16_mode_power.rst) |
| slew, capacitance, fanout, port buffers | pass | pass at SS, TT and FF | r16 (signoff electrical) |
| static IR drop | at most 2% per rail | 1.55% VSS, 1.29% VDD | r16 (signoff ir) |
| routing, LVS, parasitics | pass | pass (0 router violations, 824,782 um) | r16 (signoff routing, lvs, parasitics) |
| DRC | no class beyond a stock block's | pass (0 violations judged on 145 of the die's 725 windows; 104,323 markers in 19 classes that stock blocks break too, not judged) | r16 (signoff drc) |
| clock-domain crossings | every crossing listed | pass | r16 (signoff crossings) |
| starting utilization, outline | 54%, 1.2:1, long sides north and south | 54.02%, core 285.66 x 238.14 um, die 289.98 x 242.46 um (1.196:1) | r16, scripts/cell_mix.py |
| signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7, clock nets on M6 and M7 | r16 |
| size | about 87,000 cells planned (the requirements estimate 50,000), at most 100,000 | 86,559 standard cells and 13 macros synthesized; 90,723 standard cells routed | r16 (signoff size; synthesis report) |
| mode switches at random phase | over 50, no pulse under 454.5 ps, no pixel lost | RTL and gate netlist pass (65 switches); routed netlist with SDF: no glitch, but every clk_disp low phase 437.7 ps (SS), 446.75 ps (FF), because the source's phases are exactly 454.5 ps and the mux falls slower than it rises (runs/switch_duty.rst); mode bench on the final netlist passes (60 switches, no pixel lost); worst pulse-width slack at register clock pins in sign-off 366.7 ps (func_hi, SS) and 411.9 ps (func_lo, SS); the OR3 output itself has no width check | r16 (tests/switch, pending: switch_routed) |
| scan chains | 16, each within one clock tree | 16 chains shift a pattern end to end | r16, scripts/scan_shift_sim.py |
| no unknown control output after reset | none | pass | r16, scripts/reset_xcheck.py |
| SLVT share | at most 35% | 6.5% | r16, scripts/cell_mix.py |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | 99.6% lines, 99.3% branches; 29 of 30 and 19 of 20 mutants killed, the two survivors proved equivalent under port conditions that the bench checks (open items) | r16 sign-off run (coverage, mutants) |
| equivalence, final against synthesized | proved | proved | r16 (signoff equiv) |

The hand-off views (`make views`) build from r16's ECO database with no failure: the plain SDC
reads alone and gives the project's slack at SS in every mode, the insertion delay file equals
the clock-tree report, and the Liberty models read 2 to 48 ps more setup slack at the
functional ports than flat timing (doc/integration.rst).

## Release 1.0

Release 1.0 is r16: commit d876f81, built by `make signoff` from a clean clone with an empty
build folder, and its GDS, LEF, Liberty models, netlist, SPEF and plain SDC from `make views`
on that build. It is **not signed off as a whole**. The sign-off command passes on it twice:
the record run (SIGNOFF PASS, 28 groups) and the release run, `signoff run
signoff/munia_pfe.toml --release -j 8 --out build/signoff_release` on the same build, which
ended **SIGNOFF PASS** with 29 groups passed in 1 h 41 min (frozen, antenna, rebuilt, levels
and faults not applicable; runs/r16_release.rst). Two of the project's own checks fail on the
same database and stay listed in signoff/pending: the core-clock insertion (362.9 ps against
350) and the routed switch test (low phase 437.7 ps against 454.5). The release run needs
more memory than the machine's 47 GB at its peak, so it ran with a 40 GB swap file; three
earlier starts were stopped, two of them by the out-of-memory killer.

## Release 1.1 (in progress)

Release 1.1 is to be the build r25 (runs/r25_release_build.rst): `make NUM_CORES=8 signoff`
from a clean clone of c49b307 with an empty build folder, started at 04:08 at the start of a
session. Its results through the tree equal r22's byte for byte, and its detailed routing
passed through r22's violation counts. The make was stopped during detailed routing, whose
own make ran on, and started again on 416b576 once that ended: the commit changes only the
routed repair, so by content (scripts/input_dates.py) nothing up to routing was made again.
The routed repair put one BUFx6f on r22's 120 um wire and the resizer eight more buffers
(225 nets routed again, 41 min at 8 threads, 41.2 GB); the ECO made five setup swaps. The
make was stopped again when its sign-off step began, because the full run could not end
before the session's stop. On the ECO database: `signoff run --only timing,electrical`
passes parasitics, electrical (19 of 19), slack (66 of 66: setup +3.05 ps at SS in func_hi,
hold +1.38 ps at FF) and corners, and scripts/clock_tree_report.tcl passes 11 of 11 (core
339.8 and 340.0 ps, modes 0.5 ps apart, clk_fab 317.2 ps, skew 63.4, 37.0 and 19.7 ps). Still
to come on the same build: the full sign-off run and the project's own checks (`make
signoff`, which resumes at that step), the views, the release run (`--release`), the drc
group with two further seeds and the views' read-back. Release 1.1 is declared only with
those, and the clock_tree row leaves signoff/pending only with SIGNOFF PASS.

## Open items

- The core tree misses its insertion limit on release 1.0: 362.9 ps (func_hi) and 362.3 ps
  (func_lo) against 350 ps in r16, as in r11, after 394.3 ps (r07), 450.1 ps (r08) and 364.0
  ps (r09); the latest sink's branch ran past its region to the north-west sub-hub and its
  feed came back (runs/r11_latest_sinks.rst). Sub-hubs chosen by timing (r14 to r19 at global
  route, runs/r14_hub_choice.rst) were routed in r20 and again from a clean clone in r22 at
  341.1 ps with every clock limit met; r20's -408.19 ps after its ECO did not come back in
  r22, whose ECO made the same six swaps and ended at +2.02 ps (its hand-run report most
  likely read another run's parasitics, which can no longer be checked). Since c49b307 the
  choice is the flow's tree, with no switch. One transition misses on that database: the
  repeater wire19976 drives a 120 um wire to wire14824, 349.4 ps at SS in r22 and 357.0 ps in
  r24 against 320, and no threshold voltage mends it. The routed repair of r24 did not find
  it (runs/r24_routed_repair.rst); the long-wire buffer of 416b576 did, and on r25's ECO
  database the sign-off command's timing and electrical groups and the clock-tree report pass.
  Until the full sign-off run passes there, the clock_tree row stays in signoff/pending.
- The routed switch test fails: every clk_disp low phase at the switch output is 437.7 ps at SS
  and 446.75 ps at FF against 454.5 ps (r16, as r07 to r11). The test's source runs at exactly
  454.5 ps a phase, so it passes only with a mux whose rise and fall delays are equal at every
  corner. The OR3 gives 15.0 of the 17.0 ps at SS. Three attempts and a fourth, built into r16's
  netlist and parasitics and run through the same bench, all miss: NOR3x1 RVT with INVx2 by
  0.11 ps at SS and 0.54 ps at FF, the all-SLVT NOR3 and NAND3 chains by 1.1 to 2.5 ps, and each
  adds 7.8 to 17.0 ps of core insertion (runs/switch_duty.rst). No cell is changed. The flops'
  pulse-width checks pass in sign-off (366.7 ps at SS in func_hi).
- Setup passes by 0.1 ps at SS in func_hi and hold by 0.7 ps at FF, so small changes of the
  tree move them.
- The routed repair (`make eco-route`, a stage of `make eco` since c49b307) routes the
  touched nets again with the whole die's detailed routing passes: 1 h 24 min at 4 threads and
  39.6 GB in r24 for 224 nets, about as much memory as the flow's own detailed routing, so it
  cannot run beside that. Setup and hold after it are repaired by threshold-voltage swaps only
  (flow/eco.tcl).
- The two surviving mutants are proved equivalent under conditions at the return buffer's
  ports (63 words held a plane, 36 chroma words held and reserved, the clear order, resets of
  both sides together), which scripts/bench_assumptions.sh checks in every bench run. The
  conditions are not proved from the walker and decoder RTL, and the bench's runs reach only
  36 luma and 23 chroma words.
- Release 1.0's Liberty models are optimistic at the ports (write_timing_model sets the
  derates aside and keeps one delay per arc): up to 48 ps of setup and 487 ps of hold at SS on
  the APB side (r16). The top owner times that release's boundary flat. `make views` now
  calibrates each port's arcs onto flat timing, as a max and a min model per mode and corner,
  and its read-back fails on any optimistic port. On r22's ECO database every functional
  port, reset and scan pin read exactly 1.0 ps less slack in the calibrated pairs than in
  flat timing, in setup and hold at SS and FF (0 failures; the raw models fail 3,682 port
  checks), and the insertion file equals the clock-tree report (runs/model_calibration.rst).
  No release carries these models yet.
- Sign-off's 142.0 mW counts the macros twice: the kit's macro views charge 48.5 mW at their
  clock pins, and the macro table of the sign-off limits adds the specification's 53 mW, which is
  the macros' whole power. The per-mode figures (scripts/mode_power.py) leave the 53 mW out.
  Their activity comes from a zero-delay netlist simulation, so glitch power is left out, and
  only TT and one seed were run.
- During scan shift the SRAMs' chip and write enables come from scan flops, so the banks are
  read and written at random while the chains shift (186 to 231 changes of each SRAM's ce_in
  in 400 shift cycles). Release 1.2 holds every macro enable at 0 while scan_en is high, as an
  ECO (the specification's Scan section). The scan shift simulation checks this, with four
  capture patterns and the macros' contents, so it fails on the release database until the
  ECO's database is built (signoff/pending). On run r22's placed database it fails 91 checks
  (every enable pin toggles and every memory changes in shift), and with the ECO's gates put
  in it passes all 118; the chains shift in both. The ECO's script and sign-off configuration
  have been tried on copies of run r22's placed and global-routed databases without detailed
  routing (the design review, section Release 1.2 macro enable ECO). Its routed database has
  not been built, and `make signoff-eco` has not run.
- The register-file grid candidate (M7 offset 1.8 um, M9 at 10.8 um, a denser M5/M6 grid over
  the register files) read 0.78% and 0.95% of drop on r07's database. It is not in the flow,
  since the grid passes with M8 at 10.8 um alone.
- CI passed 10 of 10 on a clean clone of b00d3f6 with an empty HOME in 33 minutes, beside
  r22's global routing; 41.3 minutes on 21e0685 beside the release run, and 23.6 minutes alone
  on 8a9aeb5, against an aim of 20 minutes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `munia_pfe` |
| tb/ | self-checking top-level testbench and the macro models |
| model/ | reference model and the generator of tests/cases/ |
| tests/ | generated cases, the clock switch test |
| constraints/ | SDC for func_hi, func_lo and scan_shift |
| flow/ | ORFS configuration and the project's Tcl hooks |
| eco/ | the release 1.2 ECO's RTL patch, its make rules and design file |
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
| `make eco-route` | slew, capacitance and hold repair on the routed database with the touched nets routed again (flow variant reroute); a stage of `make eco` and `make signoff` |
| `make eco-rtl`, `make eco-synth` | the release 1.2 ECO's RTL: rtl/ copied to build/eco/rtl with the patches in eco/ applied, and its synthesis as the flow variant eco_rtl |
| `make eco-enables` | the release 1.2 ECO on the released database (flow/eco_enables.tcl, flow variant eco_enables): the patched synthesis's gates, hold repair on the new nets only, the touched nets routed again, and every mode timed after routing (flow/eco_timing.tcl), which stops the ECO on a miss; not yet run on a routed database |
| `make signoff-eco` | the ECO database judged by signoff/munia_pfe_eco.toml, the scan shift simulation and the clock-tree report; not yet run |
| `make signoff` | from a clean checkout to GDS and the ECO, then `signoff run` with every group, the project's own checks (scripts/signoff.sh) and the hand-off views, about 6 hours on 8 threads (r16); `make signoff-eco` joins it with release 1.2; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make views` | the hand-off views of the ECO database into build/views/: GDS, LEF, netlist, SPEF, plain SDC per mode, Liberty models of func_hi and func_lo at SS and FF (a max and a min model each, calibrated on flat timing), insertion delay, and their read-back, which fails on any port where a model is optimistic (doc/integration.rst) |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |
| `scripts/bench_assumptions.sh` | every bench run on the RTL with the return buffer's proof conditions checked (tb/return_buffer_assumptions.sv); plusargs such as `+return_buffer_chroma_words=22` set other limits |
| `tests/eco/round_guard.tcl` | the ECO's round guard on a bad round: run in the flow's environment with `RUN_SCRIPT` and `ECO_TEST_RESULTS` (a folder with 6_final.odb, .sdc and .spef); it swaps the worst setup path's cells slower and fails unless the round is undone |
| `tests/switch/run.sh` | the clock switch test on RTL and gate netlist; `--routed` runs it on the final netlist with SDF at SS and FF |

build/ holds every generated result and is not committed; a checkout rebuilds it.
