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
equal price); the ECO patch flips it. Every compare of the model goes through ``is_better``, the
heap checks of ``check_book`` included, so no other part of the model assumes ties. The model also
records how far each node moved in the last operation, so that a check can hold it to one level.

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
- from the first rising edge of ``ring_clk`` after ``ring_rst_n`` falls, and while it stays low,
  ``ring_out_valid`` is low.

The ring controller of the bench starts its first frame after a ring reset at the fourth rising
edge of ``ring_clk`` after ``ring_rst_n`` rises, and exactly at that edge when an access is waiting,
which is the access in the first cycle after the reset. That is one edge earlier than the interface
specification allows (Resets). In the RTL the release reaches every node's synchronizer at the same
edge, so such a frame is answered there, and the bench checks that it is.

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
     - The directed cases below, from the list ``tests/cases/cases.txt`` (``+cases=FILE`` names
       another list).
     - DR-1 to DR-10, R2-1 to R2-3; interface, Outcome of an event (full book), Order (equal prices)
       and Register ring (node 7)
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

Long runs
~~~~~~~~~

``make bench-long`` (``tests/long.mk``) holds what does not fit the 40 s budget of the sign-off
command's bench check. It builds the bench in Verilator with the options of that check and the kit's
model of the clock gating cell, runs ``+test=cases +cases=tests/cases/long_cases.txt``, and fails
when the simulator stops with an error, when the log holds ``BENCH FAIL``, an error of the simulator
or a failed assertion, or when ``BENCH PASS`` is missing. ``BENCH_LONG_ROOT`` points it at a copy of
the sources.

The list holds one case, ``counter_saturation.txt``. Both dispatch reject counters are cleared and
driven to 65,534 with an unserved event on each lane in every cycle, then read. One more reject each
brings them to 65,535, and 40 more must leave them there. The lane 0 counter is then cleared and
stepped twice, while the lane 1 counter stays at 65,535. Every read is compared with the model, and
``expect`` lines hold the model's own counts to these values, so that the case cannot lose its aim.

Directed cases
--------------

The cases are text files in tests/cases, listed in ``cases.txt`` and run in that order. A line
queues an event on a lane as soon as possible, at an edge of the case, or a number of cycles after
the transfer of the event before (``+0`` is the same edge on the other lane); other commands fill
a book, add and delete one slot at a range of gaps, toggle a slot so that every event moves a best
level, sink an add under a root that is then deleted, push a node down and delete it, drain a book,
reset, stall the east edge, reset the ring, run random traffic, read or clear one counter
(``ring read|write NODE REGISTER``), read all counters, send unserved events on both lanes in every
cycle (``rejects COUNT``) and check a count of the model (``expect NODE REGISTER VALUE``), so that a
long case keeps its aim. A drain deletes a book's levels in the order in which they become its root,
taken from a copy of the model, so that every level is published under either tie rule. A case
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
   * - ``dr11_back_to_back_latency.txt``
     - Each lane carries one event a cycle to the six pipelines of one row (the lanes swap rows half
       way), each pipeline's events two or four and more cycles apart, every event a new best or the
       removal of the root, no two updates of a row due in one cycle: every update must take 13
       cycles (``maxwait 0`` for every engine). Written by its generator,
       ``tests/cases/dr11_back_to_back_latency.py``.
     - Interface, Throughput and latency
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
       (``engine0_floor_pull_up``). The add that sinks under the root is implied, so that it is the
       worst level under either tie rule.
     - Specification, Lookup, Move reports and Tracking
   * - ``tie_rule.txt``
     - Two levels of equal price, one implied and one outright, where only the tie rule decides
       (see ECO revision below): an outright add that meets the implied level at the root and at
       levels 1 to 4, and a delete whose hole at levels 0 to 4 has the implied level as its left child
       and the outright one as its right child, so that the pull-up from levels 1 to 5 decides. Each
       for bids and asks, and each book drained in root order.
     - Specification, Order; interface, Order (equal prices)
   * - ``eco_survivors.txt``
     - In one book of engine 0 on each side (eight levels), an add swaps in at level 2 index 2 and
       pushes slot 0 to level 3 index 4. Six cycles later slot 2, which stands at level 3 index 0,
       is deleted, so that its lookup meets the level 2 report of the push in the history copy two
       cycles old. The book is then drained.
     - Specification, Lookup and Move reports (ECO engine draw below)

