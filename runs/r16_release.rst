r16: release build from a clean checkout
=========================================

We ran ``make signoff`` with ``SIGNOFF_ARGS=--record`` from a clean clone of d876f81 with an
empty build folder, at 8 threads. Against r11 the commit adds only the ECO's transition repair
(b03c455: the driver of any net with a load pin over 320 ps at SS is swapped to a faster
threshold voltage) and the pending list. Every stage before the ECO repeated r11's figures.

r13 was the same build, started from 1f0240a and pulled to b03c455 before its ECO. It routed
with no violation, but its ``make signoff`` passed ``--release --record`` together, which the
signoff command refuses ("write it in a run of your own"), and the machine stopped during the
separate record run. Its logs were lost with the machine. r16 repeats it with the record in the
make run and the release run after it.

.. image:: r16_final.png
   :width: 600

Cells by unit on the ECO database (fill and taps left out), macros grey.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 21 min
     - 86,572 cells (13 macros) at synthesis; placement HPWL 591,037 um, equal to r08 and r11
   * - tree and repair
     - 15 min
     - setup -63.05 ps, TNS -1.20 ns, hold -50.0 ps, as r11
   * - global route, repair, balance and repair
     - 61 min
     - 994,942 um, 0 overflow; balance: core target 361.1 ps, 1 delay buffer added and 18
       removed, clk_fab 332.0 ps, 5 added; setup -4.24 ps (TNS -16.7 ps), hold +0.81 ps, as
       r11
   * - detailed route
     - 125 min, 39.1 GB
     - violations 31,161 after the first pass, then 3,067, 1,731, 26, 2, 2, 0; 824,782 um,
       as r11; 39,711 um2 of cells (58%)
   * - final report, GDS, ECO, final report
     - 23 min
     - ECO: 1 swap for transition (the scan flop ``u_walker.beat_data[51]``, whose net had 2
       pins over 320 ps), 14 for setup, 30 for hold; 11 hold endpoints have no cell to swap

The tree and global-route stages ran beside the CI check of 7ed044b and the r17 trial
(4 threads), which slowed them against r11 (11 and 51 minutes). Detailed routing took 125
minutes against r11's 76 and passed through other violation counts on its way (r11: 18,890
after the first pass), yet ended on r11's wire length.

Clock tree
----------

scripts/clock_tree_report.tcl on the ECO database, SS, extracted, gave r11's figures to the
tenth of a picosecond::

    FAIL func_hi core insertion (max)              362.9 ps (limit 350)
    FAIL func_lo core insertion (max)              362.3 ps (limit 350)
    PASS core insertion difference between modes     0.5 ps (limit 40)
    PASS func_hi clk_fab insertion (max)           337.5 ps (limit 350)
    PASS func_hi core skew                          71.3 ps (limit 80)
    PASS func_hi fab skew                           45.3 ps (limit 80)
    PASS func_hi apb skew                           20.0 ps (limit 80)

The cause is r11's (runs/r11_latest_sinks.rst): the north-west branch runs past region 10 to
its sub-hub and the feed comes back. The sub-hub trials that followed (r12, r14, r15, r17) did
not reach a routed database, so the release keeps r11's tree.

Hand-off views
--------------

``make views`` from the ECO database, in a second clone beside the sign-off run (the make
run builds them again at its end), took 20 minutes at ``-j 4`` and ended with
"0 failures". The plain SDC read alone against the project's constraints, in ps::

    mode       corner      setup  project     hold  project
    func_hi    SS            0.1      0.1     15.5     15.5
    func_hi    FF          219.6    226.5      0.3      0.7
    func_lo    SS          164.5    164.5     15.5     15.5
    func_lo    FF          404.2    403.5      0.3      0.7
    scan_shift SS          206.7    206.7     15.5     15.5

