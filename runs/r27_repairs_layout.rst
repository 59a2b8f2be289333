r27: first layout of the repaired RTL
=====================================

r27 is the first layout of the RTL after the repairs of 098209b and the macro enables of
9051a54, with scan_en budgeted from 0 ns in the flow's constraints (e6311b3). It is the flow of
release 1.1 (hub choice as the flow's tree, the routed repair and the ECO as stages), run from
a clean clone of e6311b3 with an empty build folder (/var/cache/munia-pfe/r27) at 8 threads:
``make NUM_CORES=8 cts``, then the flow's own targets for global and detailed routing. A first
start in the working tree was stopped during placement, when a second make started in the same
folder and both began synthesis again; the clone then ran alone.

.. image:: r27_grt.png

The picture is r27's global-route database (cells coloured by unit, fill and taps left out,
macros grey).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
     - peak memory
     - beside it
   * - synthesis (1_2_yosys)
     - 1 min 42 s
     - 0.7 GB
     - nothing
   * - floorplan, 4 steps
     - 52 s
     - 1.3 GB
     - nothing
   * - placement (global placement 4 min 38 s)
     - 7 min 42 s
     - 2.3 GB
     - nothing
   * - tree (4_1_cts)
     - 13 min 8 s
     - 2.9 GB
     - a bench and mutant run (6 jobs)
   * - global route (5_1_grt)
     - 37 min 44 s
     - 4.1 GB
     - timing probes (2 to 4 threads)
   * - detailed route (5_2_route)
     - 57 min 58 s
     - 37.8 GB
     - a CI replica (25 min)

Synthesis gives 87,379 cells (release 1.1's patched RTL: 86,835), 37,028 um2 of chip area
with the macros.

Placement
---------

scripts/mode_timing.tcl on 3_place.odb, SS, placement parasitics, ideal clocks::

    func_hi     worst slack max 6.28    worst slack min 10.52
    func_lo     worst slack max 261.69  worst slack min 10.52
    scan_shift  worst slack max 663.15  worst slack min 10.52

Tree
----

scripts/clock_tree_report.tcl on 4_cts.odb (placement estimate, clock wire on M5)::

    func_hi  core  from clk_disp  11371 sinks  insertion min  274.4  mean  327.0  max  377.1  skew  55.9 ps
    func_hi  fab   from clk_fab    4407 sinks  insertion min  244.4  mean  294.0  max  331.2  skew  49.7 ps
    func_hi  apb   from clk_apb     632 sinks  insertion min  218.6  mean  239.0  max  260.2  skew   5.6 ps
    FAIL func_hi core insertion (max)              377.1 ps (limit 350)
    9 passed, 2 failed

At this stage the core's north-west group hangs on a sub-hub at (45.3, 198.9) um, two
repeaters from the root, and its region 7 at (36.2, 136.3) um is fed back south from there;
the hub choice after global routing is the flow's step that moves it. The tree stage's
repairs (2,827 hold buffers, 392 buffers for slew and the fanout margin) left setup at -123.3
ps and hold at -65.2 ps on the placement estimate.

Global route
------------

No overflow on any layer (routed wire 994,547 um, 815,659 vias; M2 31.3%, M3 26.0%, M4 21.3%,
M6 22.1% used). The hub choice moved the core's sub-hub 3 to (64.8, 138.6) um (floor 341.4 ps,
against 350.8 ps where it stood) and clk_fab's sub-hub 0 to (74.3, 130.7) um (floor 321.0 ps)::

    [INFO FLW-0781] core_clock_subhub_3 after global route: hub at (64.8, 138.6) um, floor 341.4 ps; target 341.4 ps
    [INFO FLW-0781] fab_clock_subhub_0 after global route: hub at (74.3, 130.7) um, floor 321.0 ps; target 321.0 ps

Setup repair after the balance reached +1.32 ps and hold repair +10.0 ps (95 hold buffers);
the stage's final report, after the slew repair, reads::

    tns max -56.16
    worst slack max -53.63
    worst slack min -7.53

The setup miss is one endpoint, u_luma_rotation.u_line_reader.column_data[2], whose flop sits
in the south-east corner beside clock region 1 while its source, stage_upper[0][1], sits by
region 11 in the middle. On the way, the long-wire buffer wire20551 (BUFx3) drives 50 fF of
wire to wire20550, 284 ps of the path at a slew of 147 ps. The next endpoints read -2.4 and -0.1 ps. The routed repair's long-wire buffer is
the flow's step for such a wire (r24).

