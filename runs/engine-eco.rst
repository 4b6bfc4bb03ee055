Engine ECO: outright ahead of implied at equal price
====================================================

The ECO revision of the engine takes the routed base (``build/engine/6_final.odb``) and changes the
heap compare so that, at equal price, an outright node ranks ahead of an implied one. The RTL change
is ``eco/outright_first.patch``, which ``make engine-eco`` applies to a copy of ``rtl/`` and
``model/`` in ``build/engine_eco/src``. The copy is synthesized with the base's script and settings,
and ``flow/engine/eco.tcl`` patches the routed database. Run engine-eco1 is that stage on the base
as rebuilt at f745628 (15 ps of hold padding on the scan inputs), and engine-eco-so1 is the whole
sign-off of its result.

How the patch is found
----------------------

The ECO synthesis and the routed base are simulated side by side, 2,048 patterns at once, with every
register, memory output and input port given the same random value in both. Registers keep their
names, so each register input, memory input and output port is compared by name.

- With uniform patterns the database equals the base synthesis at all 13,892 ends. The ECO synthesis
  differs in 18 registers of the entry (322 bits: queue copies, counts, credit). The entry's RTL is
  the same in both revisions, so the two syntheses resolved states that the design never reaches in
  different ways. The ECO leaves these registers as they are.
- With patterns in which any two compared nodes tie in price half the time, or differ in the lowest
  price bit alone, 2,879 register inputs and 8 memory pins take a new value.
- Copying the new fan-in of those ends, cut where a net of the database has the same value, would
  bring 2,044 gates. That is far over the limit of 300, so the cones are not copied.

Every compare that the tie rule touches is ``is_better`` between two 28-bit nodes. The new rule is
the same compare over ``{price, outright}``, one bit longer. A comparator's value turns on its
lowest bits only when the higher bits are equal, and then only through ``a0 & ~b0`` (bid) or
``~a0 & b0`` (ask), so the lowest price bits that it reads can carry the new bit. With
``x = ~a.implied & b.implied``:

- bid: ``a0' = a0 | (x & ~b0)`` and ``b0' = b0 & ~x``;
- ask: ``a0' = a0 & ~(x & b0)`` and ``b0' = b0 | x``.

Each is one AO31 or OA31 on the first operand's side and one AOI21, OAI21, AO21 or OA21 on the
second's, in front of the comparator's own gates, in the polarity that each pin reads.

The script finds each comparator in the database by simulation: with every node of a level's token,
left and right group equal, the nets that carry a group's bit are found by value, and a comparator
is the set of gates whose inputs come from its two groups' price bits alone. There is one comparator
for each of the 32 compares (token against left, token against right, right against left in levels
1 to 5 of both pipelines, and token against root in level 0), of 15 to 25 gates each, with 2 or 3
pins on a lowest price bit. The implied flags are those of the same nodes that the comparator reads.

Most flags arrived 15 to 150 ps after the price bits, because synthesis built their selection off
the loop. Where the flag is later, the script copies the gates that select the price bit, with the
flag's registers or memory pins in place of the price bit's and the selects shared; at the flop
levels that is a 16- or 32-way selection.

Before any layout, the patched netlist is simulated against the ECO synthesis on 2,048 fresh tie
patterns. Engine-eco2 matched at every end but the entry's 18 registers, which it leaves unchanged.
The check fails on a bad patch: engine-eco1's script with the ask rule on the bid side's level 3
left 391 ends different.

