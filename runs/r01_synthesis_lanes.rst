r01: synthesis at four and eight luma lanes
===========================================

We synthesized the full design at both decoder widths that the plan allows, to choose
LUMA_LANES as the value whose cell count lies nearest 50,000. Both runs used the project
flow (flow/config.mk, ORFS synthesis at CORNER WC with the adder map off, -noabc and
REMOVE_ABC_BUFFERS) on the RTL of commit 85d1c1e. The eight-lane run set
VERILOG_TOP_PARAMS to "LUMA_LANES 8" and changed nothing else.

.. list-table::
   :header-rows: 1

   * - LUMA_LANES
     - standard cells
     - without ABC buffers
     - cell area (um2)
     - SLVT share
   * - 4
     - 89,939
     - 81,250
     - 11,287
     - 11.3%
   * - 8
     - 92,425
     - 83,787
     - 11,460
     - 11.1%

The lines above are from scripts/core_size.py on each run's synth_stat.txt, for example::

    standard cells 89939 (8689 buffers), area 11286.6 um2 (635.1 in buffers)
    without buffers: 81250 cells, 10651.4 um2, SLVT 11.3% of all cells

Four lanes lie nearer 50,000, so LUMA_LANES stays at 4. Eight lanes cost only 2,500 more
cells because the bit extractors share their two-beat window and most of the area is in
the rotation buffers' line registers, lane multiplexers and per-bank read registers, which
do not grow with the lane count.

Both counts lie far above the 50,000 instances of the requirements. The largest parts are
the luma rotation buffer (about 22,700 cells in a unit synthesis), the chroma rotation
buffer (13,100), the walker with its two 32-word header stores and 64-entry tag queue
(about 18,500), and the two decoders (8,000 and 6,300). This is open: the locked
configuration allows 150,000 synthesized cells, so signoff's size check passes, but the
requirements' figure is missed by 80%.
