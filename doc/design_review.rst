=============
Design review
=============

Before any design work the plan of Munia-PFE was checked against the requirements by
working concrete cases through it: area and pins against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own hazards. Each
row below gives a failing case that was shown, its severity, the fix that went into the
specification, and the test or run that covers it. The later cases were found on the fixed
plan in the same way.

Severity is high when the case breaks the function or a target of the requirements, medium
when it gives a visible fault or fails in a reachable corner or test, and low for a quality
difference that no target covers. The status names the runs that pass on the design as it
stands. A cover marked planned, not run has not run yet. The clock tree report and the
routed timing have run on the first routed database (run r07), where the core tree misses
its targets, so the rows that rest on them stay open. Run r08 (the designed tree top) missed
them again on the routed database.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - no.
     - failing case
     - severity
     - fix
     - cover
     - status
   * - 1
     - At ROT 0, one pipe's window ends on chroma of Cb 0 and the other's starts on Cb 1,000.
       A horizontal 2-tap filter clamped at each window edge gives 0 and 1,000 at the seam
       where the whole line gives 250 and 750, on every line.
     - medium
     - Chroma is replicated over its 2x2 luma block in both directions, so no pixel needs
       chroma from outside its window.
     - test=windows, a surface fetched as two adjacent windows at ROT 0 and ROT 90, checked
       against the model
     - test=windows
   * - 2
     - LUMA_LANES 2, ROT 0, 1,920-pixel lines, one idle cycle per tile. A tile takes 33
       cycles (1.94 pixels per cycle), the reader falls 240 cycles behind per strip, and
       after 128 lines every line is late.
     - medium
     - The next descriptor is loaded during the current tile, so a tile change costs no
       cycle. LUMA_LANES is 4 or 8 only.
     - test=workload, px_per_cycle at ROT 90 and no gap while lines are owed. No run
       measures the rate at ROT 0.
     - test=workload (2.0 pixels per cycle at ROT 90)
   * - 3
     - A horizontal chroma edge (Cb 0 above, 1,000 below) was replicated at ROT 0 and
       filtered to 250 and 750 at ROT 90, so the rotated picture was not the turned one.
     - low
     - Replication in both directions. A filter across lines would need two strips and a
       line, 810 words against the 768 of the chroma banks.
     - test=orient, the eight orientations and FLIP_V against the model
     - test=orient
   * - 4
     - In func_hi, rst_core_n fell while clk_disp was high, reset both leg enables at once
       and gave a 45.5 ps pulse, and the core came back on clk_lp with func_hi requested.
       With clk_disp stopped, a request for func_hi turned the clk_lp leg off for good,
       because the logic that could take a new request ran on the stopped core clock.
     - high
     - The select lives in the APB domain and moves only by a handshake with the core while
       no frame is open. The switch is reset only at power-on, legs change break before
       make, a withdrawn request brings the old leg back, and a frame starts only once the
       switch has settled.
     - tests/switch, with a reset during a switch and a request withdrawn while the new
       source is stopped. test=resets (core reset in func_hi keeps the mode) and test=modes
       (withdrawn requests, a request for a stopped clk_disp)
     - tests/switch, test=resets, test=modes
   * - 5
     - func_hi, raw tiles, 400 ns read latency, about 41 beats in flight. A core reset
       emptied the queues but the walker's tags survived, so the returning beats became the
       first 14 tiles of the next frame and every later tile was shifted.
     - high
     - On a core reset or a resynchronization the walker stops, discards the returning data,
       clears the queues' write side and reports idle. The next frame waits for that.
     - test=resets and test=resync, with reads outstanding, then frames checked against the
       model
     - test=resets, test=resync
   * - 6
     - A delta header with w = 12. The walker fetched 3 beats, the decoder took the width as
       reserved and none, and the 3 beats became the next tile's payload.
     - medium
     - The walker classifies each header once. A reserved header is a solid tile of 0 with
       no fetch, and the descriptor carries the beat count.
     - test=tiles, reserved modes and widths followed by normal tiles
     - test=tiles
   * - 7
     - At 4K120 (3.70 us lines), px_ready was held low for 20 us. Of five strobes the fifth
       was lost, so every later line came one line late and the frame ended in a
       resynchronization.
     - medium
     - The owed-line counter has 12 bits, enough for a whole frame.
     - test=stall, px_ready low for 7 and 24 line times
     - test=stall
   * - 8
     - clk_disp through ICGx2 (rise 59.6, fall 51.9 ps at SS) and OR2x2 (66.0, 68.3 ps) has
       a high phase of about 449 ps on every cycle, with no switch at all, against the
       454.5 ps that the pulse target asks.
     - medium
     - The switch test runs RTL and the gate netlist without delays, with sources of exactly
       50% duty, and asks that every output pulse be a whole phase of a source. The cells'
       duty distortion is judged by the pulse-width slack in timing.
     - tests/switch, and the pulse-width slack in every mode at sign-off
     - tests/switch. Pulse-width slack planned, not run
   * - 9
     - func_hi at SS. ICG, OR2 and an AO22 test mux cost 101 to 162 ps before the tree, sinks
       in the north corners lay about 350 um away at 0.49 to 0.67 ps/um, and two fanout
       levels added 50 to 80 ps, for 339 to 499 ps of insertion against 350.
     - high
     - A budget of 70 ps to the root, 250 ps of tree and 30 ps of margin. The test leg is
       folded into the switch (three ICGs into one OR3), clock cells are SLVT, the trunk runs
       on M6 and M7, north macros are S or FS, SRAM clock pins hang on the register tree,
       and every core sink lies within about 300 um of the clock pins.
     - scripts/clock_tree_report.tcl per mode, and scripts/check_floorplan.tcl
     - scripts/check_floorplan.tcl passes. Tree stage (r05): 338.4 ps in func_hi and
       341.6 ps in func_lo. Routed (r07): 394.3 and 399.1 ps. Tree stage (r08): 384.2 ps.
       Routed (r08): 450.1 and 449.9 ps. Routed (r09): 364.0 and 363.9 ps, open
   * - 10
     - In func_hi the clk_disp leg's synchronizer near the pins (20 to 40 ps of latency) and
       the core registers (320 to 340 ps) were both on clk_disp. Skew read about 300 ps
       against 80, and a status path needed about 180 ps of hold delay at FF.
     - medium
     - A generated clock clk_core at the switch output, created once the tree is built,
       with the switch flops left on the source clocks. Skew is measured per tree, and the
       signals between switch and core pass synchronizers with a written bound.
     - scripts/clock_tree_report.tcl per tree and mode, and the crossings check at sign-off
     - Tree stage (r05): core skew 62.5 ps, clk_fab 54.3 ps, clk_apb 22.4 ps. Routed (r08):
       core 132.0 ps, clk_fab 34.2 ps, clk_apb 19.7 ps. Routed (r09): core 57.5 ps, clk_fab
       32.4 ps, clk_apb 20.2 ps. Crossings (r09): pass. Closed

