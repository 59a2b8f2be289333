r06: tree stage on the timing-fixed RTL, stopped in hold repair
===============================================================

We ran `make cts` on r04's placement (commit 0b7bab6) with the tree hooks of 78bbe31 and 8
threads. The tree was built as in r05 (41 cells of the switch and test muxes placed at
(145.01, 2.7) um, 17 macro clock pins held out and rejoined after the tree). Setup repair
after the tree, with the constraints read again with clk_core and both corners loaded, ended
at +0.25 ps::

    final |  1 |  14 |  9 |  0 |  1 | +0.0% | 0.250 | -3519.7 | 0.0 | 0 | u_luma_rotation.u_line_reader.queue_word[1][95]/D

Hold repair then started from 8,283 endpoints and -38.7 ns of TNS::

        0 |  0 |    0 | 0 | +0.0% | -57.683 | -38654.809 | u_walker.beat_data[44]/D
     3000 | 21 | 3414 | 0 | +0.9% |  -5.998 |    -10.675 | u_luma_rotation.u_line_reader.queue_word[1][59]/SI
     4570 | 22 | 4830 | 0 | +1.3% |  -5.998 |    -10.675 | u_luma_rotation.u_line_reader.queue_word[1][59]/SI

From about 3,000 iterations on it added buffers without moving WNS or TNS, held on one
scan-in pin, so we stopped the run. The cause is not yet read: the endpoint is a shift path
inside one chain, which the flow's constraint set times with scan_en free, and the buffers
after iteration 3,000 went elsewhere. The next run should bound the hold repair's buffer
count, look at that path's clock arrivals at both flops, and read the tree and its insertion
with scripts/clock_tree_report.tcl. No figure of this run replaces r05's.
