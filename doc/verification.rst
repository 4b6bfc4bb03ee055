Verification
============

The sorter is verified at its ports by one self-checking testbench, ``sorter_tb``, against a
reference model of the books. Both are written from the specification and the interface
specification alone, by someone who did not write the RTL. The bench drives the two event lanes,
the two update lanes, the register ring and both resets, and never looks inside the design.

Reference model
---------------

The model (``book_model_pkg``, class ``book_model``) applies one event at a time, in the order of
acceptance. Each book is a heap of 63 positions with a free count for each position, and the model
follows the heap rules of the specification (sections Add, Delete and Order) step by step:

- an add steers by free count, the left child on equal counts, swaps on a strictly better price, and
  swaps at every level once it has displaced a node, ties included;
- a delete increments the free counts on the path, then pulls up the better child, the left one on
  a tie, and never an empty child;
- events are accepted or rejected as the interface specification's table (Outcome of an event)
  says, and each rejection is counted in the model's copy of the ring counters;
- an update is produced whenever the root's empty flag, price, slot or implied flag changes.

The tie rule is the single line ``localparam bit OUTRIGHT_FIRST`` at the top of the package. It is 0
for the base revision (equal prices tie) and 1 for the ECO revision (outright ahead of implied at
equal price); the ECO patch flips it. The model also records how far each node moved in the last
operation, so that a check can hold it to one level.

Before the bench existed, we checked the model on its own with about 100,000 random operations
from two, three, twenty and a thousand prices under both tie rules. The checks were the heap
invariants (free counts against the subtree contents, closed towards the root, no child better
than its parent, one node per present slot), a root price equal to the best present price, the
one-level rule, and hand-worked results for the design review's tie case (DR-3), a delete that
ties and the empty-flag sequence (DR-8). Four deliberately broken copies (no swap after a
displacement, a lost free-count increment, the wrong child on a pull-up, no ECO compare) each
failed these checks. That self-test is not part of the repository.

Testbench
---------

Inputs are driven and outputs read at the falling edge of ``clk``. What the bench sees there holds
at the next rising edge, so a transfer is known half a cycle before it happens, and the event is
applied to the model at once, lane 0 before lane 1. Every update that the model produces goes into
its book's queue together with the edge on which its event was transferred.

Checks made in every run:

- every update matches the head of its book's queue, on lane 0 for engines 0 to 2 and on lane 1 for
  engines 3 to 5, with bits 63:31 zero and bits 21:16 and 15:0 zero when the empty flag is set;
- an update for an unserved instrument, or for a book with nothing queued, is an error;
- ``up*_data`` holds while ``up*_valid`` is high and ``up*_ready`` low;
- at the end no event waits on a lane and every queue is empty;
- the ring counters read through the ring equal the model's counts (every counter and one unused
  register a node in the cases and random runs, elsewhere those above zero and one more a node);
- while ``rst_n`` is low ``ev*_ready`` and ``up*_valid`` are low, ``up*_valid`` stays low until
  ``ev*_ready`` first rises, ``ev*_ready`` rises within 300 cycles of ``rst_n`` rising, and neither
  is unknown after the reset;
- every frame comes back from the ring seven ``ring_clk`` cycles after it went in, four bytes long,
  with its command byte unchanged, a status of done or busy (never both, other bits zero), and a
  frame to node 7 unchanged; a frame that passed its node while ``rst_n`` was low answers busy;
- ``ring_out_valid`` is low while ``ring_rst_n`` is low.

Both resets are asserted together at their minimum lengths (4 cycles of ``clk``, 4 of ``ring_clk``)
at the start of every run, so the gate-level runs from random start states begin from the shortest
legal reset. No output is judged before it. Bench variables are all initialised, stimulus comes from
the bench's own generator seeded by ``+seed``, and ``ev*_data`` carries random bits while
``ev*_valid`` is low in the random and reset runs. A watchdog ends a run after 150,000 cycles, or
after 20 errors.

Runs
----

Each run ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Covers
   * - ``+test=workload``
     - Isolated events to every engine and side, on both lanes, in even and odd cycles, then
       10,800 events with both lanes offering one in every cycle. Every six cycles the twelve
       events cover each pipeline once in a shuffled order, books are held near 24 levels and most
       prices fall near the touch, so about one event in ten moves a best level. This is the
       activity for power.
     - Throughput and latency, DR-1; prints ``latency_cycles``, ``latency_spread_cycles``,
       ``lane_accept_pct`` and the window ``workload_start_ns`` to ``workload_end_ns``
   * - ``+test=burst``
     - Each pipeline in turn receives events from both lanes in every cycle, in runs of one to six
       back-to-back events on one instrument. Applied operations are counted in a window that
       starts after the backlog has built; the figure is the lower of two long bursts of about
       2,000 cycles (engine 2 ask, engine 3 bid).
     - One operation every two cycles a pipeline; prints ``burst_ops_per_100_cycles``
   * - ``+test=cases``
     - The directed cases below.
     - DR-1 to DR-10 and the ordering cases
   * - ``+test=random +seed=N`` (1 to 3)
     - One instrument with three prices back to back, then three books filled deep, then every book
       with random stalls at the east edge, then one book filled to 63 levels (an add to it is a
       duplicate) and drained. About 2% dispatch rejects, 4% events drawn without regard to
       presence, random reserved bits, half the levels implied.
     - Heap rules, acceptance, ECO tie rule, DR-3, DR-9
   * - ``+test=stall +seed=4``
     - Both lanes stream while the east edge stalls for 20 to 320 cycles at random, then
       ``up0_ready`` is held low for 800 cycles while events for every engine keep coming.
     - No update lost under a long stall, DR-7
   * - ``+test=reset_core +seed=5``
     - Four core resets in mid-traffic (minimum length and longer), a ring read that the reset
       meets, events and a ring read waiting in the first cycle after the reset, then eight adds
       and four deletes on one book.
     - Resets (core alone), DR-2
   * - ``+test=reset_ring +seed=6``
     - Traffic throughout; eight ring resets at random points of a counter write and four reads,
       each followed by a read in the first ring cycle after the reset.
     - Resets (ring alone), sorting unchanged by a ring reset
   * - ``+test=reset_transfer +seed=7``
     - Core reset alone, ring reset alone and both together, at their minimum lengths, asserted in
       each of the twelve ring cycles from the arrival of a read or write frame at its node, which
       covers the request, the acknowledge and the return to idle.
     - Resets in each cycle of a transfer between the clocks

