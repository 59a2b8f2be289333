Clock switch duty distortion, r09 and r16
=========================================

The routed switch test (``tests/switch/run.sh --routed``) fails on r07, r08 and r09 with no
glitch: every clk_disp low phase at the switch output is 437.6 ps at SS and 446.7 ps at FF,
against the requirements' 454.5 ps. We measured where the shortfall comes from on r09's ECO
database and timed other cell chains for the switch with the same loads.

Where the test measures
-----------------------

The test measures at the OR3's output pin (``u_clock_switch.u_clock_or.g_or3.u_or/Y``). Its
source runs at exactly 454.5 ps a phase, and the limit is the same 454.5 ps. High and low phase
then add up to 909 ps, so both reach 454.5 ps only if the path from the port to the OR3 output
has equal rise and fall delay. Any chain of real cells shortens one of the two phases.

Stage delays
------------

``tests/switch/duty/stage_delays.tcl`` times the clk_disp leg on the routed database with its
SPEF, the other OR3 arcs disabled and the derates removed (the SDF has none). Rise and fall
delay per stage in ps, with fall minus rise in parentheses:

.. list-table::
   :header-rows: 1

   * - stage
     - SS
     - TT
     - FF
   * - port driver model and wire
     - 4.15 / 3.91 (-0.24)
     - 2.77 / 2.78 (+0.01)
     - 1.95 / 1.87 (-0.08)
   * - clk_disp_buffer, BUFx6f SLVT
     - 18.11 / 19.69 (+1.58)
     - 13.11 / 13.81 (+0.69)
     - 9.91 / 10.15 (+0.24)
   * - ICG leg, ICGx2 SLVT, with wires
     - 15.36 / 15.92 (+0.57)
     - 11.66 / 11.94 (+0.29)
     - 8.80 / 8.89 (+0.10)
   * - OR3x2 SLVT, A to Y
     - 19.30 / 34.35 (+15.04)
     - 14.11 / 24.15 (+10.04)
     - 10.43 / 17.92 (+7.49)
   * - port to OR3 output
     - 56.92 / 73.87 (+16.96)
     - 41.64 / 52.67 (+11.02)
     - 31.09 / 38.84 (+7.75)

The sums give the test's figures: 454.5 - 16.86 = 437.64 ps at SS (the SDF keeps the ICG's
unconditional fall arc, 0.1 ps shorter than the worse conditional one that the timer takes) and
454.5 - 7.75 = 446.75 ps at FF. The OR3 carries 89 to 97% of the distortion: its output falls
through the three series PMOS of its NOR stage.

Other chains
------------

``tests/switch/duty/candidates.py`` times small netlists of port buffer, ICG, mux and root buffer
in OpenSTA at SS, TT and FF, with r09's routed wire loads. It gives the present chain within
0.15 ps of the routed figures. Phases at the mux output, high / low in ps, and the change in
the root buffer's output arrival at SS:

.. list-table::
   :header-rows: 1

   * - chain
     - SS
     - TT
     - FF
     - insertion at SS
   * - ICGx2 SL, OR3x2 SL (present)
     - 471.3 / 437.7
     - 465.4 / 443.6
     - 462.1 / 446.9
     - 0
   * - ICGx2 SL, NOR3x1 R (leg on A) and INVx2 SL
     - 454.7 / 454.3
     - 453.7 / 455.3
     - 453.9 / 455.1
     - +16.9 ps
   * - ICGx3 SL, NOR3x2 R and INVx4 SL
     - 454.3 / 454.7
     - 453.4 / 455.6
     - 453.7 / 455.3
     - +13.9 ps
   * - ICGx3 SL, NOR3x2 SL and INVx4 SL
     - 453.0 / 456.0
     - 452.7 / 456.3
     - 453.2 / 455.8
     - +7.4 ps
   * - ICGx3 SL, INVx4 SL and NAND3x2 SL
     - 451.8 / 457.2
     - 452.2 / 456.8
     - 452.7 / 456.3
     - +8.8 ps

