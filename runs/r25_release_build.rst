r25: release 1.1
================

r25 is the build for release 1.1: ``make NUM_CORES=8 signoff`` from a clean clone of c49b307
(the hub choice as the flow's tree, the routed repair as a stage) with an empty build folder
(/var/cache/munia-pfe/rel11), started at 04:08 at the start of a session. During detailed
routing its make was stopped with SIGKILL, so that the router's own make ran on, and
``make NUM_CORES=8 signoff`` was started again in the same clone, moved to 416b576, once that
make had ended (07:50). 416b576 changes only flow/eco_route.tcl and the Makefile's rule for it
(runs/r24_routed_repair.rst). By content (scripts/input_dates.py) the second call found
nothing to do for synth, floorplan, place, cts and route and went on from the final report.
At 09:15, when scripts/signoff.sh had started, the make was stopped again: the full sign-off
run (2 h 32 min for r16 at ``-j 4``) could not end before the session had to stop, so the
ECO database got the checks below instead, and the sign-off run, the project's own checks and
the views were still to run on it. They ran in the next session on the same build folder
(below): the full sign-off run gave **SIGNOFF PASS**, the release run (``--release``) gave
**SIGNOFF PASS**, and the clock-tree report passes every line, so r25 is release 1.1.

.. image:: r25_final.png

The picture is r25's ECO database (cells coloured by unit, fill and taps left out, macros
grey).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
     - peak memory
     - beside it
   * - synthesis (1_2_yosys)
     - 3 min 51 s
     - 0.6 GB
     - r24's routed repair (4 threads)
   * - floorplan, 4 steps
     - 2 min 3 s
     - 1.3 GB
     - the same
   * - placement (global placement 9 min 39 s)
     - 16 min 8 s
     - 2.3 GB
     - the same
   * - tree (4_1_cts)
     - 24 min 33 s
     - 2.9 GB
     - the same
   * - global route (5_1_grt)
     - 1 h 10 min
     - 4.1 GB
     - r24's detailed routing, then its ECO
   * - detailed route (5_2_route)
     - 1 h 43 min
     - 39.3 GB
     - for 14 minutes r24's sign-off timing groups (``-j 3``), then a CI replica (32 min)
   * - fill and final report
     - 10 min
     - 4.8 GB
     - nothing
   * - routed repair (flow variant reroute), with its final report
     - 53 min and 10 min
     - 41.2 GB
     - nothing
   * - ECO (flow variant eco), with its final report and GDS
     - 3 min and 9 min
     - 4.8 GB
     - nothing

The results through the tree equal r22's byte for byte (3_place.odb, 4_cts.odb). Detailed
routing passed through r22's violation counts (31,564, 3,210, 1,790, 24, 2, 2, 0; 833,700 um),
and the routed database's timing at the start of the routed repair equals r22's (setup
-20.47 ps, TNS -47.99 ps, hold +1.38 ps, wire14824/A at 356.53 ps). The odb files differ from
r22's in a few bytes, which were not read.

Routed repair
-------------

From flow/logs/asap7/munia_pfe/reroute/6_0_eco_route.log::

    [INFO FLW-0787] routed repair: wire14824/A at 356.5 ps on net19955
    [INFO FLW-0788] routed repair: eco_route_wire_0 (BUFx6f_ASAP7_75t_L) at (77.4, 10.7), halfway along (66.2, 59.3) (66.2, 10.7) (137.3, 10.7), drives 1 loads of net19955
    [INFO FLW-0789] routed repair: 1 buffers on long wires
    [INFO RSZ-0034] Found 9 slew violations.
    [INFO RSZ-0038] Inserted 8 buffers in 9 nets.
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0782] routed repair: 9 cells new or changed, 160 cells beside them, 225 nets to route again

Detailed routing of the 225 nets: 40 min 35 s at 8 threads (peak 41.2 GB), violations 814,
46, 17, 1, 1 and 0; routed wire 833,126 um. The insertion gave "RSZ-0069 -net argument is
ignored if there is only one load pin", which is harmless: the load pin names the net.

ECO
---

From flow/logs/asap7/munia_pfe/eco/6_0_eco.log: 0 nets renamed; no pin over 320 ps, so no
slew swap; five setup swaps, all data cells (hold19477, hold19503, hold16367 and hold16336
HB4xp67 R to L, load_slew18997 BUFx2 L to SL); setup -19.51 to +3.05 ps, hold +1.38 ps; no
round undone; and at the end no endpoint and no transition left to mend.

Checks on r25's ECO database
----------------------------

