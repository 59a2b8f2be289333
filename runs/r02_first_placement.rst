r02: first placement at 909 ps
==============================

The flow ran from synthesis to detailed placement with the designed floorplan (core
285.9 x 238.1 um at 54% starting utilization, 1.2:1), the 13 macros placed by
flow/macro_place.tcl, pins by interface, the M1 to M9 grid, scan flops swapped in and 16
chains stitched. Timing was read by scripts/mode_timing.tcl in each mode at SS with
placement parasitics and ideal clocks.

.. image:: r02_place.png
   :width: 600

Cells are coloured by unit: walker orange-yellow, return buffer light blue, decoders green
and blue, luma rotation buffer orange, chroma rotation buffer pink, registers green at the
west pins, upsampler and output purple and brown at the east pins. Macros are grey.

First pass (commit f873fcd)
---------------------------

func_hi missed by 148.9 ps (TNS -50.9 ns, 1,219 endpoints). The endpoints fell into two
groups::

     614  -49.7 u_chroma_decoder.beat_word[][]   from u_chroma_decoder.bit_offset
     240 -124.9 u_upsampler.chroma_word[]        from u_frame_ctrl.u_sync_legs.data_out
     236 -148.9 u_upsampler.luma_word[]          from u_frame_ctrl.u_sync_legs.data_out

The worst path ran from the leg-state synchronizer through the mixer source compare and
px_enable into the output stage's accept, then back through the upsampler's pair ready to
the load enables of its 240-bit word registers (fanout 55 after buffering, 1,001 ps
arrival against 853 ps required).

Second pass (commit 85d1c1e)
----------------------------

Between the two passes the walker, the return buffer, the decoder's beat path and the
line reader changed, while frame control, the upsampler and the output stage kept their
structure. The same flow then gave:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS (ps)
     - setup TNS (ps)
     - worst hold (ps)
   * - func_hi
     - -39.6
     - -172.4 (25 endpoints)
     - +10.5
   * - func_lo
     - +222
     - 0
     - +10.5
   * - scan_shift
     - +677
     - 0
     - +10.5

The worst path is now inside the chroma decoder::

    u_chroma_decoder.bit_offset[1] -> BUFx24 (fanout 96) -> BUFx6f (fanout 32)
      -> 12 logic levels -> u_chroma_decoder.chunk[8]/D     -39.6 ps (VIOLATED)

The upsampler path of the first pass came out at -14.8 ps with the same logic, so most of
its first miss was how placement buffered the 240-bit load enable. The path stays in the
design as a combinational reach from the pixel port back into the upsampler, and it is
being cut in the RTL.

func_hi lies within 45 ps (5%) of the period at placement, before any repair. The early
sign-off run on this database passed lock, placement (taps), sdc, constrained and
exceptions.

Unchecked here: hold with a built tree, the fast corner, routing and the power grid's
drop. The placed database also had 10,598 supply pins of placement buffers on no net,
which scripts/check_supply.tcl found; flow/connect_supplies.tcl now connects them after
detailed placement.
