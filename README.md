# Munia-PFE

Munia-PFE is the surface fetch stage of one video pipe of a phone display controller. It reads a
10-bit 4:2:0 surface stored as compressed 8x8 tiles (a luma plane and an interleaved Cb/Cr plane,
each with a header surface) over a 256-bit AXI4 read port, decodes the tiles, turns them by 0, 90,
180 or 270 degrees with optional flips through strip buffers, and delivers 4:4:4 pixels to the
layer mixer, two per core cycle. The core clock is 1.1 GHz in func_hi and 550 MHz in func_lo,
chosen by a glitch-free switch inside the block. The block is one flat level, `munia_pfe`, in
ASAP7 with 13 SRAM macros, built with OpenROAD-flow-scripts and the project's own floorplan, grid,
scan and clock scripts.

![Routed design, run r25](runs/r25_final.png)

The picture is the ECO database of run r25, release 1.1 (cells coloured by unit, fill
and taps left out, macros grey).

## Status

Release 1.1 (below) is the current release. RTL freeze is declared at commit 4bf175a
(synthesis: 86,737 cells, 11,074.9 um2; macros 26,260.6 um2; core 285.66 x 238.14 um and die
289.98 x 242.46 um at 54% and 1.2:1, see the specification's Floorplan section). One RTL change
has followed it, 12341d6, which makes STATUS.WALKER_BUSY follow the interface specification
(the reason is named in the commit).

Every figure below is run r25's (runs/r25_release_build.rst), the build of release 1.1, unless
the row says otherwise: `make NUM_CORES=8 signoff` from a clean clone of c49b307 with an empty
build folder, resumed on 416b576 after detailed routing (that commit changes only the routed
repair), and resumed again in the next session on the same build folder. Its sign-off run
(`signoff run signoff/munia_pfe.toml -j 4`) gave **SIGNOFF PASS** with 29 groups passed, and
frozen, antenna, rebuilt, levels and faults not applicable; its release run (`--release`) gave
**SIGNOFF PASS** as well. The clock-tree report passes every line (core insertion 339.8 ps), so
the core-insertion miss of release 1.0 is closed. Two of the project's own checks fail on the
release database and stay in signoff/pending with their figures: the routed switch test (low
phase 437.5 ps against 454.5) and the scan shift simulation's macro-enable check (every SRAM
and register-file enable changes while the chains shift), which release 1.2's ECO is to close.
Four-state reset, the bench assumptions, the clock tree and the cell mix pass, and the 16
chains shift end to end. runs/signoff.csv still holds r16's figures; r25's record group passes
against it within 2%.

Later commits leave the RTL, the constraints and the release flow as r25 built them: from
f8cba4a on they change release 1.2's ECO scripts (eco/, flow/eco_*), the documents and the
records. A fresh clone on r25's build folder finds every stage of release 1.1 up to date.

