=====================================
Munia-PFE interface specification
=====================================

This document gives what is seen at every port and register of ``munia_pfe``, fully enough
to verify from. The block reads a tiled YUV surface over an AXI read master at the north
edge, delivers rotated 4:4:4 pixel pairs over a valid/ready stream at the east edge, and is
configured over APB at the west edge. Clocks, resets and scan enter at the south edge. The
structure behind the ports, the surface format and the geometry are in the specification.

Every port belongs to one clock and to the reset of that clock's domain. No port is on a
divided clock. In scan_shift every tree carries clk_test, and the functional protocols below
do not apply.

Ports
=====

A port's value in reset is the value it shows while its domain's reset synchronizer holds
the domain in reset. m_axi_arvalid, m_axi_rready, px_valid, px_clk_src, px_clk_settled,
apb_pready and apb_pslverr take it as soon as the pin falls, and the other outputs take it
within two edges of their clock. At power-on the core clock starts only after the switch has
left reset.

North, AXI read master
----------------------

Clock clk_fab, reset rst_fab_n.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - port
     - dir
     - width
     - in reset
     - value
   * - m_axi_arid
     - out
     - 4
     - 0
     - constant 0, one ID
   * - m_axi_araddr
     - out
     - 40
     - 0
     - byte address of the first beat
   * - m_axi_arlen
     - out
     - 8
     - 0
     - beats - 1, 0 to 2
   * - m_axi_arsize
     - out
     - 3
     - 5
     - constant 5, 32-byte beats
   * - m_axi_arburst
     - out
     - 2
     - 1
     - constant INCR
   * - m_axi_arcache
     - out
     - 4
     - 0011
     - constant, bufferable and modifiable
   * - m_axi_arprot
     - out
     - 3
     - 0
     - constant 0
   * - m_axi_arvalid
     - out
     - 1
     - 0
     -
   * - m_axi_arready
     - in
     - 1
     - ignored
     -
   * - m_axi_rid
     - in
     - 4
     - ignored
     - not read
   * - m_axi_rdata
     - in
     - 256
     - ignored
     -
   * - m_axi_rresp
     - in
     - 2
     - ignored
     - nonzero is an error
   * - m_axi_rlast
     - in
     - 1
     - ignored
     - ends each burst, and the walker then retires that burst's tag
   * - m_axi_rvalid
     - in
     - 1
     - ignored
     -
   * - m_axi_rready
     - out
     - 1
     - 0
     - 1 whenever the fab domain is out of reset

East, pixel stream
------------------

Core clock (clk_disp in func_hi, clk_lp in func_lo), reset rst_core_n.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - port
     - dir
     - width
     - in reset
     - value
   * - px_data
     - out
     - 60
     - undefined
     - [29:0] earlier pixel and [59:30] later pixel, each Y [29:20], Cb [19:10],
       Cr [9:0]. Free while px_valid is 0.
   * - px_valid
     - out
     - 1
     - 0
     -
   * - px_ready
     - in
     - 1
     - ignored
     -
   * - px_sof
     - out
     - 1
     - 0
     - first pair of a frame
   * - px_eol
     - out
     - 1
     - 0
     - last pair of each line
   * - px_line_start
     - in
     - 1
     - ignored
     - one-cycle strobe, asks for the next line. Every cycle at 1 is one strobe.
   * - px_frame_start
     - in
     - 1
     - ignored
     - one-cycle strobe, in the same cycle as line 0's px_line_start. Every cycle at 1 is
       one strobe.
   * - px_clk_src
     - out
     - 1
     - 0
     - source the core clock is on, 1 clk_disp, 0 clk_lp
   * - px_clk_settled
     - out
     - 1
     - 0
     - 1 when the switch is settled on the selected source
   * - px_mixer_src
     - in
     - 1
     - ignored
     - the mixer's source, 1 clk_disp, 0 clk_lp

West, APB
---------

