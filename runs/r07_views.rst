r07 views: hand-off views and their read-back
=============================================

We built the hand-off views of run r07 with ``make views`` (flow/views.mk) from the flow's own
final database, ``VIEWS_RESULTS=build/flow/results/asap7/munia_pfe/base``, and not from the
ECO's, whose routing of r07 has open nets and lost patches. Timing sessions ran three at a
time on one thread each. Every timing session holds one corner.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - abstract, netlist, extraction
     - 1 min
     - 93,248 nets extracted, one SPEF for SS, TT and FF
   * - project constraints, 3 modes x SS and FF
     - 1.5 min each
     - plain SDC per mode, insertion delay, worst slack
   * - timing models, 2 modes x SS and FF
     - 1.5 min each
     - four Liberty files
   * - plain SDC and boundary timing in OpenSTA
     - 1.1 min each
     - port slack, reference arrivals
   * - top of one instance, LEF and Liberty
     - under 1 s each
     - pin order, port slack

Names and parasitics
--------------------

The tree's root nets still share their buffers' names in this database, so the flow's own
SPEF leaves them without parasitics, and the project's clock-tree script stops on it::

    Error: clock_tree_report.tcl, 179 1 nets of the core tree carry no parasitics
    (extracted (6_final.spef)): core_clock_root

The views' extraction renames them before it extracts and writes the netlist with the same
names::

    [INFO FLW-0760] views: 3 nets renamed apart from instances: apb_clock_root fab_clock_root core_clock_root

After that, 1,010 drivers still read as unannotated. Each drives no load (the tree builder's
dummy loads, unread SRAM outputs and the unread m_axi_rid), so the check now counts only
drivers of loaded nets, and found none.

Pin order
---------

The order now lives in flow/pin_order.tcl, which flow/pin_place.tcl and the read-back both
source. The read-back takes every pin of the abstract and holds it to its side and to the
order and direction of its group::

    PINS 524 in order, 0 errors

This checks the routed database of r07 against the shared order. The flow has not yet been
run with the changed pin_place.tcl.

Plain SDC
---------

Each mode's SDC, written by OpenSTA from the project's constraints, was read alone in OpenSTA
on the views' netlist and SPEF. check_setup gave the same counts as with the project's
constraints (19 unconstrained endpoints, 3 unclocked register pins, all of them scan inputs
and the switch's test leg in func_hi). Worst slack, ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, plain
     - setup, project
     - hold, plain
     - hold, project
   * - func_hi, SS
     - -45.8
     - -45.8
     - +25.6
     - +25.6
   * - func_hi, FF
     - +270.3
     - +271.1
     - -6.5
     - -6.5
   * - func_lo, SS
     - +185.3
     - +185.3
     - +25.6
     - +25.6
   * - func_lo, FF
     - +416.9
     - +417.2
     - -6.5
     - -6.5
   * - scan_shift, SS
     - +185.3
     - +185.3
     - +4.3
     - +4.3

The plain SDC is written at SS, and its port budgets name the registers that lie nearest the
mean arrival there. At FF the project's constraints pick those registers again, which moves
setup by up to 0.8 ps.

Insertion delay
---------------

The first version took its sinks from the timer's register list and read clk_fab from
221.7 ps, where the clock-tree script reads 209.1 ps. The four register files' write clocks
(on clk_fab) have setup checks but no clock-to-output arc in the kit's Liberty, so the timer
does not list them as registers. They are the earliest fab sinks, since the SRAM clock pins
are planned ahead of the flops. The script now adds every macro input that a clock reaches.
At SS, in ps:

.. list-table::
   :header-rows: 1

   * - mode, tree
     - sinks
     - min, mean, max (views, flow's database)
     - min, mean, max (clock-tree script, ECO's database)
   * - func_hi, core
     - 11,355
     - 208.4, 271.5, 394.3
     - 208.4, 271.5, 394.3
   * - func_lo, core
     - 11,355
     - 213.0, 276.2, 399.1
     - 213.0, 276.2, 399.1
   * - clk_fab
     - 4,366
     - 209.1, 275.3, 324.0
     - 209.1, 275.3, 324.0
   * - clk_apb
     - 632
     - 189.0, 211.4, 239.6
     - 188.5, 210.8, 239.0

The script's figures are those of the r07 record. The two databases share the tree. They
differ in seven threshold-voltage swaps and in the router patches that the ECO lost, and
clk_apb reads 0.5 to 0.6 ps apart. The FF figures are in the integration
notes.

Timing models
-------------

Each model was read with the LEF into a top of one instance, its pins on top ports of the same
names, and timed against the flat netlist and SPEF on the same constraints: the plain SDC's
budgets counted from the clock pins (the reference register's late arrival for a maximum input
delay, its early one for a minimum), with the core registers on the source clock in both. The
model read more slack than flat timing at every functional port. Model minus flat, ps:

.. list-table::
   :header-rows: 1

   * - side
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - AXI, 300 ports
     - +4.3 to +29.7
     - +13.1 to +206.2
     - +2.0 to +18.0
     - +9.7 to +133.5
   * - pixel stream, 69 ports
     - +4.5 to +31.6
     - +15.8 to +73.3
     - +1.9 to +16.1
     - +9.7 to +25.1
   * - APB, 82 ports
     - +4.1 to +46.2
     - +11.7 to +258.2
     - +1.8 to +27.4
     - +7.4 to +161.5

func_hi and func_lo agree within 0.2 ps on the functional ports. m_axi_rid, which nothing
reads, has no path and is left out. On m_axi_rdata[0] at SS the
model's setup check is -0.3 ps. Flat timing has 241.5 ps of data path (late) and 241.9 ps of
capture clock (early) against 20 ps of setup, a margin of 19.6 ps, and the same paths without
derates give about -4 ps. The model is the nominal margin: ``write_timing_model`` sets the
derates aside while it characterizes. The large hold figures
are outputs (m_axi_arvalid, apb_pslverr) whose fastest path is much shorter than the slowest,
while the model keeps one delay per arc. Removing the driving cells from the model's
constraints did what it should: the top's own driver adds its delay once at each pin
(m_axi_rdata[0]: 3.3 ps at the top, 3.5 ps flat; the clock pins 6.5 to 10.9 ps). The scan pins, bounded by a maximum delay with the clock latency ignored in these
modes, differ by up to 380 ps because the models' arcs include the latency.

Conclusion: the models serve the top's placement, budgets and tree balance. The boundary is
signed off flat. The integration notes say so.

Not done
--------

* The views come from the database before the ECO. Sign-off was run on the ECO's.
* ``make views`` stops at the read-back on this database, because the clock-tree script
  cannot read the flow's SPEF (above). The read-back file was written by running
  scripts/views/readback.py directly, and it lists that failure.
* No timing at TT, and no model at TT.
* The GDS is copied and not checked again here. The abstract is checked for pin sides and
  order only, not against the GDS.
* Power in func_lo and scan_shift is not measured.
