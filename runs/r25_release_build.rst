r25: release 1.1's build, to the ECO database
===============================================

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
the views are still to run on it. A later ``make signoff`` in a clone of the release commit on
the same build folder resumes at that step if nothing that the stages read has changed.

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

Not run on r25 yet: the rest of the sign-off command's groups (a full run gives the verdict),
the project's own checks of scripts/signoff.sh, the views, the release run and the drc group
with further seeds. The tree is not signed off until the full run gives SIGNOFF PASS.
