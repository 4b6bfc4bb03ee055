Price-level sorter specification
================================

The sorter keeps the best bid and the best ask of 96 instruments for the order book of a
market-making ASIC. Add and delete events for price levels arrive on two 64-bit lanes at the
west edge. Every book's levels are kept in a pipelined binary heap, and an update leaves on one
of two 64-bit lanes at the east edge whenever the best level of a book changes. The block is
built in ASAP7 and runs at 1.25 GHz (800 ps), the chip's faster speed grade.

The ports, formats, registers and the outcome of every request are given in the interface
specification. This document gives the structure, the heap rules, the
cycle schedule, the clocking, the resets and the floorplan.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``sorter``
   * - Hardened partition
     - ``engine``, instances ``u_engine0`` to ``u_engine5``
   * - Core clock and reset
     - ``clk`` (800 ps), ``rst_n``
   * - Register ring clock and reset
     - ``ring_clk`` (10 ns, asynchronous to ``clk``), ``ring_rst_n``
   * - Timing modes
     - ``func``, ``shift``
   * - Sizing parameter
     - ``INSTRUMENTS_PER_ENGINE`` in ``sorter_pkg``, planned 16, accepted 4 to 16

Engine ``e`` serves instruments ``e * INSTRUMENTS_PER_ENGINE`` to
``(e + 1) * INSTRUMENTS_PER_ENGINE - 1``. With 16 instruments an engine, the sorter serves
instruments 0 to 95. Engine ``e`` stands in row ``e / 3`` (row 0 is the top row) and column
``e % 3`` (column 0 is the west column).

Each engine holds two heap pipelines, bid and ask. Each pipeline holds the books of its side for
the engine's instruments and consists of an entry, six level stages and a publisher. The engine
shell holds the input registers, the two update FIFOs, the output register and the engine's ring
node.

Heap
----

Node
~~~~

A node is 28 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 27:13
     - price offset
   * - 12:7
     - slot
   * - 6
     - implied
   * - 5:0
     - free count

The free count belongs to the position. It is the number of empty positions in the position's
subtree, the position itself included. A position is empty when its free count equals its subtree
size (63, 31, 15, 7, 3 and 1 at levels 0 to 5). The heap is closed towards the root, so an empty
position has an empty subtree. The other fields of an empty position carry no meaning.

Levels and storage
~~~~~~~~~~~~~~~~~~

Each book holds up to 63 levels in a heap of six levels. Position ``i`` at level ``k`` has the
children ``2i`` and ``2i + 1`` at level ``k + 1``. A sibling pair is the two children of one
position.

.. list-table::
   :header-rows: 1

   * - Level
     - Positions a book
     - Storage a pipeline
     - Word
     - Address
   * - 0
     - 1
     - flops
     - one node
     - instrument
   * - 1
     - 2
     - flops
     - one sibling pair
     - instrument
   * - 2
     - 4
     - flops
     - two sibling pairs
     - instrument
   * - 3
     - 8
     - two ``fakeram7_64x28`` (left and right child)
     - one node
     - {instrument, pair}
   * - 4
     - 16
     - one ``fakeram7_128x64``
     - one sibling pair (left node in bits 27:0, right node in bits 55:28)
     - {instrument, pair}
   * - 5
     - 32
     - one ``fakeram_256x64``
     - one sibling pair, as level 4
     - {instrument, pair}

Bits 63:56 of a level 4 or level 5 word are written as zero.

Order
~~~~~

The bid pipeline is a max-heap on price and the ask pipeline a min-heap. Node ``a`` is better
than node ``b`` when its price is strictly better (higher for bids, lower for asks). Equal prices
are a tie in the base revision. In the ECO revision ``a`` is also better than ``b`` when the prices
are equal, ``a`` is outright and ``b`` is implied.

Add
~~~

An add carries its new node, the token, from the root down. At the root, and at each following
level, the token goes to a position:

1. At the root the position is the root. Below it, the position is the child of the previous
   position that has the larger free count, the left child on equal counts.
2. The position's free count is decremented.
3. If the position was empty, the token is placed there and the add is done.
4. If the token has already displaced a node, or the token is better than the position's node,
   the two swap: the token is placed and the displaced node becomes the token.