scripts/clock_tree_report.tcl (vars.tcl of r25's build, 4 threads): 11 passed, 0 failed::

    PASS func_hi core insertion (max)              339.8 ps (limit 350)
    PASS func_lo core insertion (max)              340.0 ps (limit 350)
    PASS core insertion difference between modes     0.5 ps (limit 40)
    PASS func_hi clk_fab insertion (max)           317.2 ps (limit 350)
    PASS func_hi core skew                          63.4 ps (limit 80)
    PASS func_hi fab skew                           37.0 ps (limit 80)
    PASS func_hi apb skew                           19.7 ps (limit 80)

(func_lo's lines equal func_hi's but for the core insertion.)

``signoff run signoff/munia_pfe.toml --only timing,electrical -j 6`` (output
build/verify/signoff_r25_timing of the build folder), beside the clock-tree report::

    PASS  parasitics   3 of 3 items passed, 495 s
    PASS  electrical   19 of 19 items passed, 495 s
    PASS  slack        66 of 66 items passed, 499 s
    PASS  corners      14 of 14 items passed, 499 s

The run's further sessions of the timing selection (one audit session a mode at SS) had not
ended when this record was committed, 20 minutes after the four groups above, and the run had
given no verdict line; it was stopped with the session. The transition miss of r22 and r24 is
gone. Worst slack per mode from the slack group's
sta.tsv files:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func_hi
     - +3.05 ps
     - +170.4 ps
     - +229.9 ps
     - +15.2 ps
     - +8.7 ps
     - +1.38 ps
   * - func_lo
     - +127.1 ps
     - +337.9 ps
     - +407.4 ps
     - +15.2 ps
     - +8.7 ps
     - +1.38 ps
   * - scan_shift
     - +188.8 ps
     - +404.3 ps
     - +522.1 ps
     - +15.2 ps
     - +8.7 ps
     - +1.38 ps

Against release 1.0 (r16, runs/r16_release.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - r25
   * - core insertion, func_hi / func_lo
     - 362.9 / 362.3 ps (fails 350)
     - 339.8 / 340.0 ps
   * - clk_fab insertion
     - 337.5 ps
     - 317.2 ps
   * - skew core / fab / apb
     - 71.3 / 45.3 / 20.0 ps
     - 63.4 / 37.0 / 19.7 ps
   * - setup, worst (func_hi SS)
     - +0.126 ps
     - +3.05 ps
   * - hold, worst (FF)
     - +0.743 ps
     - +1.38 ps
   * - transitions over 320 ps
     - 0
     - 0
   * - routed wire
     - 824,782 um
     - 833,126 um
   * - static IR drop, worst rail
     - 1.55%
     - 1.55%
   * - sign-off power, func_hi workload, TT
     - 142.0 mW
     - 141.9 mW
   * - sign-off run / release run
     - SIGNOFF PASS / SIGNOFF PASS
     - SIGNOFF PASS / SIGNOFF PASS
   * - own checks failing
     - clock tree, routed switch duty
     - scan shift (macro enables, checked since r16's release), routed switch duty
   * - calibrated models, worst model minus flat slack
     - raw models only: up to +48 ps setup, +487 ps hold
     - -1.0 ps at every port

Resumed on the kept build folder
--------------------------------

In the next session the clone was moved to 65e177f (records and documents only) and make was
called again on the same build folder. By content nothing was made again up to the ECO
database: the routed repair's and the ECO's results answered "is up to date", and make went
on at scripts/signoff.sh. That call was made as ``make -n NUM_CORES=8 signoff`` by mistake;
since the sign-off recipe calls ``$(MAKE)``, make ran it, so scripts/signoff.sh ran in full,
but MAKEFLAGS carried ``-n`` into every make below it. Two of the own checks build their bench
with make and found no binary (see Own checks), and the recipe's ``make views`` only printed
its commands; those three were run again without it.

A fresh clone of f8cba4a, with build linked to the same folder, was then asked by ``make -q``
for every stage: synth, floorplan, place, cts and route, base's 6_final.odb, 6_final.gds,
6_final.v and 6_report.log, the routed repair's 6_final.odb, the ECO's 6_final.gds and the
patched RTL are up to date; only release 1.2's eco_enables database, never built here, is not.
(ORFS's ``finish`` target answers "not up to date" in any case, since it lists the phony
``elapsed``.) That a one-line change to a flow script makes its stage again is shown in
runs/r23_stage_inputs.rst.

Sign-off run
------------

``signoff run signoff/munia_pfe.toml -j 4`` (scripts/signoff.sh), 10:27 to 12:09, 5,936 s
to its last group, beside the drc group with seed 2 for 32 minutes and the patched
synthesis of release 1.2 (2 threads, 3 minutes)::

    PASS  equiv        6 of 6 items passed, 347 s
    PASS  lvs          7 of 7 items passed, 470 s
    PASS  bench        18 of 18 items passed, 2051 s
    PASS  electrical   19 of 19 items passed, 2362 s
    PASS  slack        66 of 66 items passed, 2369 s
    PASS  ir           2 of 2 items passed, 2748 s
    PASS  gatesim      22 of 22 items passed, 4022 s
    PASS  routing      6 of 6 items passed, 5060 s
    PASS  mutants      2 of 2 items passed, 5924 s
    PASS  drc          3 of 3 items passed, 5936 s
            note: the deck ran on 145 of the die's 725 windows; --seed draws others
            note: 104206 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS munia_pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures from its report.json: setup +3.05 ps (func_hi SS), hold +1.38 ps (FF, every mode),
IR drop 1.55% (10.8 mV), power 141.9 mW (101.5 mW of it in the macros, estimate), wire
833,127 um, 1,004,891 vias, 90,597 placed cells, lines 99.55% and branches 99.33%, mutants
96.7% (29 of 30) and 95.0% (19 of 20) in control; the survivors are 21 (a register file's
wr_enable stuck at 1 at another bank's wen_in) and 92 (done_next[1] inverted in the return
buffer), as in r16. The record group passes against runs/signoff.csv, which still holds
r16's figures (this run was made without ``--record``).

Worst paths, from the timing group's reports:

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - start
     - end
   * - setup, func_hi SS
     - +3.1 ps
     - u_luma_rotation.bank_write_word[84]
     - u_luma_rotation.g_bank[4].u_sram.u_ram
   * - setup, func_lo SS
     - +127.1 ps
     - u_walker.beat_data[74]
     - u_walker.u_luma.store[0][154]
   * - hold, func_hi FF
     - +1.4 ps
     - u_walker.u_chroma.read_select[24]
     - u_walker.u_luma.u_payload_walk.operand[27]

The func_hi setup path ends at an SRAM data pin, so its slack rests on the kit's typical-only
SRAM views and is an estimate.

Release run
-----------

``signoff run signoff/munia_pfe.toml --release -j 6 --out build/signoff_release``, alone
but for the views and the drc group with seed 3, 12:09 to 13:48 (98 min 59 s), no swap used::

    PASS  slack        66 of 66 items passed, 2732 s
    PASS  drc          3 of 3 items passed, 4547 s
    PASS  routing      6 of 6 items passed, 5769 s
    SIGNOFF PASS munia_pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

drc with further seeds
----------------------

Each ``signoff run signoff/munia_pfe.toml --only drc --seed N`` on the same GDS, with its own
--out:

.. list-table::
   :header-rows: 1

   * - seed
     - output
     - windows judged
     - violations
     - stock markers, not judged
     - verdict
   * - (none, the sign-off run)
     - build/signoff/munia_pfe
     - 145 of 725
     - 0
     - 104,206
     - drc passes, SIGNOFF PASS for the run
   * - 2
     - build/verify/drc_seed2 (``-j 4``, 32 min)
     - 145 of 725
     - 0
     - 104,088
     - drc passes; SIGNOFF PARTIAL (a selection is no sign-off)
   * - 3
     - build/verify/drc_seed3 (``-j 3``, 53 min)
     - 145 of 725
     - 0
     - 102,951
     - drc passes; SIGNOFF PARTIAL (a selection is no sign-off)

The command does not list which windows it drew, and how far the three draws overlap was not
measured.

Own checks
----------

scripts/signoff.sh after the sign-off run, and the two checks run again without MAKEFLAGS:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (scripts/scan_shift_sim.py)
     - fails, as listed in signoff/pending: all 16 chains shift end to end, but every macro
       enable changes in shift (885 to 3,285 changes in 6,568 cycles) and every memory changes
       in every shift phase (39 to 213 words); 27 passed, 91 failed. Release 1.2 is the fix
   * - four-state reset check (scripts/reset_xcheck.py)
     - 181 passed, 0 failed
   * - bench assumptions (scripts/bench_assumptions.sh)
     - 11 passed, 0 failed when run again; in the make call 0 passed, 11 failed, because the
       bench was not built under MAKEFLAGS ``-n``
   * - switch test, RTL and gate netlist
     - 2 passed (65 switches, no pulse under 454.5 ps)
   * - switch test, routed (tests/switch/run.sh --routed)
     - fails, as listed in signoff/pending: no glitch and no error in 65 switches, low phase
       437.5 ps at SS and 446.8 ps at FF; the mode bench on the final netlist passes (60
       frames, 3,840 pixel pairs, 0 mismatches). In the make call the mode bench was not built
       (MAKEFLAGS ``-n``)
   * - clock-tree report (scripts/clock_tree_report.tcl)
     - 11 passed, 0 failed: core 339.8 / 340.0 ps, 0.5 ps apart, clk_fab 317.2 ps, skew 63.4,
       37.0 and 19.7 ps
   * - cell mix (scripts/cell_mix.py)
     - 10 passed: SLVT 6.5% (5,881 of 90,597), starting utilization 54.02%, 1.196:1

Views
-----

``make NUM_CORES=3 -j3 views`` on the ECO database, 14 min 39 s beside the release run:
0 failures in readback.txt. The plain SDC read alone gives the project's slack at SS in every
mode (3.1, 127.1 and 188.8 ps setup, 15.2 ps hold). The raw models read up to 47.9 ps more
setup slack and 479.9 ps more hold slack than flat timing (APB side, SS), and -328.6 to
+314.4 ps at the scan pins. The calibrated pairs read exactly 1.0 ps less slack than flat
timing at every functional port, reset and scan pin, in setup and hold, at SS and FF, in
func_hi and func_lo: no port is optimistic. The insertion file equals the clock-tree report
at every figure (core 236.8 / 291.3 / 339.8 ps min / mean / max in func_hi at SS; FF 162.5 /
197.1 / 235.5 ps).
