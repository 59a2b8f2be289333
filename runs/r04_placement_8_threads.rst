r04: placement of the timing-fixed RTL at 8 threads
===================================================

We rebuilt the flow from synthesis to detailed placement on commit 0b7bab6 (RTL of 4bf175a,
with the px_mixer_src synchronizer and the reset gating of px_clk_src and px_clk_settled)
with `make place` at 8 threads, the count that CI uses, and read every mode with
`make place-timing` at SS with placement parasitics and ideal clocks.

.. image:: r04_place.png
   :width: 600

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized standard cells
     - 86,737 (78,388 without ABC's buffers)
   * - synthesized cell area
     - 11,075 um2 (10,465 um2 without buffers)
   * - SLVT share at synthesis
     - 9.4% of cells
   * - core
     - 285.66 x 238.14 um at 53.99% starting utilization
   * - design area after placement
     - 38,683 um2, 57%
   * - run time, synthesis to detailed placement
     - 25 min

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS (ps)
     - setup TNS (ps)
     - worst hold (ps)
   * - func_hi
     - -34.4
     - -216.2 (13 endpoints)
     - +10.4
   * - func_lo
     - +192.3
     - 0
     - +10.4
   * - scan_shift
     - +696.9
     - 0
     - +10.4

The worst path now ends in the chroma write assembly, from a fill position flop through
the segment enables, where placement left a BUFx2 driving 31.7 fF with a 207 ps slew::

    u_chroma_rotation.u_write_assembly.fill_position[1]/QN -> ... -> place11345/Y (BUFx2, 207.5 ps slew)
      -> u_chroma_rotation.u_write_assembly.segment[1][87]/D          -34.4 ps (VIOLATED)

r03's third pass read +13.5 ps on nearly the same RTL at 4 threads, so the two placements
differ by about 48 ps on paths of this kind. No repair runs before the tree in this flow;
the miss is within 5% of the period, and the repair after the tree is expected to take it.
The supply check passed on this database (every supply pin on its net, both grids in one
piece) now that flow/connect_supplies.tcl runs after detailed placement.

The picture shows the logic gathered in the west half and along the north edge, and little
east of the centre, where only the output stage sits by its pins. The luma rotation logic
lies west of centre, so the banks at the south-east corner (L4 and L5) have wires of about
150 um to it. This is a floorplan point to take up with routing.

Not run here: the tree, hold at FF, routing and the power grid's drop.