| target (the specification's) | limit | measured | run, check |
|---|---|---|---|
| throughput, func_hi, 90 degrees, mixed tiles | 2 pixels per core cycle | 2.0, and 2.0 for the ROT 0 frame | r25 sign-off run (bench) |
| line-start strobe to first valid pixel | at most 8 core cycles | 2 | same |
| setup at SS, TT and FF with OCV, extracted | 0 ps | worst +3.1 ps (func_hi, SS, u_luma_rotation.bank_write_word[84] into luma bank 4; an SRAM pin, estimate); func_lo +127.1, scan_shift +188.8 ps at SS | r25 (signoff slack) |
| hold at SS, TT and FF | 0 ps | worst +1.4 ps at FF in every mode (u_walker.u_chroma.read_select[24] to u_walker.u_luma.u_payload_walk.operand[27]) | r25 (signoff slack) |
| core-clock insertion, func_hi and func_lo | at most 350 ps, modes within 40 ps | 339.8 and 340.0 ps, 0.5 ps apart (release 1.0, r16: 362.9 and 362.3 ps) | r25, scripts/clock_tree_report.tcl |
| clk_fab insertion | at most 350 ps | 317.2 ps | r25, scripts/clock_tree_report.tcl |
| skew per tree, every sink | at most 80 ps | core 63.4, clk_fab 37.0, clk_apb 19.7 ps | r25, scripts/clock_tree_report.tcl |
| clocks: built tree, clock slew, port registers | pass | pass in every mode and corner (clock slew figure 52.3 ps) | r25 (signoff clocks) |
| power, func_hi workload at TT | no limit | 141.9 mW total, 101.5 mW of it in the macros (estimate: typical-only SRAM views; the macros are counted twice, see open items) | r25 (signoff power) |
| power per mode at TT, Liberty alone | no limit | func_hi frame 91.3 mW, func_lo 55.3 mW, scan_shift 15.3 mW (random fill); macros 48.8, 29.5 and 6.3 mW of them (estimates) | r16, scripts/mode_power.py (runs/r16_mode_power.rst) |
| slew, capacitance, fanout, port buffers | pass | pass at SS, TT and FF (no transition over 320 ps) | r25 (signoff electrical) |
| static IR drop | at most 2% per rail | 1.55% VSS, 1.29% VDD | r25 (signoff ir) |
| routing, LVS, parasitics | pass | pass (0 router violations, 833,127 um) | r25 (signoff routing, lvs, parasitics) |
| DRC | no class beyond a stock block's | pass (0 violations judged on 145 of the die's 725 windows, and 0 on each of two further draws, seeds 2 and 3; 102,951 to 104,206 markers in 18 rules that stock blocks break too, not judged) | r25 (signoff drc, --seed 2, --seed 3) |
| clock-domain crossings | every crossing listed | pass | r25 (signoff crossings) |
| starting utilization, outline | 54%, 1.2:1, long sides north and south | 54.02%, core 285.66 x 238.14 um, die 289.98 x 242.46 um (1.196:1) | r25, scripts/cell_mix.py |
| signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7, clock nets on M6 and M7 | r25 |
| size | about 87,000 cells planned (the requirements estimate 50,000), at most 100,000 | 86,559 standard cells and 13 macros synthesized; 90,597 standard cells placed | r25 (signoff size; synthesis report) |
| mode switches at random phase | over 50, no pulse under 454.5 ps, no pixel lost | RTL and gate netlist pass (65 switches); routed netlist with SDF: no glitch, but every clk_disp low phase 437.5 ps (SS), 446.8 ps (FF), because the source's phases are exactly 454.5 ps and the mux falls slower than it rises (runs/switch_duty.rst); mode bench on the final netlist passes (60 frames, no pixel lost); sign-off's pulse-width checks pass (r16's worst slack at register clock pins 366.7 ps in func_hi at SS; r25's report lists no figure); the OR3 output itself has no width check | r25, r16 (tests/switch, pending: switch_routed) |
| scan chains | 16, each within one clock tree | 16 chains shift a pattern end to end; the macro-enable check fails (every enable changes in shift, 91 failures), to be closed by release 1.2 | r25, scripts/scan_shift_sim.py (pending: scan_shift) |
| no unknown control output after reset | none | pass (181 checks) | r25, scripts/reset_xcheck.py |
| SLVT share | at most 35% | 6.5% | r25, scripts/cell_mix.py |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | 99.6% lines, 99.3% branches; 29 of 30 and 19 of 20 mutants killed, the two survivors proved equivalent under port conditions that the bench checks (open items) | r25 sign-off run (coverage, mutants) |
| equivalence, final against synthesized | proved | proved | r25 (signoff equiv) |

The hand-off views (`make views`) build from r25's ECO database with no failure: the plain SDC
reads alone and gives the project's slack at SS in every mode, the insertion delay file equals
the clock-tree report, and the calibrated Liberty models read exactly 1.0 ps less slack than
flat timing at every functional port, reset and scan pin, in setup and hold at SS and FF
(doc/integration.rst).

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

## Release 1.1