Later cases
===========

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - no.
     - failing case
     - severity
     - fix
     - cover
     - status
   * - 11
     - The core reported vertical blank to the APB side as a synchronized level. A request
       written just before px_frame_start saw a stale blank and moved the select after the
       frame had opened, so the core clock stopped during line 0.
     - high
     - A four-phase request and acknowledge. The core acknowledges only while no frame is
       open and opens none until it has dropped the acknowledge, and the select follows
       MODE.REQ only while it is acknowledged.
     - test=modes, the frame start of a prefetched frame swept from about 3 core cycles before
       the MODE.REQ write to 17 after it, in both modes. Every pair is checked, and
       px_clk_src and px_clk_settled must hold from a frame's first pair to its last.
       tests/switch for the legs.
     - test=modes, tests/switch
   * - 12
     - After a switch to func_lo the mixer still ran on clk_disp and could not see the change.
       Its strobes and px_ready then came from the other source, unsynchronized.
     - high
     - New ports px_clk_src, px_clk_settled and px_mixer_src. A frame opens only when the
       sources match, and otherwise the strobes are ignored and px_valid is 0.
     - test=modes, the mixer follows every switch a few cycles late, and once a whole
       frame of strobes comes on the old source. test=lo and test=modes, the mixer leaves
       in mid-frame. No pair may come out and no strobe may count.
     - test=modes, test=lo
   * - 13
     - In func_hi an APB reset alone cleared MODE.REQ to 0, and the select followed it to
       clk_lp at the next blank, a switch that software had not asked for.
     - medium
     - The select is reset only at power-on, and MODE.REQ resets to the current select.
     - test=resets, APB reset alone in mid-frame in func_hi. The frame ends whole on
       clk_disp and MODE reads func_hi during and after it.
     - test=resets
   * - 14
     - The plan did not say when a frame's fetch starts. Started at px_frame_start, line 0
       at ROT 90 would wait for a whole strip of up to 270 tiles to be fetched and decoded,
       thousands of cycles against the limit of 8.
     - high
     - The next frame is prefetched in blank and px_frame_start only releases the output.
       After a dropped frame the prefetch starts once the walker is idle.
     - Line 0 of each frame started once its prefetch is in goes out 2 cycles after its
       strobe, in ten runs. That includes frames after a commit (test=workload), after a
       frame end and a resynchronization (test=resync), and after resets (test=resets).
     - test=workload, test=resync, test=resets
   * - 15
     - A core reset alone cleared the core's copy of the configuration. Every later frame was
       then a 0 x 0 window and disabled until software committed again, while the registers
       still read the old values.
     - medium
     - The active configuration is held in core flops that only power-on resets.
     - test=resets, half of another set staged without COMMIT, a core reset in mid-frame,
       then frames of the committed set without a new COMMIT
     - test=resets
   * - 16
     - Software committed, then wrote WIN_POS for the next change before the core reached a
       frame boundary. The core copied the live registers and fetched the old window size at
       the new position.
     - medium
     - COMMIT captures a snapshot, and later writes go to the staged set only. A COMMIT
       while one is pending is ignored and raises COMMIT_IGNORED.
     - test=regs and test=orient, staged writes and a second COMMIT while one is pending.
       The next frame has the snapshot, and COMMIT_IGNORED is raised.
     - test=regs, test=orient

