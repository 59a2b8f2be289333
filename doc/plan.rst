=========================
Munia-PFE specification
=========================

The design
==========

Munia-PFE (level ``munia_pfe``) is the surface fetch stage of one video pipe of a phone
display controller. It reads a 10-bit 4:2:0 surface that a video decoder has written as
compressed 8x8 tiles, in a luma plane and an interleaved Cb/Cr plane, each with its own
header surface. It decodes the tiles, turns them by 0, 90, 180 or 270 degrees with optional
flips, and delivers 4:4:4 pixels, two per core cycle, to the layer mixer.

The block is one flat level in ASAP7 with 13 SRAM macros and about 87,000 standard cells
(see Size).
It has two rate modes on one layout. In func_hi the core runs on clk_disp at 1.1 GHz and
delivers 2.2 Gpixel/s, enough for a 4K120 external display with two pipes that each fetch
half of every line, with headroom for downscaling. In func_lo the core runs on clk_lp at
550 MHz for the internal panel. A third mode, scan_shift, shifts the scan chains on
clk_test.

Data enters as AXI read data at the north edge, passes the return buffer into the core
clock, is decoded per plane, is written into the rotation banks already in output order,
and is read out line by line through the upsampler to the east edge. Configuration comes
over APB at the west edge. Clocks, resets and scan enter at the south edge.

What is seen at the ports and registers, including the register map and the outcome of
every conflict between requests, is given in the interface specification. This document
gives the structure behind it.

Surface format
==============

* A tile covers 8x8 luma pixels. The luma tile holds 64 samples in raster order. The chroma
  tile holds the 4x4 Cb/Cr pairs of the same area, 32 samples in the order Cb 0, Cr 0,
  Cb 1, Cr 1 and so on. Chroma is sited at the centre of each 2x2 luma block, so every
  rotation and flip maps the chroma grid onto itself.
* Every tile has a 32-bit header at ``HDR_BASE + row * HDR_PITCH + col * 4`` in its plane's
  header surface, where row and col are absolute tile coordinates.
* Its payload sits in a fixed slot at ``PAY_BASE + row * PAY_PITCH + col * SLOT``, with SLOT
  128 bytes for luma and 64 bytes for chroma.
* Header bases and pitches are multiples of 32 bytes, and payload bases and pitches are
  multiples of the slot. A header beat or a payload slot is therefore aligned to its own
  size, and no burst crosses a 4 KB boundary.

.. list-table:: Header word
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - meaning
   * - [1:0]
     - mode
     - 0 solid, 1 delta, 2 raw, 3 reserved
   * - [5:2]
     - w
     - delta width, 1 to 9, checked only for mode 1
   * - [15:6]
     - base0
     - luma base, or Cb base
   * - [25:16]
     - base1
     - Cr base (unused for luma)
   * - [31:26]
     - spare
     - ignored

Samples are packed LSB first in tile order and run on across beats. Sample i sits at bits
``[i*w + w-1 : i*w]`` of the tile's beats joined with beat 0 lowest, and raw samples use
w = 10.

.. list-table:: Tile kinds
   :header-rows: 1
   :widths: 16 30 16 16 22

   * - kind
     - sample value
     - luma beats
     - chroma beats
     - largest payload
   * - solid
     - luma and Cb = base0, Cr = base1
     - 0
     - 0
     - none
   * - delta
     - min(1023, base + d), Cb and luma on base0, Cr on base1
     - ceil(64w/256)
     - ceil(32w/256)
     - 3 and 2 beats at w = 9
   * - raw
     - the sample itself
     - 3
     - 2
     - 640 and 320 bits
   * - reserved
     - Y = Cb = Cr = 0
     - 0
     - 0
     - none

A header is reserved when its mode is 3, or its mode is 1 with w = 0 or w above 9. The
walker classifies every header once, turns a reserved one into a solid tile of value 0 that
fetches nothing, and raises BAD_HEADER. The descriptor carries the kind and the beat count,
and the decoder takes exactly that many beats, so walker and decoder can never disagree on
where a payload ends.

Geometry and strips
===================

The window is WIN_X, WIN_Y, WIN_W and WIN_H in tiles (W and H below). Its source size is
SW = 8W by SH = 8H pixels. ROT turns it clockwise, and FLIP_H and FLIP_V then mirror the
output. The output is OW x OH = 8W x 8H for ROT 0 and 180, and 8H x 8W for ROT 90 and 270.

Output pixel (ox, oy) is found by first undoing the flips and then the rotation::

   rx = FLIP_H ? OW-1-ox : ox
   ry = FLIP_V ? OH-1-oy : oy

   ROT 0:    sx = rx         sy = ry
   ROT 90:   sx = ry         sy = SH-1-rx
   ROT 180:  sx = SW-1-rx    sy = SH-1-ry
   ROT 270:  sx = SW-1-ry    sy = rx

   luma   (ox, oy) = luma sample at  (WIN_X*8 + sx,      WIN_Y*8 + sy)
   chroma (ox, oy) = chroma pair at ((WIN_X*8 + sx) / 2, (WIN_Y*8 + sy) / 2)

The same formulas at tile level (size W x H, output tile (t, s)) give the source tile, and
at size 8 (luma) or 4 (chroma pairs) give each sample's place inside its tile. Source
sample (r, c) of a tile, in row r and column c, lands in the output tile at (px, py)::

   ROT 0:    (c, r)
   ROT 90:   (7-r, c)
   ROT 180:  (7-c, 7-r)
   ROT 270:  (r, 7-c)

   then px = FLIP_H ? 7-px : px,  py = FLIP_V ? 7-py : py      (3 in place of 7 for chroma)

Because the window starts on a tile boundary, output pixels 2p and 2p+1 of a line always
share one chroma pair, and output lines 2j and 2j+1 of a strip share one chroma line. That
is the replication that the upsampler uses.