The insertion-delay file equals the clock-tree report in every mode and tree. The Liberty
models against flat timing of the same ports (model minus flat, ps, func_hi)::

    mode       corner  side                   ports  setup min     max  hold min     max
    func_hi    SS      north, AXI               300        4.7    33.8       9.4   147.9
    func_hi    SS      east, pixel stream        69        4.5    32.7      17.9   114.3
    func_hi    SS      west, APB                 82        4.4    48.1      12.8   486.6
    func_hi    FF      north, AXI               300        2.2    19.8      -0.2    86.7
    func_hi    FF      east, pixel stream        69        2.1    22.1      10.0    57.3
    func_hi    FF      west, APB                 82        2.1    28.2       6.7   269.1

The models are optimistic (derates set aside, one delay per arc), as doc/integration.rst
explains, so the boundary is signed off flat.

The project's checks
--------------------

Run in the same second clone on the ECO database, before the make run's own copies:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (scripts/scan_shift_sim.py)
     - pass, 16 chains
   * - four-state reset (scripts/reset_xcheck.py)
     - pass
   * - switch test on the final netlist with SDF (tests/switch/run.sh --routed)
     - fail as in r11: no error and no glitch in 65 switches at SS and FF, but the shortest
       low phase is 437.7 ps at SS and 446.75 ps at FF against 454.5 ps (1,343 and 1,339
       pulses under it); the mode bench on the final netlist passes (60 frames, 60 switches,
       3,840 pixel pairs, no mismatch)
   * - clock tree (scripts/clock_tree_report.tcl)
     - fail on core insertion, as above
   * - cell mix (scripts/cell_mix.py)
     - pass: SLVT 6.5% of 90,723 standard cells (limit 35%), starting utilization 54.02%,
       outline 289.98 x 242.46 um (1.196:1)

Sign-off
--------

``signoff run signoff/munia_pfe.toml -j 4 --record`` from ``make signoff`` (scripts/signoff.sh),
started at the end of the ECO, ran 2 hours 32 minutes and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 126 s
    PASS  lvs          7 of 7 items passed, 972 s
    PASS  grid         7 of 7 items passed, 1055 s
    PASS  equiv        6 of 6 items passed, 1727 s
    PASS  crossings    19 of 19 items passed, 1771 s
    PASS  coverage     3 of 3 items passed, 3161 s
    PASS  bench        18 of 18 items passed, 3229 s
    PASS  power        7 of 7 items passed, 3229 s
    PASS  macros       11 of 11 items passed, 3424 s
    PASS  electrical   19 of 19 items passed, 3882 s
    PASS  parasitics   3 of 3 items passed, 3886 s
    PASS  corners      14 of 14 items passed, 3896 s
    PASS  slack        66 of 66 items passed, 3897 s
    PASS  ir           2 of 2 items passed, 4106 s
    PASS  gatesim      22 of 22 items passed, 5650 s
    PASS  constrained  26 of 26 items passed, 6333 s
    PASS  clocks       27 of 27 items passed, 6333 s
    PASS  sdc          33 of 33 items passed, 6334 s
    PASS  routing      6 of 6 items passed, 7884 s
    PASS  rtl          6 of 6 items passed, 7982 s
    PASS  mutants      2 of 2 items passed, 9045 s
    PASS  drc          3 of 3 items passed, 9103 s
            note: the deck ran on 145 of the die's 725 windows; --seed draws others
            note: 104323 markers lie in 19 rules that stock blocks break too, and are not judged
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS munia_pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Size, placement, structure and exceptions passed as well; antenna, frozen and rebuilt are
N/A. Its figures include 141.98 mW for the func_hi workload at TT (101.5 mW of it in the
macros, whose views are typical only), 86,559 synthesized and 90,723 placed standard cells,
and 99.6% line and 99.3% branch coverage; 29 of 30 mutants (19 of 20 in control) are killed,
and the two survivors are those of r09. The slack
check's worst paths (sta.tsv of each mode and corner)::

    func_hi SS setup +0.126 ps  u_chroma_decoder.beat_read_pointer[1] -> extract_bits[2]
    func_hi SS setup +0.525 ps  u_upsampler.pair_index[1] -> queue_entry[1][28]
    func_hi FF hold  +0.743 ps  u_luma_rotation.bank_write_word[214] -> g_bank[1] SRAM wd_in[214]
    func_lo SS setup +164.5 ps, scan_shift SS setup +206.7 ps, hold +0.743 ps at FF in every mode