Results
-------

All runs below were made on the RTL of this revision, with ``tie_rule.txt`` in the cases run,
through the sign-off command's bench and coverage checks (run ``so-bench-base``: ``signoff run
signoff/sorter.toml --only bench,coverage -j 4``, Verilator 5.046). The bench check passed all 14
of its items. The cycle counts are those of that check.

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
     - 72,999 cycles over 54 cases (71,147 before ``tie_rule.txt`` and the drain in root order).
       Before ``tracking.txt`` was added (42,706 cycles) the run also passed in the four-state
       simulator (42,741 cycles there); it has not been run there since.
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

The ten runs took 24.1 s of simulator time together in ``so-bench-base`` (7.1 s of it the cases
run), against the budget of 40 s, and the check took 231 s with the build, four runs at a time.

``make bench-long`` passed (run ``bench-long``): 74,359 cycles,
131,154 events rejected at the dispatch, 17.1 s in the simulator. On a copy whose counter wraps
(``count + 1`` without the saturation check) it failed as it should: after the 40 further rejects
both counters read 39 and 41 against 65,535 in the model.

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

ECO revision
~~~~~~~~~~~~

The ECO revision changes the heap order only (specification, Order). Its patch in ``eco/``
changes ``is_better`` in ``sorter_pkg`` and sets the model's ``OUTRIGHT_FIRST`` to 1, and the bench
is the same for both revisions. Nothing else in the bench depends on the tie rule: the model makes
every compare through ``is_better``, a drain takes its order from a copy of the model, and the add
that sinks under the root in ``tracking.txt`` is implied, so that it is the worst level under
either rule.

The cases of ``tie_rule.txt`` build a book in which two levels of equal price (100), one implied
and one outright, meet where only the tie rule decides. The levels above them are strictly better
and the other levels of their level strictly worse, so the fill order of the heap places each level
where the case needs it:

- an outright add meets the implied level at the root (``tie_add_root_*``) and at levels 1 to 4
  (``tie_add_level1_*`` to ``tie_add_level4_*``). At the root the ECO revision publishes the new
  root, and the base publishes nothing. An add never compares at level 5, because it always places
  its token there;
- a delete makes a hole at index 0 of levels 0 to 4 whose left child is the implied level and whose
  right child the outright one (``tie_pull_level1_*`` to ``tie_pull_level5_*``). The base pulls up
  the left child and the ECO revision the right one. At level 1 the pull-up changes the published
  root;
- each case is run for bids (instruments 44 and 12, engines 2 and 0) and asks (instruments 84 and
  60, engines 5 and 3), so levels 0 to 2 are flop levels and levels 3 to 5 macro levels, and each
  book is then drained in root order, which publishes the two levels in the order of the revision.

We ran the bench on both revisions and on the two mixed copies:

.. list-table::
   :header-rows: 1

   * - RTL
     - Model
     - Run
     - Result
   * - base
     - base (``OUTRIGHT_FIRST`` 0)
     - all ten runs, ``so-bench-base``
     - pass
   * - ECO (patched copy)
     - ECO (``OUTRIGHT_FIRST`` 1)
     - all ten runs, ``so-bench-eco`` (``signoff run signoff/sorter.toml --only bench`` on a copy of
       ``rtl/``, ``model/``, ``tb/``, ``tests/``, ``designs/`` and ``signoff/`` with the patch applied)
     - pass, 14 of 14 items, 27.1 s of simulator time. The cycle counts of the random and stall runs
       differ from the base (for example 20,279 against 19,904 for seed 1), since their implied
       levels now rank behind outright ones.
   * - ECO (only the RTL hunk)
     - base
     - each of the 20 ``tie_rule.txt`` cases alone
     - all 20 fail, the first error at the level that the tie rule placed (for example
       ``tie_pull_level3_bid``: slot 11 outright published where the model expects slot 7 implied)
   * - base
     - ECO (only the model hunk)
     - each of the 20 cases alone
     - all 20 fail
   * - base and ECO
     - their own
     - each of the 20 cases alone
     - all pass

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The sign-off command's coverage check, over all ten runs with ``tie_rule.txt`` in the cases run
(``so-bench-base``), reached 100% of lines (793 of 793) and 100% of branches (313 of 313) of the
RTL, against a goal of 90% each. Nothing is excluded. The coverage of the ECO revision was not
measured.

We ran the mutant check of the sign-off command (default draw, ``-j 4``) on a copy of the sources
taken before and after this revision's bench changes, for both configurations:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - All modules (at least 26 of 30)
     - Control logic (at least 14 of 20)
   * - ``signoff/sorter.toml``, bench before ``tie_rule.txt``
     - ``so-mut-sorter-before``
     - 28 of 30
     - 18 of 20
   * - ``signoff/sorter.toml``, this bench
     - ``so-mut-sorter-after``
     - 28 of 30
     - 18 of 20
   * - ``signoff/engine.toml``, bench before ``tie_rule.txt``
     - recorded before this revision
     - 26 of 30
     - 18 of 20
   * - ``signoff/engine.toml``, this bench
     - ``so-mut-engine-after``
     - 26 of 30
     - 18 of 20

One mutant of each draw was proved by the check to change no output. The new cases aim at the tie
rule, which neither draw's survivors touch, so the figures did not move. The earlier draws of this
bench caught 25 and then 27 of 30 in the top's draw. Their survivors then were a publisher that
misses an empty flag change (now caught by the every-pipeline case of ``dr08_empty_flag.txt``), a
pull-up price bit at level 4 (now caught by the draining of the churn phase of the random runs) and
a slot bit of the level 4 stage's move report as level 0 tracks a delete (now caught by
``tracking_sinking_add``).

For each survivor we looked for a test that kills it, and where none can, for a proof. One of them
is proved: ``make bench-proofs`` (``tests/long.mk``) runs the proofs in ``tests/cases`` with
SymbiYosys and passes only when the solver closes them. The proof of ``level2_tracking_reports.sby``
(an ask pipeline, the side of the mutant) passed by k-induction at depth 12 in 11 s (run
``proofs-final``). Run on a copy of the entry that allows an issue gap of three, it failed
(induction fails, run ``proofs-gap3``). The base case of 12 cycles after a reset ends inside the
memory sweep, so the claim rests on the induction step. The proof cuts the flop levels' book
registers and the memories to free values, so it holds whatever the heap holds. The other survivors
depend on what the heap holds (free counts in the memories, the presence bitmap against the count,
slot 63 at the dispatch), and a proof of them would need the memories and the whole engine, or the
sorter; they stay, each with its reason.