A strip is the 8 output lines 8s to 8s+7, which is one tile row of the window at ROT 0 and
180 and one tile column at ROT 90 and 270. Its T = OW/8 tiles are numbered t = 0 to T-1 in
output order. The walker fetches strips in output order and the tiles of a strip in output
order. An output line holds at most 2,048 pixels at ROT 0 and 180 (W at most 256) and at
most 2,160 pixels at ROT 90 and 270 (H at most 270). A window that breaks these limits is
not fetched (the interface specification, Register map).

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 24 20 34

   * - unit
     - module
     - clock
     - role
   * - tile address walker
     - ``pfe_walker``
     - clk_fab
     - header and payload reads in output order, reservations, drain
   * - return buffer
     - ``pfe_return_buffer``
     - clk_fab write, core read
     - 4 register files side by side, two queues, read arbiter
   * - descriptor queues
     - ``pfe_desc_fifo`` (two)
     - clk_fab to core
     - one entry per tile and plane
   * - tile decoders
     - ``pfe_tile_decoder`` (two)
     - core
     - solid, delta and raw tiles from 256-bit beats
   * - rotation buffers
     - ``pfe_rotation_buffer`` (two)
     - core
     - write assembly, six or three banks, line reader
   * - chroma upsampler
     - ``pfe_upsampler``
     - core
     - joins the planes into 4:4:4 pairs
   * - output stage
     - ``pfe_output``
     - core
     - output gate, owed-line counter, marks
   * - frame control
     - ``pfe_frame_ctrl``
     - core
     - frame sequence, active configuration, handshakes
   * - registers
     - ``pfe_apb_regs``
     - clk_apb
     - staged set, snapshot, mode select, events, counters
   * - clocking
     - ``pfe_clock_switch``, ``pfe_test_clock_mux``, ``pfe_clock_gate``, ``pfe_sync``,
       ``pfe_reset_sync``
     - all
     - switch, test muxes, synchronizers

SRAMs, clock gates and synchronizers are reached only through their wrappers
(``pfe_sram_256x256``, ``pfe_regfile_128x64``, ``pfe_clock_gate``, ``pfe_sync``). Kit cells
appear in the RTL only inside ``pfe_clock_gate`` and the OR cells of the switch and the test
muxes.

Tile address walker
-------------------

* For each strip and each tile in output order, the walker computes the source tile, reads
  its headers, classifies them, pushes one descriptor per plane and sends the payload burst
  (arlen = beats - 1) when the tile has payload.
* At ROT 0 and 180 one header beat serves up to 8 tiles of a tile row. At ROT 90 and 270
  consecutive tiles lie in different tile rows, so every tile takes one single-beat header
  read per plane.
* Each plane keeps its headers in a 32-word header store, one word for each tile of the
  window in walk order, so a beat takes only as many words as it has tiles in the window. A
  word is reserved when its beat is requested and freed when its tile is issued. Up to 32
  tiles' headers per plane are thus in flight at any window width, which covers the read
  latency of the next section even for strips of one or two tiles.
* Headers are read well ahead of the payloads, so that payload reads keep flowing.
* All reads use one ID, so data returns in request order. Each AR pushes a tag (header or
  payload, plane, beats) into a request-order queue, and each R beat is routed by it. Header
  beats stay in the fab domain. Payload beats go to the return buffer.
* When it sends an AR the walker reserves the return-buffer words, header slots,
  descriptor entries and tag entries that the read needs. rready can then stay high, and a
  full core side never blocks the read channel.
* On fetch_run = 0 (core reset, frame end or resynchronization) the walker sends no new
  request once the stop has reached it, discards the read data of the abandoned frame as it
  returns, clears the write side of every queue, and then raises walker_idle.

Return buffer
-------------

* Four ``fakeregfile_128x64`` side by side form 128 words of 256 bits, written whole
  (wmask all ones). Words 0 to 63 are the luma queue and 64 to 127 the chroma queue. Each
  queue is an asynchronous FIFO with Gray pointers, written on clk_fab and read on the core
  clock. A word is read only after its write pointer has crossed, so a read never meets the
  write of the same word.
* The free space of each queue, from the synchronized read pointers, feeds the walker's
  reservation.
* The single read port serves both decoders. When both planes request in one cycle, the
  plane that was not served last wins, so neither waits more than one read slot. The read
  data is registered and goes into a small buffer per plane, which shows each decoder a
  beat stream.
* An R beat with an error response is used as it is and raises AXI_ERROR.

Depth against read latency. In steady state a raw luma tile takes 3 beats per 32 core cycles
(29.1 ns in func_hi), and the decoder can take one every 16 cycles (14.5 ns) while it catches
up. The reads in flight per plane are bounded twice:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - bound, all-raw tiles
     - tiles in flight
     - latency covered at the decoder rate
     - latency covered at the output rate
   * - 64 luma beats of the return buffer
     - 21
     - about 310 ns
     - about 620 ns
   * - 16 descriptor entries
     - 16
     - about 230 ns
     - about 465 ns
   * - 32 words of the header store
     - 32
     - about 465 ns
     - about 930 ns

Sustained output therefore holds for a read latency of up to about 460 ns, and the decoder
can run at its full rate behind a latency of up to about 230 ns. Chroma needs 2 beats per raw
tile, so its queue binds later than luma's. The latency of the fabric is not specified by the
requirements, and the test=axi run uses 400 ns.

Descriptor queues
-----------------

One ``pfe_desc_fifo`` per plane (30 bits, 16 entries, Gray pointers, show-ahead read) carries
one entry per tile from the walker to its decoder.

.. list-table:: Descriptor
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [1:0]
     - kind
     - 0 solid, 1 delta, 2 raw (a reserved header is already solid 0)
   * - [5:2]
     - w
     - delta width
   * - [15:6]
     - base0
     - luma or Cb base
   * - [25:16]
     - base1
     - Cr base, 0 for luma
   * - [27:26]
     - beats
     - payload beats, 0 to 3
   * - [28]
     - strip_last
     - last tile of its strip
   * - [29]
     - frame_last
     - last tile of the frame

Tile decoders
-------------

* The luma decoder takes LUMA_LANES samples per cycle and the chroma decoder LUMA_LANES/2,
  so a chroma cycle carries whole Cb/Cr pairs. A tile therefore takes 64/LUMA_LANES cycles
  in both planes, solid tiles included.
* Each lane extracts its sample from a two-beat window at ``offset + lane * w``. The offset
  update (offset plus LANES times w, with the beat advance when it passes 256) is the
  decoder's one-cycle loop. It holds only that adder and compare, and the extractors and the
  saturating add are pipelined behind it. The end of the next span (offset plus LANES times
  w) is kept in a register beside the offset, so the beat advance starts from flops, and the
  extraction takes two stages, a byte step and then the last three bits.
* The beats of a tile sit in a small circular queue, and only its pointers move when a beat
  is used up, so retiring a beat reaches no data register.
* The next tile's descriptor is loaded while the current tile decodes, and a tile's payload
  always starts on a fresh beat. A tile change therefore costs no cycle.
* The output is a sample stream to the rotation buffer with the index of the first sample
  in the tile, tile_last, and the strip_last and frame_last marks from the descriptor. The
  write assembly can hold the stream, but by its sizing below it never needs to.

Rotation buffers
----------------

Each plane has its own rotation buffer with a write assembly, its banks and a line reader.

Word layout. A bank word is 256 bits and holds three 80-bit segments in bits [239:0]. Bits
[255:240] are written as 0. A segment is one tile's share of one output line.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - field
     - bits
   * - segment k
     - [80k+79 : 80k], tile 3g+k of the line, in word g
   * - luma sample i
     - [10i+9 : 10i] of the segment, i = output x inside the tile (0 to 7)
   * - chroma pair i
     - Cb at [20i+9 : 20i], Cr at [20i+19 : 20i+10] of the segment, i = 0 to 3

