# Munia-PFE

Munia-PFE is the surface fetch stage of one video pipe of a phone display controller. It reads a
10-bit 4:2:0 surface stored as compressed 8x8 tiles (a luma plane and an interleaved Cb/Cr plane,
each with a header surface) over a 256-bit AXI4 read port, decodes the tiles, turns them by 0, 90,
180 or 270 degrees with optional flips through strip buffers, and delivers 4:4:4 pixels to the
layer mixer, two per core cycle. The core clock is 1.1 GHz in func_hi and 550 MHz in func_lo,
chosen by a glitch-free switch inside the block. The block is one flat level, `munia_pfe`, in
ASAP7 with 13 SRAM macros, built with OpenROAD-flow-scripts and the project's own floorplan, grid,
scan and clock scripts.

![Routed design, run r29](runs/r29_final.png)

The picture is the ECO database of run r29, the current RTL's layout (cells coloured by unit,
fill and taps left out, macros grey).

## Status

The current RTL is signed off on run r29 (runs/r29_apb_repair_layout.rst): its sign-off run on
the ECO database gave **SIGNOFF PASS** (28 groups), and every figure in the table below is from
it unless the row says otherwise. r29 is `make NUM_CORES=8 eco` from a clean clone of 0090f86
with an empty build folder (the flow to the routed database, the routed repair with every net
routed again from its kept guides, and the ECO's threshold-voltage swaps, 12 of them for
setup), then `signoff run signoff/munia_pfe.toml -j 6 --record` and the project's own checks
of scripts/signoff.sh, run beside it, at bd88a81 on that build folder. From 0090f86 to
bd88a81 only the bench and the documents changed. Of the project's own checks 8 of 9 pass,
with the clock-tree report at 11 of 11 (core insertion 345.1 ps) and scan_en timed from 0 ns;
the routed switch test fails (low phase 438.2 ps against 454.5) and stays in signoff/pending.
r29 is not declared a release: its release run, drc on further draws and its hand-off views
have not been run. Release 1.1 (below) stays the current release.