Clock structure and grid review
===============================

The clock tree structure of the specification's Clock tree budgets section, the M8 pitch of
the power grid and the corrected size were checked against the requirements before run r08
was routed, by working the stage delays from the kit's Liberty and wire figures. The
findings below are ranked by severity.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - no.
     - failing case
     - severity
     - fix
     - cover
     - status
   * - 17
     - A single hub at the sink-weighted centre drove twelve unrepeated branches (about
       190 fF). Hub and branch took 80 to 120 ps against the 45 ps budgeted, and the south
       regions' clock went up to the hub and back down.
     - high
     - No central hub. Each group of neighbouring regions gets a branch buffer beside the
       root and a sub-hub at the group's centre, with repeaters every 100 um, and the
       branches' different lengths are made up by delay buffers.
     - scripts/clock_tree_report.tcl at the tree stage, global route and sign-off
     - Tree stage (r08): core 384.2 ps against 350. Routed (r08): 450.1 ps, because the
       branch to the east channel's sub-hub was routed around the luma banks. Routed (r09),
       with branch paths round the macros: 364.0 ps, open (findings 25 and 28)
   * - 18
     - Lining up the middles of the regions' windows raises the insertion by up to half the
       widest window, and SRAM clock pins joined after balancing would shift the windows.
     - high
     - The SRAM clock pins join the tree before balancing and count in the windows. The
       latest region gets no delay, and the skew limit applies to every sink.
     - scripts/clock_tree_report.tcl, every sink of each tree
     - Tree stage (r08): core skew 51.7 ps, widest region 46 ps. Routed (r08): 132.0 ps
       (the delay buffers were set on the placement estimate). Routed (r09), balanced again
       at global route: 57.5 ps. Closed
   * - 19
     - Delay buffers are cell delay, and branch wires are wire delay. At FF the cells speed
       up more than the wires, so balanced regions drift apart (about 9 ps a buffer at FF
       against 14 ps at SS).
     - medium
     - Skew and hold are judged at FF as well as SS. Fewer delay buffers where the
       branches can be matched by length.
     - sign-off clocks (port skew at every corner) and slack at FF
     - r08: hold misses by 4.0 ps at FF on one SRAM input behind the delayed regions.
       r09 (18 delay buffers fewer): functional hold at FF +5.6 ps; the one FF miss left
       (-3.6 ps) is a scan input in scan_shift
   * - 20
     - A small region for which the tree builder inserts no buffer would have the hub drive
       its flops over a long wire once the tap is taken out.
     - medium
     - A tap is taken out only when it drives exactly one buffer. Otherwise it stays.
     - flow log FLW-0765 per tap
     - r08: every tap drove one buffer
   * - 21
     - In scan_shift the core tree (about 330 ps) and the clk_apb tree (about 240 ps) both
       carry clk_test, so chain hops between trees need hold delay.
     - medium
     - Chains are stitched by location within one tree each (scan section). Hold in
       scan_shift is judged at FF.
     - sign-off slack scan_shift at FF, scripts/scan_shift_sim.py
     - r08 ECO database: scan_shift hold met at SS and TT, one FF miss shared with the
       functional modes (-4.0 ps)
   * - 22
     - clk_fab had no stage budget of its own, and its far corner lies about 380 um from
       the pins.
     - medium
     - clk_fab uses the same structure (eight regions, two groups) and the same 350 ps
       limit, measured by the same script.
     - scripts/clock_tree_report.tcl
     - Tree stage (r08): clk_fab 333.3 ps, skew 31.4 ps. Routed (r08): 341.4 ps, 34.2 ps
   * - 23
     - M8 at 10.8 um puts via stacks from the rails through M3 to M7 twice as often, which
       takes signal tracks and may break via rules.
     - medium
     - The stacks stand on the existing M5 and M6 strap crossings only. Global-route overflow
       per layer and sign-off drc judge it.
     - global route overflow, sign-off drc and routing
     - r08: global route 0 overflow; sign-off routing passes, IR drop passes
   * - 24
     - OR3x2 falls about 16 ps slower than it rises at SS, so every clk_disp low phase at the
       switch output is about 438 ps against the 454.5 ps of the requirements, with or
       without a switch.
     - medium
     - None yet. The switch test on the routed netlist measures every phase with the routed
       delays, and its failure is listed.
     - tests/switch/run.sh --routed
     - r07: 438.4 ps at SS and 446.7 ps at FF. r08: 437.6 and 446.8 ps, open

