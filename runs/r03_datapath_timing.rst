r03: cutting the datapath's long paths at placement
===================================================

Run r02 left func_hi 148.9 ps short at placement on its first pass. Its endpoints fell into
two groups, the upsampler's 240-bit word registers reached from the pixel port's enable
and ready, and the chroma decoder's beat window reached from the bit offset (fanout 96
after buffering). We changed the RTL at both causes and placed the whole design again after
each change, with the project flow at 4 threads and timing read at SS with placement
parasitics (the same script as r02's endpoint list).

Changes
-------

* Frame control registers the mixer source match with the strobes, so px_enable leaves a
  flop.
* The upsampler sends its pairs through a two-entry queue whose ready depends only on its own
  count. Neither the port, the line gate nor a synchronizer reaches the word registers or the
  line readers in the same cycle.
* The output stage writes its skid entries on every passing pair, so px_ready reaches only
  the output register's load and the skid pointers.
* The decoder keeps the end of the next span in a register beside the bit offset, keeps its
  beats in a circular queue whose pops move only pointers, and extracts in two stages. The
  offset update stays a one-cycle loop. The decoder gains a cycle of latency, which the
  rotation buffer hides.

Results
-------

.. list-table::
   :header-rows: 1

   * - pass
     - RTL
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - r02, first
     - f873fcd
     - -148.9
     - -50,923
     - 1,219
   * - 1
     - frame control, upsampler, decoder
     - -9.5
     - -31.5
     - 10, px_ready to u_output.px_data
   * - 2
     - and the skid write, a registered word end
     - -39.1
     - -78.2
     - 2
   * - 3
     - the same with a width cast (4bf175a less its synchronizer changes)
     - +13.5
     - 0
     - 0

Pass 2 stopped in detailed placement with DPL-0036 on one flop of the chroma line reader,
and was legalized only for this measurement with a larger displacement limit given on the
command line. Its two failing endpoints were wire-bound, three gates about 100 um apart in
the luma line reader; the same path had +63 ps in pass 1 and +95 ps in pass 3. Pass 3 placed
with the stock settings. We read the spread of about 40 ps between passes on the same logic
as placement noise, which repair after the tree has to cover.

The worst endpoints of pass 3::

    13.5 u_chroma_decoder.beat_read_pointer[1]/QN -> u_chroma_decoder.extract_bits[3]/D
    32.8 px_ready -> u_output.px_data[23]/D
    83.7 u_luma_rotation ... fill_position -> u_write_assembly.segment[][]/D
    95.4 u_luma_rotation.u_line_reader.stage_column -> queue_word[][]/D

The bench passed after every change (all 11 runs, px_per_cycle 2.0, line_start_latency 2).
A copy with LUMA_LANES 8 also passed seven of the runs (tiles, orient, windows, workload,
stall, axi and resync) in our own Verilator build; the other four were not run at 8 lanes.
Only func_hi was read in these passes; func_lo, hold and every stage after placement were
not run.