RTL freeze was declared at 4bf175a (synthesis: 86,737 cells, 11,074.9 um2; macros 26,260.6
um2; core 285.66 x 238.14 um and die 289.98 x 242.46 um at 54% and 1.2:1). The RTL changes
since, each with its reason in the commit: 12341d6 (STATUS.WALKER_BUSY), 9051a54 (every macro
enable held inactive while scan_en is 1, which release 1.2's ECO patch carried before), 098209b
(repairs of five faults seen at the ports: events of one kind cancelling each other in
IRQ_STATUS, a line strobe that came with a dropping frame start, false late lines, the first
APB read after an APB reset, and the pixel rate of narrow unrotated windows behind 400 ns
reads), 34c576c (the bench checks that fail before those repairs and pass after them) and
0090f86 (the power-on reset no longer clears the registered answer of an APB read that waits in
its access phase, or that was set up while the power-on reset held).
e6311b3 gives scan_en the scan inputs' budget from 0 ns in the flow's constraints and times it
on the final database. Release 1.2, the macro-enable ECO on release 1.1's database, was never
completed; its scripts stay in eco/ and flow/eco_*, outside the build, and run at ba3d132.

| target (the specification's) | limit | measured | run, check |
|---|---|---|---|
| throughput, func_hi, 90 degrees, mixed tiles | 2 pixels per core cycle | 2.0, and 2.0 for the ROT 0 frame and in each of six narrow ROT 0 windows behind 400 ns reads (release 1.1's RTL: down to 1.06) | r29 sign-off run (bench) |
| line-start strobe to first valid pixel | at most 8 core cycles | 2 | same |
| setup at SS, TT and FF with OCV, extracted | 0 ps | worst +3.9 ps (func_hi, SS, u_luma_rotation.u_line_reader.stage_column[0][5] to queue_word[1][111]); func_lo +171.8, scan_shift +172.3 ps at SS | r29 (signoff slack) |
| hold at SS, TT and FF | 0 ps | worst +3.4 ps at FF in every mode (u_return_buffer.read_address[2] into return-buffer bank 2; an SRAM pin, estimate) | r29 (signoff slack) |
| core-clock insertion, func_hi and func_lo | at most 350 ps, modes within 40 ps | 345.1 and 342.3 ps, 2.8 ps apart (release 1.1, r25: 339.8 and 340.0 ps) | r29, scripts/clock_tree_report.tcl |
| clk_fab insertion | at most 350 ps | 311.8 ps | r29, scripts/clock_tree_report.tcl |
| skew per tree, every sink | at most 80 ps | core 67.3, clk_fab 35.6, clk_apb 16.3 ps | r29, scripts/clock_tree_report.tcl |
| clocks: built tree, clock slew, port registers | pass | pass in every mode and corner (clock slew figure 31.5 ps) | r29 (signoff clocks) |
| power, func_hi workload at TT | no limit | 142.5 mW total, 101.8 mW of it in the macros (estimate: typical-only SRAM views; the macros are counted twice, see open items) | r29 (signoff power) |
| power per mode at TT, Liberty alone | no limit | func_hi frame 91.3 mW, func_lo 55.3 mW, scan_shift 15.3 mW (random fill); macros 48.8, 29.5 and 6.3 mW of them (estimates) | r16, scripts/mode_power.py (runs/r16_mode_power.rst) |
| slew, capacitance, fanout, port buffers | pass | pass at SS, TT and FF (worst transition 280.1 ps against 320) | r29 (signoff electrical) |
| static IR drop | at most 2% per rail | 1.55% VSS, 1.29% VDD | r29 (signoff ir) |
| routing, LVS, parasitics | pass | pass (0 router violations, 810,659 um) | r29 (signoff routing, lvs, parasitics) |
| DRC | no class beyond a stock block's | pass (0 violations judged on 145 of the die's 725 windows; 104,119 markers in 18 rules that stock blocks break too, not judged); other draws were run only on release 1.1 | r29 (signoff drc) |
| clock-domain crossings | every crossing listed | pass (20 of 20) | r29 (signoff crossings) |
| starting utilization, outline | 54%, 1.2:1, long sides north and south | 54.18%, core 285.66 x 238.14 um, die 289.98 x 242.46 um (1.196:1) | r29, scripts/cell_mix.py |
| signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7, clock nets on M6 and M7 | r29 |
| size | about 87,000 cells planned (the requirements estimate 50,000), at most 100,000 | 87,443 standard cells and 13 macros synthesized; 90,816 standard cells placed | r29 (signoff size) |
| mode switches at random phase | over 50, no pulse under 454.5 ps, no pixel lost | RTL and gate netlist pass (65 switches); routed netlist with SDF: no glitch, but every clk_disp low phase 438.2 ps (SS), 446.9 ps (FF) (r25: 437.5 and 446.8 ps), because the source's phases are exactly 454.5 ps and the mux falls slower than it rises (runs/switch_duty.rst); mode bench on the final netlist passes (60 frames, no pixel lost); sign-off's pulse-width checks pass (r16's worst slack at register clock pins 366.7 ps in func_hi at SS; r25's report lists no figure); the OR3 output itself has no width check | r29, r25, r16 (tests/switch, pending: switch_routed) |
| scan chains | 16, each within one clock tree | 16 chains shift a pattern end to end, no macro enable changes in shift and no memory changes over a shift (118 of 118; release 1.1: 91 failures) | r29, scripts/scan_shift_sim.py |
| scan_en between shift and capture | window 0.0 to 3.0 ns after the rising clk_test edge, as every scan input (the locked limits) | met: setup +4,255.3 ps, hold +61.9 ps, no transition over the limit (release 1.1 misses hold by 61.7 ps from 0.0 ns, see Release 1.1) | r29, scripts/scan_enable_timing.tcl |
| no unknown control output after reset | none | pass (181 checks) | r29, scripts/reset_xcheck.py |
| SLVT share | at most 35% | 9.3% | r29, scripts/cell_mix.py |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | 99.6% lines, 99.3% branches; 29 of 30 and 19 of 20 mutants killed, the two survivors proved equivalent under port conditions that the bench checks (open items) | r29 sign-off run (coverage, mutants) |
| equivalence, final against synthesized | proved | proved | r29 (signoff equiv) |

The hand-off views (`make views`) have not been built from r29. From r25's ECO database (release
1.1) they build with no failure: the plain SDC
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
- Own checks failing: the routed switch test (437.5 ps at SS, listed in signoff/pending) and
  the scan shift simulation's macro-enable check (91 failures). scan_en timed from 0.0 ns
  misses hold by 61.7 ps at the SE pin of u_luma_rotation.u_line_reader.column_data[11], so
  a tester of release 1.1 changes scan_en only from 1.0 to 3.0 ns after the clk_test edge
  (setup +3,789.9 ps, hold +938.3 ps there). r27 and r29 fix both (see Status).

Against release 1.0 (r16): core insertion 362.9 to 339.8 ps, clk_fab 337.5 to 317.2 ps, core
skew 71.3 to 63.4 ps, setup +0.126 to +3.05 ps, hold +0.743 to +1.38 ps, wire 824,782 to
833,127 um; the models now have no optimistic port.

## Open items

- The core tree met its limits only from release 1.1 on (339.8 ps); release 1.0 stays at
  362.9 ps. The history of the attempts is in runs/r11_latest_sinks.rst,
  runs/r14_hub_choice.rst, runs/r24_routed_repair.rst and runs/r25_release_build.rst.
- The routed switch test fails: every clk_disp low phase at the switch output is 438.2 ps at SS
  and 446.9 ps at FF against 454.5 ps (r29, as r27; r25: 437.5 and 446.8 ps; r16: 437.7 and 446.75 ps).
  The test's source runs at exactly 454.5 ps a phase, so it passes only with a mux whose rise
  and fall delays are equal at every corner. The OR3 gives 15.0 of the 17.0 ps at SS. Three
  attempts and a fourth, built into r16's netlist and parasitics and run through the same bench,
  all miss: NOR3x1 RVT with INVx2 by 0.11 ps at SS and 0.54 ps at FF, the all-SLVT NOR3 and
  NAND3 chains by 1.1 to 2.5 ps, and each adds 7.8 to 17.0 ps of core insertion
  (runs/switch_duty.rst). No cell is changed. The flops' pulse-width checks pass in sign-off
  (366.7 ps at SS in func_hi).
- Setup passes by 3.9 ps at SS in func_hi and hold by 3.4 ps at FF (at an SRAM pin, whose
  timing view is typical only), and the core tree's insertion by 4.9 ps (345.1 ps), so small
  changes of the tree or the routing move them (r29). Setup closed only through the ECO's
  swaps: the routed repair left -22.3 ps on the chroma decoder's beat-pointer paths and the
  luma line reader's queue_word inputs.
- The routed repair (`make eco-route`, a stage of `make eco`) routes every net again from
  its kept guides since b906184: 60 min and 41.6 GB at 8 threads in r29, about as much
  memory as the flow's own detailed routing, so it cannot run beside that. Routing only the
  touched nets stuck at 460 violations in r27's first start. Setup and hold after it are
  repaired by threshold-voltage swaps only (flow/eco.tcl): 12 for setup in r29, none in r27.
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
- Sign-off's 142.5 mW (r29) counts the macros twice: the kit's macro views charge their clock
  pins (48.5 mW in r25), and the macro table of the sign-off limits adds the specification's 53
  mW, which is the macros' whole power. The per-mode figures (scripts/mode_power.py) leave the
  53 mW out. Their activity comes from a zero-delay netlist simulation, so glitch power is left
  out, and only TT and one seed were run.
- r29 is signed off but not released: its release run (`--release`), drc on further draws and
  the hand-off views (`make views`) have not been run on it, so release 1.1 stays the release
  and its views are the ones handed off.
- The crossing entry for Gray pointers names only the binary bits that synthesis shares with
  the top Gray bits. In signoff/munia_pfe.toml that is each descriptor queue's write_pointer[4]
  (r29's synthesis), and the crossing check passes 20 of 20 in r29's sign-off run. The
  release 1.2 configuration (signoff/munia_pfe_eco.toml) names the bits that release 1.1's
  synthesis shares: read_pointer[4] of both queues and bit 6 of the chroma plane's return-buffer
  write pointer. Its crossing check passes 19 of 19 on release 1.1's netlist, rebuilt to the
  clock tree (run r28, runs/r28_eco_crossings.rst); with bit 6 of the luma plane's pointer
  listed as well it failed, as that bit is not shared. The ECO's own routed database is not
  built on this machine, so the check has not run on it.
- Release 1.2's macro-enable ECO (eco/, flow/eco_cones.*, flow/eco_enables.tcl,
  flow/eco_timing.tcl, signoff/munia_pfe_eco.toml) is outside the build: the RTL carries the
  change since 9051a54. Its scripts run at ba3d132 on release 1.1's build (run r26 made its edit
  and routing, and was stopped before its last timing modes). Power in scan_shift before and
  after the change has not been measured.
