r09: branch paths round the macro rows, balance after global routing
=====================================================================

We rebuilt r08's design from its placement (RTL of 12341d6; synthesis, floorplan and placement
of the flow of 234ca48, whose placement stages the later commits leave alone) with the tree
and global-route hooks of 77936b6 and 8 threads, in build/flow_r09, which became build/flow
afterwards. Two things changed against r08, both in the clock tree's top: branches and feeds
follow the shortest L or Z path that crosses no macro, and the regions are balanced a second
time with global-route parasitics, with delay buffers taken out as well as added. This is the
third attempt at the core insertion limit, after the stock tree builder (r07) and the designed
tree top balanced on the placement estimate (r08).

.. image:: r09_final.png
   :width: 600

Cells by unit on the routed database (fill and taps left out), macros grey.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - tree and repair
     - 10 min
     - tree stage: core 286.4 to 384.2 ps, skew 50.1 ps (placement estimate)
   * - global route, repair, balance and repair
     - 36 min
     - 0 overflow, 980,812 um; 527 slew buffers, 597 hold buffers; after the balance 126 hold
       buffers and 47 slew buffers; setup +0.61 ps, hold +7.23 ps
   * - detailed route
     - 85 min, 38.8 GB
     - 30,799 violations after the first pass, 3,189, 1,871, 38, 1, then 0 in the sixth;
       39,560 um2 of cells (58%)
   * - final report, GDS, ECO
     - 25 min
     - ECO on the flow's two corners: setup -23.3 to +3.2 ps (4 cells faster), hold -7.2 to
       -3.2 ps (2 cells slower)

Branch paths
------------

The flow log gives each branch's path (FLW-0771). The branch to the east channel's sub-hub,
which r08 ran straight over a luma bank pair, now goes up the middle channel, east above the
south macro row and down the east channel::

    [INFO FLW-0771] core_clock_branch_3_repeater: 227.0 um through (145.8, 4.1) (145.8, 90.2) (229.6, 90.2) (229.6, 33.0)

Balance after global routing
----------------------------

With global-route parasitics the core regions read 329.4 to 411.1 ps before the second balance.
The regions that had been given delay on the placement estimate were the late ones (up to
five delay buffers each); the target middle came from the north-west region with one::

    [INFO FLW-0773] core after global route: target window middle 354.9 ps
    [INFO FLW-0768] core clkbuf_0_core_clock_tap_13_out: sinks at 363.4 to 411.1 ps, 4 delay buffers, -2
    [INFO FLW-0768] core clkbuf_0_core_clock_tap_10_out: sinks at 329.4 to 372.0 ps, 0 delay buffers, +0
    [INFO FLW-0769] core after global route: 0 delay buffers added, 18 removed
    [INFO FLW-0769] fab after global route: 2 delay buffers added, 0 removed

Afterwards the core read 318.4 to 380.5 ps and clk_fab 325.4 to 350.9 ps. The repair that
followed needed 126 hold buffers and 47 slew buffers (the slew repair now runs after the last
hold buffers; in r08 four hold buffers drove 30 to 70 um wires at up to 456 ps).

The first try of this hook stopped in the resizer (EST-0104, inconsistent parasitics state):
the full global-route estimate leaves the estimator's list of edited nets as it was, and the
placement estimate empties it, so the hook now runs both.

Stage figures of the latest sink
--------------------------------

With global-route parasitics, at SS in func_hi, to the latest core sink (an east-channel
register)::

    u_clock_switch.u_gate_disp.u_icg       ICGx2_ASAP7_75t_SL    (147.8,   2.7) out   41.1
    u_clock_switch.u_clock_or.g_or3.u_or   OR3x2_ASAP7_75t_SL    (146.4,   3.0) out   61.6
    core_root_buffer                       BUFx16f_ASAP7_75t_SL  (143.8,   3.5) out   85.4
    core_clock_branch_3                    BUFx16f_ASAP7_75t_SL  (145.7,   5.1) out  108.6
    core_clock_branch_3_repeater_1         BUFx16f_ASAP7_75t_SL  (145.7,  79.7) out  139.2
    core_clock_branch_3_repeater_2         BUFx16f_ASAP7_75t_SL  (211.0,  90.2) out  186.9
    core_clock_subhub_3                    BUFx16f_ASAP7_75t_SL  (229.5,  32.7) out  225.7
    clkbuf_0_core_clock_tap_13_out_delay_1_0 .. _1                         out  248.9 .. 265.8
    clkbuf_0_core_clock_tap_13_out         BUFx16f_ASAP7_75t_SL  (223.7,  68.8) out  293.4
    clkbuf_3_1__f_core_clock_tap_13_out    BUFx16f_ASAP7_75t_SL  (237.3,  77.5) out  370.7
    sink 376.4

