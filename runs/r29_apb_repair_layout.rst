r29: layout of the power-on read repair
=======================================

r29 is the first layout of the RTL of 0090f86, in which the power-on reset clears the registered
APB read answer only while apb_psel is 0. Nothing else among the flow's inputs changed since r27
(RTL, constraints and flow scripts of b906184 otherwise). It ran from a clean clone of 0090f86
with an empty build folder (/var/cache/munia-pfe/r29) at 8 threads: ``make NUM_CORES=8 eco``,
which is the flow's stages to the routed database, the routed repair and the ECO.

.. image:: r29_grt.png

The picture is r29's global-route database (cells coloured by unit, fill and taps left out,
macros grey). Each unit sits where it sat in r27's picture, with small shifts at the edges.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
     - peak memory
     - beside it
   * - synthesis (1_2_yosys)
     - 2 min 56 s
     - 0.7 GB
     - a bench build (4 threads)
   * - floorplan, 4 steps
     - 1 min 35 s
     - 1.3 GB
     - the same
   * - placement (global placement 10 min 28 s)
     - 15 min 53 s
     - 2.3 GB
     - bench builds and runs (4 threads)
   * - tree (4_1_cts)
     - 24 min 25 s
     - 2.9 GB
     - the same
   * - global route (5_1_grt)
     - 53 min 3 s
     - 4.1 GB
     - the same, then the function groups of sign-off (4 jobs)
   * - detailed route (5_2_route)
     - 62 min 1 s
     - 38.7 GB
     - the function groups, then a CI replica
   * - final report (6_report)
     - 5 min 50 s
     - 4.8 GB
     - nothing

The stages took longer than r27's (tree 13 min, global route 38 min) with other work beside
them on the 15 cores.

Synthesis gives 87,456 cells (r27: 87,379) and 37,063.9 um2 of chip area with the macros
(r27: 37,028).

Tree and global route
---------------------

The tree stage inserted 2,342 hold buffers and 405 buffers for slew, and left setup at -95.4 ps
and hold at -29.4 ps on the placement estimate (r27: -123.3 and -65.2 ps). The hub choice after
global routing moved the core's sub-hub 3 to (58.2, 188.2) um (floor 341.9 ps) and clk_fab's
sub-hub 0 stayed at (87.0, 136.3) um (floor 318.1 ps)::

    [INFO FLW-0781] core_clock_subhub_3 after global route: hub at (58.2, 188.2) um, floor 341.9 ps; target 341.9 ps
    [INFO FLW-0781] fab_clock_subhub_0 after global route: hub at (87.0, 136.3) um, floor 318.1 ps; target 318.1 ps

Global routing had no overflow on any layer (978,351 um; M2 31.1%, M3 25.6%, M4 21.1%, M6
22.8% used). Setup repair reached +1.78 ps and hold repair +10.0 ps (76 hold buffers). The
stage's final report, after the slew repair (668 buffers in 373 nets), reads::

    tns max -161.84
    worst slack max -28.70
    worst slack min -2.42

Detailed route
--------------

Violations after each pass: 32,086, 3,366, 1,979, 28, 5, 4, 4 and 0. Routed wire 810,908 um
and 1,000,842 vias (r27: 824,979 um and 1,007,127 vias).

Routed database
---------------

The routed repair's session (flow/eco_route.tcl) times the routed database first, with the
flow's constraints and the extracted parasitics::

    tns max -199.97
    worst slack max -24.56
    worst slack min -11.42

OpenSTA on the same database at SS alone lists 17 endpoints that miss setup, all in func_hi:
u_chroma_decoder.extract_bits[13] at -24.56 ps, then the luma line reader's queue_word bits
(-21.35 ps and less). The worst path runs from u_chroma_decoder.beat_read_pointer[0] through
three placement buffers (the pointer fans out to the beat select) and an INVx1 in SLVT that
drives 15.6 fF at a slew of 172 ps. A trial of the ECO's setup rounds (flow/eco.tcl's swap
procedures, SS only, in a session of its own on a copy of the database) reached +12.00 ps in
two rounds with 19 cells swapped to a faster threshold voltage, so the stage's own ECO was
expected to close it.

Routed repair
-------------

flow/eco_route.tcl (flow variant reroute) on that database put one buffer halfway along a long
wire (wire15436/A read 401.6 ps of transition), three for slew and 48 hold buffers, then routed
every net again from its kept guides::

    [INFO FLW-0788] routed repair: eco_route_wire_0 (BUFx6f_ASAP7_75t_L) at (79.5, 13.1), halfway along (66.2, 57.4) (66.2, 13.1) (137.1, 13.1), drives 1 loads of net19938
    [INFO RSZ-0038] Inserted 3 buffers in 5 nets.
    [INFO RSZ-0032] Inserted 48 hold buffers.
    [INFO FLW-0782] routed repair: 52 cells new or changed, 103 nets with new pins, 92787 nets to route again from their guides