Banks and halves. Words are numbered across a plane's banks, word a lying in bank a/256 at
row a mod 256. Strip s goes into half s mod 2, and line j of a strip starts at word 96j of
its half.

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 22 24

   * - plane
     - lines per strip
     - half A
     - half B
     - largest strip
   * - luma
     - 8
     - words 0 to 767 (L0 to L2)
     - 768 to 1535 (L3 to L5)
     - 720 of 768 words
   * - chroma
     - 4
     - words 0 to 383 (C0, lower half of C1)
     - 384 to 767 (upper half of C1, C2)
     - 360 of 384 words

The longest line has 270 tiles, which take 90 words, so the 96-word line pitch leaves 6 words
spare per line. A chroma filter across lines was rejected on these numbers, because it would
need two strips plus one line, 810 words against the chroma banks' 768.

Write assembly. It keeps one register per output line of the strip (8 for luma, 4 for
chroma), each of four 80-bit segments. Every sample is placed at its output position here,
which resolves rotation and flips. Tiles 3g to 3g+2 fill three segments, which then form
word g of each line, and the fourth segment takes tile 3g+3 while those words drain. Whole
words are written because the macros have no write mask. Three tiles give at most 8 word
writes, and the next tile takes at least 8 cycles, so the decoder never waits for a bank.

Line reader. The reader is orientation-free. For output line y of strip s it reads luma
words ``96y + g`` and chroma words ``96 * floor(y/2) + g``, counted from the start of half
s mod 2, for g = 0 to ceil(T/3) - 1. Each chroma line is therefore read for two output
lines. A word holds 24 output pixels, so each line takes one luma word and one chroma word
every 12 cycles. The last word of a line carries 1 to 3 valid segments. Bank read data is registered before the read
multiplexer because the read takes 240 ps with its derate.

Sharing rules.

* The writer starts strip k+2 in a half only after both readers have finished strip k
  there. The reader starts strip k only when both planes have completed it.
* Writer and reader therefore always work in different halves. The luma halves share no
  bank. The chroma halves share C1, and when the reader and the writer want C1 in the same
  cycle, the reader wins and the writer waits one cycle. The chroma writer needs at most 4
  words per 3 tiles and the reader one word every 12 cycles, so the wait costs no decode
  cycle.

Chroma upsampler
----------------

The upsampler joins each luma word with its chroma word into 12 output pairs. Pair p of a
word takes luma samples 2p and 2p+1 and chroma pair p. Each chroma pair therefore serves the
2x2 luma block that it covers, the two pixels of a pair here and two output lines through the
line reader. The pixel is Y [29:20], Cb [19:10], Cr [9:0], and the earlier
pixel of the pair goes in [29:0].

The pairs leave through a two-entry queue whose ready depends only on its own count. The
pixel port's px_ready and the mixer match therefore reach the output register and the queue
pointers, never the 240-bit word registers behind them.

We replicate rather than filter. A filter across lines needs chroma lines of the
neighbouring strips, which the chroma banks cannot hold. A filter along lines alone would
make the picture depend on the rotation, and would leave a seam where the two pipes split a
line. Replication gives the same picture in every orientation and at every window edge.

Output stage
------------

* The read pipeline runs ahead and stops at the output gate with the next line's first pair.
* A qualified line strobe opens the gate for one line. The strobe is registered at the port,
  the gate opens on that register, and the waiting pair is loaded into the output register
  on the next edge. The first pair is therefore valid 2 cycles after the strobe (limit 8).
* Strobes that arrive while lines are still owed are counted in a 12-bit owed-line counter,
  and while the count is not 0 the next line's first pair follows the previous line's last
  pair with no gap. 12 bits count to 4,095, which covers every line of a 2,160-line frame.
* A line whose first pair is not at the gate when its release begins goes out as soon as it
  is, and is reported as late.
* px_ready reaches only the output register's load enable and a two-entry skid buffer ahead
  of it, so that its path stays within the east port budget.
* The stage reports frame_done when the last pair of the frame has been accepted.

Frame control
-------------

``pfe_frame_ctrl`` runs the frame sequence on the core clock and holds the active
configuration in flops that only power-on resets.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - state
     - behaviour
   * - BLANK
     - After reset, a frame end or a dropped frame. Takes a pending commit into the active
       copy. Serves the mode handshake. When ENABLE is 1, the active window is valid,
       walker_idle is 1, no handshake is in progress and the switch is settled, it raises
       frame_run and fetch_run and moves to WAIT_START.
   * - WAIT_START
     - The walker fetches, the datapath decodes, and the reader stops at the gate with
       line 0's first pair. The mode handshake may still be served here, since no pixel has
       been sent, and the frame then waits for it. A qualified px_frame_start opens the
       frame, and its px_line_start is line 0's strobe.
   * - RUN
     - Strobes are counted and lines released. frame_done drops fetch_run and frame_run and
       raises FRAME_DONE. A px_frame_start in RUN drops the frame (RESYNC), and the
       prefetch of the next frame starts once the walker is idle.

frame_run = 0 holds the decoders, rotation buffers, upsampler, output stage and queue read
sides cleared. The window rules and the outcome of every strobe are given in the interface
specification.

.. list-table:: Core control signals
   :header-rows: 1
   :widths: 26 28 46

   * - signal
     - from and to
     - meaning
   * - frame_run
     - frame control to datapath
     - 0 holds the datapath cleared
   * - cfg_rot, cfg_flip_h, cfg_flip_v, cfg_line_tiles, cfg_strips
     - frame control to rotation buffers and output
     - active frame geometry
   * - stop_writes
     - frame control to rotation buffers
     - fab side lost, take no new tile
   * - line_strobe
     - frame control to output
     - qualified px_line_start
   * - px_enable
     - frame control to output
     - px_valid held at 0 while 0 (mixer source mismatch)
   * - frame_done, late_line
     - output to frame control
     - frame end and late line pulses
   * - starved
     - rotation buffers to frame control
     - stop_writes is 1 and the reader needs an incomplete strip

Registers
---------

``pfe_apb_regs`` holds the staged set, the snapshot, CTRL, the mode select, the interrupt
registers and the synchronized counters. CTRL.COMMIT copies the whole staged set into a held
snapshot, which the core takes at its next BLANK through a four-phase handshake. The fields,
reset values and access rules are in the interface specification, Register map.

