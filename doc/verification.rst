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
  says, an add to a book of 63 levels as full before its slot is looked up, and each rejection is
  counted in the model's copy of the ring counters;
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
failed these checks. When the specification put the full-book check ahead of the duplicate check,
we ran the self-test again with hand-worked cases for a full book (full, then a duplicate at 62
levels, then an add), and a copy of the model with the old order failed it. That self-test is not
part of the repository.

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
  with its command byte unchanged and a status of done or busy (never both, other bits zero);
  returned frames are matched to sent ones by their start edge, so a lost frame is reported as lost;
- only a read answered done carries data: the data bytes of writes and of busy answers come back
  as they were sent, and a frame to node 7 comes back unchanged with status zero;
- a node decides on a frame when byte 1 reaches it. From the third rising edge of ``ring_clk``
  after ``rst_n`` falls until 256 ``clk`` cycles after it rises (the sweep), that decision must be
  busy; a read answered earlier may still bring the value from before the reset;
- ``ring_out_valid`` is low while ``ring_rst_n`` is low.

The ring controller of the bench starts its first frame after a ring reset at the fourth rising
edge of ``ring_clk`` after ``ring_rst_n`` rises (interface specification, Resets), and exactly at
that edge when an access is waiting, which is the access in the first cycle after the reset.

Every run begins with both resets high. They fall together at time zero, before the first edge of
either clock, so the reset synchronizers are asserted at once from any start state, and each reset
is released after its minimum length (4 cycles of ``clk``, 4 of ``ring_clk``). The gate-level runs
from random start states therefore begin from the shortest legal reset. A reset that is low from
time zero has no falling edge, and the synchronizers would then hold their start value up to the
first clock edge. No output is judged before the core reset is released, except ``ring_out_valid``,
which is checked low from the first rising edge of ``ring_clk``. Bench variables are all
initialised, stimulus comes from the bench's own generator seeded by ``+seed``, and ``ev*_data``
carries random bits while ``ev*_valid`` is low in the random and reset runs. A watchdog ends a run
after 150,000 cycles, or after 20 errors.

Runs
----