The first patch (engine-eco1) was wrong, and this check did not see it. It used ``a0' = a0 | x`` on
the bid side (``a0' = a0 & ~x`` on the ask side), which also makes ``a`` win when its price is one
lower in the lowest bit alone and ``x`` holds. The tie patterns then drew every price either equal
to another or unrelated, so two prices that differ in the lowest bit alone came up about once in
16,000 patterns. Sign-off's equivalence found it::

   FAIL  equiv        4 of 6 items passed, 2001 s
           fail registers: 3568 of 12540 registers' next states differ from the synthesised netlist
           fail macros: 8 of 1318 macro inputs differ from the synthesised netlist: u_bid.u_level5.u_nodes.g_256x64.u_macro/addr_in[0], ...
   ERROR power        0 of 1 items passed, 2054 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL: 21 errors

Engine-eco2 takes the other operand's bit into the first operand's term, and half of the tie
patterns now make the second value equal to the first above the lowest bit.

Layout
------

Fill is taken out, the new cells are placed at their comparators and legalized with every other
cell locked, the touched nets are routed again (incremental global route, their wires removed,
detailed route) and fill is put back. Then cells on the worst paths are sized one at a time, where
the larger cell fits in its place. The stock setup repair was tried first and resized 1,326 to 6,241
cells, so it is not used.

.. list-table:: Engine-eco2
   :header-rows: 1

   * - Change
     - Instances
   * - Added: tie terms and inverters
     - 88
   * - Added: copies of flag selections
     - 133
   * - Spares taken (connected, not moved)
     - 6
   * - Resized (one of them a spare)
     - 4
   * - Moved
     - 0
   * - Removed
     - 0
   * - Added, resized and moved
     - 225 (limit 300)

No flop is added and the scan chains are untouched. The router left no violation.

Spare islands
-------------

Each island holds four NAND2, four NOR2, three AOI21, three OAI21, two AOI22, two OAI22, three XNOR2
and four INV. A tie term needs an AOI21 or OAI21, or an AO21 or OA21 where only one polarity of the
price bit exists, and sometimes an inverter. The islands hold no AND, OR or multiplexer cell; these
can be made from NAND, NOR, AOI22 or OAI22 and an inverter, at one more stage on the loop.

.. list-table:: Compares against the nearest island (farthest comparator, Manhattan distance)
   :header-rows: 1

   * - Level
     - Bid
     - Ask
   * - 0
     - 28.5 um (flops_west)
     - 24.6 um (flops_east)
   * - 1
     - 6.1 um (flops_west)
     - 9.0 um (flops_east)
   * - 2
     - 18.2 um (bid_level3)
     - 28.2 um (ask_level3)
   * - 3
     - 2.3 um (bid_level3)
     - 5.4 um (ask_level3)
   * - 4
     - 11.3 um (bid_level3)
     - 11.3 um (ask_level3)
   * - 5
     - 12.1 um (bid_level4)
     - 15.9 um (ask_level4)

Only the level 3 islands and the two flop islands stand beside compare logic. The level 4 and 5
islands sit at the north ends of their memories, 12 to 16 um from their own level's comparators,
and no island is near levels 0 and 2. In the first trials a spare up to 20 um away cost 15 to 25 ps
on the loop, so the script takes a spare only within 6 um and places a new cell otherwise. The ECO
therefore needed far more than the spares: 6 spares served, and 221 cells are new, 133 of them the
flag selections, built of multiplexing gates that no island holds, and 32 of them AO31 or OA31,
which no island holds either.

Loop paths
----------

Worst setup slack at the slow corner, with OCV and uncertainty, of the paths through the compare
pins that the patch moves, from the flow's extraction in the ECO stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Compare paths (ps)
     - Worst setup (ps)
     - Worst hold (ps)
   * - base (engine at f745628)
     - +52.3
     - +31.6
     - +8.4
   * - engine-eco1 (wrong patch)
     - +15.1
     - +15.1
     - +8.4
   * - engine-eco2
     - -4.4
     - -4.4
     - +8.4
   * - engine-eco-so2 (sign-off, on engine-eco2)
     -
     - +4.6
     - +7.2 (FF)

In earlier runs the flow's figure lay about 5 ps under sign-off's (engine-r12 +28.2 ps against
engine-so4 +33.8 ps), so engine-eco2's -4.4 ps is at the limit either way. Its worst path runs in
the ask pipeline from the level 0 operation register through the root's selection and a tie term
into the level 0 comparator, and ends at a root register. No register is added, so the latency
stays at 13 cycles.

Trials with the first patch's formula, on the base before its last rebuild, all figures from the
flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells added
     - Worst setup (ps)
   * - Tie terms only, flags as found, spares within 20 um
     - 60 (17 spares)
     - -167.9
   * - With copied flag selections
     - 180 (16 spares)
     - -44.2
   * - Spares within 6 um only
     - 190 (6 spares)
     - -25.4
   * - Stock setup repair after placement
     - 201 (1,326 resized)
     - -0.2
   * - Sizing one cell at a time, cells allowed to move
     - 201 (34 resized, 13 moved)
     - +4.6

Sign-off
--------

Engine-eco-so1 ran every group on engine-eco1 and was stopped after the failures above; it passed
placement, size, structure, design, lvs, crossings, electrical, parasitics, slack, corners, grid,
routing and coverage, and failed frozen only on an exception (fill) that matched no change, which
the configuration no longer lists.

Engine-eco-so2 ran the groups that engine-eco-so1 failed or that engine-eco2 moves, on engine-eco2:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen (ports, pins, pin order, outline, clock tree, placement)
     - PASS, 6 of 6
   * - equiv (against the ECO synthesis, scan held off)
     - PASS, 6 of 6
   * - bench (patched RTL, ten runs)
     - PASS, 14 of 14
   * - slack (both modes, SS and FF)
     - PASS, 48 of 48: setup +4.6 ps (func, SS), hold +7.2 ps (func, FF)
   * - power, goals
     - the workload passed on the final netlist (BENCH PASS, 100% lane accept, 9,541 cycles); the
       power figure and the goal on ``cells_added + cells_resized + cells_moved`` had not been
       reported when this record was written

Whole runs
----------

``make signoff`` from a clean checkout of e6a7b5e rebuilt the base and the ECO revision (the ECO
stage gave the same 221 added and 4 resized cells) and ran the whole sign-off of each level:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - engine-eco-so3
     - FAIL on mutants alone (28 groups passed)
     - setup +4.6 ps, hold +7.2 ps; 225 cells added, resized or moved; static drop 0.88%;
       99.2 mW; mutants 25 of 30 (83.3%, at least 85%) and 18 of 20 in control; latency 13
       cycles
   * - sorter-eco-so1
     - FAIL on slack, levels and goals (27 groups passed)
     - setup +32.9 ps and hold +10.6 ps at the top; minimum period 4.7 ps over the clock from the ECO engine view; static drop 1.32%; the levels check reads the failing engine run; the ECO cell goal cannot be measured at an unchanged top

The ECO draw differs from the base draw, since the design differs. A directed case for one of its
survivors (bit 1 of a displaced slot in the one-cycle-old report copy) was added after these runs
and fails on that mutant by hand (Verification, Coverage and mutants); the sign-off figure was not
rerun and stays at 25 of 30.

The top's slack check failed on the ECO engine's timing view: its minimum period at
``u_engine0/clk`` is 857.7 ps, 4.7 ps over the clock, at SS. The view is written from the flow's
own extraction, on which the ECO engine reads -4.4 ps, while the engine's sign-off extraction reads
+4.6 ps. The worst path runs in the ask pipeline from the level 0 operation register through the
root's selection and a tie term into the level 0 comparator, and no cell on it can be sized up in
place. A fix needs more room on that path in the ECO stage (a second sizing pass or a buffer on the
flag's selection), and then both ECO levels run again.

Engine-eco3: faster flavours in the sizing
------------------------------------------

In engine-eco2 the sizing stopped after 4 cells: on the worst path every next drive strength was
too wide for its place between locked neighbours, and a swap that did not fit was taken back
without trying the same drive in a faster threshold flavour, which keeps the footprint. The sizing
now tries, for each cell, the next drive and then each faster flavour of the same drive. Commit
b4bb7ec, same patch and placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Resized
     - After repair (global route estimate)
     - Flow's extraction, worst setup
     - Added, resized and moved
   * - engine-eco2
     - 4
     - -16.7 ps
     - -4.4 ps
     - 225
   * - engine-eco3
     - 10
     - -4.8 ps
     - +7.5 ps
     - 231

Hold stays at +8.4 ps, area at 12,757.4 um2, and the router left no violation. The views that the
ECO top reads are written from that extraction.

Loop paths after the ECO, from ``make loop-paths`` on each run's database and extraction (SS):

.. list-table::
   :header-rows: 1

   * - Run
     - Loop from the node memories' read data
     - Compare paths
     - Whole engine, worst setup
   * - engine-so6 (base)
     - at least +75.3 ps
     - at least +75.3 ps
     - +40.8 ps
   * - engine-eco-so3 (engine-eco2)
     - at least +39.4 ps
     - at least +45.1 ps
     - +4.6 ps
   * - engine-eco-so4 (engine-eco3)
     - at least +42.0 ps
     - at least +44.8 ps
     - +12.9 ps

The whole engine's worst path in engine-eco-so4 runs from the ask level 0 operation register into
the root's row registers through a tie term; it is not a node memory's loop.

Whole runs after engine-eco3
----------------------------

From a clean checkout of acbef14 for the engine and of 62acb55 for the top (the engine's inputs are
the same at both), with --record:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - engine-eco-so4
     - every group passed; FAIL only because the pending row for its mutants no longer failed (the
       row was then removed)
     - setup +12.9 ps, hold +7.1 ps; 221 added, 10 resized, 0 moved (231); static drop 0.88%;
       99.2 mW; mutants 26 of 30 (86.7%) and 18 of 20 in control; latency 13 cycles
   * - sorter-eco-so2r (slack, bench, size, placement, routing, constrained and exceptions only)
     - slack passed (48 of 48); FAIL only because the pending row for the ECO top's slack no longer
       failed (removed); power could not run without the engine's report and was not recorded
     - setup +41.0 ps, hold +11.4 ps at the top, with the ECO engine's views

The release runs are in runs/release-1.0.rst.

What was not run
----------------

- Counter saturation (``make bench-long``) and the bench's proofs were run on the base sources only.
- The entry's 18 registers that the two syntheses resolve differently are compared by sign-off's
  equivalence against the ECO synthesis; the ECO stage only shows that it leaves them as they are.