All clock crossings are levels through ``pfe_sync``, Gray-coded pointers or counters, or
held data qualified by a synchronized level.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - signal
     - from and to
     - meaning
   * - cfg_pending, cfg_taken
     - apb and core
     - four-phase snapshot handshake, with the snapshot held while cfg_pending is 1
   * - ctrl_enable
     - apb to core
     - CTRL.ENABLE
   * - mode_req, mode_ack
     - apb and core
     - mode handshake (Clocking)
   * - fetch_run
     - core to fab
     - fetch the frame of the held active configuration, or stop and drain at 0
   * - walker_idle
     - fab to core
     - nothing outstanding and the queue write sides clear. It is 0 in fab reset, and after
       a fab reset it rises only once fetch_run is seen at 0.
   * - events
     - core or fab to apb
     - FRAME_DONE, LATE_LINE, RESYNC, BAD_WINDOW and MODE_DONE from the core, BAD_HEADER
       and AXI_ERROR from the fab side
   * - late_lines, resyncs
     - core to apb
     - 16-bit Gray counters, synchronized bit by bit
   * - disp_on, lp_on
     - switch to core and apb
     - leg states
   * - mode_sel
     - apb to switch and core
     - the select

Held data crosses in three places: the snapshot bus (qualified by cfg_pending), the active
configuration into the fab side (qualified by fetch_run) and the queue words (Gray
pointers).

Each event crosses as a toggle. A plain toggle per event would cancel when two events of one
kind fall within one sampling window of clk_apb, so the source toggles again only once the
APB side has seen the previous toggle, and events in between are merged into it. Merging
loses no event kind. The interface specification gives the bound, and the events that a
reset loses.

Throughput and latency
======================

The output rate is 2 pixels per core cycle. A strip's tile contributes 64 output pixels,
which leave in 32 cycles. The decoder takes 64/LUMA_LANES cycles per tile in each plane.

.. list-table::
   :header-rows: 1
   :widths: 18 26 26 30

   * - LUMA_LANES
     - decode cycles per tile
     - output cycles per tile
     - margin
   * - 2
     - 32
     - 32
     - none, every fetch gap shows at the output
   * - 4
     - 16
     - 32
     - decode at twice the output rate
   * - 8
     - 8
     - 32
     - four times

We accept only 4 and 8. Both divide the 8-sample tile row, which keeps the lane multiplexers
of the write assembly regular, and both leave the decoder time to catch up after fetch gaps
and header waits. At 2 lanes a single idle cycle per tile loses 1 in 33 cycles, and at
1,920-pixel lines the reader then falls 240 cycles behind per strip. Most of the area is the
bit extractors, the write-assembly line registers (8 x 320 luma and 4 x 320 chroma bits) and
their lane multiplexers, so LUMA_LANES sets the cell count. The first synthesis is run at 4
and at 8, and we keep the value whose cell count comes nearest 50,000. The result and both
counts are recorded with that run.

The fetch side has room to spare. A rotated tile needs at most 7 beats (2 header and 5
payload), 8.75 ns of clk_fab, against 29.1 ns of output in func_hi. In a 4K120 line of
3.70 us, each pipe's 1,920 pixels take 960 cycles, 873 ns in func_hi.

The line-start latency is 2 cycles by design, against the limit of 8. The bench reports the
largest value over the workload run.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 24 18 42

   * - banks
     - macro
     - size (um)
     - use
   * - L0 to L5
     - fakeram7_256x256
     - 33.25 x 84.0
     - luma rotation buffer
   * - C0 to C2
     - fakeram7_256x256
     - 33.25 x 84.0
     - chroma rotation buffer
   * - R0 to R3
     - fakeregfile_128x64
     - 8.36 x 33.6
     - return buffer, write on clk_fab, read on the core clock

* The macros take 9 x 2,793 + 4 x 280.9 = 26,261 um2.
* Every signal pin is on the left edge in M4, and the clock pin is at the top of that edge.
  Only orientations that keep the pins on a vertical edge are used (N, FN, S, FS). Macros in
  the south row are N or FN and macros in the north row S or FS, so that their clock pins
  face the die centre.
* The power pins are horizontal M4 stripes across the whole macro.
* The kit's views are typical only. Sign-off derates them by 10%, and every figure that
  rests on them (SRAM timing, macro power) is an estimate.
* The SRAM read data is 218 ps after the clock (typical, 240 ps with the derate), and its
  inputs need 50 ps of setup and 50 ps of hold.
* The kit's register-file model has the wrong ports, so we write our own simulation model of
  ``fakeregfile_128x64`` (read data registered on rclk, one cycle after the read).

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - clock
     - period
     - role
   * - clk_disp
     - 909 ps
     - display PLL, core clock in func_hi
   * - clk_lp
     - 1,818 ps
     - low-power PLL, core clock in func_lo
   * - clk_fab
     - 1,250 ps
     - AXI, walker, return-buffer writes
   * - clk_apb
     - 10 ns
     - registers
   * - clk_test
     - 10 ns
     - scan shift, through the test leg or test mux ahead of each tree
   * - clk_core
     - as its master
     - generated clock at the switch output in func_hi and func_lo

All clocks are asynchronous to each other. Every crossing uses a synchronizer, a Gray-coded
pointer or counter, or a handshake on held data, and every such path carries a written bound
(a maximum delay with the clock latencies ignored) in the constraints.

Clock switch
------------

* ``pfe_clock_switch`` has three ICG legs (clk_disp, clk_lp and clk_test) into one OR3,
  whose output is the core clock. Folding the test selection into the switch saves a mux
  stage on the core tree.
* The clk_disp and clk_lp legs each have an enable pipeline in their own clock. It
  synchronizes the select and the other leg's state in two flops, and turns its leg on only
  when the select asks for it and the other leg is off. A leg turns off before the other
  turns on (break before make), so every output pulse is a whole phase of one source.
* A source that stopped with its pipeline part way must not turn its leg on while the other
  leg is on when it restarts. The switch test covers this case.
* test_mode holds both functional legs off and the test leg on.
* The switch flops have an asynchronous reset from ``por_n``, which is asserted only while
  all three reset pins are asserted, through a reset synchronizer in each clock. They are
  never scanned. After power-on the clk_lp leg is on.
* The switch reports disp_on and lp_on, each from a flop in its own clock, and every consumer
  synchronizes them.

Mode select handshake
---------------------

The select ``mode_sel`` is one flop in the clk_apb domain, reset only by por and not scanned.
It moves only through a four-phase handshake with the core.

#. The APB side raises mode_req while MODE.REQ differs from mode_sel.
#. The core raises mode_ack only while no frame is open (BLANK or WAIT_START), and then
   opens no frame until it has dropped mode_ack.
#. While the synchronized mode_ack is 1, the APB side copies MODE.REQ into mode_sel every
   cycle. A request withdrawn before the new leg has confirmed therefore moves the select
   back at once, and the old leg comes back on even when the new source is stopped.