Release 1.1 is r25 (runs/r25_release_build.rst), on the flow of commit 416b576 (hub choice as
the flow's tree since c49b307, the routed repair with its long-wire buffer), declared in the
commit that adds this section; the flow, RTL and constraints are unchanged from 416b576 to
that commit. `make NUM_CORES=8 signoff` from a clean clone of c49b307 with an empty build
folder, started at the start of a session, resumed on 416b576 after detailed routing, and
resumed again at its sign-off step in the next session on the same build folder, with nothing
made again by content. Its GDS, LEF, calibrated Liberty models, netlist, SPEF, plain SDC and
insertion file come from `make views` on that build.

- Sign-off run (`-j 4`, 99 min): **SIGNOFF PASS**, 29 groups passed.
- Release run, `signoff run signoff/munia_pfe.toml --release -j 6 --out build/signoff_release`
  on the same build (99 min, no swap): **SIGNOFF PASS**, 29 groups passed.
- drc with `--seed 2` and `--seed 3`, each with its own --out: 145 of 725 windows judged in
  each, 0 violations, drc passes (SIGNOFF PARTIAL, as a selection is no sign-off).
- Clock-tree report 11 of 11 (core 339.8 and 340.0 ps against 350); the clock_tree row has
  left signoff/pending.
- Views: 0 failures; calibrated models 1.0 ps under flat timing at every port; insertion file
  equal to the clock-tree report.
- Own checks failing, listed in signoff/pending: the routed switch test (437.5 ps at SS) and
  the scan shift simulation's macro-enable check.

Against release 1.0 (r16): core insertion 362.9 to 339.8 ps, clk_fab 337.5 to 317.2 ps, core
skew 71.3 to 63.4 ps, setup +0.126 to +3.05 ps, hold +0.743 to +1.38 ps, wire 824,782 to
833,127 um; the models now have no optimistic port.

## Open items

- The core tree met its limits only from release 1.1 on (339.8 ps); release 1.0 stays at
  362.9 ps. The history of the attempts is in runs/r11_latest_sinks.rst,
  runs/r14_hub_choice.rst, runs/r24_routed_repair.rst and runs/r25_release_build.rst.
- The routed switch test fails: every clk_disp low phase at the switch output is 437.5 ps at SS
  and 446.8 ps at FF against 454.5 ps (r25; 437.7 and 446.75 ps in r16, as r07 to r11). The test's source runs at exactly
  454.5 ps a phase, so it passes only with a mux whose rise and fall delays are equal at every
  corner. The OR3 gives 15.0 of the 17.0 ps at SS. Three attempts and a fourth, built into r16's
  netlist and parasitics and run through the same bench, all miss: NOR3x1 RVT with INVx2 by
  0.11 ps at SS and 0.54 ps at FF, the all-SLVT NOR3 and NAND3 chains by 1.1 to 2.5 ps, and each
  adds 7.8 to 17.0 ps of core insertion (runs/switch_duty.rst). No cell is changed. The flops'
  pulse-width checks pass in sign-off (366.7 ps at SS in func_hi).
- Setup passes by 3.1 ps at SS in func_hi (at an SRAM pin, whose timing view is typical only)
  and hold by 1.4 ps at FF, so small changes of the tree move them.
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
  Release 1.1 carries these models, with the same read-back on r25.
- Sign-off's 141.9 mW (r25) counts the macros twice: the kit's macro views charge 48.5 mW at their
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
  in it passes all 118; the chains shift in both. On release 1.1's database it fails the
  same 91 checks. The ECO's script and sign-off configuration have been tried on copies of
  run r22's placed and global-routed databases without detailed routing (the design review,
  section Release 1.2 macro enable ECO). Since f8cba4a the ECO also times scan_en between
  shift and capture (the interface specification's Scan test window, 1.0 to 3.0 ns after a
  rising edge of clk_test); on release 1.1's database that session passes (scan_en setup
  +3,789.9 ps, hold +938.3 ps at the SE pins). Run r26 made the edit on release 1.1's routed
  database (25 gates, 37 swept, 17 hold buffers, 232 nets to route again;
  runs/r26_enable_eco.rst), but its detailed routing was stopped unfinished at the session's
  end, so the ECO's routed database has not been built, and `make signoff-eco` has not run.
- The register-file grid candidate (M7 offset 1.8 um, M9 at 10.8 um, a denser M5/M6 grid over
  the register files) read 0.78% and 0.95% of drop on r07's database. It is not in the flow,
  since the grid passes with M8 at 10.8 um alone.
- CI passed 10 of 10 on a clean clone of f3293a4 with an empty HOME in 31.3 minutes, beside
  release 1.2's ECO routing (r26); earlier 33 minutes on b00d3f6 beside r22's global routing
  and 23.6 minutes alone on 8a9aeb5, against an aim of 20 minutes. Later commits change only
  the ECO's sign-off configuration, documents and records, which CI does not read.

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
| `make eco-enables` | the release 1.2 ECO on the released database (flow/eco_enables.tcl, flow variant eco_enables): the patched synthesis's gates, hold repair on the new nets only, the touched nets routed again, and every mode timed after routing (flow/eco_timing.tcl), which stops the ECO on a miss; run r26 on release 1.1's database stopped during detailed routing |
| `make signoff-eco` | the ECO database judged by signoff/munia_pfe_eco.toml, the scan shift simulation and the clock-tree report; not yet run |
| `make signoff` | from a clean checkout to GDS and the ECO, then `signoff run` with every group, the project's own checks (scripts/signoff.sh) and the hand-off views, about 6 hours on 8 threads (r16); `make signoff-eco` joins it with release 1.2; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make views` | the hand-off views of the ECO database into build/views/: GDS, LEF, netlist, SPEF, plain SDC per mode, Liberty models of func_hi and func_lo at SS and FF (a max and a min model each, calibrated on flat timing), insertion delay, and their read-back, which fails on any port where a model is optimistic (doc/integration.rst) |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |
| `scripts/bench_assumptions.sh` | every bench run on the RTL with the return buffer's proof conditions checked (tb/return_buffer_assumptions.sv); plusargs such as `+return_buffer_chroma_words=22` set other limits |
| `tests/eco/round_guard.tcl` | the ECO's round guard on a bad round: run in the flow's environment with `RUN_SCRIPT` and `ECO_TEST_RESULTS` (a folder with 6_final.odb, .sdc and .spef); it swaps the worst setup path's cells slower and fails unless the round is undone |
| `tests/switch/run.sh` | the clock switch test on RTL and gate netlist; `--routed` runs it on the final netlist with SDF at SS and FF |

build/ holds every generated result and is not committed; a checkout rebuilds it.
