RTL repairs: merge latency, checks in test mode, ring response across a core reset
===================================================================================

Three faults in the 800 ps grade's RTL (commit 12c2118), each mended in commit a32beb2, and both
levels of both revisions laid out and signed off again on the mended RTL.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Repair
     - Test (fails on 12c2118)
   * - An update that follows another of its row by one cycle waits a cycle in the merge, and the
       waits add up: up to 19 cycles in place of 13, on uncontended traffic
     - With one entry held after an edge, a merge stage made only one input ready. After a push
       from the chain the engine's update found its input not ready, although the held entry left
       at that same edge.
     - Four entries a stage; both inputs are ready while at most two entries are held after the
       edge, one input with three held. ``out_ready`` still selects last.
     - ``dr11_back_to_back_latency`` in the bench's cases: 647 events, every update must take 13
       cycles (``maxwait 0`` for every engine)
   * - Design checks fire when ``test_mode`` rises with events in the pipelines
     - ``test_mode`` turns every clock gate on, so the levels and memories take whatever their
       inputs present; the checks rested only in the core reset.
     - Every module with checks takes ``test_mode``; its checks rest from the cycle in which it
       rises until the next core reset.
     - ``make check-test-mode``
   * - A core reset during a ring read can change ``response_data`` at the ring edge that captures
       it
     - After the reset the bridge took the still-high request again and reloaded
       ``response_data`` with the cleared counter, unordered against the ring side's capture of
       the acknowledge that it had seen before the reset.
     - After a core reset the bridge takes no request until it has seen ``request`` low; the ring
       side drops its request while the core is not ready.
     - ``make check-ring-reset``

The east lane buffers and the engine's output register make no registered-ready choice on
uncontended traffic: a lane buffer's ready falls only while its second entry is held, which needs a
stalled output, and the engine's register loads whenever the merge stage's ready is high. The new
case passes through both, with every update at 13 cycles.

Tests before and after
----------------------

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of 12c2118
     - RTL of a32beb2
   * - ``dr11_back_to_back_latency`` (sorter bench, ``+test=cases``)
     - BENCH FAIL: longest waits 4, 6, 4, 4, 4 and 3 cycles for engines 0 to 5; latencies 13 to
       19 cycles; the pair at N+13 and N+15, the five at 13, 15, 13, 16 and 14 cycles
     - all 647 updates at 13 cycles; the pair at N+13 and N+14
   * - ``check-test-mode`` (sorter, 10 entries in shift and 10 at the functional clocks)
     - 21 and 15 failures of the found node's slot (``flop_level``) and the delete's lookup
       (``heap_entry``); the traffic after the resets matched the model
     - 0 errors, 1,930 and 1,861 updates checked after the resets
   * - ``check-ring-reset`` (one engine, 2,005 reset points in 100 ps steps, 5 lengths)
     - ``response_data`` changed in the capture window at 465 points, from R+9.6 ns to R+22.5 ns
       after the read's request edge; no wrong answer and no stuck read
     - 0 changes, 0 wrong answers, 0 stuck reads

The RTL cannot show the metastable capture itself, so ``check-ring-reset`` judges the window in
which ``response_data`` changes. It drives one engine alone at one phase relation of the clocks,
with no ring reset during the sweep. ``check-test-mode`` cannot shift scan data, which the layout
adds, so it clocks the design's own state with every gate on. The bench notes events accepted
after their planned edge but does not fail on them; the case had none.

