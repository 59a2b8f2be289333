r28: the release 1.2 configuration's crossing check on release 1.1's netlist
=============================================================================

The crossing check of signoff/munia_pfe_eco.toml (release 1.2, the macro-enable ECO) needs a
database of release 1.1's netlist. The ECO's own routed database (release 1.1's routed database
with the ECO's gates) is not built on this machine, since that takes release 1.1's whole flow to
detailed routing. r28 builds release 1.1's netlist as far as the clock tree instead and runs
the check there. Which binary pointer bits synthesis shares with the top Gray bits is fixed at
synthesis; the ECO adds gates only on the 13 macros' enable pins, and placement, the tree and
routing merge no registers.

Build
-----

A clean clone of f3293a4 (release 1.1's flow and RTL) with an empty build folder, ``make
NUM_CORES=4 cts`` (release 1.1 was built at 8 threads; synthesis does not depend on the count),
started at 08:49 beside r27's routed repair, tree database written at 09:15. ``make eco-rtl``
applied the ECO's patches. The check ran from a copy of the configuration of this commit whose
[files] name base/4_cts.odb and base/1_2_yosys.v of that build, ``signoff run
<copy> --only crossings -j 2``, each run with its own --out.

Crossings
---------

First run, with the entry as 9f59593 left it (bit 6 of both return-buffer write pointers)::

    FAIL  crossings    18 of 19 items passed, 103 s
      fail synchroniser/u_luma_desc_fifo.write_gray: u_return_buffer.write_pointer[0][6]: matches no crossing that an earlier entry has not taken

The check's crossing table (crossings/crossings.tsv) lists the binary bits that reach a
synchronizer's first stage in this netlist::

    u_chroma_desc_fifo.read_pointer[4]   clk_core  u_chroma_desc_fifo.u_sync_read_pointer.stage1[4]   clk_fab
    u_luma_desc_fifo.read_pointer[4]     clk_core  u_luma_desc_fifo.u_sync_read_pointer.stage1[4]     clk_fab
    u_return_buffer.write_pointer[1][6]  clk_fab   u_return_buffer.u_sync_write_pointer.stage1[13]    clk_core

So release 1.1's synthesis shares the top bit of the chroma plane's return-buffer write
pointer and of both read pointers of the descriptor queues, but not the luma plane's bit 6
(write_gray[0] keeps all seven bits). The entry now names exactly those three bits, and the
second run passes::

    PASS  crossings    19 of 19 items passed, 112 s

This run used release 1.1's tree database, not the ECO's routed database. The ECO's gates, hold
buffers and routing are not in it.
