Clock switch duty distortion, r09
==================================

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

Outcome
-------

No cell chain is changed. The routed switch test stays a listed miss: with a source of exactly
50% duty, the requirement's 454.5 ps can be met only by a mux whose rise and fall delays are
equal at every corner, which no chain of the kit's cells gives. The switch makes no short pulse
of its own (no glitch in 65 switches), and the flops' pulse-width checks pass in sign-off.

The candidate chains were timed as small netlists only. None was built into the layout or run
through the switch test.
