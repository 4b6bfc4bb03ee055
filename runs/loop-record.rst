Loop record
===========

Each macro level (3 to 5) of both pipelines reads its node pair in one cycle of its two-cycle slot.
In that cycle the read data pass the forwarding multiplexer, the token-to-children compares, the
child choice and the free-count update, and end at the level's own write-pair register (which drives
the macro's write data one cycle later) and at the next level's macro address and read enable. This
record gives the signed-off slack of that loop, and each change to the RTL that touched the loop or
its registers, with the check that the change left every cycle as it was.

All times are at SS with the memories' typical-only views and their 10% derate, so figures on the
memories' paths are estimates.

Loop timing at sign-off
-----------------------

We timed the engine of engine-so5 (commit 9eaf9ab) on the sign-off run's own layout
(``layout/final.odb``) and SS extraction (``parasitics/SS.spef``) with ``scripts/loop_paths.tcl``
in OpenROAD's timer. The setup is the one that sign-off uses for setup at SS: the kit's SS Liberty
of all three flavours and the memories' Liberty, the engine's SDC read in functional mode after the
tree (25 ps setup uncertainty, 5% derates, 10% on the memories), propagated clocks and on-chip
variation with pessimism removal. The session reports a setup WNS of 31.8 ps for the whole engine,
which is sign-off's own figure (31.825 ps), so we take the setups to agree. Sign-off reads copies of
the kit's sequential Liberty without the conditions on the clock gates' check arcs. We read the kit's
files as they are, which can only differ on paths into clock gate enables, and no loop path ends
there.

.. code-block:: sh

   make loop-paths LOOP_RUN=engine-so5 LOOP_DB=build/signoff/engine/layout/final.odb \
     LOOP_SPEF=build/signoff/engine/parasitics/SS.spef

Worst setup slack of each group (ps). The next level's address is the macro's address and read
enable pins, which the address reaches through one multiplexer. Level 5 has no level below it.

.. list-table::
   :header-rows: 1

   * - Pipeline, level
     - To the next level's address
     - To the next level's read-address register
     - To the own write-pair register
     - From the read data, any endpoint
   * - bid 3
     - 116.6
     - 136.2
     - 69.2
     - 69.2
   * - bid 4
     - 103.5
     - 124.8
     - 79.3
     - 72.3
   * - bid 5
     - (none)
     - (none)
     - 74.1
     - 73.7
   * - ask 3
     - 121.1
     - 157.3
     - 74.5
     - 72.6
   * - ask 4
     - 93.7
     - 106.5
     - 87.9
     - 76.4
   * - ask 5
     - (none)
     - (none)
     - 76.7
     - 76.0

The worst path of bid level 3 shows the loop's shape. It leaves the macro 240 ps after its clock,
passes the forwarding multiplexer and about six levels of the price compare, and drives the take-left
select (fanout 22) into the write pair's slot bits::

   239.8  514.5 v u_bid.u_level3.u_nodes_left.g_64x28.u_macro/rd_out[14] (fakeram7_64x28)
    39.4  553.9 v remap4638/Y (AO22x2_ASAP7_75t_L)
   ...
    61.9  865.2 v _61649_/Y (OR3x4_ASAP7_75t_SL)
    67.5  990.8 v _61660_/Y (AO332x1_ASAP7_75t_R)
          990.9   data arrival time
         1060.1   data required time
           69.2   slack (MET)

In the other levels the worst path from the read data passes the same compare and ends in the level
above's write pair (the pulled-up node), in the operation register or in the position table's slot
registers.

Compare paths
~~~~~~~~~~~~~

The ECO adds a term to ``is_better`` (price equality and the two implied flags), so every path
through the price compare needs 40 ps at SS. We take as compare paths all paths that start at a
price bit of a compare operand: the node read data (bits 27:13 of each node), the forwarded write
pair, and the token in the operation register of the level above. For levels 0 to 2 the operands are
the row registers and the token. The worst of each group passes the compare, since a price bit
reaches the slot and address logic only through it.

.. list-table::
   :header-rows: 1

   * - Pipeline, level
     - Read price
     - Forwarded price
     - Token price
   * - bid 3
     - 69.2
     - 178.4
     - 199.1
   * - bid 4
     - 72.3
     - 185.0
     - 220.8
   * - bid 5
     - 73.7
     - 153.4
     - 240.5
   * - ask 3
     - 72.6
     - 196.6
     - 206.4
   * - ask 4
     - 76.4
     - 197.3
     - 235.5
   * - ask 5
     - 76.0
     - 96.7
     - 223.6