5. Otherwise the token passes the node unchanged.

Once a node has been displaced, every following level swaps, ties included, so every node moves
at most one level in one operation. The add always ends at an empty position, because the entry
accepts an add only while its book holds fewer than 63 levels.

Delete
~~~~~~

A delete removes the node of one slot, the target, whose position the entry resolves (see
Lookup). Every position above the target on its path has its free count incremented. At the
target the node is removed and the position becomes a hole whose free count is incremented. At
each following level the better of the hole's two children, the left one on a tie, is pulled up
into the hole, and its old position becomes the hole, with its free count incremented. An empty
child is never chosen. When the hole has no non-empty child it becomes empty and the delete is
done.

Best level
~~~~~~~~~~

The best level of a book is its root. The book is empty when the root's free count is 63.

Pipeline schedule
-----------------

An operation is at level ``k`` in cycle ``t + k``, where cycle ``t`` is its cycle at level 0. The
entry issues an operation into level 0 either two cycles after the previous issue, or four or more
cycles after it, never three cycles after it.

Flop levels (0 to 2) are read and written in the same cycle.

A macro level ``k`` (3 to 5) is read at the clock edge that starts cycle ``t + k``. The address
comes from level ``k - 1`` in cycle ``t + k - 1``. In cycle ``t + k`` the read data pass through
the token and child compares, the child choice and the free-count update, and end at the address
of level ``k + 1`` and at level ``k``'s write-data register. This is the one-cycle loop that sets the
clock. In cycle ``t + k + 1`` level ``k + 1`` chooses the child that a delete pulls up into
level ``k``, and merges it into level ``k``'s write-data register. The write is made at the edge
that ends cycle ``t + k + 2``, three cycles after the read.

With an issue gap of two, the next operation reads level ``k`` at the edge that ends cycle
``t + k + 1``, one cycle before the write lands. When its address equals the pending write's
address, level ``k``'s write-data register is forwarded into its read data. This is the only
forwarding into a level. An issue gap of three would put the next read on the same edge as the
write, which a single-port macro can't serve.

A pull-up into a flop level (from level 1, 2 or 3) is written into the flops at the end of the
cycle in which the level below chooses it.

Position tables
---------------

Each macro level has a position table that gives, for each slot of each book, whether the slot's
node stands at that level and at which index.

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Word
     - Entry
   * - level 3
     - ``fakeregfile_64x64``
     - {instrument, slot[5:4]}, 16 slots of 4 bits
     - valid (bit 3), index (bits 2:0)
   * - level 4
     - ``fakeregfile_128x64``
     - {instrument, slot[5:3]}, 8 slots of 8 bits
     - valid (bit 7), index (bits 3:0), bits 6:4 zero
   * - level 5
     - ``fakeregfile_128x64``
     - {instrument, slot[5:3]}, 8 slots of 8 bits
     - valid (bit 7), index (bits 4:0), bits 6:5 zero

Slot ``s`` occupies entry ``s % 16`` (level 3) or ``s % 8`` (levels 4 and 5) of its word, entry
``j`` in bits ``4j + 3 : 4j`` or ``8j + 7 : 8j``. A table is written only by its own level's stage,
with masked writes. An operation changes at most two entries of a level's table: one slot set and
one cleared. The stage makes these two writes in its two-cycle slot, at the edges that end cycles
``t + k + 1`` and ``t + k + 2``. The entry reads all three tables through their read ports.

Entry
-----

Each pipeline's entry takes the events of its side from the engine's input registers, up to two in
one cycle (slot 0 first), into a FIFO of eight events. It returns one credit to the top for each
event that leaves the FIFO.

Acceptance
~~~~~~~~~~

The entry keeps a presence bitmap (64 bits for each instrument) and a level count for each
instrument. It takes the FIFO's events in order, one each cycle at most, and accepts or rejects
each of them:

- An add is rejected when its book holds 63 levels (full), or else when its slot is present
  (duplicate). A full book holds every slot, so the full check comes first.
- A delete is rejected when its slot is absent.

