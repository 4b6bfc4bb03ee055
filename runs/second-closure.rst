Closing the top's static drop and the engine's hold
===================================================

After engine-so5 and sorter-so3 the top missed its 1.5% share of static drop (3.05% on VDD, 2.93% on
VSS), and the engine's shift-mode hold at FF stood at 1.3 ps. Engine-r15 and sorter-r11 took both
levels through the flow again with the fixes below.

Where the top's drop accrued
----------------------------

Two grid attempts had taken the top from 17.0% to 3.05%. Before a third we split the 21.3 mV of
sorter-so3 by layer. We ran the sign-off command's own drop script on sorter-so3's database four
times, with the resistance of a group of layers set near zero in each run (copies of the script in
a scratch folder, not kept in the repository):

.. list-table::
   :header-rows: 1

   * - Layers set near zero
     - Worst VDD drop
     - Share that the group carries
   * - none (sorter-so3 as run)
     - 21.3 mV (3.05%)
     -
   * - M8, V8, M9, V9
     - 12.8 mV
     - 8.5 mV in M8 and M9 and their vias
   * - M7 and above
     - 11.7 mV
     - 1.1 mV in M7 and V7
   * - V6 and above
     - 11.1 mV
     - 0.6 mV in V6

With every layer from V6 up near zero, engines 1 and 4 read no drop and engines 0, 2, 3 and 5 read
5 to 11 mV. The current file showed why. The analysis takes a hardened engine's current into each
of its M6 pins at the pin's middle, and from there the current ran along the 0.288 um pin to the
nearest M7 strap. The M7 straps stood every 10.8 um, so that the middle of engine 0 lay about 1.8 um
from a VDD strap and 11 mV accrued along the engines' own pins, more than the grid above them.

The memories' clock-pin power was weighed as well (82.9 of each engine's 99 mW is the memories'),
but the grid alone brought the drop within the share, so the RTL stays as frozen and the workload's
access rate of the memories was not measured.

The fix
-------

- M7 carries a VDD and VSS pair, 0.544 um straps 0.128 um apart, about every 2.7 um. The grid script
  finds the engines, takes the pitch that divides their spacing (176.304 um / 65) and centres one
  pair on the middle engine's centre line, so that every engine's middle lies within about 0.26 um of
  a strap edge of each rail. The pairs also carry vertical current beside M9.
- M8 and M9 straps are 2.0 um wide every 6 um, the widest the kit's rules allow, with the 1.0 um
  spacing that its wide-metal rule asks (1.6 um every 5.4 um before).
- The bump sources were regenerated for the new M9 straps (222 points a rail, 252 before).

On the grid stage, with sorter-so3's instance power, the drop read 1.42% and 1.28% with the M7
straps 0.448 um apart, and 1.32% (VDD) and 1.31% (VSS) with them 0.128 um apart. On sorter-r11's
routed database, with the same instance power, it read 1.32% and 1.31%.

Engine hold in shift mode
-------------------------

Engine-so5's worst hold was 1.3 ps at FF in shift mode, from ``scan_in[4]`` to the first flop of its
chain, and 3.7 ps at TT on the same path; the flow's own estimate had it above its 10 ps margin.
Repair now aims the ten core scan inputs 15 ps tighter for hold in both modes. Other ends keep the
10 ps margin: functional hold at FF was 7.6 ps in engine-so5.

Global routing's last pass
--------------------------

The flow's last incremental global route leaves a few cells at or one track over capacity:

.. list-table::
   :header-rows: 1

   * - Run
     - Cell (um)
     - Use / capacity
     - Where
   * - engine-r15
     - (11.40, 31.92), horizontal
     - 15 / 14
     - over the bid pipeline's level 3 left node macro, which 15 nets (two of them clock leaves)
       cross on the layers above its obstruction
   * - sorter-r11
     - (135.66, 119.13) and (136.23, 119.13), horizontal
     - 20 / 19 and 19 / 18
     - the spine channel under engine 0's pin row
   * - sorter-r11
     - (277.02, 121.98) and (459.99, 121.98), vertical
     - 3 / 3
     - the cell row along the south edge of engines 1 and 2, where only M7 runs upright above the
       engines' obstruction

Each of these is a single 0.57 um cell at a pin field, at capacity or one track over. The detailed
router has the whole track grid and the pins' own access points, and both levels ended detailed
routing without a marker (engine-r15 and sorter-r11, ``5_2_route.drc.rpt``). Sign-off's routing
check reruns the router's checker and traces every net afresh, so the clean result does not rest on
the global route.

Whole runs
----------

``make signoff`` from a clean checkout of e6a7b5e (lock compared) gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup / hold
     - Static drop
   * - engine-so6
     - SIGNOFF PASS
     - +40.8 ps / +7.1 ps (FF, both modes)
     - 0.88%
   * - sorter-so4
     - SIGNOFF PASS
     - +32.9 ps / +10.6 ps
     - 1.32%

The engine's hold in shift mode at FF went from +1.3 ps (engine-so5) to +7.1 ps.

The project's checks on the same layouts passed the scan shift of every chain, the four-state reset
run and the floorplan targets. Flat timing failed hold at TT (-7.1 ps) and FF (-11.6 ps), on the
paths from ``up1_ready`` into the east output buffer registers, which the top alone meets. Flat
timing takes the port budgets from the mean arrival of every register, the engines' included, and
the top's ready inputs carry only 15 ps of hold padding in the flow (25 ps cost their setup 0.2 ps
at sign-off, sorter-so3). Sorter-r11, routed again with the new grid and the engine's new views, moved
these paths from +2.9 ps (sorter-so3) into the miss.
It stands in ``signoff/pending``; the fix is a placed hold buffer on each ready input's fan-out to
the output buffers, judged on both views.

``signoff run --release`` on the base engine (engine-rel1, same checkout, after engine-so6 had
written its record) passed with 29 checks, its figures within 2% of the record.