Clock clk_apb, reset rst_apb_n.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - port
     - dir
     - width
     - in reset
     - value
   * - apb_psel
     - in
     - 1
     - ignored
     -
   * - apb_penable
     - in
     - 1
     - ignored
     -
   * - apb_pwrite
     - in
     - 1
     - ignored
     -
   * - apb_paddr
     - in
     - 12
     - ignored
     - byte address
   * - apb_pwdata
     - in
     - 32
     - ignored
     -
   * - apb_prdata
     - out
     - 32
     - 0
     - read data in the access phase of a read, free at other times
   * - apb_pready
     - out
     - 1
     - 0
     - 1 whenever the APB domain is out of reset
   * - apb_pslverr
     - out
     - 1
     - 0
     - 1 in the access phase to an unmapped address
   * - apb_irq
     - out
     - 1
     - 0
     - registered level, OR of IRQ_STATUS and IRQ_ENABLE bit by bit

South, clocks, resets and test
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - port
     - dir
     - width
     - clock
     - value
   * - clk_disp
     - in
     - 1
     -
     - display PLL, core clock in func_hi
   * - clk_lp
     - in
     - 1
     -
     - low-power PLL, core clock in func_lo
   * - clk_fab
     - in
     - 1
     -
     - fabric clock
   * - clk_apb
     - in
     - 1
     -
     - register clock
   * - clk_test
     - in
     - 1
     -
     - scan shift only
   * - rst_core_n, rst_fab_n, rst_apb_n
     - in
     - 1 each
     - asynchronous
     - active low
   * - test_mode
     - in
     - 1
     - static
     - 0 in func_hi and func_lo, 1 in scan_shift
   * - scan_en
     - in
     - 1
     - clk_test
     - 0 in func_hi and func_lo; in scan_shift 1 while the chains shift and 0 for capture
   * - scan_in
     - in
     - 16
     - clk_test
     - chain inputs
   * - scan_out
     - out
     - 16
     - clk_test
     - chain outputs

Timing at the ports. The clock periods are given in the specification, Clocking. Budgets
count from the mean clock arrival at the port registers. Every input is driven by
BUFx4_ASAP7_75t_R and every output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - ports
     - mode
     - input and output delay
   * - ``m_axi_*``
     - func_hi, func_lo
     - 560 ps of clk_fab
   * - ``px_*``
     - func_hi
     - 410 ps of the core clock
   * - ``px_*``
     - func_lo
     - 820 ps of the core clock
   * - ``apb_*``
     - func_hi, func_lo
     - 5.0 ns of clk_apb
   * - all
     - scan_shift
     - 3.0 ns of clk_test
   * - scan_en
     - scan_shift, between shift and capture
     - changes from 0.0 ns to 3.0 ns after a rising edge of clk_test, as every scan input
       (Scan test)

Protocols
=========

AXI read master
---------------

* The block only reads. Every request uses ID 0, so the subordinate must return the data of
  all reads in the order in which they were requested.
* Header reads are single beats (arlen 0) at the 32-byte beat that holds the header. At ROT 0
  and 180 one beat serves the 8 tiles it covers and is read at most once per strip and plane.
  At ROT 90 and 270 every tile takes one header read per plane.
* Payload reads are INCR bursts of 1 to 3 beats (arlen 0 to 2) of 32 bytes, at the tile's
  slot address, and only for tiles with payload. The addresses are given in the
  specification, Surface format. No burst crosses a 4 KB boundary.
* Within each plane, payload reads come in output tile order, each tile once per frame. The
  order between the planes, and between header and payload reads, is free.
* Once m_axi_arvalid is 1, it stays 1 with the request unchanged until m_axi_arready is 1.
  Only the fab reset withdraws it.
* m_axi_rready is 1 whenever the fab domain is out of reset, so the block never stalls the
  read channel. The number of reads outstanding is bounded by the block's own reservations
  (64 beats and 18 tiles per plane). A core reset frees these reservations at once, so the
  requests made before the stop reaches the walker (below) can exceed them.
* A beat with nonzero rresp is used as it is and raises AXI_ERROR.
* When a frame is abandoned (core reset, resynchronization, frame end), the stop reaches the
  walker through its fetch_run synchronizer within two core cycles and three clk_fab cycles.
  The requests made by then still go out: the one presented and at most one held behind it,
  which is presented when the first is taken, however long m_axi_arready keeps it waiting.
  Their data, and all other read data still owed, are accepted and discarded, except that
  the walker still reads the headers that return before the stop reaches it, so a reserved
  one can raise BAD_HEADER.
  STATUS.WALKER_BUSY reads 1 until no read is outstanding.

