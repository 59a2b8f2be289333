r11: regions lined up by their latest sinks, clock nets on M6 and M7
=====================================================================

We ran the flow from a clean clone of 48fc3f5 with an empty build folder (``make signoff``,
8 threads). Synthesis and placement came out identical to r08's (placement HPWL 591,037 um
after legalization in both). Against r09 the run changes four things after the tree stage:

* the regions are lined up by their latest sinks after global routing, not by the middles of
  their windows;
* clock nets are routed on M6 and M7 only (as trialled in r10);
* the flow's constraints, once the tree is built, limit fanout to 64 and give the scan inputs
  15 ps more hold to repair;
* the last slew repair at global route keeps 40% in hand instead of 30%.

Global routing stopped on congestion. The fix went into a6a58e8, and the clone continued from
the tree database with it (``make eco``). The clone's own sign-off run was left out, because a
full run takes longer than the time left in the session. The groups were run in two parts and
the project's checks alone (below).

.. image:: r11_final.png
   :width: 600

Cells by unit on the routed database (fill and taps left out), macros grey.

Global routing with double-spaced clock roots
---------------------------------------------

The first global route ended with 76 overflows on M6 and M7 after 30 extra iterations, all in
a row of eight gcells in the central channel on the 140 um ``apb_clock_root``::

    M6             1143665        217006           18.97%             2 /  1 / 50
    M7             1154470         47222            4.09%             0 /  3 / 26
    [ERROR GRT-0116] Global routing finished with congestion.
    violation type: Horizontal congestion
            srcs: net:apb_clock_root
            comment: capacity:15 usage:200 overflow:185

The tree builder gives its 27 root nets a double-spacing rule. r10 had routed r09's tree
database with the same layers and no overflow, so the margin was small. Three variants of the
hook ran from r11's tree database, side by side at 4 threads each. The variant without the rule
on every clock root reached 0 overflow (994,942 um) first. The variant without the rule on
``apb_clock_root`` alone and the variant with clock nets on M5 to M7 were still in extra
iterations at that point and were stopped. flow/pre_global_route.tcl now removes the rule.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 21 min
     - identical to r08
   * - tree and repair
     - 11 min
     - setup -63.1 ps and TNS -1.20 ns after the repair with the fanout limit (r09: +1.2 ps).
       The split nets got BUFx4 RVT drivers with up to 64 loads
   * - global route, repair, balance and repair
     - 51 min at 4 threads
     - 0 overflow; 666 slew buffers, 461 hold endpoints; balance: core 1 delay buffer added
       and 18 removed, clk_fab 5 added; last slew repair 658 buffers; setup -4.24 ps (TNS
       -16.7 ps), hold +0.81 ps with the scan-input guard
   * - detailed route
     - 76 min, 39.0 GB
     - 18,890 violations after the first pass, then 2,389, 1,337, 20, 2, 2, 0; 824,782 um;
       39,711 um2 of cells (58%)
   * - final report, GDS, ECO
     - 14 min
     - ECO: setup -26.2 to +0.1 ps (14 cells faster), hold -10.2 to -6.0 ps on the flow's
       constraints with the guard (30 cells slower; 11 endpoints have no cell to swap)

Balance by latest sinks
-----------------------

After global routing, before the balance::

    [INFO FLW-0773] core after global route: target latest sink 361.1 ps
    [INFO FLW-0768] core clkbuf_0_core_clock_tap_10_out: sinks at 320.2 to 361.1 ps, 0 delay buffers, +0
    [INFO FLW-0768] core clkbuf_0_core_clock_tap_13_out: sinks at 355.7 to 401.8 ps, 4 delay buffers, -3

After it, the core read 303.8 to 361.8 ps (r09: 318.4 to 380.5; r10, middles lined up on M6
and M7: 306.9 to 373.3) and clk_fab 309.5 to 331.6 ps.

Routed clock tree
-----------------

scripts/clock_tree_report.tcl on the ECO database, SS, extracted:

.. list-table::
   :header-rows: 1

   * - tree
     - r09
     - r11
     - limit
   * - core insertion, func_hi
     - 364.0 ps
     - 362.9 ps
     - 350 ps
   * - core insertion, func_lo
     - 363.9 ps
     - 362.3 ps
     - 350 ps
   * - core skew
     - 57.5 ps
     - 71.3 ps
     - 80 ps
   * - clk_fab insertion
     - 334.2 ps
     - 337.5 ps
     - 350 ps
   * - clk_fab skew
     - 32.4 ps
     - 45.3 ps
     - 80 ps
   * - clk_apb skew
     - 20.2 ps
     - 20.0 ps
     - 80 ps

The core gained only 1.1 ps. In r09 the routed tree came out 16.5 ps under its global-route
figure, and here 1.1 ps over it: the global-route estimate of M6 and M7 is close to their
extraction, so the 19 ps that r10 showed at global route was not a gain once routed. Lining up
the late ends widened the core skew by 14 ps, as expected.

The latest sink is in region 10, the one that sets the target (no delay buffer)::

    core_root_buffer                     ( 143.8,   3.5)    83.7
    core_clock_branch_1                  ( 146.4,   3.8)   106.1
    core_clock_branch_1_repeater_1       ( 145.7, 100.2)   157.0
    core_clock_branch_1_repeater_2       ( 145.7, 196.8)   191.7
    core_clock_subhub_1                  (  58.1, 205.7)   236.0
    clkbuf_0_core_clock_tap_10_out       ( 103.3, 186.8)   267.9
    clkbuf_2_3__f_core_clock_tap_10_out  ( 115.2, 194.1)   301.6
    clkbuf_leaf_16_core_clock_tap_10_out ( 107.5, 199.8)   361.4

The north-west sub-hub stands at the sink-weighted centre of its three regions, 88 um west of
region 10. The branch runs past region 10 to the sub-hub, and the feed comes back 45 um: 76 ps
of the 362.9 ps are sub-hub and feed. Placing each sub-hub at the corner of its group nearest
the root gives every region a shortest path from the root. That is the next change. The leaf
buffer of this sink adds another 60 ps.

Sign-off
--------

``signoff run --only slack,electrical,clocks,corners,parasitics -j 4`` and, beside it,
``--only routing,drc,lvs,placement,grid,structure,antenna,macros,size,ir,power -j 3``, on the
clone's ECO database::

    OPEN  electrical   16 of 19 items passed, 647 s
          fail slew/func_hi/SS: 2 pins over; worst _123249_/B 0.3316 ns (at most 0.32), _086213_/A 0.3316 ns
    PASS  parasitics   3 of 3 items passed, 652 s
    PASS  corners      14 of 14 items passed, 656 s
    FAIL  slack        66 of 67 items passed, 658 s
          fail pending/hold/scan_shift/FF: nothing fails under the pending row munia_pfe:slack:hold/scan_shift/FF: remove the row
    PASS  size, structure, placement, grid, lvs, macros, power; N/A antenna

.. list-table::
   :header-rows: 1

   * - check
     - r09, ECO database
     - r11, ECO database
   * - setup, worst
     - +3.2 ps (func_hi SS)
     - +0.1 ps (func_hi SS, u_chroma_decoder.beat_read_pointer[1] to extract_bits[2])
   * - hold, worst
     - -3.6 ps (scan_shift FF, scan_in[2])
     - +0.7 ps (FF, every mode, bank_write_word[214] into a luma bank)
   * - slew over 320 ps, SS / TT / FF
     - 69 / 60 / 86 pins
     - 2 / 0 / 0 pins (331.6 ps)
   * - routed wire
     - 811,910 um
     - 824,782 um

The two slew pins hang on one net: the QN of the scan flop ``u_walker.beat_data[51]`` (SDFHx1)
runs 47 um (20.5 fF of wire) to two gates. The global-route estimate had it under the 192 ps
that the last repair allowed. The slack failure is only the stale pending row, which is removed.