Every other OR3 size or threshold voltage keeps a slower fall (OR3x1 SLVT: +11.7 ps at SS), and
the port buffer and ICG sizes move the total by about 2 ps. The balanced chains still miss one
phase by 0.2 to 2.7 ps at some corner, they put an RVT cell in the clock path (the
specification's clock cells are SLVT) or the leg on one pin only, and they add 7 to 17 ps to a
core insertion that is already at its limit.

Attempts on r16's routed database
---------------------------------

We then built four of the chains into r16's routed ECO netlist and SPEF and ran them through the
switch bench with SDF at SS and FF (``tests/switch/duty/attempts.py``, seeds 1 and 2, 65
switches each). Each attempt replaces the OR3 in place. The routed RC of the three leg nets and
of ``clk_core`` stays, with its ends moved onto the new cells' pins, and each new net between
two abutted cells is a 0.3 fF SPEF net. The unchanged netlist on the same path gives the
project's figures to the femtosecond (A0). With no delays, every attempt passes (shortest
pulse 454.500 ps), so the new cells keep the switch's function.

.. list-table::
   :header-rows: 1

   * - attempt
     - cells
     - bench SS, high / low (ps)
     - bench FF, high / low (ps)
     - shortest pulse (ps)
     - insertion at SS
   * - A0 (r16)
     - ICGx2 SL, OR3x2 SL
     - 471.326 / 437.674
     - 462.250 / 446.750
     - 437.674
     - 0
   * - A1
     - ICGx2 SL, NOR3x1 R, INVx2 SL
     - 454.608 / 454.392
     - 453.961 / 455.039
     - 453.961
     - +17.0 ps
   * - A2
     - ICGx3 SL, NOR3x2 SL, INVx4 SL
     - 452.649 / 456.351
     - 453.322 / 455.678
     - 452.649
     - +7.8 ps
   * - A3
     - ICGx3 SL, INVx4 SL per leg, NAND3x2 SL
     - 451.996 / 457.004
     - 452.822 / 456.178
     - 451.996
     - +9.0 ps
   * - A4
     - ICGx3 SL, NOR3x1 SL, INVx2 SL
     - 453.126 / 455.874
     - 453.410 / 455.590
     - 453.126
     - +10.3 ps

Every failing run reports 1311 to 1384 short pulses in 65 switches, all of them steady clk_disp
phases, and no glitch or bench error. OpenSTA on the same netlists, with the clk_disp leg alone
and no derate, agrees within 0.4 ps; the bench is slightly more pessimistic in the NOR3 chains,
because the SDF keeps one delay per arc and times the inverter with the worst of the three
legs' slews. The SDF is written at 0.001 ps (``-digits 3`` with a 1 ps time scale), and SDF at
``-digits 5`` gives the same bench figures, so no result rests on rounding.

- A1 splits the OR3 by De Morgan, with an RVT NOR3 to slow its rise. It misses by 0.11 ps at
  SS and 0.54 ps at FF: its distortion changes sign between the corners, so no size of it
  passes both. It also puts an RVT cell in the clock path.
- A2 keeps the specification's SLVT clock cells and up-sizes the chain. It misses by 1.9 ps
  at SS and 1.2 ps at FF.
- A3 inverts each leg into a NAND3, whose pull-up is parallel. It misses by 2.5 and 1.7 ps.
- A4 is the closest of 40 all-SLVT NOR3 and NAND3 chains timed as small netlists. It misses
  by 1.4 and 1.1 ps.

Every attempt adds 7.8 to 17.0 ps of core insertion at SS (2.3 to 4.9 ps at FF) to a tree that
misses its limit already.

Outcome
-------

No cell chain is changed. The routed switch test stays a listed miss after three different
attempts and a fourth: with a source of exactly 50% duty, the requirement's 454.5 ps can be
met only by a mux whose rise and fall delays are equal at every corner, and the closest chain
of the kit's cells still misses by 0.1 ps at SS and 0.5 ps at FF. The switch makes no short
pulse of its own (no glitch in 65 switches), and the flops' pulse-width checks pass in
sign-off.

What was not checked: the attempts were built into the netlist and its parasitics, not into
the layout. The new cells are 0.81 to 2.05 um wide against the OR3's 0.378 um, and neither
their placement at the OR3's site nor the routing of the new short nets was tried. The mode
run on the whole netlist, full setup, hold and pulse-width timing, and the TT corner were not
run with the new cells.