Pixel stream
------------

* A pair is transferred at a rising core clock edge where px_valid and px_ready are both 1.
  While px_valid is 1 and px_ready is 0, px_data, px_sof and px_eol hold. px_valid falls
  without a transfer only when the core reset asserts, the frame is dropped, or the mixer
  source stops matching.
* A frame is OH lines of OW/2 pairs (the specification, Geometry and strips). px_sof is 1 on
  the first pair of a frame and px_eol on the last pair of every line.
* px_line_start asks for the next line of the open frame. When that line is buffered, its
  first pair is valid 2 core cycles after the strobe, counting the strobe's cycle as 0. The
  limit is 8.
* Strobes may arrive before the previous line has gone out. They are counted, and the lines
  are released back to back, so at px_ready 1 and with no horizontal blank the stream has
  no gap.
* px_frame_start comes in the same cycle as line 0's px_line_start.
* Within a frame no pair is dropped, repeated or invented. A line is due at the port 2 cycles
  after its strobe, and not before the cycle after the previous line's last pair was taken. A
  line whose first pair is not valid at the port when it is due goes out as soon as it is
  buffered, and raises LATE_LINE. When px_frame_start drops a
  frame, pairs of lines already asked for that are offered in the strobe's cycle and the two
  after it may still be taken. A px_line_start in the same cycle as the dropping
  px_frame_start asks for no line. px_valid is 0 from the third cycle after it, and no later
  pair of the frame is sent.

Mixer source handshake
----------------------

* px_clk_src gives the source the core clock is on (the leg that is on, synchronized) and
  px_clk_settled is 1 when the switch is settled on the selected source with the other leg
  off. Both are registered on the core clock, are 0 in core reset and keep their last value
  while the core clock is stopped.
* The mixer follows px_clk_src once px_clk_settled is 1, and reports its own source on
  px_mixer_src. Since that input can change while the mixer and the block run on different
  sources, it passes a two-flop synchronizer inside.
* The block opens a frame only when it is settled, no mode handshake is in progress and
  px_mixer_src equals px_clk_src. Apart from the first cycles after a core reset (Where
  requests meet), px_line_start and px_frame_start are ignored and px_valid is 0 while they
  differ.

APB
---

* There are no wait states. apb_pready is 1 whenever the APB domain is out of reset, so an
  access completes in its first access-phase cycle. While apb_pready is 0, an access waits
  in its access phase.
* A write takes effect at the edge that completes the access. Read data and apb_pslverr are
  valid in the access phase, and a read returns the register as it was in the setup cycle.
* Only the word addresses in the register map are mapped. Any other address, including one
  with apb_paddr[1:0] not 0, reads 0, ignores writes and answers with apb_pslverr 1.
* Bits that a register does not define read 0 and ignore writes. A write to a read-only
  register or field is ignored without an error.
* apb_irq is the registered OR of IRQ_STATUS and IRQ_ENABLE bit by bit, one clk_apb cycle
  after either changes.

Resets
======

The three resets assert asynchronously and release two cycles of their own clock after the
pin rises. Power-on is all three asserted at once, and is the only reset of the clock
switch, the mode select and the core's active configuration. After power-on the core runs on
clk_lp, MODE.REQ is 0 and the active configuration is all 0.