scan_en from 0 ns
-----------------

constraints/scan_enable.sdc (scan shift with scan_en free, changing 0.0 to 3.0 ns after the
rising clk_test edge) on 5_1_grt.odb in a session of its own, SS and FF, global-route
parasitics::

    scan_en max slack 4135.59 at u_return_buffer.tail_data[0][317]$_DFFE_PP_/SE
    scan_en min slack 57.24 at u_luma_rotation.bank_ce[1]$_SDFF_PP0_/SE

The flow's hold repair put a hold buffer (hold16991, HB1xp67) on scan_en's port net, so on
this estimate the window from 0 ns is met (release 1.1, extracted: -61.7 ps). The sign-off
figure is scripts/scan_enable_timing.tcl on the final database with its SPEF, which has not
run.

Detailed route
--------------

Violations after each pass: 32,110, 3,221, 1,809, 36, 4, 4 and 0. Routed wire 824,979 um and
1,007,127 vias (release 1.1: 833,127 um and 1,004,891 vias).

Final report and the routed database
------------------------------------

Fill and the stock final report took 6 min (6_report 5 min 18 s, 4.6 GB). The routed repair's
session (flow/eco_route.tcl) times the routed database first, with the flow's constraints and
the extracted parasitics::

    tns max -13.18
    worst slack max -4.22
    worst slack min -14.65

scripts/scan_enable_timing.tcl on this database (base/6_final.odb and its SPEF), SS and FF::

    [INFO FLW-0842] scan_en timing: worst setup 4168.74 ps at u_chroma_decoder.beat_word[0][21]$_DFFE_PP_/SE
    [INFO FLW-0842] scan_en timing: worst hold 47.21 ps at u_luma_rotation.bank_ce[1]$_SDFF_PP0_/SE
    [INFO FLW-0843] scan_en timing: 2 pins over their transition limit
    [ERROR FLW-0844] scan_en timing: a miss, paths in .../scan_enable_base/paths.txt

The window from 0 ns is met in setup and hold. The check still fails, on two pins over the
320 ps transition limit (wire20550/A at 486.0 ps and place13955/A at 327.3 ps), which are the
long wires that the routed repair takes next; the count is the whole design's, not only
scan_en's. With SCAN_ENABLE_SDC setting scan_en's minimum input delay to -200 ps (a bad input),
the same database fails hold by 152.79 ps at the same SE pin, as it must.

scripts/clock_tree_report.tcl on this database (6_final.odb, SS, extracted)::

    func_hi  core  from clk_disp  11371 sinks  insertion min  236.7  mean  290.8  max  349.7  skew  71.6 ps
    func_hi  fab   from clk_fab    4407 sinks  insertion min  239.6  mean  289.5  max  333.9  skew  58.2 ps
    func_hi  apb   from clk_apb     632 sinks  insertion min  241.3  mean  264.4  max  287.0  skew   7.4 ps
    PASS func_hi core insertion (max)              349.7 ps (limit 350)
    PASS func_lo core insertion (max)              347.2 ps (limit 350)
    11 passed, 0 failed

Every line passes, the core's insertion by 0.3 ps (release 1.1: 339.8 ps, skew 63.4 ps).

scripts/scan_shift_sim.py on this database: 118 passed, 0 failed. All 16 chains shift a
pattern end to end, no macro enable pin changes in any shift cycle, and no macro's memory
changes over a shift (release 1.1: 91 failures of those checks), so the macro enables of the
RTL hold in the layout.

The sign-off command's slack group on this database (``signoff run signoff/munia_pfe.toml -D
variant=base --only slack -j 4``, own --out, 6 min 28 s) agrees with the flow's figures::

    FAIL  slack        62 of 66 items passed, 388 s
      fail setup/func_hi/SS: -0.004224 ns, u_frame_ctrl.cfg_rot[0]$_SDFFE_PN0P_/QN to u_luma_rotation.u_write_assembly.segment[6][67]$_DFFE_PP_/D; 6 of 35234 endpoints miss, by 0.01318 ns in all
      fail hold/func_hi/FF: -0.009499 ns, u_output.px_data[31]$_SDFFE_PN0P_/QN to u_luma_rotation.bank_address[5][6]$_DFF_P_/SI; 1 of 35211 endpoints miss
      fail hold/func_lo/FF: the same endpoint, -0.009499 ns
      fail hold/scan_shift/FF: -0.009499 ns at the same endpoint; 23 of 35200 endpoints miss, by 0.04804 ns in all

