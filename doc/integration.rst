Integration notes
=================

These notes are for the chip team that places the sorter. The ports and their behaviour are in
the interface specification; here we give what the chip needs around the block.

Views
-----

``make handoff`` writes the hand-off views of both levels of both revisions into
``build/handoff/`` (``base/engine``, ``base/sorter``, ``eco/engine``, ``eco/sorter``). The sorter is
delivered as one hard block; the engine views are included for flat analysis. The views that this
checkout builds are for the 1.25 GHz speed grade: ``clk`` at 800 ps in ``func``, with the same port
budgets in ns as before. The grade is not yet released (see the README's status); release 1.2's
views, at 853 ps, are the released ones and stay buildable from its commit. Each folder holds:

.. list-table::
   :header-rows: 1

   * - File
     - What the chip reads it for
   * - ``NAME.gds``
     - the layout to merge into the chip's GDS (the top's GDS holds the engines' layout)
   * - ``NAME.lef``
     - the abstract for placement and routing around the block: outline, pins and blockages
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - the block as one cell in the chip's static timing, setup at slow and hold at slow and fast;
       each corner written in a session of its own, without port drivers, with ``scan_en`` left to
       the chip's own case analysis
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - the constraints of each mode, for timing the block's own netlist and SPEF in the chip's
       hierarchical or flat analysis, and as the reference for the budgets that the chip keeps at
       the ports: clocks, uncertainty, derates, case analysis of ``scan_en`` and ``test_mode``,
       drivers, loads, port budgets and the reset and crossing exceptions, as sign-off reads them.
       The timer writes them from the routed level (``flow/lib/mode_sdc.tcl``), so they need none of
       the helpers that the source constraints read, and each port budget is given against the clock
       pin of the register that stands at the tree's mean arrival. The flow's own margins are not in
       them.
   * - ``NAME.v``, ``NAME.spef``
     - the final netlist and its parasitics, for flat timing, gate simulation and equivalence

Revisions
---------

The block ships in two revisions, because the tie rule at equal price awaits the customer's
confirmation of the exchange's priority. The chip takes one of them once the rule is confirmed.

.. list-table::
   :header-rows: 1

   * - Revision
     - Heap order at equal price
     - Views
   * - base
     - outright and implied levels tie
     - ``build/handoff/base/engine``, ``build/handoff/base/sorter``
   * - eco
     - an outright level ranks ahead of an implied one
     - ``build/handoff/eco/engine``, ``build/handoff/eco/sorter``

From release 1.1 the ECO revision is a metal-only change of the base engine: in release 1.2 the tie
rule is wired from the 1.2 base's spare cells (256 of its 1,554 spares, in the islands that the base placed
beside each level's compares and price-bit selections), with no cell added, removed, resized or
moved, fill included. Only metal and vias of the nets that the change touches differ from the base,
so the base layers (cells, fill, taps and the clock tree's cells) of the two engine revisions are
the same, and the clock tree, macros, pins and power grid are unchanged. The top is the same routed
top in both, with the same pins, floorplan, grid and timing budgets; only the engine's layout and
timing views differ. The ECO engine keeps less setup margin inside (see the release's run record)
and the same port budgets. Event-to-update latency is 13 cycles in both, 10.40 ns at 800 ps. Sign-off compares the ECO
engine with the base engine's DEF (base layers, placement, ports, pins, outline, clock tree), and
the ECO top with the base top's final netlist (ports, logic, connections, clock tree, and no cell
added, resized or removed), not with its placement, because the ECO top's layout files are the
base's own; the project's ``check-eco-cells`` counts 0 changed cells at both levels and the spares
taken in the engine.

Releases 1.0 and 1.0.1 shipped a different base engine (200 spares in 8 islands) and an ECO engine
that placed 221 new cells and resized 10, and release 1.1 an engine without memory clock gates
(100.5 mW on the workload, against 41.9 mW in 1.2). The ports, pins and outline are the same in
every release, and up to release 1.2 so is every cycle at the ports. In the 1.25 GHz grade an update
that followed another of its row by one cycle no longer waits a cycle in the merge, so it can leave
earlier than in 1.2, never later. The layouts and timing views of one release are not
interchangeable with another's.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Modes
   * - ``clk``
     - 800 ps (1.25 GHz), the speed grade of release 1.3; releases 1.0 to 1.2 ran at 853 ps
     - chip PLL, south pin
     - ``func``; 10 ns in ``shift``
   * - ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - chip register ring
     - ``func`` and ``shift``

Setup is signed off at SS, 0.63 V, 100 C with 5% OCV and 25 ps of uncertainty; hold at SS and
FF with 8 ps. The block contains its own clock trees. The chip delivers ``clk`` at the south pin
with no further balancing; the port budgets below count from the mean clock arrival at the
block's port registers. The top's tree clocks the top's registers at the mean of the engines'
registers (the speed grade record, section Flat hold at the ready inputs), so the mean over the
top's registers and the mean over the engines' registers lie within 9 ps of each other (562.4
against 565.5 ps at SS, 316.0 against 325.0 ps at FF, in the clock stage's report of sorter-15e),
and the budgets hold against either.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Budget outside the block
     - Reason
   * - ``ev*_valid``, ``ev*_data``, ``ev*_ready``
     - west
     - 340 ps input delay, 340 ps output delay
     - the level tracker abuts the west edge
   * - ``up*_valid``, ``up*_data``, ``up*_ready``
     - east
     - 430 ps output delay, 430 ps input delay
     - the trigger block sits beyond a channel
   * - ring and scan pins
     - south
     - 4.5 ns on their 10 ns clocks
     - slow control interfaces
   * - ``rst_n``, ``ring_rst_n``
     - south
     - asynchronous
     - each is synchronized inside every level

Resets
------

Both resets are asynchronous and active low. The chip holds ``rst_n`` low for at least four
``clk`` cycles and ``ring_rst_n`` for at least four ``ring_clk`` cycles, with the clocks running.
After ``rst_n`` rises, the block sweeps its memories and raises ``ev*_ready`` within 300 cycles.
The ring controller starts its first frame at the fifth ``ring_clk`` edge after ``ring_rst_n``
rises or later, since the rise can reach the top's ring node one edge late.

Test
----

Full scan with 65 chains: ``scan_in[59:0]``/``scan_out[59:0]`` are the engines' ``clk`` chains (ten
an engine), 60 to 63 the top's ``clk`` chains, and 64 the ``ring_clk`` chain through the top and
all engines. In ``shift`` both clocks run at 10 ns with ``scan_en`` and ``test_mode`` high and
``rst_n`` and ``ring_rst_n`` held high. The reset synchronizers' flops have an asynchronous reset
and no scan twin in the kit, so they are outside the chains. With ``scan_en`` low every chain's
input and output is gated low, at the engines' pins as well as at the ports, so ``scan_out`` stays
low in functional use and the timing views show no scan path at the functional period.

``test_mode`` also turns on every clock gate, the memories' gates included, so the memories are
clocked in every shift and capture cycle. Shift leaves scan data in the registers and memories:
assert ``rst_n`` and ``ring_rst_n`` after test mode and wait for ``init_done`` (the sweep) before
sending events.

Power
-----

The block has one supply pair, VDD (0.7 V) and VSS. Its grid ends in vertical M9 straps of each rail,
2.0 um wide every 6 um, and the chip feeds them from bumps on a 50 um grid from (25, 22.6) um in the block's
coordinates, VDD and VSS alternating in a checkerboard, so each rail's bumps stand 70.7 um apart
diagonally. Each bump is taken as a 16 um pad that joins the M9 straps of its rail under it.

The specification's 2.5% of static drop is shared as 1.0% inside each engine and 1.5% in the top.
With the engines' workload power (41.9 mW each in release 1.2, an estimate resting on the memories'
Liberty and the specification's memory figures) the engine's drop is 0.34% and the top's
0.69% (the release runs that the README's table names). The sorter draws 255.6 mW on the
sustained workload. M7 carries a VDD and VSS pair about every
2.7 um, one centred on each engine's middle, where the engines' M6 pins join the top.