The row-price compares of levels 0 to 2 have 165.0 ps or more, and their token compares 212.6 ps or
more. **No compare path has less than 40 ps.** The least is 69.2 ps (bid level 3), which leaves
29 ps above the ECO's need.

The loop's figures through the flow, worst over the eight node memories:

.. list-table::
   :header-rows: 1

   * - Run
     - Worst read path (ps)
     - Note
   * - engine-p3
     - 79.1 (from), 57.0 (into)
     - placement, ideal clocks (Engine: first synthesis and placement)
   * - engine-c1
     - 29.1
     - first tree, memories clocked 50 ps late (Engine: first clock tree)
   * - engine-r10
     - 71.0
     - own clock buffer for each memory, 1.30 late derate in repair (Engine: clock tree, routing
       and first sign-off)
   * - engine-so5
     - 69.2
     - sign-off layout and extraction, this record

Restructurings and their checks
-------------------------------

The repository's history of ``rtl/`` (``git log -p rtl/``) holds the level stages from their first
commit (2bd09b5) on. The loop's own logic (``level_compute``, the forwarding and the address
multiplexer of ``macro_level_control``) has not changed since. Its registers changed twice, once
before that commit and once in the flop cut.

Engine-s1 to engine-s2: the entry's lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis went from 42 ps short (engine-s1) to 1 ps over (engine-s2). It was an RTL change. Both runs
were made on RTL that was not yet committed (``2e30239+``), so we compared register names. The
engine-s1 netlist, still in the build cache, has 14,950 registers and the first committed RTL has
14,740, the count that engine-p2 placed. The 210 bits that differ are all in each pipeline's entry:

.. list-table::
   :header-rows: 1

   * - Register (each pipeline)
     - engine-s1
     - First commit
   * - ``u_entry.u_history.history``
     - 1,440 (five old copies of the reports)
     - 1,152 (four copies)
   * - ``u_entry.u_history.matched``
     - (none)
     - 60
   * - ``u_entry.u_history.oldest_positions``
     - (none)
     - 96
   * - ``u_entry.u_queue.head_copy``
     - (none)
     - 27

So the move history now compares its older copies one cycle ahead, against the operation that looks
up next, and keeps only their match bits and, for the oldest copy, the positions. The event queue
reads its head from a register of its own, so that the read pointer's multiplexer is off the pop
decision. Every other register is the same in both netlists.

The engine-s1 worst path (42 ps short by the synthesis estimate) ran from level 1's operation
register through the report tracking and the compare into the report register. We synthesized the
first committed RTL again for this record:

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - Cells
     - Registers
     - Slack (ps)
   * - engine-s1
     - RTL before the first commit
     - 52,405
     - 14,950
     - -42
   * - engine-s2
     - RTL before the first commit
     - 51,435
     - 14,740
     - +1
   * - loop-s1
     - 2bd09b5 with the synthesis script of 30b06e7
     - 50,939
     - 14,740
     - 0
   * - loop-s2
     - 2bd09b5 without the script, registers merged
     - 43,804
     - 12,949
     - +3

Engine-s1 kept every register, as the script does, and loop-s2 shows that merging them does not
explain the 42 ps either. Loop-s1 is close to engine-s2 but not equal, so engine-s2's RTL was not
exactly the first commit. The entry change does not lie on engine-s1's worst path, so part of the
gain may come from level logic that changed at the same time without changing any register.

Check. Neither engine-s1's RTL nor engine-s2's is in the repository, so no check can be rebuilt from
committed files, and none was. This restructuring is covered only by the top-level bench, which was
written after it. Whether the level logic also changed between engine-s1 and the first commit
cannot be recovered.

Flop cut (1b0fbd9)
~~~~~~~~~~~~~~~~~~

The flop cut (Engine flop count against the scan budget) took the engine from 14,740 to 12,540
flops. It changed these loop registers:

- each macro level's operation register (``g_op_register.op_q``) holds only what a later level reads,
  with one parent bit for each level above and no token free count, and level 5 has none;
- the report register holds each level's two reports in a stored form without the fields that are
  fixed or common to both (``reports_stored``), and ``load_reports`` rebuilds them for the tracking
  of every level;
- the move history keeps three cycles instead of six, and flop-level holes hold slot 63 until their
  pull-up fills them.