These are the misses that the routed repair and the ECO are there to take (release 1.1 at the
same point: setup -20.47 ps, hold +1.38 ps).

Routed repair
-------------

flow/eco_route.tcl (flow variant reroute) on that database::

    [INFO FLW-0789] routed repair: 7 buffers on long wires
    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 6 nets.
    [INFO RSZ-0032] Inserted 33 hold buffers.
    [INFO FLW-0782] routed repair: 41 cells new or changed, 542 cells beside them, 768 nets to route again

The seven long-wire buffers sit halfway along the wires to the south-east corner, wire20550's
among them. Its first start stopped 6 minutes into detailed routing::

    [ERROR DRT-1231] Pin u_apb_regs.y_pay_base_q\[7\]$_SDFFE_PN0P_/SE does not have access point
    [ERROR FLW-0784] routed repair: detailed routing stopped: DRT-1231

The script routes such a pin's net again, but it read the router's messages from a file that
log_begin had opened and never written, so it found no pin and stopped. 94f6bbd takes the copy
with tee instead, and the stage was started again from the routed database with that script::

    [INFO FLW-0786] routed repair: net15723 routed again for u_apb_regs.y_pay_base_q\[7\]$_SDFFE_PN0P_/SE

The second start routed the 768 nets and net15723, but the router did not converge: after
2,239 violations in the first pass it stood at 460 from the 8th pass to the 64th and last
(261 shorts, 153 end-of-line keep-outs, 20 metal spacing, 14 end-of-line spacing, 8 cut
spacing, 4 cut shorts, spread over the die; the most at one place are 18 between VDD and
net21065). The script checks only that no net is left unrouted, so the stage ended normally
at 07:00 with those violations in its database. Its own timing after routing::

    tns max -13.18
    worst slack max -4.22
    worst slack min 0.12

So the hold repair on the routed database worked (-14.65 to +0.12 ps), but the repaired
database is not clean, and nothing after it is fit for sign-off. Since 5cd7d61 the script
fails when the router's report lists a violation (FLW-0850; on this run's report it fails with
460, on the flow's own clean report of 5_route it counts 0). Detailed routing of the repaired
database from its destroyed wires and kept guides, as the help's ECO notes describe for this
router, was tried next (below).

ECO on the unclean database
---------------------------

The chain went on to the ECO stage (flow/eco.tcl, flow variant eco) on the routed repair's
database, 6 min 40 s, to see what threshold-voltage swaps leave there::

    tns max -12.94
    worst slack max -4.18
    worst slack min -12.88
    [INFO FLW-0752] ECO setup round: setup -4.18 -> 3.26 ps, hold -12.88 -> -12.88 ps
    [INFO FLW-0752] ECO hold round: setup 3.26 -> 3.26 ps, hold -12.88 -> -9.44 ps
    [INFO FLW-0747] ECO: 0 swaps for transition, 6 for setup, 2 for hold

Setup closes by swaps (+3.26 ps); one hold endpoint stays at -9.44 ps. The ECO session reads
hold 13 ps worse than the routed repair's own report (+0.12 ps) on the same database, which was
not looked into. These figures rest on a database with 460 routing violations and are not
sign-off figures; the sign-off command was not run on r27.

scripts/scan_enable_timing.tcl on the ECO stage's database passes::

    [INFO FLW-0842] scan_en timing: worst setup 4164.17 ps at u_chroma_decoder.beat_word[0][21]$_DFFE_PP_/SE
    [INFO FLW-0842] scan_en timing: worst hold 49.18 ps at u_luma_rotation.bank_ce[1]$_SDFF_PP0_/SE
    [INFO FLW-0843] scan_en timing: 0 pins over their transition limit

With the routed repair's long-wire buffers, the two transitions are gone. The window from 0 ns
is therefore met wherever r27 was timed, but on no clean database yet.

Routed repair from kept guides
------------------------------

b906184 changes the routed repair: after the repair and the incremental global route, whose
guides the database keeps for every net, every signal wire is destroyed and the detailed router
routes the whole design from the guides. A net without a guide stops the stage (FLW-0851); with
one net's guides removed from the routed database (a probe session that runs the script's own
lines) it fails so::

    [ERROR FLW-0851] routed repair: 1 nets have no guide, for example net14878

