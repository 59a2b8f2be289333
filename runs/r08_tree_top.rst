r08: designed tree top, clock port buffers, M8 at 10.8 um
=========================================================

We rebuilt the design on the RTL of 12341d6 (STATUS.WALKER_BUSY) with the flow of 234ca48
and 8 threads: a tree top of our own for the core and fab trees, a buffer on every clock
port, slew and capacitance repair with margins after the tree and at global route, M8 at a
10.8 um pitch and the outline set from the RTL freeze. The stages ran one at a time through
the flow's own step targets, in build/flow_r08, which became build/flow afterwards. The
placement is the stock one of r07 in all but the grid; guides by unit were not tried.

.. image:: r08_final.png
   :width: 600

Cells by unit on the routed database (fill and taps left out), macros grey.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3 min
     - 86,559 cells (8,306 buffers), 11,070.9 um2
   * - floorplan and placement
     - 16 min
     - HPWL 591,037 um after detailed placement
   * - tree and repair
     - 10 min
     - setup +1.2 ps before repair; 2,741 hold buffers; 72 slew buffers
   * - global route and repair
     - 30 min
     - 0 overflow, 1,005,342 um; 574 slew buffers; setup -224.6 ps before repair, +2.2 after;
       612 hold buffers
   * - detailed route
     - 72 min, 38.0 GB
     - 31,873 violations after the first pass, 3,092, 2,010, then 0 in the seventh
   * - final report and GDS
     - 8 min
     - 252,500 instances with fill, 65,079 um2 with fill and macros
   * - ECO
     - 5 min
     - see below

Tree top
--------

The r07 tree came from the builder alone. Its worst sinks sat at the bottom of the east luma
channel behind a 126 um unrepeated wire from a sixth-level buffer (r07: 419 ps at the tree
stage, 394.3 ps routed). The hook now groups the sinks into regions by k-means (16 core,
8 fab), groups the regions (6 and 2), and gives each group a branch buffer beside the root,
repeaters every 100 um and a sub-hub; the builder builds below each region's tap. A first
try with one central hub read 318 to 418 ps at the tree stage, because the south regions'
clock went up to the hub and back down and the hub drove twelve long wires; a second with
sub-hubs below that hub, 328 to 412 ps. Branches from the root gave the figures below.

scripts/clock_tree_report.tcl, SS, every sink (flops and macro clock pins)::

    # tree stage, placement estimate (clock wire on M5)
    func_hi  core  from clk_disp  11355 sinks  insertion min  284.2  mean  327.2  max  384.2  skew  51.7 ps
    func_hi  fab   from clk_fab    4369 sinks  insertion min  261.0  mean  297.1  max  333.3  skew  31.4 ps
    func_hi  apb   from clk_apb     632 sinks  insertion min  215.3  mean  239.1  max  273.9  skew  22.7 ps
    # routed, extracted (6_final.spef of the flow's database)
    func_hi  core  from clk_disp  11355 sinks  insertion min  271.3  mean  322.5  max  450.1  skew 132.0 ps
    func_hi  fab   from clk_fab    4369 sinks  insertion min  266.4  mean  302.0  max  341.4  skew  34.2 ps
    func_hi  apb   from clk_apb     632 sinks  insertion min  210.3  mean  235.0  max  265.7  skew  19.7 ps

The modes lie 0.2 ps apart. clk_fab and clk_apb meet every limit routed. The core tree got
worse than at the tree stage, and the path to the latest sink shows why::

    core_clock_branch_3_repeater_1   (151.7,  32.7)   out 129.7 ps
    core_clock_subhub_3              (229.5,  32.7)   out 233.2 ps
    clkbuf_0_core_clock_tap_13_out_delay_1_0 .. _6    out 256.1 .. 346.5 ps
    clkbuf_0_core_clock_tap_13_out   (223.7,  68.8)   out 370.8 ps

The branch to the east channel's sub-hub is 78 um long on the placement, but the router took
it up the middle channel to y = 83 um, east over the luma banks on M6 and back down on M7,
about 180 um, and it took 104 ps. The two regions behind it (the bottom of the east channel)
had been early at the tree stage and carried seven delay buffers each, so they ended 90 ps
late. The balance was set on the placement estimate, which knows neither the router's
detours nor its layers; every region with long wires came out earlier than estimated and
every region with delay buffers did not.

Fix for the next run: balance again with global-route parasitics, where the detour is seen,
and let the balance take delay buffers out as well as add them. A trial on this run's tree
database with a hook after global routing showed the same two regions at 418.6 to 469.3 ps
with global-route parasitics. Its first version only added delay (81 buffers, target the
latest middle), which is wrong, and its second, which sets the target at the lowest middle
that every region can reach by removing its own delay buffers, was stopped unfinished to give
the sign-off run its memory. Neither is committed. The other fix is to keep branch wires off
the macro rows by placing the sub-hub of the east channel's regions where its branch can run
straight, or to route the tree top first.

ECO
---

r07's ECO had extracted parasitics in its own session; r08's did not, yet its database still
had 19 open nets in sign-off's lvs check::

    fail opens: 19 of 91639 nets open: scan_in[1] (scan_in_1_port_buffer/A on M1 at 50.310 2.502 um
    does not reach port scan_in[1]), ...

