Design review
=============

The plan was reviewed against the requirements before design work, by reviewers who had no
part in it, for faults in normal operation, at limits and at mode changes, and against its
budgets. A second reading of the plan against the requirements added cases R2-1 to R2-3. Each
row gives the failing case, its severity, the fix that the plan and the specification now carry,
and the test or run that covers it. The status column says what has been run.

The memory clock gates of release 1.2 changed the plan, and that change was reviewed the same
way, by a reviewer who had no part in it and was given the requirements and the changed
specification (rows R12-1 to R12-4). The reviewer worked these cases through the gated plan and
found every access at an edge that its gate passes, with every enable from registers: a delete
whose lookup meets the clear and set of an earlier add at level 4, issue gaps of two (forwarding)
and of four or more, a core reset in mid-traffic and a reset during the sweep, the sweep itself,
shift and capture with ``test_mode`` high and the way out of test mode, read data used only in the
cycle after the read, the ECO's tie rule (which no enable reads), and the gates' delay against
1.1's memory clock buffers from the kit's Liberty.

Release 1.3 restructured the entry lookup, the lane buffers, the merge stages and the engine's
update register for the 800 ps clock, with every cycle at the ports as in release 1.2 (commit
1167e36). That change was reviewed the same way, by a reviewer who had no part in it and was given
the requirements, the changed specification and the RTL (rows R13-1 to R13-10). The reviewer worked
the cases through the RTL and checked them with throwaway benches that are not kept in the
repository:

- a monitor beside the engine compare bench that recomputes the 1.2 sequence rule of the lookup in
  every cycle in which an event waits, and counts the cases below;
- a copy of the RTL with one edit for each new assertion, run with the assertions on;
- the lane buffer and the merge stage beside their 1.2 versions, in simulation and in the
  equivalence checker.