Its comparison bench was a one-off and was not kept. ``make loop-check`` brings one back at the
engine's ports. It takes the engine's files at 22c8dc7 (the parent of the cut) from the history
with ``git show``, renames their modules with an ``_old`` suffix, and builds them beside the current
RTL in one Verilator model with ``tests/loop/engine_compare_tb.sv``. So the check also covers
207bafa (the event's side bit is no longer registered, and the memory wrapper's schedule check
waits for reset). Both engines get the same events, ``up_ready``, ring frames and resets, and the
bench compares every output port (``credit``, ``init_done``, ``up_valid``, ``up_data``, the ring
outputs and ``scan_out``) at every falling edge of ``clk`` after the first reset.

- The stimulus respects the top's protocol: eight credits for each pipeline, events only after
  ``init_done``, slots 0 to 62. Epochs of 2,500 cycles draw random traffic (1 to 16 instruments,
  2 to 63 slots, 1 to 6 prices or all 32,768), a book filled to 63 levels and drained in random
  order, one slot added and deleted at short gaps near equal prices, or every price equal.
  ``up_ready`` is stalled at random in half the epochs.
- A core reset of 4 to 11 cycles falls every 9,000 cycles in mid-traffic. Ring resets of 4 to 7 ring
  cycles come at random, and frames resume from the fourth ring edge after one. Ring frames read and
  clear the counters as node 7 and pass frames for other nodes.
- Seeds 1 to 3 start both engines from zeros. Seeds 4 and 5 start them from random states. There the
  update data register, which is never reset, holds a different value in each copy until the first
  update loads it, so ``up_data`` is compared from that cycle on (cycle 265 in seeds 4 and 5).
  Every other output is compared from the end of the first reset, in every seed.
- The RTL's own assertions are on in both engines, except before the first reset has acted, because
  the earlier memory wrapper's schedule check did not wait for reset.

.. list-table::
   :header-rows: 1

   * - Seed
     - Start
     - Cycles
     - Events
     - Updates taken
     - Core, ring resets
     - Result
   * - 1
     - zeros
     - 1,000,000
     - 982,454
     - 30,505
     - 111, 178
     - no difference
   * - 2
     - zeros
     - 1,000,000
     - 890,416
     - 26,584
     - 111, 171
     - no difference
   * - 3
     - zeros
     - 1,000,000
     - 946,184
     - 29,842
     - 111, 177
     - no difference
   * - 4
     - random
     - 1,000,000
     - 964,422
     - 28,914
     - 111, 169
     - no difference
   * - 5
     - random
     - 1,000,000
     - 938,041
     - 25,671
     - 111, 208
     - no difference

The outputs never differed, so no order that the specification leaves free came into play. Inside,
the two differ as the flop-cut record says: an old lookup can match a hole, which the new design
never does, and the old design corrected such a match at level 0.

The bad input is a copy of the current RTL in which ``right_beats_left`` compares the children the
other way round. It must fail, and it did, at cycle 10,052 of seed 1::

   ERROR cycle 10052: outputs differ, current 000e3ba07d2b7 earlier 000e39207d6b7
     up_data 1dd03e9, 1c903eb

.. code-block:: sh

   make loop-check                        # seeds 1 to 5 at 1,000,000 cycles, then the bad input

The whole target took 2.5 minutes on 4 threads. No formal equivalence proof was run between the two
RTL versions.

Speed grade 1.25 GHz
--------------------

The 800 ps grade restructured the entry's lookup (commit bf76d39) and gave the lane buffers, merge
stages and the engine's update register late selects (ae42bf4, a4a878e), each with every register
taking the same value in every cycle. Their cycle-exact check is ``make grade-compare``: the engine
of the current RTL beside release 1.2's (1167e36) in eight runs of 2,000,000 cycles, and the
sorter beside release 1.2's in twelve runs of 400,000 cycles, every output compared in every cycle.
It passed on a4a878e (537 s on 4 threads), and its two bad inputs failed::

   ERROR cycle 429: outputs differ, current 001e330034b7a earlier 001e3322a7d7a
     up_data 19801a5, 199153e
   ERROR cycle 384: outputs differ, current 08000000008bc1f404000000016c6ef9fdd20000000000000000 ...
     up0 1 0000000011783e80, 1 000000000b473e90

The loop itself did not change. Its slack at both clocks is in the speed grade's record; at 800 ps
it keeps +83.8 ps from read data in the base and +53.4 ps in the ECO revision.

What stays open
---------------

- The entry change between engine-s1 and engine-s2 has no cycle-exact check, because neither RTL
  was committed.
- The comparison is by simulation. Its stimulus reaches every level of a full book, but nothing
  measures which loop states it covered.
- The figures rest on the memories' typical views with a 10% derate, and are estimates.