Each run ends with ``BENCH PASS`` or ``BENCH FAIL``. The Covers column names the rule of the
specification or the interface specification and the design review's case.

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
     - Interface, Throughput and latency; DR-1. Prints ``latency_cycles``,
       ``latency_spread_cycles``, ``lane_accept_pct`` and the window ``workload_start_ns`` to
       ``workload_end_ns``
   * - ``+test=burst``
     - Each pipeline in turn receives events from both lanes in every cycle, in runs of one to six
       back-to-back events on one instrument. Applied operations are counted in a window that
       starts after the backlog has built; the figure is the lower of two long bursts of about
       2,000 cycles (engine 2 ask, engine 3 bid).
     - Interface, Throughput and latency (one operation every two cycles a pipeline); prints
       ``burst_ops_per_100_cycles``
   * - ``+test=cases``
     - The directed cases below.
     - DR-1 to DR-10, R2-1 to R2-3; interface, Outcome of an event (full book) and Register ring
       (node 7)
   * - ``+test=random +seed=N`` (1 to 3)
     - One book of every pipeline in turn, back to back: over a background of about 30 levels,
       slots 0 to 7 and 32 to 39 are added and deleted again and again, priced from three values
       at the touch or anywhere in the 15-bit range. Then three books filled deep (10% of adds
       priced anywhere), then every book with random stalls at the east edge, then one book filled
       to 63 levels (an add to it is rejected as full) and drained. About 2% dispatch rejects, 4%
       events drawn without regard to presence, random reserved bits, half the levels implied.
     - Specification, Heap and Acceptance; interface, Outcome of an event and Order; ECO tie
       rule; DR-3, DR-4, DR-9, R2-2
   * - ``+test=stall +seed=4``
     - Both lanes stream while the east edge stalls for 20 to 320 cycles at random, then
       ``up0_ready`` is held low for 800 cycles while events for every engine keep coming.
     - Specification, East merge (no update lost under a long stall); DR-7
   * - ``+test=reset_core +seed=5``
     - Four core resets in mid-traffic (minimum length and longer), a ring read that the reset
       meets, events and a ring read waiting in the first cycle after the reset, then eight adds
       and four deletes on one book. Then twice (node 0 and a random engine node) a read whose
       first frame has started a request and whose data wait in the read buffer when a core reset
       comes: after the reset the counter is stepped once, the first frame of the next read must
       answer busy, and the read must bring the new count.
     - Interface, Resets (core alone) and Register ring (a core reset empties the read buffer);
       DR-2
   * - ``+test=reset_ring +seed=6``
     - Traffic throughout; eight ring resets at random points of a counter write and four reads.
       In even rounds the cut access starts again at exactly the fourth rising edge of
       ``ring_clk`` after the release (checked). In odd rounds a frame starts one, two or three
       edges after the release and must be lost or come back unchanged.
     - Interface, Resets (ring alone, the controller's first frame); R2-3
   * - ``+test=reset_transfer +seed=7``
     - Core reset alone, ring reset alone and both together, at their minimum lengths, asserted in
       each of the twelve ring cycles from the arrival of a read or write frame at its node, which
       covers the request, the acknowledge and the return to idle. Every read is compared with the
       model, the first one after a core reset included. The counters are stepped by a dispatch
       reject, a duplicate add, an absent delete or an add to a book of 63 levels.
     - Interface, Resets (each cycle of a transfer between the clocks)

A counter write that a ring reset cuts may or may not reach the core (interface specification,
Resets), so the next read accepts either outcome. A core reset empties the read buffers, so every
read whose node decided from the third rising edge of ``ring_clk`` after ``rst_n`` fell must bring
a value counted after the reset. Only a read decided before that edge may bring the value from
before the reset.

Directed cases
--------------

The cases are text files in tests/cases, listed in ``cases.txt`` and run in that order. A line
queues an event on a lane as soon as possible, at an edge of the case, or a number of cycles after
the transfer of the event before (``+0`` is the same edge on the other lane); other commands fill
a book, add and delete one slot at a range of gaps, toggle a slot so that every event moves a best
level, sink an add under a root that is then deleted, push a node down and delete it, drain a book, reset, stall the east edge, reset the ring, run random traffic, read or clear one counter
(``ring read|write NODE REGISTER``) and read all counters. A case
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
     - Add and delete one level; reset; add price 0, slot 0, outright. Then in every pipeline, add,
       delete and add again one level with the same price, slot and flag, so that only the empty
       flag tells the updates apart, and after a reset price 0, slot 0, outright.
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
     - Order of application; R2-1, R2-2, R2-3
   * - ``full_book.txt``
     - A bid book (engine 1) and an ask book (engine 4) filled to 63 levels; adds to them with their
       slot present; a delete and an add of one slot on one edge in both lane orders; a duplicate
       add at 62 levels; the full-book and duplicate counters read through the ring. Writes to
       node 7 (registers 1 and 4) clear no counter, and a write to node 5 clears its own.
     - Interface, Outcome of an event (full before duplicate) and Register ring (node 7)
   * - ``tracking.txt``
     - In one book of every pipeline (20 levels under a root of slot 0), an add priced worst of all
       takes each slot one bit away from the root's and sinks to the bottom, and the root is deleted
       3 to 6 cycles after it, so that the delete meets the add's reports from levels 3 and 4 at
       level 0. In another book of every pipeline (40 levels), an add priced best of all pushes its
       path one level down, and the node pushed from level 2, 3 or 4 is deleted 4 to 10 cycles later,
       while its move is only in the move reports or just landing in the position tables; at gaps 4
       to 6 also 12 cycles after a delete and re-add of the slot 32 apart. Every book is drained
       best level first. Then in engine 0, both sides: a core reset that leaves slot 5 in the empty
       flop position at level 2 index 1, and slot 5 added again at index 2 and deleted
       (``engine0_stale_flop_slot``); in a book of 47 levels, slot 50 deleted, added again at level 5
       index 1 and deleted 5 to 9 cycles later, so that at a gap of 7 only the level 5 report of the
       cycle before the lookup places it, with the first delete as the floor
       (``engine0_floor_level5``); in a book of 31 levels, four rounds of a delete of slot 40, its
       add swapping in at level 3, a delete of the node above it that pulls it up into level 2 and
       its delete two cycles later, which must follow that pull-up past its floor
       (``engine0_floor_pull_up``).
     - Specification, Lookup, Move reports and Tracking

Results
-------

All runs below were made on the RTL of this revision through the sign-off command's bench check
(``signoff run signoff/sorter.toml --only bench``, Verilator 5.046), which passed all 14 of its
items. The cycle counts are those of that check.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures and notes
   * - ``+test=workload``
     - pass
     - ``latency_cycles`` 13, ``latency_spread_cycles`` 0, ``lane_accept_pct`` 100, 9,541 cycles
   * - ``+test=burst``
     - pass
     - ``burst_ops_per_100_cycles`` 50 (engine 2 ask 995 operations in 1,989 cycles, engine 3 bid
       994 in 1,987), 10,760 cycles
   * - ``+test=cases``
     - pass
     - 71,147 cycles (68,779 before the ``engine0_*`` cases of ``tracking.txt``). Before
       ``tracking.txt`` was added (42,706 cycles) the run also passed in the four-state simulator
       (42,741 cycles there); it has not been run there since.
   * - ``+test=random +seed=1`` to ``3``
     - pass
     - 19,904, 20,478 and 20,443 cycles
   * - ``+test=stall +seed=4``
     - pass
     - 7,477 cycles
   * - ``+test=reset_core +seed=5``
     - pass
     - 12,495 cycles
   * - ``+test=reset_ring +seed=6``
     - pass
     - 16,457 cycles; four frames started one to three edges after a ring reset, all four lost
   * - ``+test=reset_transfer +seed=7``
     - pass
     - 54,206 cycles; one read brought the value from before a core reset, decided within three
       ring edges of ``rst_n`` falling

The ten runs took 24.9 s together in that check, four at a time (``signoff run signoff/sorter.toml
--only bench,coverage``, with the ``engine0_*`` cases).

We also built the bench as the sign-off command's gate simulation builds it on the RTL
(``--x-initial unique --x-assign unique``) and ran all ten runs from four start states: all ones
(``+verilator+rand+reset+1``) and random values with ``+verilator+seed+1``, ``2`` and ``3``
(``+verilator+rand+reset+2``). All 40 runs ended in ``BENCH PASS``, with no failed assertion of the
design, and each run counted the same cycles from every start. After the ``engine0_*`` cases were
added, the cases run alone was repeated from the same four starts: all four passed with 71,147
cycles. With the resets held low from time
zero, as the bench had them before, the stall run failed at the first clock edge from all ones
(dispatch credit check) and from random seed 1 (read and write in one cycle at a level 4 macro),
because the design's checks saw synchronizers that still held their start value. The gate-level
runs of the sign-off command on the netlists have not been made with this bench.

Each new check was seen to fail once on a bad input: the controller's first frame at the third
edge after a ring reset (frames lost), an early frame at the fourth edge (answered), a read
buffer that a core reset leaves full (the first read after the reset answered done with the old
count), ring writes and reads started while the core is in reset (answered done during the
sweep), and the duplicate check ahead of the full check (full-book counters read 0 in the cases
run, duplicate counts off by one in the random run).

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The sign-off command's coverage check (``signoff run signoff/sorter.toml --only bench,coverage``),
over all ten runs with the ``engine0_*`` cases of ``tracking.txt`` in the cases run, reached 100% of
lines (793 of 793) and 100% of branches (313 of 313) of the RTL, against a goal of 90% each. Nothing
is excluded.

The top's mutant check below was run before the resets started high and fell at time zero, and has
not been run again since.

The mutant check of the sign-off command (default draw, run with ``tracking.txt`` in the cases run)
caught 28 of 30 mutants over all modules (93%, at least 85% asked) and 18 of 20 in control logic
(90%, at least 70% asked). Before ``tracking.txt`` the same draw caught 27 of 30 and 18 of 20. One mutant of each
draw was proved to change no output. The first draw of this bench caught 25 of 30. The survivors
then were a publisher that misses an empty flag change (now caught by the every-pipeline case of
``dr08_empty_flag.txt``) and a pull-up price bit at level 4 (now caught by the draining of the
churn phase of the random runs). Of the five survivors of the second bench, one is now caught:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Status
   * - ``sorter_pkg`` report match: bit 1 of the slot of the level 4 stage's move report inverted, as
       level 0 tracks a delete (engine 3 bid)
     - Caught by ``tracking.txt`` (case ``tracking_sinking_add``): an add of slot 2 passing level 4
       five cycles before the delete of the root, slot 0, makes level 0 retarget that delete, so the
       root's update never comes. Checked on the mutated design of the default draw.
   * - ``move_history``: the floor term inverted in the match of one report only, the node that an
       add displaces at level 4, in the copy one cycle old (engine 0 ask)
     - Survives, and we find no input that shows it. Without a floor the fault can only miss that
       report, but the same add reports the same node at its level 5 position one cycle later, with
       the same sequence number, and that report is matched directly and takes precedence. With a
       floor the fault can only accept the report of an add that is not younger than the floor. The
       slot must then have been deleted (the floor) and added again between that add and the delete,
       and the delete issued exactly seven cycles after the add. Three issues in seven cycles need
       gaps of 2, 2 and 3, and a gap of three is never issued. Reasoned, not proved.
   * - ``heap_entry``: bit 5 of the slot of floor entry 8 stuck at 0, which also reaches entries 9
       to 14 (engine 3 bid)
     - Survives, and we find no input that shows it. The fault changes only floors found in
       entries 8 to 14, which are deletes issued 10 to 16 cycles before the delete that looks up. A
       floor only hides reports of operations that are not younger than it. Such an operation was
       issued 10 or more cycles before that delete and made its last report at level 5, five cycles
       after its own issue, so none of its reports is among the three cycles of reports that the
       lookup reads, nor among those that the delete tracks after its issue. A wrong or a lost floor
       in these entries therefore changes no target. ``tracking_pushed_node`` runs the case that the
       fault needs (a delete and re-add of the slot 32 apart 12 cycles before the delete of a moving
       node) in every pipeline, and the mutant passes it. Reasoned, not proved.
   * - ``macro_level_control``: the sweep left out of the level 5 table's write enable (engine 1 ask)
     - Survives. We find no input that shows it: the lookup takes level 5 last, and a slot whose
       node stands at level 5 has had its entry written when it got there. Reasoned, not proved.
   * - ``level_compute``: a delete that has ended at level 2 also reads level 3 (engine 4 ask)
     - Survives. The extra read changes no node and no table, so only the macro's pins change.
       Reasoned, not proved.

Engine draw
~~~~~~~~~~~

The engine's sign-off configuration (``signoff/engine.toml``) tests the engine where it stands, through
this bench. Its mutants are planted in the ``engine`` module, which all six engines of the sorter
use in that bench (the check names ``u_engine0`` to ``u_engine5``); the new cases aim at engine 0,
instruments 0 to 15. A whole sign-off run of the engine from a clean checkout of this revision
without these cases (default draw) caught 25 of 30 mutants over all modules and 18 of 20 in
control logic. With the three ``engine0_*`` cases of ``tracking.txt``, the engine's mutant check
(``signoff run signoff/engine.toml --only mutants``, default draw) caught 26 of 30 (87%, at least
85% asked) and 18 of 20 (90%, at least 70% asked), and passed; the engine's bench check passed all
14 items, the ten runs taking 30.4 s together. The mutant that is now caught, and the six that
survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Status
   * - ``move_history``: the age compare with the floor of the level 5 stage's first report (a
       placed token or a pull-up), as the lookup matches the reports of the cycle before, stuck so
       that the report never matches while the delete has a floor (bid)
     - Caught by ``engine0_floor_level5`` in the cases run: at a gap of 7 the lookup falls back to
       the level 4 report one cycle older, which names the left child, and the delete removes the
       wrong node. Checked on the mutated design before the run.
   * - ``heap_entry``: the full flag left out of the presence bit that an add writes back (bid)
     - Survives. It differs only for an add of an absent slot to a book of 63 levels. Such a book
       holds every slot from 0 to 62, and slot 63 is rejected at the west dispatch, so no such add
       reaches an engine in the sorter. Unreachable from the sorter's ports, reasoned, not proved.
   * - ``heap_pipeline``: bit 1 of the level of the level 5 stage's placing report stuck at 0 (bid)
     - Survives. That report names level 5 (a placed token) or level 4 (a pull-up), whose bit 1 is
       0; level 6 would need an add that passes level 5. An add follows the larger free count, so
       every position on its path has a free count of one or more, and a level 5 position with a
       free count of one is empty: the add always places its token there. Reasoned, not proved.
   * - ``heap_entry``: the empty check left out of the flop lookup at level 2 index 0 (bid)
     - Survives. An empty flop position keeps a slot that can be accepted only after a core reset,
       which resets the free counts and keeps the other fields; a delete leaves slot 63. After the
       reset, while level 2 index 0 is still untouched, an add can't reach another level 2 position
       (index 0 has the larger free count, and the root turns right only while the right side is
       emptier), so the book holds at most the three positions before it, whose match takes
       precedence, and a node still on its way is followed by the delete's tracking.
       ``engine0_stale_flop_slot`` runs the one reachable case, a stale slot at index 1 and its node
       at index 2; this mutant passes it. Reasoned, not proved.
   * - ``sorter_pkg``: bit 2 of the floor stuck at 1 in the age compare of the level 4 stage's
       displaced report, as level 2 tracks a delete (ask)
     - Survives. A delete at level 2 reads the reports of level 4 from the cycle before, which
       come from an operation issued three cycles before the delete, and a gap of three is never
       issued, so those reports are never valid there. ``engine0_floor_pull_up`` runs the floor at
       level 2 against level 3's report (two cycles apart), with the floor's low age bits at both
       values; this mutant passes it. Reasoned, not proved.
   * - ``heap_entry``: bit 6 of the sweep address inverted (bid, control)
     - Survives. The counter reads its own inverted bit, so the sweep visits the addresses in
       another order. Enumerating the sequence shows that it visits each of the 256 addresses once
       and reaches 255 in the same cycle, so ``init_done`` rises in the same cycle and every node and
       table word holds the same value at the end of the sweep. Nothing else reads the address.
   * - ``level_compute``: the ``adding && !chosen_empty`` term of the level 5 swap stuck at 0 (ask,
       control)
     - Survives, for the reason above: at level 5 an add always finds its position empty, so the
       swap is never taken in the design either. Reasoned, not proved.

Open points
-----------

- Four survivors of the top's draw and six of the engine's draw above are reasoned unreachable,
  not proved. By the same reasoning the floor entries 8 to 14 of the entry never change a target.
- ``A counter clear and an event in the same cycle leave the counter at zero`` (interface
  specification, Register ring) is not aimed at: the cycle in which a clear reaches the core
  cannot be placed from the ports.
- The saturation of a counter at 65535 is untested, because it does not fit the time budget of the
  runs. A case that drove both dispatch reject counters to 65,535 with a reject on each lane in
  every cycle, held them there through 40 more rejects and cleared one from saturation passed on
  this RTL, and failed on a copy of the counter that wraps. It made the cases run 137,184 cycles
  long (the watchdog stops a run at 150,000) and the ten runs took 42 s in the sign-off command's
  bench check, over the 40 s budget, so the case was left out.
- Reads decided up to the third ring edge after ``rst_n`` falls may bring the value from before
  the reset. A read buffer that is still full at that edge may by our reading answer at the fourth
  edge when ``rst_n`` falls just before a ring edge. The bench would report that as a failure, but
  no run has met it.