The branch path costs about 40 ps per 75 um stage, and the first level of the builder's region
tree 77 ps. These figures are the measured column of the specification's budget table.

r10: clock nets on M6 and M7, global route only
-----------------------------------------------

The latest regions sit at the end of their branch paths, and the platform routes clock nets on
M4 to M7, where M4 and M5 have about 1.6 times the resistance per micron of M6 and M7
(19.3 against 11.9 ohm/um in the platform's RC table). Run r10 took r09's tree database
through global routing again with the clock nets held to M6 and M7 (``set_routing_layers
-clock M6-M7`` ahead of global routing, now in flow/pre_global_route.tcl from 2306d5a). It
was judged at global route and not routed in detail:

.. list-table::
   :header-rows: 1

   * - after the balance, global-route parasitics, SS
     - r09 (M4 to M7)
     - r10 (M6 and M7)
   * - core sinks
     - 318.4 to 380.5 ps
     - 306.9 to 373.3 ps
   * - clk_fab sinks
     - 325.4 to 350.9 ps
     - 308.8 to 331.9 ps
   * - delay buffers taken out (core), added (clk_fab)
     - 18, 2
     - 18, 5
   * - overflow, wire length
     - 0, 980,812 um
     - 0, 1,028,866 um
   * - setup, hold (flow's two corners)
     - +0.61, +7.23 ps
     - +1.39, +9.77 ps

The core's latest sinks now sit in the regions with the widest windows (up to 56 ps), where
the SRAM clock pins join a level above the registers. Lining up late ends instead of middles
would take about 12 ps more off the maximum; neither that nor r10's layers brings the core
under 350 ps on this floorplan, whose far corners lie about 330 um from the clock pins.

ECO
---

flow/eco.tcl (threshold-voltage swaps, as in r08) on r09's flow database, with the flow's
constraints and extracted parasitics at both corners::

    worst slack max -23.26
    worst slack min -7.16
    [INFO FLW-0747] ECO: 4 swaps for setup, 2 for hold
    worst slack max 3.16
    worst slack min -3.23

Sign-off
--------

``scripts/signoff.sh`` with ``--record`` ran the full ``signoff run`` at ``-j 8`` on the ECO
database. It passed 19 groups and left electrical and slack open on their pending rows, and
the machine then killed the command's own process out of memory (38 GB resident, 47 GB
machine) before ten groups had reported (routing, clocks, antenna, macros, sdc, constrained,
exceptions, frozen, rebuilt, levels)::

    OPEN  electrical   10 of 19 items passed, 1142 s
    OPEN  slack        65 of 66 items passed, 1149 s
    PASS  drc          3 of 3 items passed, 2335 s
    PASS  ir           2 of 2 items passed, 3428 s
    scripts/signoff.sh: line 14:   903 Killed    "$@" > "$out/$name.log" 2>&1

So there is no verdict line and runs/signoff.csv stays r07's. Routing and clocks were then
run alone (``signoff run --only routing,clocks -j 6``)::

    PASS  routing      6 of 6 items passed, 1102 s
    PASS  clocks       27 of 27 items passed, 1937 s

The last eight groups were then run alone as well
(``signoff run --only antenna,macros,sdc,constrained,exceptions,frozen,rebuilt,levels -j 4``, 32
minutes, 2.4 GB at most in one process)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  macros       11 of 11 items passed, 425 s
    PASS  constrained  26 of 26 items passed, 1920 s
    PASS  exceptions   3 of 3 items passed, 1920 s
    PASS  sdc          33 of 33 items passed, 1920 s
    N/A   levels       no macro is a hardened block with a gds and no netlist

Every group has now run on r09's ECO database, in three runs. No single run has given a
verdict.

.. list-table::
   :header-rows: 1

   * - check
     - r08, ECO database
     - r09, ECO database
   * - setup, worst
     - +3.7 ps
     - +3.2 ps (func_hi SS)
   * - hold, worst
     - -4.0 ps at FF in every mode (SRAM input)
     - functional modes +5.6 ps at FF; scan_shift -3.6 ps at FF (scan_in[2] to its first flop)
   * - slew over 320 ps at SS, TT, FF
     - 82, 68, 76 pins (worst 458.0 ps)
     - 69, 60, 86 pins (worst 337.8 ps at SS, 350.4 ps at FF)
   * - core insertion, func_hi and func_lo (SS)
     - 450.1, 449.9 ps
     - 364.0, 363.9 ps
   * - core skew
     - 132.0 ps
     - 57.5 ps
   * - clk_fab insertion, skew
     - 341.4, 34.2 ps
     - 334.2, 32.4 ps
   * - clk_apb skew
     - 19.7 ps
     - 20.2 ps
   * - IR drop VSS, VDD
     - 1.55%, 1.29%
     - 1.55%, 1.29%
   * - lvs, parasitics, drc, crossings, power
     - pass
     - pass
   * - routing, clocks
     - pass (clocks on the flow database)
     - pass, run alone

The worst hold path::

    scan_in[2] (in)                                           0.1950 (input delay 194.2 ps)
    scan_in_2_port_buffer/Y (BUFx4_ASAP7_75t_R)               0.2172
    u_walker.active_c_pay_base[32]$_DFFE_PP_/SI (SDFHx1)      0.2359  (slew 66.0 ps)
    library hold time                                         0.0017, required 0.2395
    slack (VIOLATED)                                         -0.0036

The worst setup path ends at u_chroma_decoder.beat_read_pointer[0] (+3.2 ps). The remaining
slew misses sit on the same nets as in r08 (a fanout-109 net into the _1202xx_ gates and a few
long wires), now below 340 ps at SS, after the slew repair that follows the last hold buffers.

Own checks on the ECO database: scan shift, four-state reset, switch test on RTL and gate
netlist, and cell mix pass. The routed switch test fails as in r08 (437.6 ps low phase at SS,
446.7 ps at FF, no glitch in 65 switches; the mode bench on the final netlist passes). The
clock-tree report::

    func_hi  core  from clk_disp  11355 sinks  insertion min  263.4  mean  309.9  max  364.0  skew  57.5 ps
    func_hi  fab   from clk_fab    4369 sinks  insertion min  261.4  mean  297.5  max  334.2  skew  32.4 ps
    func_hi  apb   from clk_apb     632 sinks  insertion min  201.7  mean  226.0  max  256.1  skew  20.2 ps
    func_lo  core  from clk_lp    11355 sinks  insertion min  263.6  mean  310.0  max  363.9  skew  57.5 ps
    FAIL func_hi core insertion (max)              364.0 ps (limit 350)
    PASS core insertion difference between modes     0.3 ps (limit 40)

``make views`` built every view from the ECO database, and its read-back has 0 failures.

What the three attempts at the core insertion limit show
--------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - tree stage
     - routed
   * - r07
     - tree builder alone
     - 419 ps, skew 154 ps
     - 394.3 / 399.1 ps, skew 146.7 ps
   * - r08
     - designed top, balanced on the placement estimate
     - 384.2 ps, skew 51.7 ps
     - 450.1 / 449.9 ps, skew 132.0 ps
   * - r09
     - branch paths round the macros, balanced again at global route
     - 384.2 ps, skew 50.1 ps
     - 364.0 / 363.9 ps, skew 57.5 ps

The skew now passes, and the maximum follows the far regions' natural delay. The north-west
regions carry no delay buffer and arrive at about 361 to 373 ps at global route. Without a
faster wire to them (r10: M6 and M7, 7 ps for the core) or a narrower window in the regions
whose SRAM clock pins join a level up, the limit is not reached on this floorplan.