Violations after each pass: 31,989, 3,241, 2,016, 37, 4, 4 and 0; 810,659 um and 1,000,980
vias. The stage took 60 min at 41.6 GB, and its final report 6 min.

ECO
---

flow/eco.tcl (flow variant eco) times the repaired database with its own extraction and swaps
threshold voltages only. Setup had not moved much (-22.27 ps, the same endpoints), and the hold
buffers had taken hold from -11.42 to +3.41 ps. Three setup rounds made 12 swaps on 11 cells
(wire15390 went from RVT to LVT, then to SLVT), most of them buffers on the failing paths::

    tns max -123.15
    worst slack max -22.27
    worst slack min 3.41
    [INFO FLW-0752] ECO setup round: setup -22.27 -> -4.89 ps, hold 3.41 -> 3.41 ps
    [INFO FLW-0752] ECO setup round: setup -4.89 -> -0.18 ps, hold 3.41 -> 3.41 ps
    [INFO FLW-0752] ECO setup round: setup -0.18 -> 3.92 ps, hold 3.41 -> 3.41 ps
    [INFO FLW-0747] ECO: 0 swaps for transition, 12 for setup, 0 for hold
    tns max 0.00
    worst slack max 3.92
    worst slack min 3.41

``make NUM_CORES=8 eco`` ended with rc 0 after 4 h 2 min.

.. image:: r29_final.png

The picture is the ECO database (cells coloured by unit, fill and taps left out, macros grey).

Sign-off
--------

The main checkout at bd88a81 (the flow's inputs of 0090f86, the bench of bd88a81) was pointed
at the clone's build folder after the ECO. ``signoff run signoff/munia_pfe.toml -j 6 --record``
ran there from 20:38 and took 78 min; the own checks of scripts/signoff.sh ran beside it, as a
copy of that script without its first step::

    PASS  slack        66 of 66 items passed
    PASS  crossings    20 of 20 items passed
    PASS  drc          3 of 3 items passed   (145 of 725 windows; 104,119 markers in 18 stock rules, not judged)
    PASS  mutants      2 of 2 items passed   (29 of 30, 19 of 20 control; the two known survivors)
    figures: ... synth_cells=87443 ... wire_length_um=8.1066e+05 power_mw=142.52 period_ns=0.909
             setup_slack_ns=0.003918 hold_slack_ns=0.003414 ...
    SIGNOFF PASS munia_pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report: setup +3.92 ps (func_hi SS,
u_luma_rotation.u_line_reader.stage_column[0][5] to queue_word[1][111]), func_lo +171.8 ps,
scan_shift +172.3 ps at SS; hold +3.41 ps at FF in every mode (u_return_buffer.read_address[2]
into return-buffer bank 2, an SRAM pin, estimate); worst transition 280.1 ps at SS against
320; IR drop 1.55% VSS and 1.29% VDD; 90,816 placed cells, 58.4% utilisation; power 142.5 mW
at TT (macros 101.8 mW of it, estimate); coverage 99.55% lines and 99.33% branches.
runs/signoff.csv holds the recorded figures.

The project's own checks, 7 passed and 1 failed::

    PASS scan_shift      118 passed, 0 failed
    PASS scan_enable     setup +4255.31 ps, hold +61.89 ps, 0 pins over their transition limit
    PASS reset_xcheck    181 passed, 0 failed
    PASS assumptions     11 passed, 0 failed
    PASS switch          RTL and gate netlist, 65 switches
    FAIL switch_routed   low phase 438.2 ps at SS, 446.9 ps at FF, against 454.5 ps (0 errors, 65 switches)
    PASS clock_tree      11 passed: core 345.1 ps (func_hi), 342.3 ps (func_lo), clk_fab 311.8 ps, skew 67.3 / 35.6 / 16.3 ps
    PASS cell_mix        SLVT 9.3%, starting utilization 54.18%

The routed switch test fails as on every layout before (listed in signoff/pending); its
netlist bench of the modes passes (60 frames). The SLVT share rose from r27's 5.1% to 9.3%
with the flow's own repairs; the ECO's swaps moved 10 cells into SLVT. The hand-off views (``make views``),
the release run and drc on further draws were not run on r29.
