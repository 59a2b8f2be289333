r16: power in func_lo and scan_shift
====================================

Sign-off measures power in func_hi alone (142.0 mW at TT on the workload, 101.5 mW of it in the
macros). We measured func_lo and scan_shift on r16's ECO database, built from d876f81, and ran
func_hi the same way to calibrate the method against sign-off. Every figure below is at TT from
the kit's Liberty, and the macro figures rest on the typical-only fakeram and fakeregfile views, so
they are estimates.

Method
------

``scripts/mode_power.py`` simulates the routed netlist (``6_final.v``, 90,723 cells and 13 macros)
in Verilator without delays. The cells are modelled from the kit's TT Liberty by
``scripts/liberty_cells.py``, and the macros by ``tb/models``. The simulation dumps a VCD over one
window, and ``scripts/mode_power.tcl`` reads it with ``read_vcd`` into OpenSTA on ``6_final.odb``
with the TT SPEF and the mode's own constraints, then runs ``report_power``. We took the activity
from the netlist rather than mapping RTL register activity onto it, because the clock tree, the
repair buffers and the scan muxes exist only in the netlist, and the clock tree alone takes a fifth
of the power.

Each window covers steady operation only:

- In func_hi it is the workload's ROT 90 frame, from its first accepted pair to its last (2,304
  pairs, 3,773.8 to 5,867.3 ns, 2.09 us).
- The bench has no func_lo workload. Its workload run switches to func_hi only when the case's
  flag asks for it, so the script runs it on a copy of the cases with that flag cleared, and the
  same frame runs on clk_lp (2,304 pairs, 3,566.7 to 7,753.5 ns, 4.19 us, again 2.0 pixels per core
  cycle).
- The bench's own ``+test=lo`` run gives a second func_lo window, its first frame. It holds the
  basic case of 16 lines of 16 pairs (256 pairs, 2,286.8 to 2,750.4 ns, 0.46 us).
- For scan_shift, a bench of its own (``scripts/mode_power_scan.sv``) holds test_mode and scan_en
  high and the resets released, drives random bits into all 16 chains at 100 MHz and runs the
  functional clocks, as the scan_shift constraints define them. The flops start from random
  values, which stands for chains already holding a random fill. The window is 400 shift cycles
  (160 to 4,160 ns) after 16 cycles of settling, and scan_out carried 49.8% ones.

A functional run ends with its window, and the bench had counted no error up to then. The script
fails when fewer than 95% of the cells' signal pins take their activity from the simulation, the
share that sign-off's power check asks for. Below it, OpenSTA's default activity would set a
visible part of the figure. It also fails when the activity file is missing. Every run reached
98.26%::

    ANNOTATED 327151 of 332933 pins (98.26%)
    NOT FROM THE SIMULATION 20 on SDC clock nets, 5744 on macro read data nets, 18 other

The 20 pins lie on the source clock nets ahead of the muxes and take the SDC clock's own rate
(28 in scan_shift). The installed OpenSTA does not carry annotated activity from a macro output,
whose arc is clocked, so the 2,560 read data nets of the SRAMs and register files, with their
loads, add no power. The 18 other pins belong to nine repeaters that continue three of those nets. One run
with copies of the macro Liberty whose read arcs were made combinational, kept in the working
folder and not in the flow, annotated 99.99% of the pins and added 0.28 mW in func_hi, 0.14 mW in
func_lo and 0.20 mW in scan_shift.

Results
-------

Power at TT in mW. The clock tree is OpenSTA's clock group, the cells whose outputs all carry a
clock (tree buffers, clock gates and the switch's OR). Registers are the other sequential cells,
and macros are the 9 SRAMs and 4 register files.

.. list-table::
   :header-rows: 1

   * - mode, window
     - total
     - internal
     - switching
     - leakage
     - macros
     - clock tree
     - registers
     - other logic
   * - func_hi, workload frame
     - 91.33
     - 78.93
     - 10.56
     - 1.84
     - 48.77
     - 19.95
     - 19.45
     - 3.15
   * - func_lo, workload frame on clk_lp
     - 55.26
     - 47.24
     - 6.18
     - 1.84
     - 29.53
     - 12.19
     - 11.93
     - 1.61
   * - func_lo, frame of the lo run
     - 54.84
     - 47.41
     - 5.58
     - 1.85
     - 29.51
     - 12.19
     - 12.34
     - 0.81
   * - scan_shift, 400 shift cycles
     - 15.31
     - 9.99
     - 3.50
     - 1.82
     - 6.26
     - 2.08
     - 3.74
     - 3.22

func_lo takes 60% of func_hi. The core tree, the SRAMs and the core registers scale with the core
clock, while clk_fab keeps 800 MHz, so its tree and the register files' write clocks draw as much
as in func_hi. The SRAMs' power is almost all clock pin energy (1.345 pJ per edge in the kit's view), which
Liberty charges whether or not the bank is read or written: 3.09 mW per SRAM in func_hi and 1.61
mW in func_lo, against 5.24 mW and 3.76 mW per register file. The two func_lo windows agree within
0.8%, although the lo run's frame is only 256 pairs long.

