r26: release 1.2's macro enable ECO on release 1.1's routed database
=====================================================================

r26 is ``make NUM_CORES=8 eco-enables`` in release 1.1's clone (moved to f8cba4a, which adds
the scan_en session of design review finding 46) on release 1.1's build folder
(/var/cache/munia-pfe/rel11), started at 14:32 after the release run had ended, alone but for
a CI replica. By content make found every stage of release 1.1 up to date, and the patched
synthesis (flow variant eco_rtl, made earlier in the same session, 3 min 21 s at 2 threads)
as well, so it went straight to flow/eco_enables.tcl.

Timing of the released database
-------------------------------

flow/eco_timing.tcl, one session a mode, on release 1.1's routed database and its SPEF
(flow/logs/asap7/munia_pfe/eco_enables/6_0_eco_enables.log)::

    [INFO FLW-0833] ECO timing func_hi: worst setup 3.05 ps, worst hold 1.38 ps
    [INFO FLW-0833] ECO timing func_lo: worst setup 127.06 ps, worst hold 1.38 ps
    [INFO FLW-0833] ECO timing scan_shift: worst setup 188.79 ps, worst hold 1.38 ps
    [INFO FLW-0833] ECO timing scan_enable: worst setup 188.79 ps, worst hold 1.38 ps
    [INFO FLW-0837] ECO timing scan_enable: scan_en worst setup 3789.93 ps at u_chroma_decoder.beat_word[0][50]$_DFFE_PP_/SE
    [INFO FLW-0837] ECO timing scan_enable: scan_en worst hold 938.32 ps at u_luma_rotation.u_line_reader.column_data[11]$_DFF_P_/SE
    [INFO FLW-0835] ECO timing scan_enable: 0 pins over their transition limit

These equal the sign-off command's figures on the same database (r25: +3.05 ps, +127.1 ps,
+188.8 ps, hold +1.38 ps). Before this run, the scan_enable session was run alone on the same
database with scan_en's window opening at 0 ns, as the other scan inputs' budget: it failed
hold by 61.7 ps at the SE pin of u_luma_rotation.u_line_reader.column_data[11], 37.5 ps from
scan_en's port, whose clock arrives 82 ps after the mean (FLW-0834). The interface
specification's Scan test window (1.0 to 3.0 ns) follows from that.

The edit
--------

::

    [INFO FLW-0801] ECO cones: 120 leaf nets of 346 in the scan_en tree
    [INFO FLW-0802] ECO cones: eco_enable_0/B on net14894, 56 loads, nearest load 4.4 um away
    ...  (20 gates take scan_en, on 8 leaf nets of 42 to 60 loads, nearest load 0.1 to 26.4 um)
    [INFO FLW-0790] ECO cones: 25 gates and 25 nets added, 26 macro pins moved, 37 gates swept
    [INFO FLW-0814] macro enable ECO: 17 hold buffers on the new nets
    [INFO FLW-0811] macro enable ECO: 42 new cells, 228 cells beside them; 77 nets with changed pins and 155 nets beside them to route again, 8 clock nets kept

The 37 swept gates are the 25 that the ECO configuration's [frozen] table already listed
(synthesis and placement names) and 12 hold buffers of the old enable paths (hold16703,
hold16752, hold16769, hold16803, hold16874, hold16878, hold16927, hold17005, hold17068,
hold17096, hold17157, hold17764), named by release 1.1's hold repair; they are now listed in
the table too. No leaf net reached the 64-load limit.

Detailed routing of the 232 nets
--------------------------------

Detailed routing of the 232 nets: 45 min 24 s at 8 threads (peak 40.5 GB), beside a CI
replica; violations 724, 38, 25, 3, 3 and 0; routed wire 833,474 um (release 1.1: 833,127 um).
``FLW-0821 macro enable ECO: 232 nets routed again``. The database was written and extracted.

Timing after routing, first mode only::

    [INFO FLW-0833] ECO timing func_hi: worst setup 3.04 ps, worst hold 1.38 ps

At the 26 enable pins in func_hi: setup +337.6 ps or more, hold +9.2 ps or more. The worst
setup moved from +3.05 to +3.04 ps, on the luma bank path of release 1.1 (not read further).

Stopped
-------

The run was stopped at 15:52, while func_lo was being timed, because the session had to land;
func_lo, scan_shift and scan_enable after routing, the final report and the GDS were not made.
The routed database (eco_enables/6_1_eco_routed.odb and its SPEF) stays in the build folder,
but make will make the stage again from its start. Not run: ``make signoff-eco`` (the ECO's
sign-off configuration, the scan shift simulation and the clock-tree report on the ECO
database), power in scan_shift before and after, the views from the ECO database.
