r07: clock switch on the routed netlist with delays
===================================================

We ran the clock switch test on r07's final netlist with its extracted delays, at SS and at FF,
and the bench's mode run on the same netlist. The command is::

    FINAL_RESULTS=build/flow/results/asap7/munia_pfe/base tests/switch/run.sh --routed

The ECO folder was not used because it holds no ``6_final.sdc``, and the routed mode stops on any
missing input (``switch routed: missing build/flow/results/asap7/munia_pfe/eco/6_final.sdc``).

Method
------

* OpenSTA writes SDF from ``6_final.v``, ``6_final.sdc`` and ``6_final.spef``, in one session per
  corner with that corner's Liberty (the flow's SLOW_LIB_FILES and FAST_LIB_FILES, that is the
  WC or BC NLDM files and the macro views). The SPEF is single-corner: the final report extracts
  with one process corner of the kit's only rule set, so SS and FF differ by their Liberty alone.
  Sign-off extracts afresh, but for ASAP7 it also has one rule set.
* The timer leaves preset and clear arcs out by default, and write_sdf then gives every
  asynchronous clear a delay of 0. The script sets ``sta_preset_clear_arcs_enabled``, which puts
  the switch flops' clears in the SDF (82.6 ps for disp_on at SS).
* ``tests/switch/routed_switch.py`` cuts the switch from the final netlist: the 31 cells of
  ``u_clock_switch`` and their fan-in back to ports and flops, 88 cells in all (hold buffers,
  repair buffers, the reset OR, the input buffers). Its inputs are the clock, test_mode and reset
  ports and the QN of ``u_apb_regs.mode_sel``, so the bench's por_n drives the three reset ports
  and its select drives mode_sel. Every driver of the switch's nets is annotated in the SPEF.
* Icarus runs the same bench as the RTL and gate runs, with ``-gspecify -ginterconnect``. The
  slow corner takes the SDF's late values and the fast corner its early ones.

What the simulation takes from the SDF, and what it leaves out:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - treatment
   * - cell delays
     - every unconditional IOPATH, rise and fall, of the 72 cells that have arcs
   * - interconnect delays
     - all 122 wires of the cut, port to pin and pin to pin
   * - conditional delays
     - left out (362 COND entries). Icarus does not match them, and each arc also has its
       unconditional entry, which is used
   * - timing checks
     - left out (274). Icarus does not run them, so setup, hold, recovery and width at the
       switch flops and clock gates are not checked here, and no flop goes metastable
   * - pulse filtering
     - Icarus's default, inertial: a pulse shorter than a path's delay does not pass it.
       The SDF's PATHPULSE is not read

Three workarounds were needed. The kit's models are RVT only, keep 10 ps of precision and use
``ifnone`` on edge-sensitive paths, which Icarus rejects, so the generator writes a copy of
each model under its own threshold-voltage name, in picoseconds, with one plain path per input
and output. Icarus splits escaped names at their dots, so the cut's cells get plain names in
the netlist and the SDF alike. Icarus 13 reads INTERCONNECT values in the simulation's time
unit (the bench's 1 fs) whatever the SDF's TIMESCALE says, so the generator writes them in
femtoseconds.

The bench checks every output edge against its source: a rising edge of clk_core must come
exactly one leg latency (from the SDF) after its source's rising edge, with exactly one leg
high, and a falling edge exactly one leg latency after its source's falling edge. A glitch, a
cut phase or a wrong annotation therefore shows as an error. Every pulse, high and low, is also
measured against the specification's 454.5 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - switches
     - pulses
     - errors
     - shortest high (ps)
     - shortest low (ps)
     - pulses under 454.5 ps
     - result
   * - SS, seed 1
     - 65
     - 2,228
     - 0
     - 470.606
     - 438.394
     - 1,343
     - fail
   * - FF, seed 1
     - 65
     - 2,219
     - 0
     - 462.317
     - 446.683
     - 1,339
     - fail
   * - modes bench, final netlist
     - 60
     - 3,840 pairs, 0 mismatches
     -
     -
     -
     -
     - pass

Seeds 2 and 3 gave the same figures at both corners (0 errors, same shortest pulses).

Every short pulse is a low phase of clk_disp in steady running, so the switch itself adds none.
From clk_disp to clk_core the rising edge takes 45.9 ps at SS and the falling edge 62.0 ps::

    routed_switch: slow clk_disp to clk_core 45.897 ps rising, 62.003 ps falling, so its phases at clk_core are 470.606 ps high and 438.394 ps low
    routed_switch: fast clk_disp to clk_core 23.333 ps rising, 31.150 ps falling, so its phases at clk_core are 462.317 ps high and 446.683 ps low

Most of the 16.1 ps at SS is the OR3x2 (19.1 ps rising, 34.1 ps falling from A), then the ICG
(16.1 and 17.7 ps). A source of exactly 50% duty cannot keep both phases at 454.5 ps through
any cell whose rising and falling delays differ, so the specification's limit fails on every
clk_disp cycle, at both corners, with or without a switch. It could only be met by an output
path whose edges match exactly. The limit is not met and stays open until the requirements say
how much of the source's phase the cells may take.

The mode run (``+test=modes +seed=3``) ran on the whole final netlist without delays, in
Verilator with cell models from the typical Liberty (scripts/liberty_cells.py) and the
project's macro models, random initial state, and ``+period_ns=0.909``. SDF at full size was
not tried: the run covers 87 us, which took 83 s without delays. The netlist copy names the
three tree root nets apart from their buffers (``core_clock_root`` and so on), which Verilator
refuses otherwise::

    SUMMARY test=modes seed=3 frames=60 cut=0 pairs=3840 mismatches=0 bursts=366 beats=610 apb=575 errors=0
    BENCH PASS

Pulse width in sign-off
-----------------------

The sign-off slack check includes pulse width (items ``pulse_width/MODE/CORNER``). It is
computed at every register and macro clock pin that has a Liberty width arc, from the
propagated rise and fall arrivals of its clock, so the switch's and the tree's distortion are
in it, and it is held to the cell's Liberty minimum pulse width, tens of picoseconds, not to
454.5 ps. The OR3 output has no width check. In r07's sign-off the worst pulse-width slack was
360.5 ps in func_hi at SS (an SDFHx1 clock pin in the luma line reader) and 408.6 ps in func_lo
at SS (the disp_stage1 flop). Nothing in sign-off measures the 454.5 ps limit.

Not done
--------

* The routed mode was run on the base results only. The ECO folder lacks ``6_final.sdc``.
* Timing checks, metastability and pulses shorter than a path's delay are not simulated. The
  ICG's enable timing and the switch flops' recovery are left to sign-off's timing.
* The mode run has no delays.
