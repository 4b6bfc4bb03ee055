Sorter: first placement
=======================

The top was synthesized with the engine as a black box timed by the placed engine's views
(sorter-s1: 4,326 cells, 1,122 registers; sorter-s2 on the frozen RTL: 4,417 cells, 1,124
registers) and placed on its floorplan with six engines from the abstract of the placed engine
(sorter-p2 from engine-p3, sorter-p3 from engine-p5). Times are at the slow corner with 5% OCV and ideal clocks.
The engine's views come from a placed, unrouted engine, so every figure here is an estimate.

Failing paths
-------------

Every path under -1 ps starts at ``rst_n``:

::

  Startpoint: rst_n (input port)
  Endpoint: u_engine2 (rising edge-triggered flip-flop clocked by clk)
                       853.0  853.0   max_delay
                      -646.6  206.4   library setup time
                              -221.5   slack (VIOLATED)

Synthesis builds the reset synchronizer's test mux (``test_mode ? rst_n_async : release``) with a
consensus term, ``(!rst_n_async | release)``, so that an unknown select with equal arms gives a
known output, as the RTL's ``?:`` does in simulation. Functional mode's case analysis on
``test_mode`` can't cut that term, so ``rst_n`` reaches every flop's synchronous reset through
logic in one cycle. Inside the engine this takes 647 ps of the 853 ps bound, and from the top's
south-west corner to engine 2 no cycle is left. Written as an AND-OR of ``test_mode``, the mux
would give an unknown output for an unknown select in simulation too, and the term would go.

Without ``rst_n``, the worst paths of sorter-p3 run from the top's port reset synchronizer to
``up1_valid`` and ``up0_valid`` (-13.7 and -7.9 ps), across the die in one cycle. The next is
27.0 ps, inside a reject counter.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst start
   * - sorter-p1
     - -471.3
     - -30,312.5
     - ``rst_n``, with the engine's scan ports timed in functional mode
   * - sorter-p2
     - -221.5
     - -939.2
     - ``rst_n``
   * - sorter-p3
     - -139.0
     - -677.6
     - ``rst_n``

Between the two runs the engine's views were written with ``scan_en`` free, and the top gates
each engine chain's ends with ``scan_en`` as the engine does, so the top's case analysis decides
the chains in each mode.

Since the engine's views leave ``scan_en`` free, synthesis of the top saw each engine's chain ends
timed in functional mode against 4.5 ns port budgets, missed the clock by 3,989 ps and eased the
whole clock. The synthesis script now leaves the engines' scan pins out of its timing, because the
layout gates them (sorter-s2 met its estimate with 10 ps to spare).

The top's own cells fill 4.8% of the 22,265 um2 beside the engines, against the plan's estimate of
20,000 cells.

Not run on the top: the clock tree, routing and any sign-off check beyond ``--early`` (which gave
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passed).