The worst pulse-width slack is 366.7 ps in func_hi and 411.9 ps in func_lo at SS, at register
clock pins. Static IR drop is 1.55% on VSS and 1.29% on VDD.

.. list-table::
   :header-rows: 1

   * - check
     - r11, two partial runs
     - r16
   * - setup, worst
     - +0.1 ps (func_hi SS)
     - +0.126 ps (func_hi SS, same path)
   * - hold, worst
     - +0.7 ps (FF)
     - +0.743 ps (FF, same endpoint)
   * - slew over 320 ps, SS / TT / FF
     - 2 / 0 / 0 pins (331.6 ps)
     - 0 / 0 / 0 (electrical passes)
   * - routed wire
     - 824,782 um
     - 824,782 um


What failed or was not checked: the core insertion limit and the routed switch test fail, as
listed in signoff/pending, so the design is not signed off although the sign-off command
passes. The drc check judged 145 of the die's 725 windows. The release run (``--release``)
passed on its fourth start (below).

Release run
-----------

``signoff run signoff/munia_pfe.toml --release`` ran on r16's build in the same clone, with an
output folder of its own, after the record run. The fourth start gave the verdict::

    PASS  routing      6 of 6 items passed, 6081 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS munia_pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group that the record run passed passed again, and record compared its 18 figures with
runs/signoff.csv (setup +0.126 ps, hold +0.743 ps, 141.98 mW, 824,782 um among them). The
inputs that it hashed include the ECO database, its GDS and the synthesized netlist of r16.
The starts:

.. list-table::
   :header-rows: 1

   * - start
     - setting
     - end
   * - 1
     - ``-j 4``, beside trial r19
     - stopped by the kernel's out-of-memory killer after about 27 minutes, with the sign-off process
       at 19.4 GB and one of its Yosys sessions at 18 GB; lock, size, design, placement,
       structure, equiv, lvs, crossings and grid had passed
   * - 2
     - ``-j 4``, alone on the machine
     - stopped by the out-of-memory killer after about 2 h 55 min, with the sign-off process at 37.6 GB
       while the routing group ran; 26 groups had passed (every group of the record run but
       routing), and goals, levels, faults and the verdict were not reached
   * - 3
     - ``-j 8``, alone but for one CI run, with a 40 GB swap file added to the machine
     - stopped by hand after 62 minutes with 12 groups passed (the last, crossings, at 3,569 s),
       because its verdict could not come before this record had to be committed; the
       machine went to trial r19
   * - 4
     - ``-j 8``, with the 40 GB swap file. Beside it ran the simulations of the power measurement
       per mode (one thread) and, for 23 minutes during its ir and routing groups, the
       detailed routing of trial r20, which a memory guard stopped when less than 10 GB of
       memory and swap were left
     - **SIGNOFF PASS** after 6,081 s; the sign-off process peaked at 36.4 GB, and memory and
       swap in use together at 77.9 GB (with r20's router at 20 GB)

The second start showed that the release run needs more than the machine's 47 GB at its peak:
the record run's process stayed near 30 GB, and the release run's grew to 37.6 GB before its
routing group. Two Yosys sessions of the rtl group took 14 to 18 GB each beside it. The run
was paced by its single-threaded steps: at ``-j 8`` its groups ended no earlier than at
``-j 4`` (power at 3,450 s against 3,474 s). The fourth start ended in 1 h 41 min, where the second had
not ended after 2 h 55 min. We have not looked into the cause of that difference.

The make run's own checks, after its sign-off run, gave the second clone's results::

    PASS signoff
    PASS scan_shift
    PASS reset_xcheck
    PASS assumptions
    PASS switch
    FAIL switch_routed
    FAIL clock_tree
    PASS cell_mix
    6 passed, 2 failed

Its views step was still running when this record was written; the view figures above are
the second clone's, from the same database.