The project's checks on the same database: scan shift passes, the routed switch test fails as
before (low phases 437.7 ps at SS and 446.75 ps at FF; see the record of the switch's duty
distortion), and the clock-tree report fails on core insertion as above.

Later in both runs::

    PASS  clocks       27 of 27 items passed, 2221 s
    PASS  ir           2 of 2 items passed, 1422 s     (1.55% on VSS, 1.29% on VDD)
    PASS  routing      6 of 6 items passed, 1799 s

    PASS  drc          3 of 3 items passed, 3699 s
          note: the deck ran on 145 of the die's 725 windows; --seed draws others
          note: 104323 markers lie in 19 rules that stock blocks break too, and are not judged
    figures: ... cell_area_um2=13246 wire_length_um=8.2478e+05 power_mw=141.98

The timing part took 37 minutes (2.4 GB at most in one process), the layout part 62 minutes
(11.9 GB). r09's drc run had 103,779 such markers in 18 rules.

Not run on r11: lock, design, bench, coverage, mutants, gatesim, equiv, rtl, crossings, sdc,
constrained, exceptions, goals, faults and record, and the hand-off views.


r12: sub-hubs at the corner nearest the root, to global route
--------------------------------------------------------------

To remove the overshoot, each sub-hub was placed at the corner of its group's taps nearest the
root (x and y of the root, each clamped to the span of the group's taps), so that the branch
and each feed together take a shortest Manhattan path from the root to every tap. The tree
stage and global routing ran from r11's placement with the hooks of a6a58e8 and that one change
in the sub-hub position (not committed), at 6 threads.

.. list-table::
   :header-rows: 1

   * - global route, core
     - r11
     - r12
   * - target latest sink (the lowest that every region reaches)
     - 361.1 ps (region 10)
     - 373.9 ps (region 7)
   * - region 10, latest sink less its delay buffers
     - 361.1 ps
     - 334.5 ps
   * - region 7, latest sink less its delay buffers
     - 334.8 ps
     - 373.9 ps

Region 10 gained 27 ps, as planned, but region 7 in the south-west lost 39 ps and set a worse
target. Its path in r12 and r11 (flow log, FLW-0771)::

    r12  core_clock_branch_2_repeater: 101.5 um through (145.8, 4.1) (145.8, 58.7) (98.8, 58.7)
    r12  core_clock_tap_7_feed: 109.9 um through (98.7, 58.5) (98.7, 114.9) (45.2, 114.9)
    r11  core_clock_branch_2_repeater: 169.9 um through (145.8, 4.1) (145.8, 97.7) (69.4, 97.7)
    r11  core_clock_tap_7_feed: 41.5 um through (69.4, 97.6) (69.4, 114.9) (45.2, 114.9)

The length is the same (211 um), but each segment longer than 100 um gets a repeater (evenly
spaced), so r12's branch and feed get one each where r11's 41.5 um feed got none: one more
buffer stage on that path. The hub at the corner also drives three feeds of up to 110 um
instead of three short ones. A choice by the longest path alone (the same trial
with that cost) picked the same hub for this group and was stopped at the tree stage.

The hub position therefore has to be chosen on delay, not length. Per group, the global-route
floors (latest sink less its delay buffers) were:

.. list-table::
   :header-rows: 1

   * - group
     - r11, hub at the centre
     - r12, hub at the corner
   * - north-west (regions 4, 10, 15)
     - 361.1 ps
     - 341.9 ps
   * - south-west (regions 3, 7, 9)
     - 339.3 ps
     - 373.9 ps

The corner served the north-west group and the centre the south-west one. With r12's floors
elsewhere, that choice would put the target at 341.9 ps at global route, which r11 showed to
be within about 1 ps of the routed figure. A simple cost (25 ps a buffer stage, 0.35 ps a
micron, 0.05 ps a micron of feed on the hub) ranked the centre first for both groups, so it
does not predict this; region 15, 14 um from its hub in r11, still ended at 358.3 ps. The next
run is to decide each group's hub on the tree stage's own timing of the candidates.