.. list-table::
   :header-rows: 1
   :widths: 14 28 30 28

   * - reset alone
     - while asserted
     - state
     - after release
   * - rst_core_n
     - px_valid, px_sof, px_eol, px_clk_src and px_clk_settled are 0. px_line_start,
       px_frame_start, px_ready and px_mixer_src are ignored. The AXI side keeps rready high,
       sends no new request once the stop has reached the walker, and discards returning
       data.
     - The frame in progress is lost. LATE_LINES and RESYNCS clear. The active
       configuration, the clock switch and the mode select are kept. A COMMIT in flight is
       completed after the release.
     - Once no read is outstanding, and with ENABLE 1, the block prefetches the next frame
       with the kept configuration and waits for px_frame_start. Strobes count from the
       first cycle after the synchronizer releases.
   * - rst_fab_n
     - m_axi_arvalid and m_axi_rready 0, AXI inputs ignored. The fabric resets with it, so no
       read survives.
     - The block takes no new tile. Lines of strips that are complete go out on their
       strobes. When the reader of an open frame reaches an incomplete strip, the frame ends
       with RESYNC. A frame that was already complete ends normally. A frame that is
       prefetched and not yet opened, with its first strip still incomplete, is fetched
       again from its start, with no RESYNC, and goes out whole when it is opened.
     - m_axi_rready rises two clk_fab cycles after the pin rises. Requests start only with
       the next frame, once the core has seen the walker idle.
   * - rst_apb_n
     - apb_pready, apb_pslverr, apb_prdata and apb_irq are 0, and accesses are not
       answered.
     - Every register takes its reset value, and MODE.REQ reads back the current select.
       The frame running or prefetched ends with the active configuration, and no later
       frame starts because ENABLE is 0. The switch and the mode select do not move.
     - apb_pready rises two clk_apb cycles after the pin rises, and an access then
       completes normally.

An APB reset that meets a COMMIT hand-off can leave the active configuration torn, because
the snapshot clears while the core may still be copying it. At most the one frame that the
core was starting can use it, since ENABLE reaches the core two core cycles later. Software
commits again after an APB reset.

Scan test
=========

test_mode and scan_en are held by the tester. While scan_en is 1 the chains shift on clk_test,
and every macro enable is held inactive, so shift neither reads nor writes a bank or a
return-buffer register file. With scan_en at 0, in capture and in the functional modes, the
enables act normally. What the macros hold after a pattern is given in the specification,
Scan.

The tester changes scan_en between shift and capture from 0.0 ns to 3.0 ns after a rising edge
of clk_test, the window of every scan input, counted like the ports' budgets from the mean
clock arrival at the port registers. The change then reaches every scan flop's SE pin and every
macro enable before the next rising edge, and none of them before the hold time of the edge at
which it changed. A change closer to the edge may shift or capture a flop, or read or write a
bank, in the wrong cycle. test_mode stays static through a test.

Test leaves every scanned flop unknown, and the core's active configuration among them, which
only power-on resets. A functional start after test therefore needs the power-on reset and
nothing more. test_mode and scan_en go to 0, and the three resets are asserted together with
clk_lp, clk_fab and clk_apb running, as at power-up. No macro needs clearing, since no word of
a bank or of the return buffer is read before it has been written in the same frame. Software
then programs and commits the registers as after power-up.

Register map
============

12-bit byte address, 32-bit words. Staged registers are written into a staged set and read
back from it. CTRL.COMMIT copies the whole staged set into a held snapshot, which the core
takes at its next frame boundary. Every register is reset by rst_apb_n, except MODE.REQ,
LATE_LINES and RESYNCS as stated.