The hold margin is 8 ps, since every wire changes. The flow variants reroute and eco were
moved aside, and the stage was started at 08:44 on r27's routed database, in the clone with
the changed script (the same content as b906184), at 8 threads. Beside it ran r28 (release
1.1's netlist to the tree at 4 threads) and probe sessions::

    [INFO FLW-0789] routed repair: 7 buffers on long wires
    [INFO RSZ-0038] Inserted 2 buffers in 6 nets.
    [INFO RSZ-0046] Found 310 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 208 hold buffers.
    [INFO FLW-0782] routed repair: 216 cells new or changed, 432 nets with new pins, 93675 nets to route again from their guides

The seven long-wire buffers are the same as in the first start. Detailed routing took 53 min
43 s (peak 41.9 GB), with violations per pass as in the route stage's own run::

    pass 0  32,436    pass 1  3,156    pass 2  1,914    pass 3  27
    pass 4  2 (guides tiles)    pass 5  2    pass 6  0 (stubborn tiles)

Wire length is 824,490 um (the route stage: 824,979 um). The stage ended at 09:45 and the final
report at 09:51.

ECO
---

flow/eco.tcl (flow variant eco) on that database, with the final report's extraction, 09:51 to
09:58::

    tns max 0.00
    worst slack max 5.06
    worst slack min 4.87
    [INFO FLW-0747] ECO: 0 swaps for transition, 0 for setup, 0 for hold

Nothing was left for the swaps: routing every net again took setup from -4.22 to +5.06 ps, and
the hold buffers hold from -14.65 to +4.87 ps. The ECO database is the routed repair's with
its final report and GDS.

.. image:: r27_final.png

The picture is the ECO database (cells coloured by unit, fill and taps left out, macros grey).

Sign-off
--------

The clone was moved to b906184 (the same flow files as the stage above) and ``SIGNOFF_ARGS=--record
bash scripts/signoff.sh`` ran on the ECO database from 10:34, beside a CI replica of b906184
for its first 27 minutes (CI: 10 of 10 in 1,618 s). The sign-off command (``-j 4``) took 104
min::

    PASS  slack        66 of 66 items passed
    PASS  crossings    20 of 20 items passed
    PASS  drc          3 of 3 items passed   (145 of 725 windows; 103,493 markers in 18 stock rules, not judged)
    PASS  mutants      2 of 2 items passed   (29 of 30, 19 of 20 control; the two known survivors)
    figures: ... synth_cells=87366 ... wire_length_um=8.2449e+05 power_mw=142.63 period_ns=0.909
             setup_slack_ns=0.005064 hold_slack_ns=0.00487 ...
    SIGNOFF PASS munia_pfe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

lock was not applicable only because the clone had no locked limits beside it; CI compares
them on every commit. Figures from its report: setup +5.06 ps (func_hi SS,
u_frame_ctrl.cfg_flip_v to u_luma_rotation.u_write_assembly.segment[5][53]), func_lo +108.5 ps,
scan_shift +128.3 ps at SS; hold +4.87 ps at FF in every mode (u_luma_rotation.bank_write_word[177]
into luma bank 3, an SRAM pin, estimate); worst transition 317.7 ps at SS against 320; IR drop
1.55% VSS and 1.29% VDD; 91,712 placed cells, 58.6% utilisation; power 142.6 mW at TT
(macros 101.8 mW of it, estimate); coverage 99.55% lines and 99.33% branches. runs/signoff.csv
holds the recorded figures.

The project's own checks, in the same script after the command, 8 passed and 1 failed::

    PASS scan_shift      118 passed, 0 failed
    PASS scan_enable     setup +4133.47 ps, hold +49.18 ps, 0 pins over their transition limit
    PASS reset_xcheck
    PASS assumptions
    PASS switch
    FAIL switch_routed   low phase 438.2 ps at SS, 446.9 ps at FF, against 454.5 ps (0 errors, 65 switches)
    PASS clock_tree      11 passed: core 349.0 ps (func_hi), 346.5 ps (func_lo), clk_fab 333.3 ps, skew 68.8 / 59.6 / 7.5 ps
    PASS cell_mix

The routed switch test fails as on every layout before (listed in signoff/pending). The hand-off
views (``make views``) and the release run were not run on r27.