Branch paths and balance after global routing
=============================================

Before run r09 the two changes to the clock section (branch paths that avoid the macros, and a
second balance with global-route parasitics) were checked against the requirements alone, by
working the stage delays from the kit's Liberty tables and wire figures: about 58 ps from the
pin to the OR3 output, 28 ps for the root buffer and 46 ps for each 100 um stage of repeated M5
wire at SS. The figures in the status column are measured.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - no.
     - failing case
     - severity
     - fix
     - cover
     - status
   * - 25
     - Regions in the north corners lie about 330 um (Manhattan) from the clock pins. Their
       path through the switch, the root, a 270 um branch with its repeaters and a region tree
       adds up to about 377 ps at SS before any balance, and the balance then lines every other
       region up with them.
     - high
     - Estimate and route the tree's top on the thicker layers (M5 to M7), or shorten the
       region trees of the far regions. The budget table gives the stage figures of the latest
       region.
     - scripts/clock_tree_report.tcl; stage figures of the latest sink in the run record
     - r09, global route: latest core sink 376.4 ps (branch 140.3 ps); routed 364.0 ps.
       r10 (M6 and M7, global route): 373.3 ps. Open
   * - 26
     - clk_fab's north-west regions (the walker's AXI side) lie about 320 um from the pins:
       about 357 ps at SS with a 100 ps region tree.
     - high
     - As finding 25. clk_fab has the same 350 ps limit and is measured by the same script.
     - scripts/clock_tree_report.tcl
     - r09: clk_fab 325.4 to 350.9 ps at global route, 334.2 ps routed. Closed for r09
   * - 27
     - A sub-hub whose group spans two luma channels has no L or Z path to the root that avoids
       the banks. The fallback L crosses the banks, and its repeater lands inside a bank's
       margin.
     - medium
     - The path search tries a Z at every macro edge, which includes the U over the top of a
       macro row. The log gives each branch's path and length (FLW-0771), and the fallback is
       taken only when no shape is free.
     - flow log FLW-0771; routed length of each branch net against its path
     - r09: every core branch and feed found a free path. One clk_fab sub-hub lands on a
       north register file before legalization, so its branch takes the fallback L (278 um),
       as in r08
   * - 28
     - The balance after global routing only lines the regions up with the slowest one. If the
       router puts a far branch on M2 or M3, that region moves later, and every other region
       gains delay buffers with it.
     - medium
     - The target is the lowest latest arrival that every region reaches by losing its own
       delay buffers (window middles until r10), so a late region pulls the others up only
       by what it cannot shed. Insertion
       is read after the balance in the global-route log (FLW-0770), before detailed routing.
     - flow log FLW-0768 and FLW-0770; scripts/clock_tree_report.tcl routed
     - r09: 0 added, 18 removed for the core; core windows 318.4 to 380.5 ps after the balance
       (329.4 to 411.1 before)
   * - 29
     - SRAM clock pins joined after the last balance would shift the regions' windows
       (25 fF each, about 17 ps on a BUFx16f leaf parent with two pins).
     - medium
     - The SRAM clock pins join before both balances and count in the windows. The section
       now says so in that order.
     - scripts/clock_tree_report.tcl counts them as sinks
     - Closed by the order in the flow (post-tree hook, then both balances)
   * - 30
     - Delay buffers are cell delay and branches wire delay, so at FF the balanced regions drift
       apart, and hold from near regions into far ones loses up to 25 ps.
     - medium
     - As finding 19: skew and hold are judged at FF as well as SS.
     - sign-off clocks and slack at FF
     - r09: functional hold at FF +5.6 ps; core arrivals at FF 179.9 to 255.3 ps (earliest
       early to latest late, with OCV), 57.5 ps of skew at SS
   * - 31
     - A sub-hub at its group's sink-weighted centre can lie beyond a region that the branch
       passes on its way, so that region's clock runs out to the hub and comes back.
     - high
     - Open. A hub at the corner of the group nearest the root (r12, global route only) cut
       region 10 by 27 ps but added a buffer stage and three long feeds in the south-west
       (+39 ps). Each group's hub is to be chosen by timing its candidates; a simple cost on
       buffer stages and length did not rank them as global routing did.
     - scripts/clock_tree_report.tcl routed; flow log FLW-0768 after global route
     - r11: 76 ps of sub-hub and feed on the latest core sink (362.9 ps); r12: global-route
       target 373.9 ps against 361.1 ps

