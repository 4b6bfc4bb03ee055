Flat hold from up1_ready: an attempt and its cause
===================================================

The project's flat timing check (``make checks``) misses hold from ``up1_ready`` to the east output
buffer registers ``g_output[1].u_buffer.*``: -11.6 ps at FF and -7.1 ps at TT on the base, -12.8 and
-6.0 ps on the ECO revision (sign-off netlists and parasitics of engine-so6, sorter-so4,
engine-eco-so3 and sorter-eco-so1). The top's own sign-off meets hold on those paths (sorter-so4).
All 20 failing endpoints start at ``up1_ready``; ``up0_ready`` and the event inputs pass.

Why the two views differ
------------------------

Both views count the port budgets from the mean clock arrival at the registers, as the timing
section of the sign-off help asks. At the top alone the registers are the top's own; in the flat
check they include the six engines' registers, which far outnumber the top's, so the mean moves to the engines'.

The top's tree clocks its own registers later than the engines' registers:

- The engine's slow view states a clock-tree path of 196 ps (min) to 280 ps (max) behind its clock
  pin (engine-so6's views).
- In the top's clock-tree stage the engines' clock pins are reached at about 292 ps at SS, so their
  registers lie at about 490 to 570 ps, and the top's registers at up to 668 ps
  (``build/sorter/reports/4_clock.latency.txt`` and ``4_clock.skew.txt`` of the build that sorter-so4
  signed off; the skew report gives 668.2 ps at a merge register against 510.9 ps at
  ``u_engine4/clk`` with its internal latency).
- In the flat FF report the reference register is an engine register at 295.1 ps, and the capturing
  output buffer register lies at 378.7 ps.

So an input path into a late top register needs about 80 ps more hold delay at FF in the flat view
than at the top alone, while its setup, judged at the top alone, counts from a later reference. The
east buffers' paths kept 33.5 ps of setup at sign-off (sorter-so4, func SS).

The attempt
-----------

Repair pads each input's hold in the flow only (``flow_input_hold`` in the top's setup; sign-off
reads the unchanged SDC). With the ready inputs at 15 ps the top signed off (sorter-so4).

.. list-table::
   :header-rows: 1

   * - Run
     - Ready inputs' hold padding
     - Global route before repair
     - Global route after repair
   * - sorter-r11 (the build that sorter-so4 signed off)
     - 15 ps on both
     - -7.3 ps, hold -9.1 ps
     - +6.1 ps, hold +5.0 ps
   * - sorter-hp1 (commit b4bb7ec)
     - 35 ps on both
     - -2.9 ps, hold -13.8 ps
     - -45.3 ps, hold +4.2 ps; stopped before detailed routing
   * - sorter-hp2 (b4bb7ec with up0_ready at 15 ps, not committed)
     - 15 ps on up0_ready, 35 ps on up1_ready
     - -28.0 ps, hold -8.9 ps
     - -43.0 ps, hold +8.7 ps; stopped before detailed routing

In sorter-hp1 the worst paths ran from ``up0_ready`` to the west output buffers (-36 ps), through
hold buffers that repair had added for the padding. In sorter-hp2 the east buffers' paths from
``up1_ready`` lost up to 27 ps of setup as well, and the event lanes' second stage (``g_lane[0]``)
29 ps, since the clock-tree stage, which repairs hold with the same padding, placed differently.
Hold delay added at FF costs about twice as much at SS, so the 20 ps that the flat view asks for
would take about 40 ps of the 33.5 ps of setup that the top alone leaves.

The padding was put back to 15 ps on both inputs, which rebuilds sorter-so4's layout exactly (the
flow repeats at a fixed thread count).

The fix: balance the top's registers against the middle of the engines' registers
---------------------------------------------------------------------------------

The cause is the top's tree, not the ready paths. Flat timing of sorter-so4's layout with sign-off's
extraction gives these clock arrivals at the registers (late, func):

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's 1,126 registers, mean
     - Engines' registers, mean
     - All registers, mean
   * - SS
     - 629.6 ps
     - 588.1 ps
     - 588.7 ps
   * - FF
     - 368.3 ps
     - 340.2 ps
     - 340.7 ps

The tree builder balances the top's registers against the latest arrival behind each engine's clock
pin that the engine's view states (``max_clock_tree_path``: 270 to 336 ps at SS, against 196 to 255 ps
for the earliest), so the top's registers come after most of the engines' registers. From commit
62acb55 the clock tree stage reads copies of the engine's views in which the latest arrival is the
mean of the earliest and the latest, entry by entry (``flow/lib/cts_view.py``); the timing arcs are
the views' own, and every other stage and sign-off read the views unchanged.

.. list-table:: Flow's own extraction; flat timing by ``scripts/flat_timing.tcl`` on the flow's final netlists and SPEF
   :header-rows: 1

   * - Run
     - Top registers' latest arrival (SS, clock tree stage)
     - Global route after repair
     - Final setup / hold (top alone)
     - Flat hold from up1_ready (FF)
     - Flat worst hold (FF)
   * - sorter-r11 (sorter-so4's layout)
     - 670.0 ps
     - +6.1 ps
     - +37.2 / +10.4 ps
     - -3.4 ps
     - -3.4 ps
   * - sorter-r12 (62acb55; 4 and 8 threads gave the same layout)
     - 622.3 ps
     - -14.9 ps
     - +39.7 / +11.4 ps
     - +22.2 ps
     - +8.4 ps (inside an engine)

Flat clock arrivals on sorter-r12 with the flow's own extraction (one SPEF for every corner): the
top's registers at a mean of 561.8 ps at SS and 327.5 ps at FF, the engines' at 565.6 and 324.2 ps.

The flow's single extraction read the old layout's flat hold 8 ps better than sign-off's corner
extraction did (-3.4 against -11.6 ps), so the margin on the ready paths is about 14 ps by that
measure. Engine-to-top paths give up what the top's registers gained: at SS their setup was
+87.7 ps on sorter-so4's layout, and top-to-engine hold at least +168 ps.

Sign-off of the fix
-------------------

The release runs of c7933e2 (runs/release-1.0.rst) signed the new top off: sorter-rel1 SIGNOFF PASS,
setup +41.0 ps and hold +11.4 ps (sorter-so4: +32.9 and +10.6 ps). The project's flat check of the
same run passed in both modes at SS, TT and FF on both revisions; its worst hold is +7.1 ps at FF,
inside an engine. With the same netlists and sign-off's FF extraction, the worst hold path from each
input (``scripts/flat_timing.tcl`` with a query per port, not kept as a check):

.. list-table::
   :header-rows: 1

   * - Input
     - sorter-so4 (flat check)
     - sorter-rel1
   * - ``up1_ready``
     - -11.6 ps
     - +16.5 ps
   * - ``up0_ready``
     - not among the 20 worst
     - +23.1 ps
   * - ``ev0_valid``, ``ev1_valid``
     - not among the 20 worst
     - +34.8 ps, +32.9 ps