A counter write that a ring reset cuts may or may not reach the core (interface specification,
Resets), so the next read accepts either outcome. A read that a core reset cuts may deliver the
value from before the reset, which the interface specification leaves open, so the first read
after a core reset is not compared and the second one is.

Directed cases
--------------

The cases are text files in tests/cases, listed in ``cases.txt`` and run in that order. A line
queues an event on a lane as soon as possible, at an edge of the case, or a number of cycles after
the transfer of the event before (``+0`` is the same edge on the other lane); other commands fill
a book, add and delete one slot at a range of gaps, toggle a slot so that every event moves a best
level, reset, stall the east edge, reset the ring, run random traffic and read the counters. A case
begins when the sorter is quiet. The run reports the cases in which an event was transferred later
than planned because a lane was not ready.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Review finding
   * - ``dr01_issue_gaps.txt``
     - Latency of isolated events to every engine, side, lane and cycle parity; one pipeline at
       gaps of 1 to 6 in flop and macro levels.
     - DR-1
   * - ``dr02_reset_mid_traffic.txt``
     - Reset with three books filling, then adds and deletes; two resets in quick succession.
     - DR-2
   * - ``dr03_displaced_ties.txt``
     - Root 100 slot 1, child 100 slot 2, add 101, for bids and asks; a three-level chain of ties;
       equal prices with mixed flags; random back-to-back events on one instrument from three prices.
     - DR-3
   * - ``dr04_delete_in_flight.txt``
     - Add and delete of one slot at gaps 0 to 12 in an empty book, as the new root of three levels,
       at the bottom and in the middle of 40 levels; insert, insert and delete of the displaced node
       at gaps 2, 4 and 6, near the root and in a deep book.
     - DR-4
   * - ``dr05_split_lanes.txt``
     - Add and delete pairs of one slot split across the lanes, in both orders and on one edge,
       while their pipeline has no credit.
     - DR-5
   * - ``dr06_full_pipeline.txt``
     - Both lanes hold ``valid`` high into one pipeline; every event moves a best level, so each
       accepted event must give one update.
     - DR-6
   * - ``dr07_east_drops.txt``
     - ``up0_ready`` and then ``up1_ready`` low in random single cycles while the engines of that
       row stream updates.
     - DR-7
   * - ``dr08_empty_flag.txt``
     - Add and delete one level; reset; add price 0, slot 0, outright.
     - DR-8
   * - ``dr09_unserved.txt``
     - Events for instruments 96 and 127 and for slot 63 on both lanes, followed by normal events
       on the same lane; reserved bits set; counters read back.
     - DR-9
   * - ``dr10_merge_fairness.txt``
     - Engine 0 streams an update in every cycle while engine 1 sends one every 16 cycles; the
       longest wait of an engine 1 update beyond the 13-cycle latency must be 8 cycles or less.
     - DR-10
   * - ``ordering.txt``
     - Lane 0's head waiting for a credit while lane 0 accepts an add and lane 1 one cycle later
       the delete of the same slot; add, add and delete of a node that sinks through a book of 40
       levels at gaps of 2; ring resets while the lanes stream and a counter is written.
     - Order of application; ring reset alone

Open failures
-------------

- ``reset_ring``, ``reset_transfer`` and the ring reset case of ``ordering.txt`` fail: a frame
  that enters ``ring_in_data`` in the first two ``ring_clk`` cycles after ``ring_rst_n`` rises
  never comes back, because the ring nodes leave reset through their synchronizer. The interface
  specification (Resets) does not say that the controller must wait, and the requirements ask for an
  access in the first cycle after each reset ends. With the controller waiting two cycles
  (``+ring_settle=2``, a diagnostic option of the bench) the ring reset run passes. Either the
  specification states the wait, and the bench's default follows it, or the ring takes a frame in
  the first cycle.
- The full-book counters (ring registers 1 and 4 of each engine node) can never count. A book of 63
  levels holds every slot from 0 to 62, and slot 63 is rejected at the dispatch, so every add to a
  full book is rejected as a duplicate first. The bench reads them as zero; the logic behind them
  cannot be reached by any test.