Survivors of the top's draw (the same four before and after):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Status
   * - ``move_history``: the floor term inverted in the match of one report only, the node that an
       add displaces at level 4, in the copy one cycle old (engine 0 ask)
     - Survives, and we find no input that shows it. Without a floor the fault can only miss that
       report, but the same add reports the same node at its level 5 position one cycle later, with
       the same sequence number, and that report is matched directly and takes precedence. With a
       floor the fault can only accept the report of an add that is not younger than the floor. The
       slot must then have been deleted (the floor) and added again between that add and the delete,
       and the delete issued exactly seven cycles after the add. Three issues in seven cycles need
       gaps of 2, 2 and 3, and a gap of three is never issued. We traced the mutated match in the
       check's mutated netlist to the register of level 4's reports, with no further copy between,
       which confirms the seven cycles. Reasoned, not proved.
   * - ``heap_entry``: bit 5 of the slot of floor entry 8 stuck at 0, which also reaches entries 9
       to 14 (engine 3 bid)
     - Survives. The fault changes only floors found in entries 8 to 14, which are deletes issued
       10 to 16 cycles before the delete that looks up, and younger entries take precedence. A floor
       only hides reports of operations that are not younger than it. Every report that the lookup
       reads comes from an operation issued at most eight cycles before the delete, and every report
       that the delete meets as it goes down comes from an operation issued after the lookup's
       oldest, so none of them is older than such a floor. A wrong, a lost or an extra floor in these
       entries therefore changes no target. ``tracking_pushed_node`` runs the nearest case (a delete
       and re-add of the slot 32 apart 12 cycles before the delete of a moving node) in every
       pipeline, and the mutant passes it. Reasoned, not proved.
   * - ``macro_level_control``: the sweep left out of the level 5 table's write enable (engine 1 ask)
     - Survives. Stale level 5 entries (from before a core reset, or the start state) are read only
       when the flop levels, the move reports and the level 3 and 4 tables all miss. A present slot
       is then at level 5, and its entry was written when its node got there. Reasoned, not proved.
   * - ``level_compute``: the ``adding`` term of level 2's ``down_read`` stuck at 1 (engine 4 ask)
     - Survives. ``down_read`` then also rises for an operation that is not working at level 2 but
       whose chosen child at level 2 holds a node. A valid operation that ended above level 2 ended
       in an empty position, whose children are empty, so only the empty slots of the pipeline
       (no valid operation) are left. There the fault makes an extra read of level 3, whose data
       only that empty slot uses in the next cycle, and which the macro drops when a write falls on
       the same edge. Reasoned, not proved.

Engine draw
~~~~~~~~~~~

