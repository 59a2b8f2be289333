r24: the routed repair on r22's routed database
=================================================

r22 (runs/r14_hub_choice.rst) left one transition miss on the hub-choice tree: wire14824/A,
349.4 ps at SS in the sign-off command against 320, at the end of a 120 um wire from the
repeater wire19976 (BUFx6f), which no threshold-voltage swap mends. r24 ran the routed repair
(flow/eco_route.tcl as of c49b307) and then the swap ECO (flow/eco.tcl) on r22's routed
database, in r22's build folder (/var/cache/munia-pfe/t22), as the flow variants reroute and
eco_rr, at 4 threads, with the ORFS calls of the Makefile written out. The release build r25
ran its synthesis, placement, tree and global route beside it.

.. image:: r24_final.png

The picture is r24's ECO database (cells coloured by unit, fill and taps left out, macros
grey).

Routed repair
-------------

From flow/logs/asap7/munia_pfe/reroute/6_0_eco_route.log:

* before: setup -20.47 ps (TNS -47.99 ps), hold +1.38 ps; one slew miss, wire14824/A at
  356.5 ps with this extraction.
* ``repair_design -cap_margin 10 -slew_margin 10``: "Found 10 slew violations", "Inserted 8
  buffers in 10 nets" (wire20340 to wire20347), with "EST-0027 no estimated parasitics. Using
  wire load models". None of the eight is on wire14824's net (net19955 has the same two pins
  after the repair as before).
* ``repair_timing -hold -hold_margin 0``: "No hold violations found".
* 8 cells new, 150 cells beside them, 224 nets routed again. Detailed routing took 1 h 24 min
  at 4 threads with a peak of 39.6 GB; violations 822 after the first pass, then 45, 15, 3, 3
  and 0. Routed wire 833,219 um. The whole run took 1 h 51 min with its final report.

The repair therefore did what the Makefile asked and left the miss as it was: on a routed
database with the extraction read back, the resizer judges nets by wire-load models and does
not see a long wire.

Swap ECO
--------

From flow/logs/asap7/munia_pfe/eco_rr/6_0_eco.log: 0 nets renamed, one slew swap (wire19976
BUFx6f L to SL, as in r22), then six setup swaps, all data cells (four hold buffers HB4xp67 R
to L, load_slew18997 BUFx2 L to SL, place14090 BUFx3 L to SL); setup -19.48 to +2.98 ps, hold
+1.38 ps; no round undone. The final report still lists wire14824/A at 357.0 ps.

Checks on r24's ECO database
----------------------------

scripts/clock_tree_report.tcl (vars.tcl of r22's build): 11 passed, 0 failed::

    PASS func_hi core insertion (max)              339.8 ps (limit 350)
    PASS func_lo core insertion (max)              340.0 ps (limit 350)
    PASS core insertion difference between modes     0.5 ps (limit 40)
    PASS func_hi clk_fab insertion (max)           317.1 ps (limit 350)
    PASS func_hi core skew                          63.5 ps (limit 80)
    PASS func_hi fab skew                           36.9 ps (limit 80)
    PASS func_hi apb skew                           19.7 ps (limit 80)

(func_lo's lines equal func_hi's but for the core insertion.)

``signoff run signoff/munia_pfe.toml -D variant=eco_rr --only timing,clocks,electrical -j 3``
(output /var/cache/munia-pfe/t22/verify/signoff_r24), stopped by hand after 14 minutes, once
the groups below had ended, to leave the machine to r25's detailed routing; clocks,
constrained and sdc were not reached, and the run gave no verdict::

    PASS  parasitics   3 of 3 items passed, 834 s
    FAIL  electrical   10 of 19 items passed, 834 s
            fail slew/func_hi/SS: 1 pins over; worst wire14824/A 0.357 ns (at most 0.32)
            fail slew/func_hi/TT: 1 pins over; worst wire14824/A 0.3457 ns (at most 0.32)
            fail slew/func_hi/FF: 1 pins over; worst wire14824/A 0.3403 ns (at most 0.32)
    PASS  slack        66 of 66 items passed, 840 s
    PASS  corners      14 of 14 items passed, 840 s

(the same pin fails in func_lo and scan_shift). Worst slack per mode from the slack group's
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
     - +2.98 ps
     - +170.3 ps
     - +229.3 ps
     - +15.2 ps
     - +8.7 ps
     - +1.38 ps
   * - func_lo
     - +127.2 ps
     - +338.5 ps
     - +407.8 ps
     - +15.2 ps
     - +8.7 ps
     - +1.38 ps
   * - scan_shift
     - +188.8 ps
     - +404.4 ps
     - +522.1 ps
     - +15.2 ps
     - +8.7 ps
     - +1.38 ps

The fix
-------

flow/eco_route.tcl (416b576) now finds such wires itself before the resizer runs: every load
pin whose transition, with the routed extraction, is over 288 ps (10% under the Liberty's
320 ps) gets a BUFx6f (LVT) halfway along the macro-clear branch path of the clock-tree
scripts from its driver, and the buffer drives the loads that are over. On a copy of r22's
routed database with its extraction (flow variant lwtest, no routing), the step found
wire14824/A alone (356.5 ps). At the straight midpoint, (101.7, 35.0), the buffer stood on a
macro row and the legalizer moved it 35.5 um; halfway along the path it was put at (77.4,
10.7) and legalized 11.8 um to (65.8, 10.8), at the foot of the west channel: 48.5 um from the
driver and 71.5 um from the load, over the macro between the two channels, where no cell can
stand. Its routed transition has not been measured: the step runs first in r25.