Sub-hub choice by timing
========================

The sub-hub choice of the clock section (finding 31) was checked against the requirements and
the changed section alone, by reading the tree hooks and the logs of r11 and r12, before its
trial run. Findings 32 to 39 came from that reading; the status column gives what was changed
and what a run has shown. The choice is a trial (runs r14 and r15) that the release flow leaves
off.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - no.
     - failing case
     - severity
     - fix
     - cover
     - status
   * - 32
     - A candidate moved off the macros can still lie on one. Where two banks abut, the single
       pass of the tree hook's free-point search pushes a point out of one bank into the
       other's halo, and a row flush with the core's edge takes it back. r12's corner hub for
       the south-west group landed inside a luma bank, and its branch then took the fallback
       path over the banks.
     - high
     - Each candidate goes to the nearest point that lies inside the core and clear of every
       macro by 4.5 um, more than the branch paths' margin, so that a free path exists.
     - FLW-0776 positions against the macro boxes; FLW-0771 path lengths
     - Changed before the trial
   * - 33
     - A margin of 2 ps between candidates lies far below the placement estimate's error,
       which r11's regions show at -4 to +30 ps against global routing.
     - medium
     - A candidate must beat the present place by more than 5 ps, and only groups that set
       the tree's latest sink are moved (finding 36). The balance after global routing
       measures the result with the router's parasitics.
     - FLW-0777 against FLW-0768 after global routing
     - Changed before the trial
   * - 34
     - The present place was timed on its legalized top, the others on rebuilt, unlegalized
       tops, and the chosen top was not timed again once legalized.
     - low
     - Every candidate is rebuilt and timed alike, and every hub is timed again after
       legalization (FLW-0776, "legalized").
     - FLW-0776
     - Changed before the trial
   * - 35
     - The latest-sink query returned nothing for a hub with no timed sink, and that
       candidate then won.
     - low
     - A sink without an arrival, or a hub without sinks, stops the stage (FLW-0779).
     - the stage's log
     - Changed before the trial
   * - 36
     - Moving every group's hub earlier gains nothing where the group is under the tree's
       latest sink, and only adds delay buffers, whose cell delay shrinks faster than wire
       delay at FF (skew and hold at FF).
     - medium
     - Groups are timed from the latest down, and a group whose present top is under the
       target that the chosen hubs set keeps its hub.
     - FLW-0763 delay buffers; sign-off skew and hold at FF
     - Changed before the trial
   * - 37
     - The choice estimates clock wires on M6 while the tree-stage balance keeps M5.
     - low
     - The clock section names the layer of each step.
     - the clock section
     - Changed
   * - 38
     - Run time: every candidate costs a full placement estimate and a clock-arrival update
       (about one minute), which tripled the tree stage when all groups were timed.
     - low
     - Only groups above the target are timed.
     - the stage's elapsed time
     - Open until the trial
   * - 39
     - The choice jumps: a slightly different placement can pick another hub for a group and
       move the insertion by 20 to 35 ps. At a fixed thread count the flow repeats.
     - low
     - None beyond the fixed thread count; each run's choice is in its log.
     - FLW-0777 in each run
     - Open

Release 1.2 macro enable ECO
============================

