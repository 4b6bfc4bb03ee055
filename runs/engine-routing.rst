Engine: clock tree, routing and first sign-off
==============================================

Runs engine-r1 to engine-r10 took the engine from placement to GDS, and engine-so3 ran the whole
sign-off on engine-r10. Times are at the slow corner with 5% OCV and 10% on the memories' typical
views, so figures on the memories' paths are estimates.

Clock tree
----------

The memories' clock pins leave the net while the tree is built, and each memory then gets a buffer
of its own on the net that feeds the leaf driver nearest to its pins. Hanging the pins straight on
a leaf (25 fF each, two on a register file) slowed that leaf, and the memories launched up to 65 ps
after the registers that capture their read data; worst read paths fell to 27 ps. With a buffer of
their own the node memories' read paths came back to 58 to 106 ps after the tree.

While setup is repaired the node memories carry a late derate of 1.30 in place of 1.10, about 44 ps
more, so that the loop's compare paths keep the 40 ps that the ECO needs. At engine-r10 the node
memories' worst read paths lie between 71.0 and 101.8 ps.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router markers
   * - engine-r1
     - first detailed route
     - 137
   * - engine-r2
     - tables 8.1 um apart, pins six M5 tracks apart
     - 318
   * - engine-r3
     - M5 obstruction over the memories' pin strips
     - 19
   * - engine-r5
     - M5 straps end at the core; 1.08 um between node memories
     - 0

Most markers sat on a west-facing register file, where the router dropped vias from M5 just inside
the macro and the M4 patch met the macro's own supply bars::

   violation type: Lef58EolKeepOut
       srcs: net:_015368_ net:VDD
       bbox = (56.2620, 81.2160) - (56.2810, 81.2160) on Layer M4

The rest were south-edge pins under M5 straps that reached the die edge (shorts with VDD and VSS),
and two pins at the top corner of a level-4 memory that abutted level 5. Global routing had no
overflow in any run.

Engine-r6 added a buffer at every switching port and a second hold repair in shift mode, after a
``--only slack,electrical`` run on engine-r5 failed port_buffers (18 ports) and hold/shift
(-37.3 ps, scan_in[0] to the first scan flop). Repairing shift hold at every end that met it
narrowly cost functional setup; engine-r7 repairs only the ends that miss.

The flop cut (fcd7aa3: 42,702 cells, 12,540 registers) left the outline at 55.6% starting
utilization. Engine-r9 refits it to 62%: 164.43 x 109.62 um. Engine-r10 joins the spares, the scan
gates and the memories' clock buffers to the supplies before routing (the routed-level check found
488 supply pins on no net at detailed routing; the final stage had joined them until then).

Sign-off
--------

Engine-so3 (24 minutes on 8 cores) passed lock, size, placement, macros, grid, routing, drc, lvs,
equiv, rtl, structure, crossings, slack (setup +32.0 ps, hold +6.8 ps), clocks, electrical, sdc,
constrained, exceptions, corners and parasitics. Bench, design, coverage, mutants, gatesim, power,
ir and goals stop because designs/engine.json names no bench, and record because runs/signoff.csv
has no engine row yet. Each stands in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Utilization
   * - engine-r5 (22c8dc7)
     - 48.8
     - 9.1
     - 62,095
     - 72.9%
   * - engine-r10 (fcd7aa3)
     - 25.2
     - 8.5
     - 53,895
     - 73.3%
   * - engine-so3
     - 32.0
     - 6.8
     - 53,895
     - 73.3%

Not checked in these runs: the flow's equivalence job, since the equivalence tool gave no answer at the time. It was settled later (Closing the first sign-off misses, section Equivalence).
