Closing the first sign-off misses
=================================

Engine-so3 and sorter-so1 left eleven groups of misses in signoff/pending. Runs engine-r11 to
engine-r14 and sorter-r6 to sorter-r9 took both levels through the flow again with the fixes below.
Engine-so4 and sorter-so2 are whole runs from a clean checkout by ``make signoff`` at ddcd703 (on
engine-r12 and sorter-r7). Engine-so5 is the same at 9eaf9ab (on engine-r14), and sorter-so3 the
top's whole run and the project's checks in that checkout after it moved to de933da (on sorter-r10).

Gate simulation from random starts
----------------------------------

Sign-off's gate runs start every bench run from three random states and from all ones. Every run
stopped at the first clock edge on one of the design's own checks, first in the memory wrapper::

   [0] %Error: sram_sp.sv:19: Assertion failed in sorter_tb.dut.u_u_engine0.u_ask.u_level3.u_nodes_left.read_write_exclusive

A build of the RTL with random start states failed in the same way (and at ``dispatch.sv:223`` from
all ones), so the netlist was not at fault. The bench declared both resets low from time zero, so
they never fell: the reset synchronizers assert on the falling edge and kept their start value
until the first clock edge, and the checks judged a state that reset had not touched. The bench now
starts both resets high and pulls them low at time zero. The memory wrapper's check also takes the
stage's reset now. With the change all ten runs pass from all ones and from three random starts in
the RTL.

Equivalence
-----------

The engine's proof ended without an answer (exit 2): two register bits, ``event_payload[26]`` and
``[54]``, had no flop in the netlist. They held the event's side, which only steers the event into
its pipeline, so the engine no longer registers it. The proof still ended without an answer in the
tool's register-by-register mode (``credit[0] differs, with registers that no name pairs``) with
every register paired by name; in its settled mode, with registers free, the routed engine is
proved equal to the RTL in two minutes. The top's proof had never run: its call had lost its folder
argument. It now proves the routed top equal to its RTL.

Scan gates at the top
---------------------

Layout gated each engine's chain inputs and outputs with ``scan_en`` at the top, so that the top's
case analysis cuts the scan paths that the engines' timing views show at the functional period.
Sign-off's rtl and equiv checks found 61 engine pins that differ from the RTL. The gates are now in
the top's RTL: ten ``clk`` chains in and out of each engine, and the ring chain into the first
engine, behind which layout places the top's ring flops.

Ports, slew and the output budget
---------------------------------

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Fix
   * - 18 ``scan_in`` ports without a buffer (port_buffers)
     - port buffering leaves some inputs out, and repair takes port buffers away
     - a pass after placement and after global-route repair puts a buffer beside each bare input
   * - 12 pins at 338 ps of slew against 320 ps, on the net from ``scan_en``'s inverter to the new
       chain gates (sorter-r6)
     - case analysis holds ``scan_en`` in both modes, so repair leaves nets behind it alone
     - repair runs once more with the test enables free
   * - flat timing -3.1 ps at ``up0_data[30]``
     - flat timing takes the ports' reference from the mean of every register, the engines' too,
       which lies earlier than the top's own
     - repair holds the update outputs 25 ps tighter at the top
   * - 66 reserved bits (structure), 44 crossings at the top
     - no ``[[allow]]`` or ``[[crossing]]`` entries at the top
     - entries with their reasons in signoff/sorter.toml

Static drop
-----------

Engine-so4 and sorter-so2 were the first whole runs with the workload's power, 99.05 mW an engine,
of which 82.9 mW are the memories (their Liberty's figures with the specification's memory figures
added, an estimate). Both failed static drop::

   engine  fail drop/VDD: 1.5967 % (at most 1), 11.2 mV at u_ask.u_level3.u_nodes_right.g_64x28.u_macro
   sorter  fail drop/VDD: 12.72 % (at most 1.5), 89 mV at u_engine2 (456.999, 175.857)
   sorter  fail drop/VSS: 16.989 % (at most 1.5), 119 mV at u_engine5 (456.999, 57.807)

In the engine the worst points were the four level-3 node memories, 14.6 um wide, which only two
M5 straps of each rail crossed at a 5.4 um pitch; halving the pitch gave 0.88%. In the top even the
cells of the spine channel sat 70 mV low, so the drop lay between the bumps and M7: each bump fed one
point of a 1.6 um M9 strap, 21.6 um apart for each rail, with about 30 mA a bump. M8 and M9 now
carry a strap of each rail every 5.4 um, and each bump is a 16 um pad that feeds the three straps of
its rail under it at three points each. A ``--only power,ir`` run on sorter-r8 read 0.39%, but it
counted the engines without their power, as its note said (3.9 mW in all), so that figure does not
stand. The top's whole run at 9eaf9ab, with the engines' 99.06 mW, read 3.05% (VDD) and 2.93% (VSS),
worst at the engines' centres while the top's own cells stayed within 1.6%. It stands in
signoff/pending; the next attempt is a denser M7 over the engines, where each engine's current
enters the top's grid.

Flat timing
-----------

The clean-checkout run at ddcd703 met setup in flat timing (+32.7 ps at SS) but missed hold by
8.6 ps, from ``up0_ready`` into the update buffer: the input's reference at the mean of every
register lies about 120 ps earlier than the top's own registers. Repair at the top now sees each
``clk`` input 25 ps earlier for hold. On the flow's final netlists flat timing then met hold by
8.4 ps (FF) and setup by 11.7 ps (SS); the top's own setup slack fell from +36.4 to +3.1 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Note
   * - engine-r12
     - +28.2
     - +7.8
     - 53,182
     - flow's own figures after fill
   * - sorter-r7
     - +61.4
     - +9.9
     - 16,426
     - flow's own figures after fill

Whole runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Static drop
     - Verdict
   * - engine-so4
     - +33.8
     - +5.9
     - 1.60% (limit 1.0%)
     - FAIL: ir, mutants (25 of 30)
   * - sorter-so2
     - +55.7
     - +9.8
     - 17.0% (limit 1.5%)
     - FAIL: ir, levels
   * - engine-so5
     - +31.8
     - +1.3
     - 0.88%
     - PASS
   * - sorter-so3
     - +26.3
     - +12.2
     - 3.05% (limit 1.5%)
     - OPEN: ir, listed

The last lines of the two final runs::

   SIGNOFF PASS engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sorter (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.0484 % (at most 1.5), 21.3 mV at u_engine3 (104.391, 57.423)

Lock is not applicable in a clone outside the project's own folder, and record because both runs
wrote runs/signoff.csv (``SIGNOFF_FLAGS=--record``).

The project's checks on the layouts of engine-so5 and sorter-so3 all passed: every chain shifts
(65 chains, at most 1,248 flops), no control output is unknown after reset, flat timing meets setup
by 16.5 ps (SS) and hold by 2.9 ps (FF) in both modes, and each check failed on its bad input.

Global routing left a few cells of overflow after its last incremental pass (one cell of the
engine and four of the top, one track over); detailed routing ended with no violation at both
levels.