#. The core drops mode_ack once mode_req reads 0 and the switch reports that it has
   settled on mode_sel. The end of the handshake raises MODE_DONE.

In the core, settled = sel ? (disp_on and not lp_on) : (lp_on and not disp_on), with all
three synchronized into the core clock. px_clk_src is the synchronized disp_on and
px_clk_settled is settled. The core opens a frame only when it is settled, mode_ack is 0 and
the mixer reports the same source as the block (px_mixer_src equal to px_clk_src). Software
starts the display PLL before it asks for func_hi.

Test muxes and generated clock
------------------------------

* clk_fab and clk_apb each pass ``pfe_test_clock_mux`` ahead of their tree. It joins an ICG
  on the functional clock (enabled while test_mode is 0) and an ICG on clk_test (enabled
  while test_mode is 1) in one OR2.
* The flow builds the core tree from the source ports through the switch. Once the tree is
  built, each functional mode creates ``clk_core`` at the OR3 output with clk_disp (func_hi)
  or clk_lp (func_lo) as master, and the core tree's registers are timed on it. It is created
  only after the tree because a generated clock on the switch output stops the tree builder.
* The switch's own flops stay on the source clocks. Skew is then measured among the sinks of
  each tree, and the switch's near-pin flops no longer count against the core registers.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - mode
     - case analysis
     - core tree carries
   * - func_hi
     - test_mode 0, scan_en 0, clk_lp and clk_test legs off
     - clk_core from clk_disp
   * - func_lo
     - test_mode 0, scan_en 0, clk_disp and clk_test legs off
     - clk_core from clk_lp
   * - scan_shift
     - test_mode 1, scan_en 1
     - clk_test on every tree

Every mode defines clk_disp and clk_lp, because the switch logic runs on both sources in every
mode. The SDC clock names are the port names. Setup is met in every mode at SS (0.63 V,
100 C) with OCV, and hold at SS and at FF.

Resets
======

* rst_core_n, rst_fab_n and rst_apb_n assert asynchronously and release through a two-flop
  synchronizer (``pfe_reset_sync``) in their own clock. In test_mode its output follows the
  raw pin, so the tester controls it.
* Every other flop, apart from the switch flops, mode_sel and the reset synchronizers, has a
  synchronous reset from its domain's synchronizer, so it maps to an ASAP7 scan flop (which
  has no asynchronous reset).
* Handshake outputs (pready, rready, arvalid, px_valid) are gated by the synchronizer output,
  so they drop as soon as the reset asserts, and no port takes a transfer while the logic
  behind it is in reset.
* The active configuration lives in core-clock flops that only por resets, so a core or fab
  reset alone keeps it.
* Each asynchronous queue (return buffer and descriptor queues) is reset on both sides by
  either domain's reset, through a synchronizer of rst_core_n and rst_fab_n in each clock.
  Between frames the read side is held clear while fetch_run is 0, and the walker clears the
  write side once it has drained.

What each reset alone does is defined at the ports in the interface specification, Resets.
Inside, a core reset alone loses the frame state and makes the walker drain. A fab reset
alone makes the writers take no new tile, the reader finishes the complete strips, and the
frame then ends. An APB reset alone clears the registers and leaves the core, the switch and
mode_sel as they are.

Scan
====

* There are 16 chains, on scan_in[15:0] and scan_out[15:0]. Each chain stays within one
  clock tree (core, fab or apb), so no chain needs a lockup latch. The chains are divided
  among the trees in proportion to their flop counts, at least one each, and the lengths
  within one tree differ by at most one flop.
* The switch flops, mode_sel and the reset synchronizers stay out of the chains.
* Synchronizer stages of ``pfe_sync`` may be in a chain, but no chain ends on a
  synchronizer's first stage.
* Flops are swapped to SDFH cells after floorplan and stitched by location after global
  placement. SDFH has only QN, so each chain inverts, and the scan shift simulation allows
  for that.
* The scan ports stand in the RTL, with scan_in unread and scan_out tied to 0 until the
  chains are stitched.