The ECO of the specification's Scan section, which holds every macro enable inactive while
scan_en is high, was checked against the requirements by reading its RTL patch, the ECO
scripts, the constraints and its sign-off configuration, and by working cases through them.
Its routed database has not been built, so no figure below is measured on it, and every cover
that needs it is planned, not run. The findings are ranked by severity.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - no.
     - failing case
     - severity
     - fix
     - cover
     - status
   * - 40
     - flow/eco_enables.tcl routes the change by an incremental global route and a full
       detailed_route call. flow/eco.tcl records that this method lost the wires of touched
       nets on r07 and r08 (27 and 19 open nets) and re-routed every net of this database,
       and the retry of make eco-route has never run. The 1 um rule also routes again every
       net of any cell beside a new gate. That takes in the clock pin nets of neighbouring
       flops and can take in the banks' address and data nets, where r16's worst hold is
       +0.743 ps at FF. The session sets none of the flow's routing layers, so a clock net
       routed again is no longer held to M6 and M7. r16's setup (+0.126 ps) and core tree
       (362.9 ps, 71.3 ps of skew) rest on the wires that this step can move.
     - high
     - flow/eco_enables.tcl now routes as flow/eco_route.tcl does. It sources the platform's
       global-route settings and flow/pre_global_route.tcl, so signals stay on M2 to M7 and
       clock nets on M6 and M7, and reads the release's global routes back before the
       incremental route. Wires are destroyed only on nets whose pins changed and on the
       nets of cells within 1 um of a new cell, never on a clock net: a clock net whose pins
       changed, or a clock pin that the router names in DRT-1231, stops the script. Detailed
       routing is retried on DRT-1231 up to three times, and an unrouted net stops the
       script. The ECO's configuration bounds nets_rerouted at 400.
     - nets_rerouted in sign-off frozen, scripts/clock_tree_report.tcl and sign-off timing on
       the ECO database
     - Changed. On a copy of run r22's global-routed database, with detailed routing left
       out, the script chose 78 nets with changed pins and 159 beside the 43 new cells, and
       kept 8 clock nets. On copies of the placed database a moved clock pin, a moved
       release cell and the missing global routes each stopped it (FLW-0816, FLW-0815,
       FLW-0823). The clock-pin stop in the retry has not been seen, and detailed routing
       has not run.
   * - 41
     - The hold repair runs with 0 ps margin before the new and neighbouring nets are routed,
       on r16's extraction, which holds no parasitics for the new nets. Nothing is timed or
       repaired after the route. At FF the new path from an enable flop through one gate to a
       bank no longer has the delay that the old path carried for the macro's 50 ps hold, and
       r16 leaves 0.743 ps of hold margin. The cells_added goal of 60 leaves 35 cells for the
       hold of the 20 nets at the macro pins, where the sign-off command's ASAP7 notes give about five buffers
       to a fakeram input. The repair is also not limited to the new nets.
     - medium
     - Hold is repaired after the edit with global-route parasitics and the flow's 10 ps
       margin, with every net but the new ones set dont_touch, so its buffers (eco_hold_*)
       go only on the new nets. After routing the database is written, extracted with the
       kit's RCX rules, and each mode is timed at both corners in a session of its own
       (flow/eco_timing.tcl). A setup or hold miss in any mode prints the worst paths and
       stops the script before the final report. The cells_added goal stays at the
       specification's 60.
     - sign-off slack at FF in every mode on the ECO database, and the sweep's log
     - Changed. On run r22's global-routed database the enable pins read -47.1 ps of hold
       after the edit, and the repair put 18 buffers on new nets and none on release nets
       (the release endpoint at -0.38 ps was left as it was). The per-mode session stopped
       on that database, whose hold misses by 0.43 ps with global-route parasitics. On the
       placed copy the steps after routing ran with a placement SPEF in place of the
       extraction, and the miss in every mode stopped the script before the final report
       (FLW-0822). Nothing has been extracted or timed after a detailed route.
   * - 42
     - No record gives the setup slack at the 26 enable pins, and r16 meets setup in func_hi
       at SS by only 0.126 ps. The ECO puts a gate in front of each pin, moves the long wire
       from the old driver onto the enable flop's own output unless the flop already sits
       beside the macro, and adds a load to the output nets of the 23 cone registers, whose
       other paths are routed again. The script repairs no setup, and its report after the
       route reads no parasitics for the new wires.
     - medium
     - The same per-mode sessions time the released database with its SPEF before the edit
       and the ECO database after routing. Each logs the setup and hold slack at the 26
       enable pins and through the 23 cone registers (FLW-0832) and the mode's worst slack
       (FLW-0833), so one log holds both sets. A miss after routing stops the script. Setup
       is not repaired.
     - sign-off timing per mode at SS on the ECO database, against the slacks read on r16
     - Changed. r16's records give no slack on the enable paths: its worst setup (+0.126 ps,
       func_hi at SS) and hold (+0.743 ps at FF) lie on other paths. On run r22's
       global-routed database, with global-route parasitics, the enable pins read 361.8 to
       729.1 ps of setup and 11.3 to 78.6 ps of hold in func_hi before the edit. The ECO run
       has not been made.
   * - 43
     - The ECO's sign-off configuration holds scan_en at 0 for equivalence, as scan insertion
       needs. With scan_en at 0 the patched RTL equals the frozen RTL, so equiv and rtl would
       pass as well on the release database unchanged, or with a gate missing or fed by the
       wrong net on its scan_en side. Neither check can show that the enables are held in
       shift.
     - medium
     - The ECO's configuration holds the scan flops' SE pins at 0 (SDFH*/SE) in place of the
       scan_en port. scan_en then stays free at the new gates, and equiv and rtl compare
       every macro input with scan_en at 1 as well. Shift itself, the chains and the macro
       contents, rests on the scan shift simulation (finding 48), which make signoff-eco
       runs on the ECO database. The specification's Verification plan says so.
     - scripts/scan_shift_sim.py on the ECO database
     - Changed. equiv with this setting passed on the edited copies of run r22's placed and
       global-routed databases (2,987 macro inputs and 16,357 registers proved) and failed
       on the unedited placed database, where 26 of the 2,987 macro inputs differ. rtl has
       not run.
   * - 44
     - make signoff builds only the eco variant, and scripts/signoff.sh runs the release's
       sign-off configuration and the project's own checks on it. Nothing that make signoff
       calls builds the ECO database, runs its sign-off configuration or runs the scan shift
       simulation on it, although the requirements have make signoff rebuild every level
       with its ECOs. The scan shift simulation runs on the release database, where it now
       fails by design.
     - medium
     - make signoff-eco (eco/eco.mk) builds the ECO database, runs
       signoff/munia_pfe_eco.toml, the scan shift simulation and the clock-tree report on
       it, and fails when any of them fails. make signoff runs it after the release's checks
       and views, which are unchanged, and adds its status to theirs. The hand-off views
       still build from the release database.
     - make signoff from a clean clone
     - Changed, not run
   * - 45
     - As drafted, [frozen] passes on whatever the ECO does. It keeps ports, clock_tree, pins,
       pin_order and outline, and the ECO changes none of them. The moved enable pins are
       macro pins, which pins (the port shapes) does not cover. Removed cells count only in
       the cells_removed figure, which has no goal, and a hold buffer put on a release net
       elsewhere changes nothing that is kept. The run therefore cannot show that only the 26
       enables changed.
     - medium
     - [frozen] keeps ports, netlist, logic, clock_tree, placement, pins, pin_order and
       outline, and the layers V7 to M9. The 13 macros, the added cells (eco_enable_*,
       eco_hold_*) and the 25 swept gates of synthesis and placement are the only
       exceptions, with the reason. Goals hold cells_moved and cells_resized at 0,
       cells_added at 60, cells_removed at 37 and nets_rerouted at 400.
     - sign-off frozen on the ECO database
     - Changed. signoff validate passes. On the edited placed copy, frozen passes against
       its start, and with one release inverter rewired it fails netlist and logic. On run
       r22's global-routed database it fails netlist and placement on the 12 hold buffers
       that the sweep removed from the old enable paths, whose names are that build's own,
       and the goals read 43 added and 37 removed. Not run on the ECO database.
   * - 46
     - No mode times scan_en to the 26 enable pins. Each sign-off mode holds scan_en constant,
       and the flow constraints cut every path from it with a reason written for the SE pins.
       The same constraints note that scan_en reached its 16,000 SE pins about 1.5 ns beyond
       a 909 ps bound, so it arrives about 2.4 ns after the port. If the tester raises
       scan_en less than that before the first shift edge after capture, a bank takes the
       captured ce and we and writes a word outside capture, and a late fall drops the
       capture access. The interface specification calls scan_en static and gives no such
       time.
     - medium
     - The interface specification's Scan test section gives scan_en a window: it changes
       from 0.0 ns to 3.0 ns after a rising edge of clk_test, as every scan input, counted
       like the ports' budgets. Since e6311b3 the flow's constraints budget scan_en so
       against clk_test for hold repair, and scripts/scan_enable_timing.tcl times it on the
       final database (constraints/scan_enable.sdc), a step of scripts/signoff.sh. Before
       that, the ECO timed scan_en in a session of its own (flow/eco_timing.tcl, mode
       scan_enable): scan shift's constraints with scan_en's case removed and a window from
       1.0 ns as its input delay (eco/scan_enable.sdc), so that setup and hold are checked
       to every SE pin and every macro enable, and the transitions there too.
       flow/eco_cones.tcl gives a gate only a leaf net with fewer than 64 loads, the flow's
       fanout limit, since no repair follows.
     - the scan_enable session of flow/eco_enables.tcl, on the released and the ECO database
     - Changed. The session ran alone on release 1.1's database (r25's ECO database). With
       the window opening at 0 ns, as the other scan inputs' budget, it failed: hold -61.7 ps
       at the SE pin of u_luma_rotation.u_line_reader.column_data[11], 37.5 ps from scan_en's
       port, whose clock comes 82 ps after the mean arrival. With 1.0 to 3.0 ns it passed:
       scan_en's worst setup +3,789.9 ps (an SE pin), worst hold +938.3 ps, 0 pins over their
       transition limit; the enable pins of the release do not take scan_en. The 64-load guard
       has not been seen to stop the script. Not run on the ECO database, which has not been
       built. On r27's ECO database, the current RTL's layout, scripts/scan_enable_timing.tcl
       meets the window from 0.0 ns: setup +4,133.5 ps, hold +49.2 ps, 0 pins over their
       transition limit; with scan_en's minimum input delay at -200 ps it fails hold on
       r27's routed database by 152.8 ps
   * - 47
     - flow/eco_cones.tcl says that scan_en is taken from the nearest leaf of its buffer tree,
       to keep a load off the port. Its search also offers the port's own net and every net
       inside the tree, so a gate near a tree buffer or near the port buffer joins a trunk
       net or the port net ahead of the port buffer, and no log line says which net it took.
     - low
     - Only leaf nets of the scan_en tree, whose loads are all SE pins or new gates, are
       offered, never the port's net or a trunk net. A tree without a leaf stops the script,
       and each gate's net, load count and distance to the nearest load are logged
       (FLW-0802).
     - the ECO run's log
     - Changed. On the placed copy 120 of the 342 tree nets were leaves, and the 20 gates
       that take scan_en joined 8 of them, with 42 to 60 loads and the nearest load 0.1 to
       26.4 um away. Run r22's floorplan database, whose scan_en has no loads yet, stops it
       (FLW-0800).
   * - 48
     - The scan shift simulation cannot pass with the gating broken in shift, because an X or
       Z on an enable pin counts as a failure and every pin is sampled in every cycle. It
       holds scan_en at 1 for the whole run, though, so no capture cycle and no scan_en edge
       is simulated, and the Scan section's statement that a pattern leaves each macro as it
       was apart from the capture writes is not tested.
     - low
     - scripts/scan_shift_sim.py adds four patterns after the chain test, each one capture
       cycle (scan_en low for one clk_test edge) and a shift of the longest chain. Every
       enable pin is sampled before every shift edge, the first after each capture included,
       and each macro model's memory is compared before and after every shift phase, which
       must leave it unchanged. Words written in capture are only noted.
     - scripts/scan_shift_sim.py on the ECO database
     - Changed. On run r22's placed database 91 checks fail: every enable pin changes 885 to
       3,285 times in 6,568 shift cycles, and every memory changes over every shift phase
       (39 to 213 words). With the ECO's gates put in, 118 pass and none fails, and the four
       captures wrote one word nine times. Not run on the ECO database.
   * - 49
     - The edit's only trial (25 gates in, 26 pins moved, 25 gates swept, no cell moved, and
       the scan shift simulation) ran on run r22's placed database, which has no row in the
       runs table and no record. A placed database has no tree, no hold buffers and no
       routing, so the trial says nothing of the sweep or the legalization on the routed
       release.
     - low
     - Add r22 to the runs table with a record. Run the edit alone (flow/eco_cones.tcl and the
       legalization, without routing) on a copy of r16's database, and record the swept
       cells, the hold cells and the cells beside each new gate.
     - that trial's record
     - r22 has a row in the runs table and a record; the edit's trials on copies of its
       placed and global-route databases have a record of their own. The edit then ran on
       release 1.1's routed database (make eco-enables, run r26): 25 gates and 25 nets added,
       26 macro pins moved, 37 gates swept (the 25 of synthesis and placement and 12 hold
       buffers of the old enable paths, now listed in the ECO configuration's [frozen]
       exceptions), 17 hold buffers on the new nets, 228 release cells within 1 um of a new
       one, 232 nets to route again and 8 clock nets kept (runs/r26_enable_eco.rst). It was
       not run on r16's database
