Runs
====

Every run that decided something has a record beside this table. Timing is at SS
(0.63 V, 100 C) in func_hi unless the record says otherwise, with placement
parasitics before the tree and no repair after placement.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - `r01 <r01_synthesis_lanes.rst>`_
     - 85d1c1e
     - synthesis, LUMA_LANES 4 and 8
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 11,287 (4 lanes), 11,460 (8 lanes)
   * - `r02 <r02_first_placement.rst>`_
     - f873fcd
     - detailed placement
     - -148.9
     - -50.92
     - not read
     - n/a
     - n/a
     - not read
   * - `r02 <r02_first_placement.rst>`_
     - 85d1c1e
     - detailed placement
     - -39.6
     - -0.172
     - +10.5
     - n/a
     - n/a
     - 38,757 design area (57%)
   * - `r03 <r03_datapath_timing.rst>`_
     - 4bf175a, pass 3
     - detailed placement
     - +13.5
     - 0
     - not read
     - n/a
     - n/a
     - 36,934 chip area at synthesis, macros included
   * - `r04 <r04_placement_8_threads.rst>`_
     - 0b7bab6
     - detailed placement
     - -34.4
     - -0.216
     - +10.4
     - n/a
     - n/a
     - 38,683 design area (57%)
   * - `r05 <r05_tree_and_global_route.rst>`_
     - 85d1c1e placement, hooks of 78bbe31
     - global route (detailed route stopped)
     - -35.6 at global route
     - -0.883
     - +11.2 (FF, func_hi)
     - 0
     - not reached
     - 40,114 design area (59%)
   * - `r06 <r06_tree_current_rtl.rst>`_
     - 0b7bab6 placement, hooks of 78bbe31
     - tree, stopped in hold repair
     - +0.25 after setup repair
     - 0
     - -6.0 (stalled)
     - n/a
     - n/a
     - +1.3% in hold buffers when stopped
   * - `r07 <r07_first_routed.rst>`_
     - c514cd4 flow on RTL 4bf175a, ECO of 10b695a before its SPEF change
     - detailed route, GDS, ECO, full sign-off run
     - +10.3 (signoff, SS, func_hi)
     - 0
     - -6.5 (signoff, FF, one endpoint)
     - 0
     - 0 router violations
     - see the record
   * - `r08 <r08_tree_top.rst>`_
     - 234ca48 flow on RTL 12341d6, ECO of 01cf2db
     - detailed route, GDS, ECO, sign-off by parts
     - +3.7 (signoff, SS, func_hi, ECO database)
     - 0
     - -4.0 (signoff, FF, one endpoint)
     - 0
     - 0 router violations
     - 65,079 um2 with fill and macros
   * - `r09 <r09_branch_paths.rst>`_
     - r08's placement, tree and global-route hooks of 77936b6, ECO of 01cf2db
     - detailed route, GDS, ECO, sign-off run stopped out of memory, routing and clocks alone
     - +3.2 (signoff, SS, func_hi, ECO database)
     - 0
     - -3.6 (signoff, FF, scan_shift, one endpoint); functional +5.6
     - 0
     - 0 router violations
     - 39,560 design area (58%) at detailed route
   * - `r10 <r09_branch_paths.rst>`_
     - r09's tree database, clock nets on M6 and M7 (2306d5a)
     - global route only
     - +1.39 at global route
     - 0
     - +9.77 at global route
     - 0
     - not reached
     - not read
   * - `r11 <r11_latest_sinks.rst>`_
     - clean clone of 48fc3f5, global route again with a6a58e8
     - detailed route, GDS, ECO, sign-off groups in two parts
     - +0.1 (signoff, SS, func_hi, ECO database)
     - 0
     - +0.7 (signoff, FF, every mode)
     - 0 (76 before a6a58e8)
     - 0 router violations
     - 39,711 design area (58%) at detailed route
   * - `r12 <r11_latest_sinks.rst>`_
     - r11's placement, hooks of a6a58e8, sub-hubs at the group corner nearest the root (not
       committed)
     - global route, stopped in the repair after the balance
     - -60.9 after the tree stage
     - -0.94 after the tree stage
     - -103.9 after the tree stage
     - 0
     - not reached
     - not read
   * - `r13 <r16_release.rst>`_
     - clean clone of 1f0240a, ECO of b03c455
     - detailed route, GDS, ECO; stopped by the machine in its sign-off run
     - -4.24 at global route, as r11
     - -0.017 at global route
     - +0.81 at global route
     - 0
     - 0 router violations
     - as r11
   * - `r14 <r14_hub_choice.rst>`_
     - r11's placement, every sub-hub chosen by timing (not committed)
     - global route, stopped in the repair after the balance
     - -72.0 after the tree stage
     - not read
     - -99.7 after the tree stage
     - 0
     - not reached
     - not read
   * - `r15 <r14_hub_choice.rst>`_
     - r11's placement, latest groups chosen by timing, floors estimated (not committed)
     - global route
     - -7.38 at global route
     - not read
     - +4.88 at global route
     - 0
     - not reached
     - not read
   * - `r16 <r16_release.rst>`_
     - clean clone of d876f81 (``make signoff``, release build)
     - detailed route, GDS, ECO, sign-off run: SIGNOFF PASS; release run: SIGNOFF PASS
     - +0.126 (signoff, SS, func_hi, ECO database)
     - 0
     - +0.743 (signoff, FF, every mode)
     - 0
     - 0 router violations
     - 39,711 design area (58%) at detailed route
   * - `r17 <r14_hub_choice.rst>`_
     - r16's placement, 7ed044b with CLOCK_HUB_CHOICE=1
     - global route, stopped after the balance
     - -70.6 after the tree stage
     - -1.24 after the tree stage
     - -50.0 after the tree stage
     - 0
     - not reached
     - not read
   * - `r18 <r14_hub_choice.rst>`_
     - r17's tree database, 123c7cd with CLOCK_HUB_CHOICE=1
     - global route, stopped in the hub choice (memory guard)
     - -70.6 after the tree stage
     - -1.24 after the tree stage
     - -50.0 after the tree stage
     - not read
     - not reached
     - not read
   * - `r19 <r14_hub_choice.rst>`_
     - r17's tree database, 123c7cd with CLOCK_HUB_CHOICE=1
     - global route: stopped in its extra iterations beside the release run, then run alone to
       the balance (core sinks 288.7 to 345.8 ps); repairs stopped unfinished
     - -70.6 after the tree stage
     - -1.24 after the tree stage
     - -50.0 after the tree stage
     - not read
     - not reached
     - not read
   * - `r20 <r14_hub_choice.rst>`_
     - r17's tree database, 123c7cd with CLOCK_HUB_CHOICE=1
     - global route, detailed route, ECO; core insertion 341.1 ps routed (passes)
     - -20.47 routed, -408.19 after the ECO (paths not read)
     - -0.048 routed, -1.192 after the ECO
     - +1.38 routed
     - 0
     - 0 router violations
     - not read
   * - `r21 <r14_hub_choice.rst>`_
     - clean clone of dc1e463 with CLOCK_HUB_CHOICE=1
     - global route as r20; detailed route stopped after its second pass (3,210 violations)
     - -14.28 at global route
     - -0.031 at global route
     - -0.38 at global route
     - 0
     - not reached
     - not read
   * - `r22 <r14_hub_choice.rst>`_
     - clean clone of 157e6f5 (ECO script of 21f2b44) with CLOCK_HUB_CHOICE=1
     - ECO; core insertion 341.1 ps routed (passes, as r20); sign-off timing groups: slack passes, one transition miss (349.4 ps at SS)
     - -20.47 routed, +2.02 after the ECO
     - -0.048 routed, 0 after the ECO
     - +1.38 routed and after the ECO
     - 0
     - 0 router violations
     - not read
   * - `r23 <r23_stage_inputs.rst>`_
     - 157e6f5 with scripts/input_dates.py, 4 threads
     - floorplan, resumed from a second clone, and redone after a one-line change
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - not read
   * - `r24 <r24_routed_repair.rst>`_
     - r22's routed database, flow/eco_route.tcl of c49b307, 4 threads
     - routed repair (8 buffers, 224 nets routed again) and ECO; core insertion 339.8 ps; sign-off timing groups: slack passes, the transition miss stays (357.0 ps at SS)
     - +2.98 after the ECO
     - 0 after the ECO
     - +1.38 after the ECO
     - 0
     - 0 router violations
     - not read
   * - `r25 <r25_release_build.rst>`_
     - clean clone of c49b307, moved to 416b576 after detailed routing, 8 threads
     - ECO, release 1.1: SIGNOFF PASS in the sign-off run and the release run; core insertion 339.8 ps, clock-tree report 11 of 11; calibrated models read 1.0 ps under flat timing at every port
     - -20.47 routed, +3.05 after the ECO
     - -0.048 routed, 0 after the ECO
     - +1.38 routed and after the ECO
     - 0
     - 0 router violations
     - not read
   * - `r26 <r26_enable_eco.rst>`_
     - f8cba4a on release 1.1's build folder, 8 threads
     - release 1.2 macro enable ECO: edit (25 gates, 37 swept, 17 hold buffers), 232 nets routed again, func_hi timed; stopped before the other modes, the final report and GDS
     - +3.04 after routing (func_hi)
     - 0
     - +1.38 (func_hi)
     - 0
     - 0 router violations
     - not read

   * - `r27 <r27_repairs_layout.rst>`_
     - e6311b3, clean clone, 8 threads; routed repair and sign-off on b906184
     - first layout of the repaired RTL; routed repair from kept guides (b906184) and ECO: SIGNOFF PASS (27 groups), core insertion 349.0 ps, clock-tree report 11 of 11, own checks 8 of 9 (routed switch test fails)
     - +6.28 at placement, -53.63 at global route, -4.22 routed, +5.06 after the routed repair
     - -0.056 at global route, -0.013 routed, 0 after the routed repair
     - -7.53 at global route, -14.65 routed, +4.87 after the routed repair
     - 0
     - 0 routed; 460 in the first routed repair, 0 in the second
     - 37,028 chip area at synthesis, macros included

   * - `r28 <r28_eco_crossings.rst>`_
     - f3293a4 (release 1.1), clean clone, 4 threads, to the tree only
     - release 1.2 configuration's crossing check on release 1.1's netlist: 19 of 19 once the Gray-pointer entry names the three shared bits
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read

   * - `r29 <r29_apb_repair_layout.rst>`_
     - 0090f86, clean clone, 8 threads; sign-off at bd88a81
     - layout of the power-on read repair: routed repair and ECO (12 swaps for setup); SIGNOFF PASS (28 groups), core insertion 345.1 ps, clock-tree report 11 of 11, own checks 8 of 9 (routed switch test fails)
     - -28.70 at global route, -24.56 routed, -22.27 after the routed repair, +3.92 after the ECO
     - -0.162 at global route, -0.200 routed, 0 after the ECO
     - -2.42 at global route, -11.42 routed, +3.41 after the routed repair
     - 0
     - 0 routed, 0 in the routed repair
     - 37,064 chip area at synthesis, macros included

Analyses without a flow run: `the clock switch's duty distortion <switch_duty.rst>`_ (r09's
routed database and candidate cell chains, and four fix attempts built into r16's netlist and
parasitics and run through the switch bench), `power in func_lo and scan_shift <r16_mode_power.rst>`_ (r16's ECO database, activity from a
netlist simulation per mode, OpenSTA at TT), `timing models calibrated on flat timing
<model_calibration.rst>`_ (a small netlist in OpenSTA), and `release 1.2's macro enable ECO
<r22_enable_eco_trial.rst>`_ (copies of r22's placed and global-route databases, no detailed
routing).