Macro enables in shift. Every macro enable is held inactive while scan_en is 1, so the chains
shift without reading or writing the macros. Before this was in the RTL, shift read and wrote
the banks at random (186 to 231 changes of each bank's ce_in in 400 shift cycles on r16).

* The gates sit where the enables are made. ``pfe_rotation_buffer`` gates ce_in and we_in of
  each bank with scan_en, one gate per pin, and ``pfe_return_buffer`` gates wen_in and ren_in,
  one gate each for all four register files.
* In capture and in func_hi and func_lo (scan_en 0) the enables are the functional ones.
* Shift then leaves every macro's contents as they were. A capture cycle can still write. A
  bank whose ce and we flops were loaded with 1 takes the loaded word (bits [255:240] at 0) at
  the loaded address, and the register files take one word when the walker's write condition
  holds in the loaded flops. After a pattern each macro therefore holds what it held before
  the pattern's shift, apart from the words written in the pattern's capture cycles.
* An SRAM's read data is undefined after a cycle without ce_in, so a register that takes bank
  read data in the first capture cycle after shift takes an unknown value. The register files
  keep their last read data.
* No sign-off mode times a change of scan_en, since each holds it constant. The flow's
  constraints give scan_en the scan inputs' clk_test budget, so that hold repair sees its SE
  pins and macro enables, and ``scripts/scan_enable_timing.tcl`` times it on the final
  database with scan_en changing 0.0 to 3.0 ns after a rising edge of clk_test.

The design is one flat level. Flat timing across a hierarchy, and the sharing of limits
between levels, do not apply.

Size
====

The requirements estimate about 50,000 standard cells. The first synthesis (run r01) gave
89,939 cells at four luma lanes and 92,425 at eight, and the frozen RTL gives 86,737. Four
lanes is the lowest value that keeps two pixels per cycle in rotated output (see Throughput
and latency), so the planned size is corrected to about 87,000 cells. Synthesis may not
exceed 100,000, the ceiling that the sign-off limits set so that synthesis settings cannot
push the design far past its plan.

The cells go mainly to registers and their multiplexers, which do not shrink with the lane
count. From unit syntheses in r01:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - unit
     - cells (unit synthesis)
   * - luma rotation buffer (write assembly line registers, lane multiplexers, bank read registers)
     - about 22,700
   * - walker (two 32-word header stores, 64-entry tag queue, address generation)
     - about 18,500
   * - chroma rotation buffer
     - about 13,100
   * - luma tile decoder
     - about 8,000
   * - chroma tile decoder
     - about 6,300

The rest is the return buffer's control, the descriptor queues, the upsampler, the output
stage, the registers and the clock switch. Eight lanes would add about 2,500 cells.

Floorplan
=========

Core size. The core area is (standard-cell area + 26,261 um2) / 0.54, at 1.2:1 with the long
sides north and south. The outline is fixed at RTL freeze from the synthesized area, so the
figure follows from the first synthesis run. The first estimate, from 6,800 to 9,000 um2 of
cells, is:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - cell area (um2)
     - core area (um2)
     - core (um)
   * - 6,800
     - 61,220
     - 271 x 226
   * - 7,900
     - 63,260
     - 275 x 230
   * - 9,000
     - 65,300
     - 280 x 233

Cells then fill about 21% of the area beside the macros, which leaves room for the tree,
repair and scan (8 to 24% growth).

RTL freeze. The RTL is frozen at commit 4bf175a. Its synthesis (run r07) gives the figures
below, and from then on an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - figure
   * - standard cells
     - 86,737 (11,074.9 um2), of which 8,349 buffers (609.8 um2) that the floorplan removes
   * - macro area
     - 26,260.6 um2 (nine 33.25 x 84.0 um SRAMs, four 8.36 x 33.6 um register files)
   * - core at 54% and 1.2:1
     - 285.66 x 238.14 um (68,027 um2), utilization 53.99%
   * - die, with a 2.16 um margin
     - 289.98 x 242.46 um (70,309 um2)

The synthesized cell area is 1.6 times the first estimate above, so cells fill about 25% of
the area beside the macros.

Macro rows.

* The luma banks form a row along the south edge in FN/N pairs, L0 and L1, L2 and L3, L4 and
  L5, whose pins face a 20 um channel. The pairs stand back to back. The row is 6 x 33.25 +
  3 x 20 = 259.5 um wide and centred, so the middle channel, between L2 and L3, lies at the
  die centre. The row fits for any cell area above about 4,040 um2, and the strips at its
  two ends are too narrow for taps and carry a hard placement blockage.
* The chroma banks form a row on the north edge east of centre. C0 (S) and C1 (FS) face a
  20 um channel, and C2 (S) stands back to back with C1 with its pins facing the upsampler to
  its east. The row is 119.75 um wide.
* R0 to R3 sit near the north centre, west of the chroma row, in S/FS pairs whose pins face a
  channel of at least 14 um. The walker sits west of them.
* Every channel is at least 14 um wide so that its rows get taps, and the channel mouths
  carry soft placement blockages.

Logic placement. The clock switch and the three test muxes are placed at the foot of the
middle channel, beside the clock pins, and the clock trunk runs up that channel to the
centre of the logic. The decoders and write assembly sit at the centre, the upsampler and
output stage at the east pins, and the APB registers at the west pins. Every sink of the
core tree lies within about 300 um (Manhattan) of the clock pins, which leaves the far
north-west corner to clk_fab and clk_apb logic.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 12 46 14 28

   * - side
     - ports
     - layer
     - place
   * - north
     - ``m_axi_*`` (331 pins)
     - M5
     - west of the chroma row
   * - east
     - ``px_*`` (69 pins)
     - M4
     - centred
   * - west
     - ``apb_*`` (82 pins)
     - M4
     - centred
   * - south
     - clk_disp, clk_lp, clk_fab, clk_apb, clk_test, rst_core_n, rst_fab_n, rst_apb_n,
       test_mode, scan_en
     - M5
     - mouth of the middle channel, clocks in the centre
   * - south
     - scan_in[15:0], scan_out[15:0]
     - M5
     - mouths of the west and east channels

The floorplan check holds the placed design to these rules (utilization, keep-outs, pin
sides, macro orientation, chains and routing layers).

Power grid
==========

* The standard-cell rails on M1 and M2 join an M8/M9 mesh through via stacks. M8 and M9
  carry only power.
* Over every macro, vertical M5 straps cross its M4 power stripes and rise to the mesh.
* The static IR drop stays within 2% of the supply on each rail (VDD and VSS).
* The macros alone take 9 x 5 + 4 x 2 = 53 mW at 1.1 GHz, an estimate from the
  requirements. 30 mW of it is in the south row, so the mesh must carry most current there.
  The logic's share comes from the workload's activity.
* In a hierarchy the IR limit would be divided between the levels, since their drops add.
  This design has one level, so the whole 2% is its own.

Clock tree budgets
==================

Structure. Every clock port drives one buffer at its pin (BUFx6f, SLVT), ahead of the switch
and test-mux flops and the ICG legs, so no register or gate hangs on a port net. The ICG
legs and the OR3 of the switch (the OR2 of a test mux) sit at the foot of the middle luma
channel beside the pins, and the OR drives a root buffer. From there the core and fab trees
have a top of their own, built by the tree hook by query of the placed sinks:

* The sinks of the tree (registers; the SRAM clock pins are held out) are grouped into
  regions by k-means on their positions, 16 for the core and 8 for clk_fab. The first
  centre is the sink nearest the centroid and each further one the sink farthest from those
  chosen, so the channels and corners each get a region of their own.
* The regions are grouped again by k-means on their centres, 6 groups for the core and 2 for
  clk_fab. Each group gets a sub-hub (BUFx16f, SLVT) at the sink-weighted centre of its
  regions, and each sub-hub a branch buffer of its own beside the root, so that no region's
  clock goes up to a central hub and back down.
* Sub-hub choice by timing (runs r14, r15, r19, r20 and r22). Once the tree builder has
  built the regions' trees, each group's
  sub-hub is chosen by timing: the group's top (branch repeaters, sub-hub, feeds) is built again with the
  sub-hub at each candidate, and the candidate whose latest sink arrives earliest on the
  placement estimate, with clock wires on M6, stays; the first place stays unless another is
  more than 5 ps earlier. The candidates are the first place, the corner of the group's
  region taps nearest the root, and each region tap, each moved to the nearest point clear
  of the macros by 4.5 um. The groups share no cell below the root buffer, so each is chosen
  alone. The groups are timed from the latest down, and a group whose present top already
  arrives before the latest sink that the chosen hubs give keeps its hub, since an earlier
  hub there would only take more delay buffers. A hub at the centre can lie
  beyond a region that its branch passes, whose clock then runs out to the hub and back (r11:
  76 ps of the latest core sink); a hub at the corner can add a repeater stage and long feeds
  (r12); a cost on stages and length ranked the two wrongly, so the choice is timed.
* Branch paths. Each branch, and each feed from a sub-hub to a region, runs along the
  shortest L or Z path that crosses no macro or its 4 um margin, with a repeater
  (BUFx16f, SLVT) every 100 um along it. A wire over a macro row leaves the router free to
  take it round the row on a path of its own choosing, longer and unbuffered. Where every
  such path crosses a macro (an end point inside a margin), the L with the upright leg
  first is taken.
* The tree builder builds each region's tree from a tap at the region's centre. Its first
  buffer stands a few microns from the tap, so the tap is then taken out and the sub-hub's
  feed drives that buffer.
* The SRAM clock pins then join the register tree one level above the leaf buffer nearest
  to them, about one buffer (30 ps) before the registers around them. They join before
  either balance and count in the regions' windows.
* Tree-stage balance. Regions whose sinks arrive early get delay buffers (BUFx4f, SLVT,
  about 14 ps each at SS) ahead of their first buffer, until the middles of all regions'
  arrival windows line up with the latest one, on the placement estimate with clock wires
  on M5. Nothing is added to the latest region.
* Balance after global routing. Every delay buffer of the tree stage is taken out, and the
  sub-hubs are chosen again as above with global-route parasitics, which see the router's
  layers and detours (the tree stage's estimate missed the routed regions by -15 to +19 ps in
  r11), on each group's floor, the latest sink of its regions. The regions are then lined up
  by their latest sinks with the latest region's as the target, in two passes that only add
  delay buffers: the first adds one fewer than the tree stage's step asks for, the second
  fills up with the step that each region's own first-pass buffers gave as routed (a long
  chain's buffers give more than the step: r17, nine at 15.3 ps each, 12 ps past the
  target). Lining up the window middles instead left the widest regions 10 to 28 ps past the
  target (r10). Setup, hold and slew are then repaired again, the slew with 40% in hand.
  Release 1.0 (r16) kept r11's tree, which moved delay buffers on the estimate's step and
  kept the sub-hubs at the sink-weighted centres (362.9 ps routed).
