r05: first clock tree and global route
======================================

The flow's tree and routing hooks were developed on a copy of r02's second placement (RTL of
85d1c1e) with 8 threads, from the tree stage on. This run reached global routing and started
detailed routing, which had not finished when the run was stopped.

Clock tree
----------

The stock tree gave 486 ps of core insertion. The causes, read from the tree and its paths,
and the fixes:

* Placement had left the clock switch and the test muxes at the die centre, about (120, 122)
  um, so the source clocks crossed half the die before the OR. The pre-tree hook moves every
  cell of those wrappers to the foot of the middle south channel, (145.1, 2.7) um, beside the
  clock pins, and fixes them.
* The tree builder buffered the source clocks to balance the switch's own flops against the
  core, which put 19 delay buffers on each source and made the switch's ICG enable miss setup
  by 238 ps. The tree is now built only on the three root nets behind the ORs.
* The OR3 drove the trunk with a 128 ps slew. Each OR now drives a BUFx16f SLVT beside it.
* BUFx16f and BUFx12 SLVT as the only tree buffers took insertion from 486 to 383 ps,
  dropping one root stage to 364 ps, and repeaters every 100 um to 338 ps.
* The SRAM clock pins leave the tree before it is built and join the net one level above
  their nearest leaf buffer afterwards, about 30 ps ahead of the flops, as the plan allows.

scripts/clock_tree_report.tcl on the tree database, at SS with placement parasitics (11
passed, 0 failed)::

    # mode clock min_ps mean_ps max_ps (slow corner, 4_cts.odb)
    func_hi clk_disp 235.0 279.0 338.4
    func_lo clk_lp 238.2 282.2 341.6

.. list-table::
   :header-rows: 1

   * - mode
     - core insertion max (ps)
     - core skew (ps)
     - clk_fab insertion max (ps)
     - clk_fab skew (ps)
     - clk_apb skew (ps)
   * - func_hi
     - 338.4
     - 62.5
     - 337.6
     - 54.3
     - 22.4
   * - func_lo
     - 341.6
     - 62.5
     - 337.6
     - 54.3
     - 22.4

The two modes differ by 3.2 ps. The report failed as it must with the insertion limit
lowered to 300 ps (9 passed, 2 failed) and on the placed database, which has no tree. The
core spread of 103 ps from minimum to maximum includes the SRAM clock pins, which hang
ahead of the flops; the skew figure is among the flops of each tree.

Hold repair with BUFx2 alone did not converge (TNS still -4.9 ns after 7,000 buffers on about
7,500 endpoints). With the SRAM clocks ahead of the flops and the HB delay cells allowed
for hold after the tree, it did.

Timing at the tree stage
------------------------

One corner per session, placement parasitics, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup WNS / TNS
     - SS hold WNS
     - FF setup WNS
     - FF hold WNS / TNS
   * - func_hi
     - -7.4 / -103
     - +32.8
     - +185.8
     - +11.2 / 0
   * - func_lo
     - +185.4 / 0
     - +32.8
     - +403.5
     - +11.2 / 0
   * - scan_shift
     - +196.8 / 0
     - +32.8
     - +502.1
     - -14.9 / -504

scan_shift misses hold at FF by 14.9 ps on the AXI read data inputs, which the flow's own
constraints give no clk_test budget. This is open.

Global route
------------

No overflow on any layer, 989 mm of signal wire, M8 and M9 left to the grid::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1132064        360934           31.88%             0 /  0 /  0
    M3             1520008        393874           25.91%             0 /  0 /  0
    M4             1169551        248227           21.22%             0 /  0 /  0
    M5             1372461        124058            9.04%             0 /  0 /  0
    M6             1146116        246983           21.55%             0 /  0 /  0
    M7             1154894         31703            2.75%             0 /  0 /  0
    Total          7495094       1405779           18.76%             0 /  0 /  0

Repair at global route ended at +0.08 ps, but the stage's final report, with both corners
loaded, read func_hi setup at -35.6 ps (TNS -883 ps) on the chroma decoder's offset fanout of
the older RTL, which r03 has since cut, and about 18 maximum-slew misses up to 755 ps. Design
area is 40,114 um2 (59%).

Detailed route
--------------

The first iteration took 28.6 minutes at 35 GB and left 33,531 violations, mostly M2
end-of-line keep-out, recheck markers and shorts. The run was stopped during the second
iteration, so this pass has no DRC count, fill, GDS or sign-off run.

Also found: the flow's constraint set bounded the crossings with set_max_delay, which
overrode the physically exclusive clock groups behind the muxes (clk_disp data timed against
clk_test's scan_out budget, -2,389 ps), and bounded scan_en and test_mode at 909 ps to 16,000
pins (-1,570 ps). The post-tree hook adds false paths for both in the flow's set only; sign-off
reads the mode files, where case analysis holds these inputs. Moving them into the shared
constraints is open.