scan_shift takes 15.3 mW at 100 MHz, or 153 pJ per shift cycle against 83 pJ per core cycle in
func_hi, because every scan flop toggles in about half of the shift cycles and the logic behind the
flops follows. ce_in and we_in of the SRAMs come from scan flops, so the banks are read and written
at random during shift: each SRAM's ce_in changed 186 to 231 times in the 400 cycles.

The func_lo report (``func_lo/power.rpt``)::

    Group                    Internal    Switching      Leakage        Total
                                Power        Power        Power        Power (Watts)
    ------------------------------------------------------------------------
    Sequential           1.177632e-02 1.133349e-04 4.188949e-05 1.193154e-02  21.6%
    Combinational        5.255083e-04 1.023032e-03 6.310469e-05 1.611645e-03   2.9%
    Clock                7.088898e-03 5.043551e-03 5.726417e-05 1.218971e-02  22.1%
    Macro                2.785135e-02 0.000000e+00 1.675700e-03 2.952705e-02  53.4%

Calibration on func_hi
----------------------

The same script on the whole workload run (``--runs func_hi_whole_run``, 0 to 10,801.3 ns with
BENCH PASS on the netlist), the window that sign-off takes, gives 88.80 mW. Sign-off's 142.0 mW
is 88.98 mW of Liberty power (the sum of its ``instances.tsv``) and 53.0 mW that its ``[power]
macro_mw`` table adds, 5.0 mW per SRAM and 2.0 mW per register file, the requirements' estimates
at 1.1 GHz.

.. list-table::
   :header-rows: 1

   * - func_hi, mW at TT
     - sign-off, whole run
     - ours, whole run
     - ours, ROT 90 frame
   * - macros, Liberty
     - 48.46
     - 48.38
     - 48.77
   * - macros, added by macro_mw
     - 53.00
     - not added
     - not added
   * - clock tree
     - 19.79
     - 19.79
     - 19.95
   * - registers
     - 19.05
     - 18.96
     - 19.45
   * - other logic
     - 1.67
     - 1.67
     - 3.15
   * - total
     - 141.98
     - 88.80
     - 91.33

On the same window our Liberty figure lies 0.18 mW (0.2%) under sign-off's. The macros' read data
nets account for about that much (0.28 mW on the frame), and sign-off's power run reads macro
Liberty copies with combinational read arcs, so it counts them. The frame reads 2.5 mW more than
the whole run, because the whole run also holds the start-up, the register writes and the gap
between its two frames, where the datapath is mostly idle (other logic 1.67 against 3.15 mW).

Sign-off's total counts the macros twice. The kit's views already charge 48.5 mW for the macros'
clock pins at 1.1 GHz, and the macro_mw table adds 53 mW, which the specification's Power grid
section gives as the macros' whole power. Those 53 mW are fixed at 1.1 GHz, so they can't be
carried to func_lo or scan_shift, and the figures of this record leave them out.

Failure on a bad input
----------------------

An empty activity file stops the script with exit status 1::

    $ scripts/mode_power.py $RESULTS /var/cache/munia-pfe/power/bad --spef $SPEF \
          --runs func_lo --vcd func_lo=/var/cache/munia-pfe/power/bad/empty.vcd
    [WARNING STA-1450] VCD max time is zero.
    ANNOTATED 0 of 332933 pins (0.00%)
    Error: 0.00% of the pins have activity from the simulation, at least 95% needed
    FAIL func_lo: power not computed (/var/cache/munia-pfe/power/bad/func_lo/power.log)

A missing file fails before OpenSTA starts (``FAIL scan_shift: no activity file``).

Run
---

The command, from a checkout of 6c7833f with the new scripts, whose bench, cases, constraints and
RTL are unchanged since d876f81::

    scripts/mode_power.py /var/cache/munia-pfe/rel/main/build/flow/results/asap7/munia_pfe/eco \
        /var/cache/munia-pfe/power/r16 --spef /var/cache/munia-pfe/rel/main/build/views/munia_pfe_TT.spef \
        --runs func_hi func_lo func_lo_test_lo scan_shift func_hi_whole_run

``make mode-power`` runs the default four windows on the build's own ECO database and TT SPEF.
It ran on one thread beside the release run and a place-and-route trial. The two Verilator builds
took 16 and 9 minutes (C++ at -O0), each window simulated in 2 s to 3 min, and each OpenSTA run
took about 2.5 minutes and 2.0 GB. The outputs are in ``/var/cache/munia-pfe/power/r16`` with one
folder per run (``simulate.log``, ``activity.vcd``, ``power.log``, ``power.rpt``,
``unannotated.txt``) and the table in ``mode_power.txt``.

Not checked
-----------

- Glitch power is left out, because the simulation has no delays, as in sign-off.
- Only TT and the simulator seed 1 were run.
- The macro figures rest on typical-only views and are estimates. The kit's SRAM view has no read
  or write energy beyond 0.013 pJ per input edge, so busy and idle banks read almost the same.
- The scan_shift figure holds for a random fill, near the worst case. Patterns with a low-power
  fill toggle less. Capture cycles and the shift frequency that a tester would use were not
  studied, and we did not check whether the SRAMs should be held off in test mode.
- The func_lo workload rests on a copy of the case with its func_hi flag cleared, and the run
  ends with its window, so the bench's end-of-run checks did not run in it.
- Static IR drop was not computed for func_lo or scan_shift. Both draw less than func_hi.