* Clock nets are routed on M6 and M7 only, which carry about 40% less resistance per micron
  than M4 and M5. The sub-hub choice estimates clock wires on M6; the tree-stage
  balance and its repairs take M5. The clock nets keep
  the default width and spacing: the double spacing that the tree builder gives its root nets
  stalled global routing on M6 and M7 in the central channel (r11).
* clk_apb (632 sinks in the west) is small and is left to the tree builder.

The budget below is for the latest region, the one farthest along its branch path from the
pins. Beside it stands the same path in run r09 with global-route parasitics, after the
balance, to the latest sink of the core tree (an east-channel register, 227 um of branch path).

.. list-table:: Core insertion delay per functional mode, SS
   :header-rows: 1
   :widths: 30 14 16 40

   * - stage
     - budget
     - r09, global route
     - contents
   * - pin to root
     - 70 ps
     - 61.6 ps
     - port buffer, ICG leg, OR3
   * - root
     - 25 ps
     - 23.8 ps
     - root buffer
   * - branch
     - 120 ps
     - 140.3 ps
     - branch buffer, branch path with its repeaters, up to 300 um
   * - sub-hub and feed
     - 40 ps
     - 67.7 ps
     - sub-hub, feed to the region's first buffer, delay buffers (40.1 ps of it)
   * - region tree
     - 95 ps
     - 83.0 ps
     - two to three buffer levels of the tree builder, leaves
   * - total
     - 350 ps
     - 376.4 ps
     - from the pin through the switch to every sink

The budget has no margin left. A branch path of 300 um costs about 40 ps per 75 um stage, so
the regions farthest from the pins at the south centre (the north corners and the bottom of
the east channel) reach the limit before any balance, and the balance lines the other regions
up with them.

* The two functional modes lie within 40 ps of each other. Only the port buffer and the ICG
  leg ahead of the OR3 differ between the modes, so they are the same cells, placed alike.
* clk_fab insertion is at most 350 ps on the same plan (pin buffer, test mux, root, hub,
  regions). clk_apb has no insertion limit.
* Skew is at most 80 ps among all sinks of each tree (core, fab and apb), in every mode,
  with the SRAM clock pins counted.
* Clock slew at the registers' clock pins is at most 60 ps at the typical corner.
* The clock cells (ICG, OR and buffers) are SLVT by name, while the flops stay RVT or LVT. The
  ECO on the routed database may swap a flop to SLVT where its output wire exceeds the
  transition limit (one scan flop in r13).
* The project's clock-tree script (``scripts/clock_tree_report.tcl``) measures insertion and
  skew per tree and mode, at the tree stage and on every sign-off run.

Timing budgets
==============

Timing is at SS, 0.63 V, 100 C, with 5% OCV on cells and nets, early and late, and 10% on the
typical-only macros. Setup uncertainty is 3% of each period and hold uncertainty 10 ps. In
func_hi the 909 ps cycle loses 27.3 ps to uncertainty, which leaves about 20 to 25 gate
levels per stage.

.. list-table:: Time left inside by the port budgets (the interface specification, Ports)
   :header-rows: 1
   :widths: 16 22 20 42

   * - side
     - clock
     - mode
     - left inside, after uncertainty
   * - north
     - clk_fab, 1,250 ps
     - func_hi, func_lo
     - 652 ps
   * - east
     - core, 909 ps
     - func_hi
     - 472 ps
   * - east
     - core, 1,818 ps
     - func_lo
     - 943 ps
   * - west
     - clk_apb, 10 ns
     - func_hi, func_lo
     - 4.7 ns
   * - all
     - clk_test, 10 ns
     - scan_shift
     - 6.7 ns

* Every output comes from a register, with at most the reset gate after it. Every north and
  east input goes into a register with at most a gate before it. The APB inputs have 4.7 ns
  and may pass the address decode. The east side binds in func_hi, and the same logic then
  passes func_lo.
* After the derated SRAM read, about 640 ps of the cycle are left for wire and the capturing
  register's setup, which is why bank data is registered before any multiplexer.

Cells and layers
================

* SLVT cells are at most 35% of all cells. The flops and data path are RVT or LVT, and SLVT
  is kept for the clock cells and for paths that need it.
* Signals use M1 to M7. M8 and M9 carry only power.
* The synthesized netlist has at most 100,000 cells (Size).

Verification plan
=================