Every accepted event enters the heap and succeeds, and the bitmap and count change when it is
accepted. A rejected event leaves the FIFO, is counted, and has no other effect. An accepted
event waits in the entry until the issue rule allows it, and while the pipeline's update FIFO
lacks a free entry for every operation between issue and the publisher.

Every accepted operation gets a sequence number, its age tag, from a 5-bit counter that steps at
each issue.

Lookup
~~~~~~

A delete's target position is resolved in the cycle before its issue, from three sources:

1. The flop levels of the book. A node found there is where it stands. A hole in a flop level
   holds slot 63 until its pull-up fills it, and slot 63 is never accepted, so a hole never
   matches.
2. Otherwise, the move reports of the last three cycles (see Move reports). The latest matching
   report gives the position.
3. Otherwise, the valid entry of the position tables.

Three cycles of reports suffice. A table write lands at the latest at the edge that ends the
second cycle after the cycle that reported the move, and the lookup reads the tables at the edge
that starts its cycle, where a write of the same edge is not yet seen. A move reported in cycle
``c`` is therefore in the tables for every lookup in cycle ``c + 4`` or later.

Reports from an operation that is not younger than the youngest older delete of the same slot
are ignored here and in all later tracking. That delete, the floor, removed an earlier node of
the same slot, and only those older operations can still report that node.

From release 1.3 most of the lookup is done one cycle early, for the operation that waits in the
next cycle. That is the head of the FIFO when the waiting register is free, and the waiting event
otherwise. Because the issue decision comes late, both are matched, and the decision only selects
their results at the registers:

- The floor search over the deletes issued 2 to 14 cycles earlier.
- The matches against the two older cycles of reports.
- For each level, whether its report in the next cycle can match. This compares the instrument of
  the operation at that level and its age against the floor.

The entry compares the floor by age, not by sequence number. The report that a level ``L`` stage
makes in cycle ``c`` comes from the operation that was at level 0 in cycle ``c - L``, so it is
above the floor exactly when that operation entered level 0 after the floor. At most one
operation enters level 0 in a cycle, and fewer than 16 issues separate a report's operation from
the floor, so this gives the same result as the sequence compare; the issue gap keeps the floor out
of the youngest entry and level 0. The floor never decides a lookup in a reachable state, so this
compare rests on reasoning and not on the port comparison. In the lookup's own
cycle only the newest reports' slots are compared. The flop levels and the tables are resolved
first, and the reports select last. The entry asserts the pipeline facts that this rests on: the
seq and instrument of every report, the issue gap, and that the event which looks up is the
candidate that was chosen.

Move reports
~~~~~~~~~~~~

In every cycle each level stage reports up to two slots that it moved, with the operation's
sequence number and the new position:

- An add that places its token at position ``q`` of level ``k`` reports the token's slot at
  ``(k, q)``.
- An add whose token passes, or a displaced node, reports that node's slot at ``(k + 1, 2q)``: it
  is on its way below ``(k, q)``, and the next stage reports the exact position one cycle later.
- A delete at level ``k`` that pulls child ``(k, c)`` up into the hole ``(k - 1, h)`` reports the
  child's slot at ``(k - 1, h)``.

The reports of a cycle are registered once, and every stage and the entry read that register in
the following cycle.

Tracking
~~~~~~~~

A delete carries its target position down the pipeline. In each cycle the stage that holds it
first applies the registered reports of the stages at its own level and below, deepest first, and
then uses the result. The delete finds its target at the level where the position's level equals
its own. Operations ahead of a delete are always at least two levels deeper, so they can move its
target by one level at most before the delete arrives there, and a younger operation never reports
a move that the delete has to follow.

Reset sweep
~~~~~~~~~~~

After a core reset the entry writes every word of the node macros as empty (free counts 7, 3 and
1 at levels 3, 4 and 5, other fields zero) and every word of the position tables as zero. It
takes 256 cycles, set by level 5. The flop levels are reset to empty by the reset itself. The
engine's ``init_done`` rises after the sweep, and the top's ``ev*_ready`` only after every engine's
``init_done``.

Publisher
---------