.. list-table::
   :header-rows: 1
   :widths: 9 18 35 14 24

   * - addr
     - name
     - fields
     - access
     - reset
   * - 0x000
     - CTRL
     - [0] ENABLE, [1] COMMIT
     - RW, W1S
     - 0
   * - 0x004
     - MODE
     - [0] REQ, [8] ACTIVE, [9] SETTLED
     - RW, RO, RO
     - REQ = current select (0 after power-on)
   * - 0x008
     - ORIENT
     - [1:0] ROT, [2] FLIP_H, [3] FLIP_V
     - staged
     - 0
   * - 0x00C
     - WIN_POS
     - [9:0] X, [25:16] Y, in tiles
     - staged
     - 0
   * - 0x010
     - WIN_SIZE
     - [9:0] W, [25:16] H, in tiles
     - staged
     - 0
   * - 0x014
     - Y_HDR_BASE_LO
     - [31:5] address bits [31:5]
     - staged
     - 0
   * - 0x018
     - Y_HDR_BASE_HI
     - [7:0] address bits [39:32]
     - staged
     - 0
   * - 0x01C
     - Y_HDR_PITCH
     - [19:5] bytes
     - staged
     - 0
   * - 0x020
     - Y_PAY_BASE_LO
     - [31:7] address bits [31:7]
     - staged
     - 0
   * - 0x024
     - Y_PAY_BASE_HI
     - [7:0] address bits [39:32]
     - staged
     - 0
   * - 0x028
     - Y_PAY_PITCH
     - [19:7] bytes
     - staged
     - 0
   * - 0x02C
     - C_HDR_BASE_LO
     - [31:5] address bits [31:5]
     - staged
     - 0
   * - 0x030
     - C_HDR_BASE_HI
     - [7:0] address bits [39:32]
     - staged
     - 0
   * - 0x034
     - C_HDR_PITCH
     - [19:5] bytes
     - staged
     - 0
   * - 0x038
     - C_PAY_BASE_LO
     - [31:6] address bits [31:6]
     - staged
     - 0
   * - 0x03C
     - C_PAY_BASE_HI
     - [7:0] address bits [39:32]
     - staged
     - 0
   * - 0x040
     - C_PAY_PITCH
     - [19:6] bytes
     - staged
     - 0
   * - 0x050
     - STATUS
     - [0] FRAME_ACTIVE, [1] WALKER_BUSY, [2] COMMIT_PENDING
     - RO
     - 0
   * - 0x054
     - IRQ_STATUS
     - [7:0] events, below
     - W1C
     - 0
   * - 0x058
     - IRQ_ENABLE
     - [7:0], same bits
     - RW
     - 0
   * - 0x05C
     - LATE_LINES
     - [15:0] lines released late since the last core reset, wrapping
     - RO
     - kept by the core, read 0 only while the APB synchronizers restart
   * - 0x060
     - RESYNCS
     - [15:0] RESYNC events since the last core reset, wrapping
     - RO
     - kept by the core, read 0 only while the APB synchronizers restart

Fields
------

* CTRL.ENABLE is live, not staged. The core samples it only between frames, so clearing it
  lets the frame that is running or prefetched finish, and no later frame starts.
* CTRL.COMMIT. Writing 1 captures the staged set into the snapshot and starts the hand-off.
  It reads 1 until the core has taken the snapshot and the four-phase handshake has ended.
  Writing 0 has no effect.
* MODE.REQ selects the core clock, 0 clk_lp (func_lo) and 1 clk_disp (func_hi). It resets to
  the current select, so an APB reset alone never requests a switch. The switch moves only
  while no frame is open.
* MODE.ACTIVE is the source whose leg is on, and reads 0 while both legs are off.
  MODE.SETTLED is 1 when the leg of the select is on, the other is off and the select
  equals REQ.
* LO base registers hold bits [31:5], [31:7] or [31:6] of the address, and the bits below
  read 0. The pitch registers hold bits [19:5], [19:7] or [19:6] of the pitch in bytes, and
  the bits below read 0. Bases and pitches are therefore multiples of 32 bytes for headers,
  128 for luma payload and 64 for chroma payload.
* STATUS.FRAME_ACTIVE is 1 from the start of a frame's prefetch to the frame's end.
  STATUS.WALKER_BUSY is 1 while the walker fetches or has reads outstanding.
  STATUS.COMMIT_PENDING equals CTRL.COMMIT.
* LATE_LINES and RESYNCS are counted in the core and cross as Gray codes bit by bit. A read
  returns a value that the count held a few clk_apb cycles earlier, provided the count changes
  at most once per two clk_apb cycles (strobes at least 22 clk_disp cycles apart). Faster
  changes can give a read a value that the count never held.

.. list-table:: Events (IRQ_STATUS and IRQ_ENABLE)
   :header-rows: 1
   :widths: 8 20 12 60

   * - bit
     - event
     - from
     - raised when
   * - 0
     - FRAME_DONE
     - core
     - the last pair of a frame is accepted
   * - 1
     - LATE_LINE
     - core
     - a line's first pair is not valid at the port when the line is due (Pixel stream)
   * - 2
     - RESYNC
     - core
     - a frame is dropped, ends incomplete after a fab reset, or a px_frame_start opens no
       frame
   * - 3
     - BAD_HEADER
     - fab
     - a header is reserved and its tile is fetched as solid 0
   * - 4
     - AXI_ERROR
     - fab
     - a read beat has nonzero rresp
   * - 5
     - BAD_WINDOW
     - core
     - the core takes a commit whose window breaks the window rules (once per commit)
   * - 6
     - MODE_DONE
     - core
     - a mode handshake ends
   * - 7
     - COMMIT_IGNORED
     - apb
     - COMMIT is written while it reads 1

