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