- Until 34c576c the bench's run selection did not work under Icarus 13 (a case statement on a
  string), so every `+test=` run there was the workload run. Sign-off's bench group, which
  builds with Verilator, ran every run as named.
- apb_pslverr outside an access phase is not checked by the bench, and the interface
  specification's port table does not say whether it is free there (apb_prdata's row does).
  A power-on clear that sets the error flop to 1 therefore passes every bench run, because
  the flop is loaded again in the setup phase of every access.
- Of the reads that test=resets sets up while the power-on reset is asserted, the mapped one
  (IRQ_ENABLE) reads its reset value 0, which a cleared answer also gives, so there only the
  unmapped reads (0x044, 0x100) tell a held answer from a cleared one.
- The bench's power-on resets assert rst_core_n first, by 0.2 ns across one rising edge of the
  core clock. With the three pins falling together, or with rst_core_n last, the power-on
  reset stops the core clock before px_data is cleared, so the bench's own monitor, which
  wants px_data 0 in core reset where the port table leaves it undefined, reports it. That
  order is not in the bench.
- A decoded sample left in a decoder when a frame ends early enters the next frame only when it
  is the last sample of a tile, because the write assembly places the others by index and the
  next frame overwrites them. A decoder stalled on a full rotation buffer holds a tile's first
  sample, so test=resync drops 16 frames while both decoders run, one in each of 16 consecutive
  cycles from 28 mixer cycles after line 6. Those cycles were found with probes inside the
  design in simulation, and the ports do not show them. A frame ended by a fab reset while a
  decoder runs is not in the bench.