Release 1.2 has the same two-entry merge. Its RTL (commit 1167e36, whose bench and book model are
the same files as this checkout's) was built as ``make bench-long`` builds the bench and run by hand
with ``+test=cases`` on a list that holds ``dr11_back_to_back_latency`` alone, for both revisions
(the ECO revision from ``eco/outright_first.patch`` on a copy). Both gave BENCH FAIL with the same
longest waits as 12c2118, 4, 6, 4, 4, 4 and 3 cycles for engines 0 to 5: updates take up to 19
cycles, so release 1.2 misses the latency requirement under closely spaced uncontended traffic.

``make grade-compare`` now gives the earlier side the repair's ring files and a behavioural model of
the four-entry merge stage (``tests/loop/merge_reference.sv``), so it still compares the 800 ps
restructuring with release 1.2 in every cycle. Its full run on 0c20916 passed in 421 s, and its
third bad input, the stage with the two-entry ready rule, failed the sorter compare at cycle 388.
With release 1.2's merge stage on the earlier side the compare fails by cycle 318; with 1.2's ring
files it still passes, so these benches do not show the ring repair at the ports.

Layout
------

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result (flow, ps)
   * - engine-15a
     - the repaired RTL, the flow as before
     - routed +22.5 setup, +9.0 hold; the ECO stage stopped: no comparator found for ask level 3's
       token against its right child
   * - sorter-15a
     - the top on engine-15a's views
     - routed +4.5 setup, +7.3 hold
   * - engine-15b
     - repair at placement sizes and buffers only, as at the later stages
     - routed +3.9 setup, +7.9 hold; the ECO stage wires its patch from 229 spares, +3.3 setup,
       but sign-off's equivalence of the ECO engine fails (203 registers)
   * - sorter-15b
     - the top on engine-15b's views
     - stopped at global route, -78.3: four hold buffers on the up1_ready select
   * - sorter-15c, sorter-15d
     - the east lane buffers fenced into the east column
     - global route overflow: 627 nets through the channel's mouth, 571 tracks
   * - sorter-15e
     - no fence; the ready inputs take 5 ps of hold credit in the flow
     - routed +19.5 setup, +11.0 hold
   * - engine-eco-15c
     - the ECO stage takes nets by their value only if they keep it on 16 rounds of patterns
     - 235 spares, +3.4 setup; sign-off's equivalence passes
   * - engine-15a-eco (trial checkout)
     - engine-15a with the ECO stage of engine-eco-15c and its lowest-stage fallback
     - 255 spares, +20.1 setup; sign-off's equivalence passes
   * - sorter-15f, sorter-15g
     - the top on engine-15a's views with the ready credit; then the lane registers fenced at the
       channel's east end
     - routed -17.1 (six buffers on the up0_data port wire); -91.6 at global route (six hold
       buffers on the up0_ready select)

In engine-15a placement's setup repair rebuilt 813 cones of logic. One of them merged a signal from
outside into the bit-1 stage of the token-against-right compare of ask level 3, and the ECO stage
finds a compare only by gates whose inputs come from its two operands. Repair now keeps the logic
that synthesis built at every stage. The ECO stage also takes such a compare by its lowest stage
(the gates that read both operands' lowest price bits and a higher bit), which patched engine-15a
correctly in a trial checkout, but the flow does not need it.

On engine-15b the ECO stage's patch passed its own simulation on 2,048 tie patterns and failed
sign-off's equivalence. Sixty further rounds of patterns found differences in about one round of
five, at the memory levels' write pairs and slots and in the entry's reports: some nets that the
stage took for an operand bit, a flag or a complement by their value on one round differed from it
in rare states. Each such choice must now hold on 16 rounds, and the verification runs 16 rounds.

In sorter-15b the worst path ran from ``up1_ready`` through the select of the east lane buffer.
Repair had won the last few ps of the flow's hold margin at FF (10 ps, and 5 ps more on the inputs)
with hold buffers on that select, each about 40 ps at SS, and setup repair could not recover them.
The ready inputs now take 5 ps of credit in the flow, which still leaves them the sign-off hold
bar plus 5 ps. The lane registers lie at the far east end of a long clock branch, whose wire delay
does not scale with the corner, so they are clocked early against the mean at SS and late at FF,
and their ports' paths are squeezed from both sides. Which layouts meet both depends on where
placement and the tree put them: sorter-15a and sorter-15e met them, sorter-15b, sorter-15f and
sorter-15g did not. We kept engine-15b and sorter-15e, and list the ready and update ports' paths
as the top's weakest point.

Sign-off timing on these layouts (``signoff run --only timing``, each in its own folder):

.. list-table::
   :header-rows: 1

   * - Level (run)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - engine (so-e-t2, engine-15b)
     - +13.1
     - +7.0
   * - sorter (so-s-t, sorter-15e)
     - +26.4
     - +10.9

Flat timing on the same extraction (``make check-flat-timing``, check-flat-15e): setup +12.3 ps at
SS, hold +24.6 ps (SS), +15.7 ps (TT) and +7.0 ps (FF), both modes passing.

Mutants on the repaired RTL (``signoff run --only mutants``): the engine 27 of 30 and 18 of 20 in
control (90% and 90%, survivors 6, 10 and 24, as before; 80.0% with the sorter bench alone), the
sorter 27 of 30 and 18 of 20. The sorter's new survivor 4 inverts the turn of a merge stage with
three entries held and both inputs waiting, which only swaps the order of two updates of different
books, and that order is free.

Candidate run
-------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of b5d035f, beside the lock, with an
empty build folder, exited 0 after 6,647 s. Its runs renewed ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Level (run)
     - Verdict
     - Setup / hold (ps)
     - Power (mW)
     - IR drop
     - Mutants (all / control)
   * - engine (engine-c15)
     - SIGNOFF PASS, 28 passed
     - +13.1 / +7.0
     - 42.4
     - 0.71%
     - 90% / 90%
   * - engine_eco (engine-eco-c15)
     - SIGNOFF PASS, 29 passed
     - +12.8 / +7.1
     - 42.4
     - 0.71%
     - 86.7% / 90%
   * - sorter (sorter-c15)
     - SIGNOFF PASS, 29 passed
     - +26.4 / +10.9
     - 260.0
     - 0.77%
     - 90% / 90%
   * - sorter_eco (sorter-eco-c15)
     - SIGNOFF PASS, 30 passed
     - +26.4 / +10.9
     - 260.1
     - 0.77%
     - 90% / 80%

The project's checks passed on both revisions: scan (65 chains, the longest 1,248 flops),
four-state, flat timing (base setup +12.3 ps, ECO +12.0 ps, hold +24.6, +15.7 and +7.0 ps at SS, TT
and FF), targets, gate-compare, grade-compare (467 s), check-test-mode, check-ring-reset, the ECO
cells (0 changed at both levels, 235 spares taken) and every bad input. ``.ci/run`` on a clean clone
of b5d035f with an empty HOME exited 0 in 1,525 s beside the end of the run.

Excerpts of the run's log::

    SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sorter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sorter_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    grade-compare: PASS, every run passed and every bad input failed the compare
    check-bad-cases: each check failed on its bad input

Loop paths on the candidate's layouts (``make loop-paths``): the base engine keeps at least +63.9 ps
from read data and on the memory levels' compares and +163.5 ps on the flop levels' compares; the
ECO engine +46.9 ps, +50.6 ps and +114.6 ps. The engine's worst path is the entry's lookup tracking
into its issued register (+13.1 ps).

What stays open
---------------

- A release run would still miss the engine's mutant bar: the sorter bench alone catches 24 of 30
  of the engine's mutants (80.0%, at least 85%), and an extra bench does not count at a release.
- The sorter's new survivors 26 and 29 and control survivors 90 and 98 are not analysed; survivor 4
  is argued above.
- The ready and update ports' paths depend on where placement and the tree put the east lane
  registers (sorter-15b, -15f and -15g missed).