Each operation carries the root of its book before level 0 and after level 1. The publisher
compares them in the cycle after level 1. When the empty flag, price, slot or implied flag of the
root changed, it sends an update into the pipeline's update FIFO (four entries). The engine
sends its two pipelines' updates through one output register, alternating between them when both
wait.

Top
---

West lanes
~~~~~~~~~~

Each event lane has a two-entry buffer. ``ev*_ready`` is registered, and is high when at most one
entry is held after the edge. The dispatch decodes each head's engine and pipeline and sends it
when that pipeline has a credit. The top keeps a credit counter (eight) for each of the twelve
pipelines. A head whose instrument no engine serves, or whose slot is 63, is rejected and counted
without a credit.

A head is held while the other lane holds an older event bound for the same pipeline, whether at
its head or second. When both heads leave in one cycle for the same pipeline, the older goes in
spine slot 0. Events that arrive in the same cycle are ordered lane 0 first.

Spine
~~~~~

Events travel east on a broadcast spine of two slots, registered once at each engine column,
with a valid bit for each engine. Credits return from each engine to the dispatch on the same
registers in the other direction.

East merge
~~~~~~~~~~

Updates leave each engine into one of two merge chains, registered once at each column. The top
row feeds lane 0 and the bottom row lane 1, so every book's updates leave in order on one lane.
Every merge stage is a four-entry buffer with a registered ready. Both inputs are ready while at
most two entries are held after the edge, and the chain's update goes first when both push in one
cycle. With three held one input is ready: a waiting input gets it, two waiting inputs take turns,
and otherwise the chain keeps it while it streams. An update therefore waits only behind another
update of its row due in the same cycle, or behind a stalled output. The east output register
drives ``up*_data``.

Late selects
~~~~~~~~~~~~

``ev*_valid`` and ``up*_ready`` reach the top's registers late in the cycle (340 and 430 ps of
budget), and each merge stage's ``out_ready`` comes from the next column. The lane buffers and the
merge stages therefore find the next value of every register for each value of these inputs, and
the inputs select among the candidates beside the registers. The engine's update register is built
the same way for ``up_ready``. Every register takes exactly the value that the enabled loads above
give it, in every cycle.

Latency
~~~~~~~

Without contention, an update leaves 13 cycles after its event is accepted, for every engine and
side.

.. list-table::
   :header-rows: 1

   * - Step
     - Registers
   * - West lane buffer and dispatch
     - 2
   * - Spine to column ``c``
     - ``c + 1``
   * - Engine input register
     - 1
   * - Entry and lookup
     - 2
   * - Levels 0 and 1
     - 2
   * - Publisher and engine output register
     - 1
   * - Merge at column ``c`` and on to the east
     - ``3 - c``
   * - East output register
     - 1
   * - Total
     - 13

Clocks, resets and test
-----------------------

``clk`` runs the whole data path. ``ring_clk`` runs the register ring: one node in the top and
one in each engine, daisy-chained in the order top, engine 0 to engine 5. Registers live in the
``clk`` domain. A ring node reaches them through a request and acknowledge handshake with
two-flop synchronizers, and its request data registers are held stable during the handshake and
are not reset.

Each reset is asserted asynchronously at its synchronizer and released through two flops of its
own domain. Every level has its own synchronizers. The rest of the logic samples the synchronized
reset at its clock edges.

Full scan: each engine has ten ``clk`` chains and one ``ring_clk`` chain, and the top has four
``clk`` chains. At the top the ring chains of the top and the engines are joined into one, which
gives 65 chains. No chain mixes clock domains. In ``shift`` both clocks run at 10 ns.