The reference model (``model/``) and the case generator come before the RTL. The top-level
testbench is written from this specification by someone other than the RTL's author, and
checks every output pair against the model's expected stream. It has these eleven runs.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 18 82

   * - run
     - content
   * - test=workload
     - func_hi, ROT 90, mixed tiles with raw, px_ready high, strobes every OW/2 cycles.
       Prints ``FIGURE px_per_cycle`` (pixels accepted divided by core cycles from the
       frame's first accepted pair to its last) and ``FIGURE line_start_latency`` (largest
       strobe-to-first-valid count). A second frame at ROT 0 is held to the same rate
       (``FIGURE px_per_cycle_rot0``). Six narrow ROT 0 windows (W 2, 4 and 6, WIN_X 0,
       3, 4 and 7, 24 tiles high) behind 400 ns reads must each reach 2.0 pixels per cycle.
       Its activity gives the power.
   * - test=orient
     - all 16 settings of ROT, FLIP_H and FLIP_V, with chroma edges along both axes, and a
       surface fetched as two adjacent windows
   * - test=tiles
     - solid, delta at every width 1 to 9, raw, saturation at 1023, reserved modes and widths
       followed by normal tiles, and windows of several reserved headers, each of which must
       set BAD_HEADER
   * - test=stall
     - px_ready low for more than five line times, random px_ready, owed lines released back
       to back, late lines. LATE_LINES must equal the count of lines whose first pair is not
       at the port when due, with reads held and px_ready low around the change of strip
   * - test=axi
     - arready backpressure, gaps in R, 400 ns read latency, error responses, and runs of two
       to four error beats in consecutive cycles, each of which must set AXI_ERROR
   * - test=modes
     - switches between func_hi and func_lo at blank, a withdrawn request, a request with the
       target source stopped, the mixer source handshake, no pixel lost or repeated
   * - test=resets
     - each reset alone in mid-traffic, an access in the first cycle after each reset ends
       (a read whose setup phase comes before the APB reset synchronizer releases must answer
       as the register map says), mode and active configuration kept. Seven power-on resets
       meet a read. rst_core_n falls 0.2 ns ahead of the other two pins, across one rising
       edge of the core clock, so that px_data is cleared before that clock stops. The pins
       rise in different orders within 8 ns of each other. Four reads are set up just before
       the pins fall and wait through 40 to 100 ns of reset. Three are set up while the pins
       are low, and the pins rise 0 to 30 ns after the setup cycle begins. Each read must
       wait, complete at the third clk_apb edge after rst_apb_n rises, and return the answer
       of its setup cycle (MODE 0x301 in func_hi, IRQ_ENABLE 0x5B or its reset value 0, and
       data 0 with apb_pslverr 1 for the unmapped 0x062, 0x3FC, 0x044 and 0x100).
   * - test=resync
     - px_frame_start mid-frame and in BLANK, with reads outstanding, followed by checked
       frames. Two abandoned frames with reads outstanding (a mid-frame px_frame_start and a
       core reset), after which STATUS.WALKER_BUSY must fall within 200 ns of the last owed
       read and no read may follow. Pairs of px_frame_start 2 or 3 cycles apart in BLANK must
       set RESYNC and count twice, and a px_line_start that comes with a dropping
       px_frame_start must send no pair. Sixteen frames are dropped while both decoders run,
       one in each of 16 consecutive cycles, so that the drops meet every sample position of a
       tile. Each frame after a drop is checked against the model up to its own drop, and the
       last one whole.
   * - test=windows
     - window rules and BAD_WINDOW, the longest lines (2,160 pixels at ROT 90, 2,048 at
       ROT 0) over three strips each, so that both bank halves fill and the third strip
       waits, window positions, and flipped adjacent-window pairs at ROT 0, 90, 180 and 270.
       STATUS.WALKER_BUSY must read 1 while a read is outstanding and fall once the last
       read has returned while FRAME_ACTIVE is still 1
   * - test=regs
     - every register's reset value and access, unmapped addresses, write-1-to-clear against
       events, COMMIT while pending, writes during a pending COMMIT, apb_irq, the registers
       held in scan_shift while clk_test is stopped, mode switches at both phases of clk_lp
   * - test=lo
     - frames in func_lo, strobes beyond the last line, px_frame_start ahead of line 0, a frame
       with the mixer on the other source

The project's own scripts cover what the sign-off command does not measure.

* The switch test (``tests/switch``) runs the switch alone, on RTL and on its gate netlist
  without delays, with sources of exactly 50% duty, over 50 switches at random phase. Every
  output pulse must be a whole phase of a source, so none is shorter than 454.5 ps. It also
  applies a reset during a switch, withdraws a request while the new source is stopped, and
  restarts a source with its pipeline part way. Its routed mode runs the switch cut from the
  final netlist with the routed delays (SDF at SS and FF) and measures every phase at the
  switch output against 454.5 ps, so the cells' duty distortion shows there as well as in the
  pulse-width slack of timing.
* The scan shift simulation shifts a pattern through every chain of the scan netlist and
  checks it at scan_out with the chain's length and inversion. Four patterns of one capture
  cycle and a full shift follow. Every macro enable pin must be 0 at every shift edge, the
  first after each capture included, and no macro's memory may change over a shift. It is the
  only check of the chains and of the macros' contents in shift.
* The scan enable timing (``scripts/scan_enable_timing.tcl``) times every path from scan_en
  on the final database at SS and FF, with scan_en changing 0.0 to 3.0 ns after the rising
  clk_test edge, and checks transitions, since every sign-off mode holds scan_en constant.
* The four-state reset simulation (Icarus) applies the resets from an unknown start and
  checks that no control output is unknown after reset. Only m_axi_araddr, m_axi_arlen and
  px_data, which carry meaning only with their valid, are left out.
* The clock-tree script checks insertion, the 40 ps between modes and skew per tree.
* The two return-buffer mutants that no port shows (a stuck write enable of bank 2 and
  bit 1 of the chroma done count) are proved equivalent by k-induction in
  ``tb/formal/return_buffer_mutants.sby``. The proof assumes at the unit's ports that a plane
  holds at most 63 words written and not yet taken, that the chroma words held and reserved
  stay within 36, the clear order between frames, and that both sides are reset together, at
  power-on or later. The descriptor queues give the bound: at most 18 tiles of a plane are
  issued and not yet decoded (16 queue entries, the queue's output register and the decoder's
  own tile), which is 54 luma and 36 chroma words. ``scripts/bench_assumptions.sh`` runs every
  bench run with ``tb/return_buffer_assumptions.sv`` bound to the return buffer, and a run
  fails on any breach of these conditions. The conditions are checked in simulation, not
  proved from the walker and decoder RTL.
* The floorplan check (``scripts/check_floorplan.py``) holds the placed design and the flow's
  settings to the floorplan and scan rules, and counts the SLVT share.

Test case files. The generator writes each case to ``tests/cases/NAME/``, and the first line
of every file is ``// generated by model/gen_cases.py``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - file
     - content
   * - regs.hex
     - one APB write a line, 11 hex digits {addr[11:0], data[31:0]}, ending with the line
       FFF00000000. The bench then writes COMMIT and ENABLE as info.hex says.
   * - mem.hex
     - surface memory as 256-bit beats (64 hex digits, most significant first) with @index
       lines. The index is (address - region base) / 32 within a 2 MB region.
   * - info.hex
     - one 32-bit word a line: region base address bits [39:21], pairs per frame, lines per
       frame, pairs per line, frames to run, flags (case-defined)
   * - expect.hex
     - one output pair a line, 16 hex digits {2'b00, sof, eol, px_data[59:0]}, ending with
       FFFFFFFFFFFFFFFF