The engine's sign-off configuration (``signoff/engine.toml``) tests the engine where it stands,
through this bench. Its mutants are planted in the ``engine`` module, which all six engines of the
sorter use in that bench (the check names ``u_engine0`` to ``u_engine5``); its own cases aim at
engine 0, instruments 0 to 15. The ``engine0_floor_level5`` case of ``tracking.txt`` caught the
draw's level 5 floor mutant before this revision. In ``so-mut-engine-after`` the engine's bench check
(``signoff run signoff/engine.toml --only bench,mutants -j 4``) passed all 14 items, the ten runs
taking 30.8 s of simulator time. The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Status
   * - ``sorter_pkg``: bit 2 of the floor stuck at 1 in the age compare of a level 4 report, as
       level 2 tracks a delete (ask)
     - Proved unreachable (``level2_tracking_reports.sby``). While level 2 holds a valid operation,
       the level 2 and level 4 reports that it reads are never valid, since they would come from
       operations issued one or three cycles before it. The stuck bit changes the result of the
       compare only for a valid report, so it changes no target of a valid operation. The proof
       does not cover the last step, which is by inspection: for an empty pipeline slot the changed
       target reaches only the level 3 read address while the read is off. We traced the mutant's
       report age register in the check's mutated netlist back through five registers to the issue
       counter, which places it at level 4. Emulating the same fault at each of level 2's eight
       report compares showed that the level 3 and level 5 forms of the moved report fail the runs
       (on the design's own assertions), while the other forms pass them.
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
   * - ``heap_entry``: bit 6 of the sweep address inverted (bid, control)
     - Survives. The register reads its own inverted bit, so the sweep visits the addresses in
       another order (the address of step ``n`` is ``n`` with bit 6 inverted when ``n`` is even). It
       visits each of the 256 addresses once and reaches 255 in the same cycle, so ``init_done``
       rises in the same cycle and every node and table word holds the same value at the end of the
       sweep. No operation and no table read runs during the sweep, and after it the address is not
       selected. Reasoned, not proved.
   * - ``level_compute``: the ``adding && !chosen_empty`` term of the level 5 swap stuck at 0 (ask,
       control)
     - Survives, for the reason of the placing report above: at level 5 an add always finds its
       position empty, so the swap is never taken in the design either. Reasoned, not proved.

Engine bench
~~~~~~~~~~~~

The speed grade's entry lookup (runs/speed-grade.rst) brought two mutants into the engine's draw
that the sorter bench does not reach: bit 2 of the waiting event's slot inverted in its compare with
the older move reports, and a level's instrument match stuck at 1. Both change the ports. The
sorter bench, the model and the case files stay as in release 1.2 for the grade, so the answer is a
second bench, ``tests/engine_bench/engine_tb.sv``, listed as an extra bench in the engine's sign-off
configuration.

It drives one engine alone (``+test=lookup``, ``probe`` and ``churn``, four runs of about 1 s) and
compares every update with the reference model, one queue a book. The traffic aims at the lookup's
matches: several books of one side that use the same slot numbers, deletes of deep slots right
after another book adds that slot, moves of the slot (or of the slot with one bit changed) just
before a deep delete, a delete that arrives three cycles after a move and waits a cycle, rejected
events among them, full books, stretches of ``up_ready`` back-pressure and a core reset in
mid-traffic. Every phase ends by emptying its books. It also checks the credits, that ``up_data``
holds while ``up_ready`` is low, the outputs during the reset sweep, and the six counters over the
ring.

In run engine-14-mut (``signoff run signoff/engine.toml --only mutants -j 4``, on the RTL of
6c321a9 with this bench) the draw caught 27 of 30 (90%) and 18 of 20 in control logic (90%). The
bench catches the slot mutant in ``+test=probe +seed=3`` and the instrument mutant in ``+test=lookup
+seed=2``. A copy of the lookup with the slot bit inverted by hand, built without the RTL's
assertions, failed all four runs (``BENCH FAIL: 21 errors``, the first an unexpected bid update at
cycle 703). The three survivors are the full flag, the placing report's level bit and the level 2
floor compare against a level 4 report (now in ``sorter_pkg``'s subtraction), for the reasons the
table above gives. None of the three was proved for this draw.

An extra bench does not count at ``--release``. There the engine's draw is the sorter bench's alone,
24 of 30 on the repaired RTL (80.0%, at least 85%, run so-mut-e), so the grade misses that release
bar.

ECO engine draw
~~~~~~~~~~~~~~~

The ECO revision's engine configuration (``signoff/engine_eco.toml``) failed the mutant check in its
first sign-off run: 25 of 30 caught (83.3%), where 26 are needed. Four of the five survivors match
survivors of the base engine draw above in module, side and fault, and the patch changes only the
compares, so we hold the same reasons for them:

- ``heap_entry``: the full flag left out of the presence write-back (bid). Unreachable, because a
  full book holds every slot from 0 to 62 and slot 63 never reaches an engine.
- ``heap_pipeline``: bit 1 of the level of the level 5 placing report stuck at 0 (bid).
- ``heap_entry``: the empty check left out of the flop lookup. We traced it in the check's mutated
  netlist to the compare of level 2 index 0 (free count against 15), the base draw's position.
- ``sorter_pkg``: bit 2 of the floor stuck at 1 in the age subtraction at level 2 (ask). We did not
  trace which report's compare it sits in, so the proof of ``level2_tracking_reports.sby`` is not
  claimed for it.

The fifth survivor is new: in ``move_history``, bit 1 of the displaced slot of level 2's stored
report, in the copy one cycle old, stuck at 1 (bid). A delete of a slot that differs from the
displaced one only in bit 1 then matches that report when it is two cycles old at the lookup, and
takes the displaced node's new position. The history takes precedence over the position tables, so
only a delete whose node stands in a macro level and moved in no newer report shows it.
``eco_survivors.txt`` builds that case (see Directed cases). We applied the fault by hand to a copy
of the patched sources, with the stuck bit only in engine 0's bid history and the engine's own
assertions removed, as the mutated netlist has none. In a sweep of transfer gaps of 0 to 9 cycles
between the add and the delete only 6 showed it, as a drain that published slots 14, 15 and 2
where the model expected 0, 14 and 15. The whole cases list, built as ``make bench-long`` builds
it, gave:

.. list-table::
   :header-rows: 1

   * - Sources
     - Cases run
     - Result
   * - base
     - all, with ``eco_survivors.txt``
     - BENCH PASS, 73,175 cycles
   * - ECO (patched copy)
     - all, with ``eco_survivors.txt``
     - BENCH PASS, 73,175 cycles
   * - ECO with the stuck bit
     - all, with ``eco_survivors.txt``
     - BENCH FAIL, three update errors in ``eco_displaced_slot_bid`` only

The cases run grew from 73,046 to 73,175 cycles. The whole run engine-eco-so4 (commit acbef14,
with the new case) caught 26 of 30 (86.7%, 85% asked) and 18 of 20 in control (90%): the fifth
survivor is killed, and the four above stay, with the reasons given, not proved. The ask case
mirrors the bid one for a later draw; its own mutant was not applied.

Memory clock gates (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 puts a clock gate on every memory clock pin (specification, Memory clock gates) and
claims that the gated engine matches release 1.1 in every cycle. ``make gate-compare``
(``scripts/loop.mk``) checks this at the engine's ports. It builds the 1.1 engine (49e666a) from
the history beside the current RTL, with its modules renamed, as ``make loop-check`` does, and runs
both through ``tests/loop/engine_compare_tb.sv``, which compares every output port (``credit``,
``init_done``, ``up_valid``, ``up_data``, the ring outputs and ``scan_out``) at every falling edge
of ``clk`` after the first reset. From then on the RTL's assertions are on in both engines, the
wrappers' ``access_clocked``, ``read_clocked`` and ``write_clocked`` among them. Up to four runs go
at once.

Plusargs of the bench choose the traffic. Without them a run is loop-check's mixed traffic, whose
figures they leave unchanged:

- ``+traffic=workload``: both lanes offer an event in every cycle, to any book of either side, and
  each epoch of 2,500 cycles steers the books towards a depth of 8 to 56 levels, so that nearly
  every event is accepted;
- ``+traffic=burst``: the same, but to one pipeline only, each lane in runs of one to six events on
  one instrument;
- ``+traffic=stall``: workload traffic while ``up_ready`` falls for 20 to 319 cycles now and then and
  for 800 cycles once an epoch, which fills the update FIFOs, holds the entries and uses up the
  credits;
- ``+resets=random``: core resets of 4 to 11 cycles at random instead of every 9,000 cycles, a
  quarter of them within 300 cycles of the last, so that many fall during the memory sweep;
- ``+assertions_off``: the RTL's assertions stay off, so that the compare alone judges a bad input.

The bench also counts, in the current engine, the operations issued into the heaps and, through
``tests/loop/memory_activity.sv`` bound into each memory wrapper, the memory accesses and the
edges that the 20 gates pass.

We ran ``make gate-compare`` on a working tree whose RTL is that of 4df4686, with the bench's
changes not yet committed. The release run of 1167e36 repeated it among ``make checks``, with the
same outcome (every run equal, every bad input failed as it must, 169 s). It took 190 s on 4 threads. Every run compared 2,000,000 cycles, and the
cycles of a core reset itself are not counted. No output differed and no assertion fired in any run.

.. list-table::
   :header-rows: 1

   * - Run
     - Start, resets
     - Events sent, accepted
     - Operations issued
     - Updates taken
     - Core resets (during a sweep)
     - Gate edges passed
   * - mixed, seed 1
     - zeros, fixed
     - 1,923,757, 719,693
     - 719,243
     - 55,630
     - 222 (0)
     - 21.9%
   * - mixed, seed 2
     - random, random
     - 1,807,197, 670,230
     - 669,033
     - 67,490
     - 806 (189)
     - 23.8%
   * - workload, seed 3
     - zeros, fixed
     - 1,945,016, 1,945,016
     - 1,941,863
     - 100,022
     - 222 (0)
     - 52.0%
   * - workload, seed 4
     - random, random
     - 1,818,410, 1,818,410
     - 1,809,004
     - 164,325
     - 821 (175)
     - 45.9%
   * - burst, seed 5
     - zeros, fixed
     - 975,177, 975,177
     - 973,419
     - 56,814
     - 222 (0)
     - 26.7%
   * - burst, seed 6
     - random, random
     - 915,233, 915,233
     - 910,723
     - 71,502
     - 799 (193)
     - 27.2%
   * - stall, seed 7
     - zeros, fixed
     - 1,440,401, 1,440,401
     - 1,437,040
     - 76,622
     - 222 (0)
     - 40.9%
   * - stall, seed 8
     - random, random
     - 1,080,781, 1,080,781
     - 1,071,017
     - 108,338
     - 809 (184)
     - 30.7%

Accepted events that were not issued were in flight at a core reset, which loses them. The workload
runs issued close to one operation a cycle into the engine, one every two cycles in each pipeline,
and the burst runs one every two cycles into one pipeline. In the stall runs an update waited with
``up_ready`` low in about 1,300,000 cycles each (180 and 186 stalls of 800 cycles). From a random
start ``up_data`` was compared from cycle 1,069 (seed 2) and 265 (seeds 4, 6 and 8). Every run also
had 355 to 402 ring resets and about 1,040,000 ring bytes.

Each bad input is a copy of the current RTL with one gate enable held low for part of its cases.
Each was run for 20,000 cycles (mixed traffic, seed 1, zero start), once with the assertions off,
where the compare must fail, and once with them on, where the named wrapper assertion must fire.
The target fails otherwise. All four did:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Assertions off
     - Assertions on
   * - level 3 left node macro without its write term (``.clock_enable(read_early)``)
     - first difference at cycle 787, 3,019 cycles differ
     - ``u_bid.u_level3.u_nodes_left.access_clocked`` at 41 ns, a sweep write
   * - level 4 node macro with ``read_early`` tied to ``1'b0``
     - first difference at cycle 787, 2,995 cycles differ
     - ``u_bid.u_level4.u_nodes.access_clocked`` at 287 ns
   * - level 4 and 5 tables' read clock off while an operation stands at the level
       (``table_read && !op_in.valid``)
     - first difference at cycle 435, 7,383 cycles differ
     - ``u_ask.u_level4.u_table.read_clocked`` at 269 ns
   * - level 4 and 5 tables' write clock on for the sweep alone
       (``.write_clock_enable(sweep_active)``)
     - first difference at cycle 350, 9,234 cycles differ
     - ``u_bid.u_level4.u_table.write_clocked`` at 304 ns

The assertion line of the first, from the run's log::

   [41000] %Error: sram_sp.sv:33: Assertion failed in engine_compare_tb.u_current.u_bid.u_level3.u_nodes_left.access_clocked: 'assert' failed.

The simulator stops at the first failed assertion, so each of these runs shows one firing. We also
ran ``make loop-check`` on the same working tree, with the bench's new plusargs absent. It passed,
with the figures of its record (seed 1: 982,454 events, 30,505 updates taken) and its bad input
failing at cycle 10,052 as before.

What this does not cover:

- ``test_mode`` and ``scan_en`` are held low, so the gates' test enable, shift and capture are not
  exercised here.
- The macros and the gating cell are behavioural models. The compare shows that every access falls
  in a cycle whose gate is on, not that the gate meets its setup at its clock pin, which is a matter
  for the layout's timing.
- No formal equivalence between the two RTL versions was run.

RTL repairs (800 ps grade)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the grade's three RTL repairs has a test that fails on the RTL before it (12c2118) and
passes after it; the run record of the repairs gives the figures.

- ``dr11_back_to_back_latency`` in the bench's cases: closely spaced uncontended traffic, every update
  in 13 cycles. It does not check that each event makes exactly one update, and a late event only
  prints a note; the case had none.
- ``make check-test-mode`` (``tests/repairs/test_mode_tb.sv``): the sorter with its assertions on
  enters test mode with events in flight, ten times in shift with both clocks at 10 ns and ten
  times with ``test_mode`` alone at the functional clocks, leaves it with ``rst_n`` and
  ``ring_rst_n``, and checks the traffic after it against the reference model. The RTL has no scan
  path, so shift clocks the design's own state with every gate on.
- ``make check-ring-reset`` (``tests/repairs/ring_reset_tb.sv``): one engine as node 7; ``rst_n``
  falls every 100 ps from the ring edge that starts a read to four ring cycles later, at five
  lengths. ``response_data`` must hold from the ring side's first synchronizer stage seeing the
  acknowledge until the capture, every done answer must carry a value that its counter held, and the
  node must answer again after the reset. It runs one phase relation of the clocks, with no ring
  reset in the sweep, and judges the window, not a metastable capture.

Each target also runs the RTL before its repair from the history as its bad input, which must fail
for the expected reason. ``make grade-compare`` compares the repaired RTL with release 1.2 as
before, except that the earlier side takes the repaired ring files and, in place of 1.2's merge
stage, ``tests/loop/merge_reference.sv``, a queue model of the four-entry stage; its third bad input
is the stage with the two-entry ready rule.

The sorter's draw on the repaired RTL (so-mut-s, and the candidate run) leaves five survivors:
survivor 4 inverts a merge stage's turn with three entries held and both inputs waiting, which only
swaps two updates of different books, whose order is free; survivors 26 and 29 (the entry's issued
deletes) and control survivors 90 and 98 are not analysed.

Open points
-----------

- Four survivors of the top's draw and five of the engine's draw above are reasoned unreachable,
  not proved; one of the engine's is proved. Four survivors of the ECO engine draw match survivors
  of the base engine draw and rest on the same reasoning, and the ECO draw has not been run again
  with ``eco_survivors.txt``. By the same reasoning the floor entries 8 to 14 of the entry never
  change a target.
- ``eco_survivors.txt`` shows its fault only at a transfer gap of exactly 6 cycles between the add
  and the delete. A change of the entry's or the spine's latency will move that gap without
  failing the case.
- Emulating the engine draw's stuck floor bit at level 2's compare with the level 3 displaced
  report (not a mutant of either draw) passed every run. By our reading it is also unreachable: that
  report moves a node from level 3 to level 4 below the same level 2 position, so level 2's choice
  does not change, and level 4's own report of the node places the delete one cycle later. A
  directed case that pushes a re-added node out of level 3 two operations after its floor passed on
  that copy, so it was not kept. The level 3 and level 5 moved-report forms failed only on the
  design's own assertions, which the mutant check leaves out; whether the bench's checks alone catch
  them was not run.
- The mutated-copy checks of the tie rule ran the 20 ``tie_rule.txt`` cases alone, not the other
  runs, on the mixed copies. The ECO revision's coverage, its gate-level runs and its engine
  configuration (``signoff/engine.toml`` with the patch) were not run here.
- ``A counter clear and an event in the same cycle leave the counter at zero`` (interface
  specification, Register ring) is not aimed at: the cycle in which a clear reaches the core
  cannot be placed from the ports.
- The saturation of a counter at 65535 runs only in ``make bench-long``, outside the sign-off
  command's bench check, because it needs about 66,000 cycles. It covers the dispatch reject
  counters of node 0; the engine counters share the counter module but are not driven to
  saturation.
- Reads decided up to the third ring edge after ``rst_n`` falls may bring the value from before
  the reset. A read buffer that is still full at that edge may by our reading answer at the fourth
  edge when ``rst_n`` falls just before a ring edge. The bench would report that as a failure, but
  no run has met it.