- The late-line check of the stall run uses a held read and px_ready held low around the change
  of strip. Random px_ready with reads answered at once or after 600 ns showed no false count
  in 240 frames on the RTL before the repair, so that stimulus is not in the bench.
- The register-file grid candidate (M7 offset 1.8 um, M9 at 10.8 um, a denser M5/M6 grid over
  the register files) read 0.78% and 0.95% of drop on r07's database. It is not in the flow,
  since the grid passes with M8 at 10.8 um alone.
- CI passed 10 of 10 on a clean clone of bd88a81 with an empty HOME in 31.3 minutes, beside
  r29's detailed routing, against an aim of 20 minutes (21.7 minutes alone on 9753735).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `munia_pfe` |
| tb/ | self-checking top-level testbench and the macro models |
| model/ | reference model and the generator of tests/cases/ |
| tests/ | generated cases, the clock switch test |
| constraints/ | SDC for func_hi, func_lo and scan_shift, and scan_enable (scan shift with scan_en free) for the project's own scan_en timing |
| flow/ | ORFS configuration and the project's Tcl hooks |
| eco/ | release 1.2's macro-enable ECO (RTL patch, make rules, scan_en window, design file), outside the build since the RTL carries the change; it runs at ba3d132 |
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
| `make eco-route` | slew, capacitance and hold repair on the routed database, then every net routed again from its kept guides (flow variant reroute); a stage of `make eco` and `make signoff` |
| `make signoff` | from a clean checkout to GDS and the ECO, then `signoff run` with every group, the project's own checks (scripts/signoff.sh: scan shift, scan_en timing, reset, bench assumptions, switch, routed switch, clock tree, cell mix) and the hand-off views, about 6 hours on 8 threads (r16); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make views` | the hand-off views of the ECO database into build/views/: GDS, LEF, netlist, SPEF, plain SDC per mode, Liberty models of func_hi and func_lo at SS and FF (a max and a min model each, calibrated on flat timing), insertion delay, and their read-back, which fails on any port where a model is optimistic (doc/integration.rst) |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |
| `scripts/bench_assumptions.sh` | every bench run on the RTL with the return buffer's proof conditions checked (tb/return_buffer_assumptions.sv); plusargs such as `+return_buffer_chroma_words=22` set other limits |
| `tests/eco/round_guard.tcl` | the ECO's round guard on a bad round: run in the flow's environment with `RUN_SCRIPT` and `ECO_TEST_RESULTS` (a folder with 6_final.odb, .sdc and .spef); it swaps the worst setup path's cells slower and fails unless the round is undone |
| `tests/switch/run.sh` | the clock switch test on RTL and gate netlist; `--routed` runs it on the final netlist with SDF at SS and FF |

build/ holds every generated result and is not committed; a checkout rebuilds it.