The ECO's resizer swaps ran inside an incremental global route (the resizer crashed without
one), and closing it re-routed the touched nets globally, which dropped their detailed wires.
The ECO now swaps threshold voltages by its own script (flow/eco.tcl), with no resizer and no
router: for setup a cell on each failing path one step faster if its hold slack stays over
20 ps, for hold one step slower if its setup slack stays over 40 ps. On r08's flow database,
with the flow's constraints and extracted parasitics at both corners::

    [INFO FLW-0746] ECO setup: 3 endpoints, 3 cells faster
    [INFO FLW-0746] ECO setup: 1 endpoints, 1 cells faster
    [INFO FLW-0746] ECO setup: 1 endpoints, 1 cells faster
    [INFO FLW-0746] ECO setup: 0 endpoints, 0 cells faster
    [INFO FLW-0746] ECO hold: 5 endpoints, 4 cells slower
    [INFO FLW-0746] ECO hold: 4 endpoints, 0 cells slower
    worst slack max 3.69
    worst slack min -3.99

Sign-off by parts
-----------------

The full sign-off run (``scripts/signoff.sh`` with ``--record``) was started on the first ECO
database and killed part way, out of memory, while a global-route experiment ran beside it.
Before it stopped it passed lock, design, placement, size, structure, grid and equivalence,
found the 19 open nets above in lvs, and one unlisted crossing::

    fail unlisted/func_hi: 1 crossings with no [[crossing]] entry: u_luma_desc_fifo.read_pointer[4]
    (clk_core) to u_luma_desc_fifo.u_sync_read_pointer.stage1[4] (clk_fab)

runs/signoff.csv was not written. The layout and timing groups then ran by parts with
``signoff run --only``, first on the flow's database (``-D variant=base``) and then on the new
ECO database:

.. list-table::
   :header-rows: 1

   * - check
     - flow database
     - ECO database
   * - routing
     - pass
     - pass
   * - lvs
     - pass
     - pass
   * - parasitics
     - pass
     - pass
   * - drc
     - pass (145 of 725 windows)
     - not run (same geometry, masters of equal footprint)
   * - ir
     - pass (1.55% VSS, 1.29% VDD)
     - pass (1.55% VSS, 1.29% VDD)
   * - power, corners
     - pass
     - not run
   * - clocks
     - pass
     - not run
   * - electrical
     - port buffers pass; slew 82 pins at SS (worst 458.0 ps), 68 TT, 76 FF
     - the same: port buffers pass, slew 82 pins at SS
   * - slack
     - setup -15.1 ps (func_hi SS, 3 endpoints); hold -18.4 ps (FF), -7.3 ps (scan_shift SS)
     - setup +3.7 ps; hold -4.0 ps at FF, one endpoint

With the luma queue's shared bit added to the Gray-pointer entry, crossings passes on the ECO
database (19 of 20 items, the twentieth being its stale pending row). Each pass above failed
only on its stale pending row ("nothing fails under the pending row:
remove the row"), and those rows are removed. The worst hold path on the ECO database::

    fail hold/func_hi/FF: -0.003995 ns (at least 0), u_luma_rotation.bank_write_word[56]$_DFFE_PP_/QN
    to u_luma_rotation.g_bank[5].u_sram.u_ram/wd_in[56]; 1 of 35110 endpoints miss

Its capture clock is one of the east-channel regions that ended late; the SRAM's hold is
50 ps on a typical-only view, so the figure is an estimate.

Own checks
----------

From the stopped run, on the first ECO database: scan shift simulation pass, four-state reset
simulation pass, switch test on RTL and gate netlist pass, cell mix and outline pass. The
clock-tree report failed there on an open clock net, so its figures above come from the
flow's database. The routed switch test on the flow's database (after its cutter learnt the
port buffers)::

    routed_switch: slow clk_disp to clk_core 56.904 ps rising, 73.759 ps falling, so its phases at
    clk_core are 471.355 ps high and 437.645 ps low
    slow: SWITCH TEST FAIL: 0 errors, 1343 short pulses, 65 switches, 2226 output pulses checked
    fast: SWITCH TEST FAIL: 0 errors, 1339 short pulses, 65 switches, 2220 output pulses checked
    netlist bench: +test=modes +seed=3 on build/flow/results/asap7/munia_pfe/base/6_final.v: PASS

``make views`` on the ECO database built every view with no failure; the plain SDC gives the
project's slack in each mode (func_hi SS setup +3.7 ps, FF hold -4.0 ps), and the insertion
file equals the clock-tree report.

Grid
----

M8 at 10.8 um passes the IR check on r08. On r07's database, a drop map solved per layer put
most of the 2.5% in the long M7 run down to the last M8 pair (0.68%) and in M6 carrying the
register files' current sideways (0.70%); M8 at 10.8 um alone read 1.55% and 1.29% there. A
further candidate (M7 offset 1.8 um, M9 at 10.8 um, a denser M5/M6 grid over the register
files) read 0.78% and 0.95% and is kept out of the flow until a run needs it.