In synthesis, and in the project's two simulators, every port behaves as in 1.2 in every case. The
one fault (R13-1) is in how a standard event-driven simulator reads the new late selects. The
equivalence checker gave no answer for the engine against 1.2, with or without its pipelines as
black boxes, so the engine's update register and the entry rest on reasoning, the monitor and
``make grade-compare``. That comparison was not run again, because its run on the same files passed
(``build/grade/summary.log``, its copy of the RTL checked equal to the working tree).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - An issue gap of three cycles puts the next operation's read of a single-port macro level on
       the same edge as the previous operation's write. Forcing issue onto even cycles makes
       column 1 slower than columns 0 and 2.
     - serious
     - The entry issues two cycles after the previous issue, or four or more, never three.
     - Assertion in ``sram_sp`` that a read and a write never share an edge; bench runs with issue
       gaps 2 to 6 on one pipeline; isolated events to all engines in even and odd cycles with
       ``latency_spread_cycles`` = 0.
     - bench case passes (commit 6d4e43f)
   * - DR-2
     - A reset sweep of the position tables alone leaves stale free counts in the node macros, so
       a later add reads garbage at level 3.
     - serious
     - The sweep also writes every node word as empty, 256 cycles, before ``ev*_ready`` rises.
     - Core reset in mid-traffic, then adds and deletes against the model; gate simulation from
       random starts; four-state simulation with no X on ``up*_data`` after eight adds.
     - bench case passes (commit 6d4e43f); DR-2's case file alone on sorter-so3's top netlist
       with six engine-so5 netlists (``make dr2-gatesim``, bench of 075844f) passes from three
       random starts and all ones, 12,389 cycles and 40 updates each, and fails with engine 0's
       core reset tied off. Weakness: the case checks only what reaches the root, and it still
       passed with the ask level-3 left node memory never written. A missing node sweep is caught
       by the four-state run
   * - DR-3
     - With equal prices a displaced node passes a tied child and moves two levels in one add, so
       a later delete looks in the wrong place.
     - serious
     - Once a node is displaced, every following level swaps, ties included.
     - Case root 100 slot 1, child 100 slot 2, add 101, in both revisions; random back-to-back runs
       on one book from three prices.
     - bench case passes (commit 6d4e43f)
   * - DR-4
     - A delete right behind the add of its slot finds the slot in no flop level or table, and a
       node moved by a stage whose table write has not landed is invisible.
     - serious
     - Stages report every move. The lookup reads flops, the last three cycles of reports and the
       tables; the delete then tracks its target from the reports of every older operation.
     - Add and delete of one slot at gaps 2 to 12; add, add, delete of the displaced node at gaps
       2, 4 and 6.
     - bench case passes (commit 6d4e43f)
   * - DR-5
     - A delete waiting for a credit on one lane is overtaken by an add of the same slot on the
       other lane.
     - serious
     - An event never passes an older event bound for the same pipeline.
     - Burst with add and delete pairs of one slot split across the lanes under a credit stall.
     - bench case passes (commit 6d4e43f)
   * - DR-6
     - A registered ``ready`` with a one-entry lane register accepts one event more than it holds.
     - serious
     - Two-entry lane buffer; ``ready`` is high when at most one entry is held after the edge.
     - ``valid`` held high into a full pipeline; accepted events counted against applied ones.
     - bench case passes (commit 6d4e43f)
   * - DR-7
     - A combinational stall from ``up*_ready`` must cross the die in one cycle (about 425 ps
       against 398).
     - serious
     - Every merge stage is a two-entry elastic buffer with a registered ready.
     - Top-row engines streaming while ``up0_ready`` drops for random single cycles, with an update
       count; timing report from ``up*_ready``.
     - bench case passes (commit 6d4e43f); every path from ``up0_ready`` and ``up1_ready`` on
       sorter-so3 (``make dr7-timing``): 34 endpoints each, all in the east output buffers (east of
       x = 471.9 of 559.9 um), setup +26.3 ps at SS and +188.4 at FF, hold +57.6 ps at SS and +27.1
       at FF. With the ready inputs 400 ps later it fails, as it must
   * - DR-8
     - Deleting the last level leaves the root's fields unchanged and sends no update; clearing them
       hides a later add of (0, 0, outright).
     - serious
     - The root compare includes the empty flag, and the update carries it.
     - Add and delete one level; reset, then add (0, 0, outright): empty flags clear, set, clear.
     - bench case passes (commit 6d4e43f)
   * - DR-9
     - An event for an unserved instrument waits for a credit that never comes and blocks its
       lane.
     - minor
     - Rejected at the west dispatch and counted.
     - Events to instruments 96 and 127 followed by normal traffic on the same lane.
     - bench case passes (commit 6d4e43f)
   * - DR-10
     - With fixed priority at a merge stage, a stream from column 0 starves engine 1.
     - minor
     - A merge stage alternates between chain and own engine when both hold an update.
     - That traffic, with a bound on the longest wait of an update.
     - bench case passes (commit 6d4e43f)
   * - DR-11
     - Eight chains of 1,300 flops hold fewer flops than an engine has.
     - minor
     - Ten ``clk`` chains an engine, 65 chains in all, at most 1,300 flops each.
     - The CI floorplan script counts flops per chain on the scan-inserted netlist.
     - chains of 1,247 to 1,248 flops (check-scan)
   * - R2-1
     - Lane 0's head waits for a credit; behind it lane 0 accepts an add of slot 7 for a book in
       another pipeline, and a cycle later lane 1 accepts the delete of slot 7. Ordering only the
       two heads lets the delete pass the add.
     - serious
     - A head is held while the other lane holds an older event for the same pipeline, at its
       head or second.
     - The case itself, directed, against the model.
     - bench case passes (commit 6d4e43f)
   * - R2-2
     - A delete follows only the operation just ahead, but an older operation can still move its
       target after the lookup.
     - serious
     - The delete tracks its target from the reports of all older operations, oldest first,
       passing tokens included, above the floor of the youngest older delete of the same slot.
     - A book of 40 levels; add X, add, delete X at cycles 0, 2 and 4 with X worse than the nodes
       it meets.
     - bench case passes (commit 6d4e43f)
   * - R2-3
     - A ring reset alone changes control registers that the core reads as static.
     - serious
     - No register that the core uses is in the ring domain. Registers live in the ``clk`` domain
       and are reached through the handshake, whose request data registers are not reset.
     - Ring reset alone during traffic and during a ring write; sorting and counters unchanged.
     - bench case passes (commit 6d4e43f)
   * - R12-1
     - ``test_mode`` turns every memory clock gate on through shift and capture, so no scan
       pattern detects a stuck-at fault in a gate's enable logic. An enable stuck at 0 stops
       every access to its macro and passes every scan test. The flop levels' gates of 1.1 have
       the same gap.
     - minor
     - No fix in the design. The specification states that the enables are tested by function
       alone.
     - ``make gate-compare`` (every port against 1.1, with its bad input of an enable held low);
       the wrappers' assertions in every bench run
     - listed
   * - R12-2
     - The specification gave the table read clock's enable as a delete at the head of the FIFO
       or held in the waiting register. With an add held and a delete at the head, that reads on
       where the RTL (rightly) reads off.
     - minor
     - The specification now gives the rule of the RTL: the operation that waits in the next
       cycle.
     - wording
     - fixed in the specification
   * - R12-3
     - Nothing said that a core reset must follow test mode. Shift leaves scan data in the
       registers and memories, and with ``rst_n`` high the engine would run from it. This was so
       in 1.1 too.
     - minor
     - The specification and the integration notes require a core reset after test mode.
     - wording
     - fixed in the specification
   * - R12-4
     - DR-4 said that the lookup reads six cycles of reports; the specification and the RTL use
       three.
     - minor
     - DR-4 corrected.
     - wording
     - fixed in this table
   * - R13-1
     - The lane buffer, the merge stage and the engine's update register find their candidates in
       continuous assignments that call a function with constant arguments
       (``next_state(1'b0, 1'b1)``, ``up_data_next(1'b1)``), and the function reads the registers
       and inputs as module signals. A simulator that follows IEEE 1800 evaluates a continuous
       assignment when one of its operands changes, and a function's operands are its arguments,
       so these candidates are not evaluated again when the registers or inputs change. An
       integrator's RTL simulation of the sorter would take no event. Verilator and the project's
       four-state simulator evaluate such a function at every change, so ``make grade-compare``
       and the four-state run pass. Netlists are not affected.
     - serious
     - Find the candidates in ``always_comb`` blocks, which are sensitive to what a called
       function reads (IEEE 1800-2017, 9.2.2.2.1), or pass every signal that the function reads
       as an argument, and run ``make grade-compare`` again. The reference netlist that the
       equivalence check writes from the RTL must then list no signal read inside a function. It
       lists 39 now (12 in ``lane_buffer``, 20 in ``merge_stage``, 7 in ``engine``) and none for
       release 1.2.
     - Throwaway bench of the lane buffer beside 1.2's, with random valid and ready, stalls of 50
       cycles and a reset: on Icarus Verilog 13, 1,996 of 2,000 cycles differ, with ``in_ready``,
       ``out_valid`` and ``out_data`` unknown throughout. Icarus could not read the package that
       the merge stage and the engine import, so for those two the fault rests on the reference
       netlist's list and on reasoning. After the fix (candidates in ``always_comb``), the same
       kind of bench on Icarus Verilog 13 gives 0 of 20,000 cycles different for the lane buffer,
       and ``make grade-compare`` passed again
     - fixed
   * - R13-2
     - Forwarding at an issue gap of two. Add A of book b enters level 0 in cycle t, swaps with the
       root (slot s) and reports s at (1, 0). Delete D of s is held by the gap rule in t, looks up
       in t + 1 and enters level 0 in t + 2. In t the entry matches for the waiting event
       (``waiting_free`` low) and sets ``level_eligible[0]`` from ``issue_op.instrument`` (A's),
       with no floor. In t + 1 A's level-0 report matches on its slot alone and gives (1, 0),
       while the flop levels do not yet show s (level 1 is written at the end of t + 1). D then
       tracks A's reports in the stages. Where it reads a macro level pair that A writes, it reads
       one cycle before A's write lands and takes A's write-data register through the forwarding
       path, which 1.3 leaves unchanged. Same target and cycles as 1.2.
     - none (no fault)
     - none needed
     - Monitor runs of 2,000,000 cycles, one each of mixed, workload, burst and stall traffic with
       random resets, two from a random start: 56,897 issued deletes took their target from the
       level-0 report of the operation issued two cycles earlier on the same book, a delete read
       level 3, 4 or 5 through the forwarding path 209,799 times, and in 10,205,688 lookups the
       history never differed from the 1.2 rule. Every port equal to 1.2
     - no fault
   * - R13-3
     - A delete meets a pending table write. A move reported in cycle c lands in its table at the
       latest at the edge that ends c + 2, so a lookup in c + 1 to c + 3 can read the old entry
       (the slot still valid at its old index, or not yet set). The history holds that report
       (newest in c + 1, older copies in c + 2 and c + 3) and takes priority over the tables. In
       1.3 the tables are indexed by ``lookup_copy_slot``, loaded on the same accept as
       ``waiting``, and the history selects last (``use_history`` is ``history_found`` without
       ``flop_found``), which keeps 1.2's order of flop levels, history and tables.
     - none (no fault)
     - none needed
     - The monitor runs of R13-2: in 14,341 issued deletes the history gave the target while the
       tables gave another position, with no difference from the 1.2 rule and every port equal
     - no fault
   * - R13-4
     - Core reset in mid-traffic. Registers without reset: the FIFO's head and lookup copies, the
       waiting event and its lookup copies, the history's copies, match bits and
       ``level_eligible``, the floor, the data fields of ``issued_deletes``, and the data
       registers of the lane buffers, merge stages and update register. The FIFO copies are read
       only while ``head_stored`` and ``lookup_stored`` (reset) are set, and both reload with the
       same word in every cycle while these are clear, since a pop needs ``init_done``. The
       waiting copies are read only while ``waiting_valid`` is set, after an accept that loads
       them together with ``waiting``. Match bits, ``level_eligible`` and the floor reload in every
       cycle from reports and deletes whose valid bits are reset, and the 256-cycle sweep outlasts
       them. After release the sweep runs, nothing is popped and ``ev*_ready`` stays low until
       every ``init_done``, as in 1.2.
     - none (no fault)
     - none needed
     - ``make grade-compare`` on the same files: eight engine runs with 222 to 821 core resets
       each, four from a random start, and twelve sorter runs with fixed, random and dense resets,
       six from a random start, all equal to 1.2 with no assertion. The monitor runs of R13-2
       (785 to 796 core resets each)
     - no fault
   * - R13-5
     - Shift mode. With ``scan_en`` and ``test_mode`` high, shift leaves scan data in every
       register, so a copy can disagree with its original (``lookup_copy_slot`` against
       ``waiting.slot``, ``lookup_copy`` against ``head_copy``). The core reset that must follow
       test mode clears ``head_stored``, ``lookup_stored`` and ``waiting_valid``, and as in R13-4
       no copy is read before it reloads with its original. The new assertions are off during the
       reset, and after it each compares reset registers or waits for ``waiting_valid``.
     - none (no fault)
     - none needed
     - Covered by reasoning, and by the random-start runs of R13-4, in which every register starts
       from a random value, as after shift, before a core reset. The RTL has no scan path, so
       shift itself was not simulated, and this review did not run the netlists' scan shift
       simulation
     - no fault
   * - R13-6
     - Lane buffer and merge stage: a push and a pop in one cycle with the second entry held,
       back-pressure for many cycles, and a reset while an entry is held. A lane buffer's ready is
       low while its second entry is held, and a merge stage's readies are low while it holds two,
       so no push meets a held second entry, and under back-pressure every candidate keeps the
       registers. A reset clears the control registers, and the data registers take 1.2's value.
       The update register takes ``ask_head`` or ``bid_head`` exactly when 1.2's grant loads it,
       because ``up_data_next`` repeats ``grant_ask`` and ``grant_bid`` with ``load`` for each
       value of ``up_ready``.
     - none (no fault in synthesis, see R13-1)
     - none needed
     - The synthesized lane buffer and merge stage proved equal to their 1.2 RTL by the
       equivalence checker, from any start state and from a reset. Both proofs fail with a bad
       input (the lane buffer's of ``make grade-compare``, and the merge stage's alternation
       inverted). Throwaway benches of each beside 1.2 with stalls of 50 cycles and a reset:
       0 of 2,000 cycles differ, and 914 and 24 with the bad inputs. The update register by
       reasoning and ``make grade-compare`` only
     - no fault
   * - R13-7
     - The age compare. Level L reports in cycle c with the seq and instrument of its own
       operation, which entered level 0 in c - L, and at most one operation enters level 0 in a
       cycle, so the cycles give the issue order. 1.2's sequence compare gives the same order
       while fewer than 16 issues separate the two, and here the report's operation is at most 7
       cycles old and the floor at most 14. The argument is complete, but the specification gives
       the two-cycle gap as the reason for the equality. The gap is what keeps the floor out of
       entry 1 and level 0. Also, the floor never decides the entry's lookup in a reachable state.
       A report of the slot from an operation older than the floor is made at the latest one cycle
       after the re-adding add A entered level 0, and A reports the slot at every level until it
       places it. Such a report therefore has a later report of A, or of a younger operation,
       beside it in the history, or A placed the slot in a flop level, which the lookup reads
       first. An error in the age compare would not show at the ports, and ``make
       grade-compare`` can't test it. The floor's seq still decides in the stages' tracking.
     - minor
     - No change to the RTL. The specification's Lookup section should give one issue a cycle and
       the 16-issue window as the reason, and say that the entry's floor compare is covered by
       reasoning and not by the port comparison.
     - With the floor removed from both compares of ``move_history``, 2,000,000 mixed cycles with
       random resets and 300,000 burst cycles stay equal to 1.2 at every port. At each of the
       mixed run's 280,145 issued deletes, 27,068 of them with a report that the floor masks and
       no flop match, the unmasked history gave the 1.2 result. The unchanged RTL under the
       monitor: no difference from the 1.2 rule in 10,205,688 lookups. The Lookup section now
       gives that reason
     - fixed (wording)
   * - R13-8
     - ``report_age`` can't see a report one cycle late. ``issue_op`` keeps its seq and instrument
       in the idle cycle after every issue, so ``issued_deletes[L + 1]`` and
       ``issued_deletes[L + 2]`` hold the same operation. With every move report delayed by one
       register, 300,000 cycles fail 4,930 times in the older ``resolved`` assertion and fail the
       comparison, and ``report_age`` never fails. The age compare itself would tolerate exactly
       this error, since the only operation that would cross the floor is the floor delete, which
       never reports its own slot. It fires at once on a wrong seq.
     - minor
     - Add to the property that the operation at level 0 L + 1 cycles earlier was valid (for
       example ``$past(issue_op.valid, report / STAGE_REPORTS + 1)``), which pins the cycle
       because issues are at least two cycles apart.
     - Mutants run 300,000 cycles with the assertions on: a report seq of ``op.seq + 1`` in
       ``level_compute`` fails ``report_age`` 263 ns into the run, just after the sweep, and the
       delayed reports never fail it. With the valid issue added to the property, the delayed
       reports fail ``report_age`` 264 ns into the run, before any other assertion
     - fixed
   * - R13-9
     - ``lookup_candidate`` checks the rule by which ``waiting`` is loaded, which its enable gives
       by construction, and not the select that the compares use. With ``select_head`` tied to
       ``!waiting_valid`` every assertion holds and the ports stay equal for 300,000 cycles. That
       edit is harmless, because it changes only the match bits of the cycle after an issue, in
       which the gap rule forbids the next issue. With ``select_head`` inverted, the older
       ``resolved`` assertion fails and ``lookup_candidate`` does not.
     - minor
     - None needed for the function. To guard the select, the property should name the candidate
       that the compares read (``lookup_head``, not ``head``) and the select that
       ``move_history`` and the floor receive.
     - Mutants run 300,000 cycles: ``accept`` without ``waiting_free`` fails
       ``lookup_candidate`` 263 ns into the run, just after the sweep, and the two select edits
       above never fail it
     - listed
   * - R13-10
     - Can the other new assertions fire? ``issue_gap``, ``lookup_copy`` and the FIFO's two
       (``head_stored`` against the count, and the lookup copy against the head copy) each guard
       one register or term of the RTL.
     - none (no fault)
     - none needed
     - Mutants run 300,000 cycles, each failing its own assertion 262 to 269 ns into the run,
       just after the sweep:
       ``gap_allowed`` without the level-0 term (``issue_gap``), the lookup copies loaded on every
       pop (``lookup_copy``), ``head_stored`` loaded as if no pop (FIFO), and ``lookup_copy``
       loaded as if every cycle popped (FIFO)
     - no fault
