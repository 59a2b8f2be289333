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