Clock gates (the kit's ICG behind ``clock_gate``) hold the flop levels of each instrument and
level, and every memory clock pin (below); ``test_mode`` drives their test enable.

Memory clock gates
~~~~~~~~~~~~~~~~~~

From release 1.2 each memory clock pin has a clock gate of its own, inside the memory wrappers
(``sram_sp``, ``sram_2p``): one for each node macro of levels 3 to 5 (level 3's left and right
macros apart), and one for the read clock and one for the write clock of each position table. That
is ten gates a pipeline and 20 an engine, for its 14 macros. An enable that is on in cycle ``c``
passes the edge that ends cycle ``c``; the gate latches it while the clock is low. ``test_mode``
turns every gate on, so shift and capture see every edge.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Enable in cycle ``c``
     - Accesses that it covers
   * - Node macro of level ``k``
     - an operation stands at level ``k - 1`` with its valid and active bits set (the
       operation register at level ``k - 1``'s input), or the level's write-back is made (write
       register, and for level 3 the side that changed), or the reset sweep is active
     - the read at the edge that starts cycle ``t + k``; the write three cycles later; the sweep
   * - Position table, write clock
     - the table's write enable: a slot cleared or set (registers ``clear_q``, ``set_q``) or the
       sweep
     - the two writes at the edges that end cycles ``t + k + 1`` and ``t + k + 2``; the sweep
   * - Position table, read clock
     - the entry's table read, for the operation that waits in the next cycle: the held operation
       if it is a delete, else a delete at the head of the FIFO
     - the entry's lookups, repeated while a delete is held

Why each enable is early. The read of level ``k`` is issued by level ``k - 1``'s compares
(``down_read``), which for levels 4 and 5 lie on the one-cycle loop; the gate's setup is at its own
clock pin, earlier than the macro's, so that signal is not used. An operation reads level ``k`` only
if it is valid and active at level ``k - 1``, and those two bits are registers, so the node enable
comes from registers through two gates and is on in every cycle in which a read can be issued,
whether or not the operation goes on. The write-back, table writes and sweep are registers already.
The table read comes from the entry's registers and its issue choice, which are off the loop.

Where the gate blocks an edge, the macro keeps its read data, as it does at an edge with its chip
enable off. Every access is made at an edge that its gate passes, so the gated engine is the same
cycle by cycle as release 1.1's at every port and register. Each wrapper asserts this: a read or
write in a cycle whose gate is off (outside reset) is an error.

In ``test_mode`` every gate is on, so scan patterns do not reach the gates' enable logic. It is
tested by function alone. Shift leaves scan data in the registers and memories, so a core reset
and a ring reset must follow test mode before any event or frame is sent. The core reset's sweep
then empties the memories. The design's checks rest from the cycle in which ``test_mode`` rises
until the next core reset.

Each gate stands beside its macro's clock pin. The clock tree is built without the gates; each then
joins the register tree on the net that feeds the leaf driver nearest its macro, in the place of
the buffer that fed the memory in 1.1, so that the gate's delay stands for that buffer's and the
macro pin stays balanced with the registers that the loop ends at. A macro's clock pin loads its
gate with 25 fF, which the RTL's ICGx1 drives in 190 ps at SS, so the layout sizes the gates up: the
tables' gates to ICGx5 in SLVT (about 45 ps, a leaf buffer's delay), and the node memories' gates to
ICGx8DC in SLVT (about 32 ps), since the node memories launch the loop and the paths from registers
into them keep over 40 ps. After the clock tree the node memories' pins arrive 6 to 11 ps before
their levels' write-data registers, where release 1.1's buffered pins arrived 20 ps after them (runs
engine-12j and engine-rel11).

Floorplan
---------

Engine: aspect ratio 1.5:1 at 62% starting utilization, routed on M2 to M6, signal pins on the
south edge on M5. The bid pipeline fills the west half and the ask pipeline its mirror in the east
half. In each half the node macros form a column along the outer edge, level 3 nearest the south
and level 5 at the north corner, with pins facing inwards. The position tables stand along the
north edge. Level ``k``'s stage logic sits between its own macro and level ``k + 1``'s.

Sorter: aspect ratio 2.4:1, routed on M2 to M7. The engines stand in two rows of three, the
bottom row mirrored so that all engine pins face the spine channel between the rows. Channels
between engines are at most 12 um wide. The west column holds the lanes and the dispatch, the
east column the final merge and the update lane registers.

Spare cells
~~~~~~~~~~~

Release 1.1 gives the engine a spare plan for metal-only changes of the loop. A change of the heap
order, such as the outright-first rule of the ECO revision, changes the compares of every level
stage: each comparator's lowest price bits pass a tie term that also reads the compared nodes'
implied flags, and where a flag comes later than its price bits, a copy of the price bit's
selection brings it in with the flags' registers in place of the price bit's. Once the base layers
are committed, such a change can only rewire cells that are already there, so the plan puts spares
where those changes fall, of the kinds that they need:

- Compare islands. One island at the centre of each level stage's compare gates, levels 0 to 5 in
  both pipelines (12 islands). The placement stage finds the gates in the placed and repaired
  netlist (the gates between two compared nodes' price bits) and takes their centre; no island
  stands at a fixed fraction of the die. An island holds the tie terms (AO31 and OA31 on the
  token's side; AO21, OA21, AOI21 and OAI21 on the other) and inverters in the numbers that the
  cell-adding ECO of release 1.0 needed at that level, in the larger of the two pipelines, with half
  again as margin; and two of each of AO21 and AO22 (x1, x2), OA21, AO31, OA31, AOI21, OAI21 and
  AOI22 (the kit has no multiplexer: these serve as two-input selects), NAND2, NOR2, XNOR2 and INV
  (x1, x2), AND2, OR2 (x2, x4), BUF (x2, x4), AND3, NAND3, OR3 and NOR3. At the memory levels it
  also holds the 1.0 ECO's copies of the read-data and bypass selections, in the stronger drive.
- Selection islands. At the flop levels (0 to 2) a child's flag is selected from the book's rows
  later than its price bits, and a change copies the price bit's selection of wide selects (OA332,
  OA222, AND5, AND4, OA211). A second island for each flop level and pipeline (6 islands) stands at
  the centre of those selections' gates. It holds the 1.0 ECO's copies at that level, in the
  stronger drive, with half again; four of each wide select; two each of a few simple kinds and one
  of each kind that repair makes of a selection's gates; and, from the netlist, one spare of each
  kind of the selection's gates for each gate, so that a copy of the whole selection finds its kinds.
- Every spare is of the SLVT flavour, since a spare cannot be resized once taken. Its inputs are
  tied low through one tie cell an island, and repair leaves spares and ties as they are.
- The plan has no spare flops. A change of the heap order changes the compares, selections and
  child choice, which are combinational; the stages' registers hold whole nodes and keep their
  width. A spare flop would also need a clock leaf and a scan chain position in every engine.
- Margin. A change puts a tie term, and at the flop levels a copied selection, ahead of each
  comparator's lowest price bits. While setup is repaired (after placement, after the clock tree and
  at global route), the paths through those comparator pins are held 80 ps under the clock at every
  level, as a path delay of the flow's own; sign-off's constraints are unchanged. Repair sizes and
  buffers only and keeps the logic as synthesis built it, so that a change finds each compare. A
  compare that was nonetheless built with a signal from outside its operands is taken by its lowest
  stage alone: the gates that read both operands' lowest price bits and a higher bit of them.

``flow/engine/spare_plan.tcl`` holds the numbers, generated from the 1.0 ECO by
``scripts/spare_plan.py``. On the 1.1 base the plan places 1,550 spares in 18 islands, 203.2 um2 of
cells, and on the 1.2 base 1,554, since the selection islands take one spare of each kind of their
selection's gates, which the synthesis of 1.2 chose slightly differently. The starting utilization with them counted is 63.0% of the core (61.8% for the synthesized
cells and macros alone), against the 62% target within the floorplan check's 2 points, inside the
unchanged outline of 164.43 x 109.62 um.

Die outlines
------------

The engine's die is 164.43 x 109.62 um. Its core, 1.08 um inside the die edge, was sized so that the
synthesized cells and the 14 macros fill 62% of it, and the outline was then rounded to the site and
row grid (1.500:1, 61.9% measured on the placed engine by the floorplan check).

The sorter's die is 559.872 x 233.28 um. Its height is two engines, the 11.88 um spine channel
between the rows and the two 1.08 um core margins. The width is 2.4 times the height, which holds
three engines, two 11.88 um channels between them, the 21.06 um west lane column and about 19.6 um
for the east merge column.