An event sets its bit within ten clk_apb cycles. Events of one kind that follow each other
before the first has reached IRQ_STATUS may set the bit once. An event raised while its own
domain's reset or rst_apb_n is asserted is lost.

Window rules. The line length in tiles is W at ROT 0 and 180 and must be at most 256, and H
at ROT 90 and 270 and must be at most 270. W and H are at least 1. Frames of more than 4,095
output lines are outside this specification. A committed window that breaks a rule is not
fetched, and the core treats its frames as disabled.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - write to a staged register while COMMIT is pending
     - The write goes to the staged set. The snapshot is unchanged and the core takes the
       snapshot of the earlier COMMIT. The write takes effect with the next COMMIT.
   * - COMMIT while one is pending
     - Ignored, with no capture, and COMMIT_IGNORED is set. The ENABLE field of the same
       write still takes effect. A write is judged by the value that CTRL.COMMIT reads in the
       same cycle.
   * - COMMIT during a running or prefetched frame
     - Taken at the next frame boundary, once no read of the ended frame is outstanding.
       The frame running or prefetched keeps the configuration it started with.
   * - write 1 to clear in the same cycle as a new event of that bit
     - The bit stays set.
   * - MODE.REQ changed during a switch
     - While the core acknowledges, the select follows REQ, so a withdrawn request brings the
       old leg back. MODE_DONE is raised once, when the handshake ends.
   * - MODE.REQ written while the target PLL is stopped
     - The old leg turns off and the core clock stops (ACTIVE 0, SETTLED 0), with no frame
       open. Writing REQ back moves the select at once, the old leg comes back on, and the
       handshake ends with MODE_DONE. No pixel is lost.
   * - MODE.REQ written during a frame
     - Served after the frame's last pair. A prefetched frame waits until the switch has
       settled.
   * - px_line_start during core reset
     - Ignored.
   * - px_line_start while lines are owed
     - Counted, and the lines are released back to back.
   * - px_line_start with no frame open, or beyond the frame's line count
     - Ignored.
   * - px_frame_start mid-frame
     - The frame is dropped and RESYNC raised. The next frame is prefetched once no read is
       outstanding, and opens at a later px_frame_start.
   * - px_frame_start with no frame prefetched (BLANK), or during a mode handshake
     - Opens no frame, raises RESYNC and counts in RESYNCS.
   * - px_line_start or px_frame_start while px_mixer_src differs from px_clk_src, outside
       the first cycles after rst_core_n is released (below)
     - Ignored, with no event. A running frame is neither advanced nor dropped.
   * - px_frame_start without px_line_start
     - The frame opens, and line 0 waits for the next px_line_start.
   * - reader and writer on chroma bank C1, which both halves use
     - The reader wins and the writer waits one cycle. Not visible at the ports.
   * - both decoders on the return buffer's read port
     - When both request, the planes alternate, so neither waits more than one read slot.
       Not visible at the ports.
   * - APB access in the first cycle after rst_apb_n is released
     - apb_pready stays 0 until the APB reset synchronizer has released, two clk_apb cycles
       after the pin rises. The access waits in its access phase and then completes normally.
       The test=resets run checks that this first access is answered correctly.
   * - strobes in the first cycle after rst_core_n is released
     - Ignored until the core reset synchronizer has released, two core cycles after the pin
       rises. px_clk_src reads 0 for two core cycles after the release and px_clk_settled
       for three, and strobes in those cycles count. A px_frame_start after that, before the
       next frame is prefetched, opens no frame.
   * - R beat in the first cycle after rst_fab_n is released
     - Not taken, since m_axi_rready rises only two clk_fab cycles after the pin rises.
