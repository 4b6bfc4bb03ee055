Sorter interface
================

This is what the sorter shows at its ports and registers. A testbench can be written from it
and from the heap rules of the specification (sections Heap and Order).

Ports
-----

All ports are scalars or packed vectors. Every input reaches a register before any logic that
depends on another input, and every output leaves a register. ``ev*_ready`` and ``up*_valid`` leave
theirs through an AND gate with a reset synchronizer beside their edge, so they fall as soon as
``rst_n`` falls.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Side
     - Function
   * - ``clk``
     - in
     - 
     - south
     - core clock, 800 ps
   * - ``rst_n``
     - in
     - async
     - south
     - core reset, active low
   * - ``ev0_valid``, ``ev1_valid``
     - in
     - ``clk``
     - west
     - event lane valid
   * - ``ev0_ready``, ``ev1_ready``
     - out
     - ``clk``
     - west
     - event lane ready, from a register
   * - ``ev0_data[63:0]``, ``ev1_data[63:0]``
     - in
     - ``clk``
     - west
     - event word
   * - ``up0_valid``, ``up1_valid``
     - out
     - ``clk``
     - east
     - update lane valid, from a register
   * - ``up0_ready``, ``up1_ready``
     - in
     - ``clk``
     - east
     - update lane ready
   * - ``up0_data[63:0]``, ``up1_data[63:0]``
     - out
     - ``clk``
     - east
     - update word, from a register
   * - ``ring_clk``
     - in
     - 
     - south
     - register ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - south
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - ``ring_clk``
     - south
     - ring byte stream in
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - ``ring_clk``
     - south
     - ring byte stream out, from registers
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - south
     - scan shift enable, test mode (low in functional use)
   * - ``scan_in[64:0]``, ``scan_out[64:0]``
     - in, out
     - ``clk``, ``ring_clk``
     - south
     - scan chains; chain 64 is the ring chain on ``ring_clk``

Both lanes of each direction use valid and ready: a word is transferred at a rising edge of
``clk`` where both are high. ``ev*_data`` is sampled only with ``ev*_valid`` high. A source may
lower ``ev*_valid`` or change ``ev*_data`` before its word is transferred. ``up*_valid`` stays high,
and ``up*_data`` holds its value, until the word is transferred.

Event word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 14:0
     - price offset, unsigned
   * - 15
     - implied (1) or outright (0)
   * - 21:16
     - slot, 0 to 62
   * - 22
     - side: bid (0) or ask (1)
   * - 23
     - operation: add (0) or delete (1)
   * - 30:24
     - instrument
   * - 63:31
     - reserved, ignored

A book is one instrument and one side. A slot names one price level of a book; the book's
levels are the slots that are present.

Update word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 14:0
     - price offset of the new best level
   * - 15
     - implied flag of the new best level
   * - 21:16
     - slot of the new best level
   * - 22
     - side
   * - 23
     - empty: the book holds no level
   * - 30:24
     - instrument
   * - 63:31
     - zero

With the empty flag set, bits 15:0 and 21:16 are zero.

Outcome of an event
-------------------

An event is accepted when it is transferred on its lane. Each accepted event has one of these
outcomes:

.. list-table::
   :header-rows: 1

   * - Event
     - Condition
     - Outcome
   * - any
     - instrument 96 or above, or slot 63
     - rejected at the west dispatch, counted in the lane's register
   * - add
     - book holds 63 levels
     - rejected, counted as a full book
   * - add
     - slot present in a book of fewer than 63 levels
     - rejected, counted as a duplicate add
   * - add
     - otherwise
     - the level is added to the book
   * - delete
     - slot absent from the book
     - rejected, counted as an absent delete
   * - delete
     - otherwise
     - the level is removed from the book

A rejected event changes no book and sends no update. After every applied event whose book's
best level changed, exactly one update is sent for it. The best level changes when the book
becomes empty or non-empty, or when the price, slot or implied flag of its root changes. Which
level of several at the best price is the root follows from the heap rules, and the reference
model reproduces it exactly. No update is sent for an applied event that leaves the root as it
was.

Order
-----

- The events of one book are applied in the order in which they were accepted. Within one cycle
  lane 0 comes before lane 1.
- The updates of one book leave in the order of the events that caused them, on one lane: lane 0
  for instruments of engines 0 to 2 (instruments 0 to 47), lane 1 for engines 3 to 5.
- Between different books the order of application and of updates is free.
- An add and a delete of one slot, accepted in either order and at any distance, are applied in
  that order. A delete accepted while the add of its slot is still in the sorter removes that add's
  level. A delete accepted before the add of its slot is rejected as absent.
- Equal prices: in the base revision two levels at equal price are a tie, and the heap rules decide
  which is the root. In the ECO revision an outright level is better than an implied one at equal
  price.

Throughput and latency
----------------------

Each lane accepts one event in every cycle while the sorter has room; each pipeline (one side of
one engine) applies one event every two cycles. Without contention an update is transferred 13
cycles after the event that caused it: at the 13th rising edge after the edge that transferred the
event, with ``up*_ready`` high. This holds for every engine and side.

An event that reaches its pipeline less than two cycles after the pipeline's previous issue waits
until two cycles after it, and one that reaches it three cycles after waits one cycle more. Each
cycle of waiting adds one to its latency. Otherwise an update is delayed only by another update of
its row due in the same cycle, or by a low ``up*_ready``.

Register ring
-------------

The ring is a byte stream at ``ring_clk``. A node registers every byte and passes it on, so a byte
leaves ``ring_out_data`` seven cycles after it entered ``ring_in_data``. The nodes are, in ring order:
node 0 (the top), nodes 1 to 6 (engines 0 to 5).

A frame is four bytes with ``ring_in_valid`` high in four consecutive cycles, after at least one
cycle with ``ring_in_valid`` low.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - command: bit 7 write, bits 6:4 node, bits 3:0 register
   * - 1
     - data bits 15:8
   * - 2
     - data bits 7:0
   * - 3
     - status: bit 0 done, bit 1 busy, others zero; sent as zero

Only the addressed node changes a frame, and only bytes 1 to 3. A frame to node 7 comes back with
status zero. The engines are identical and find their node by ring position: the top node adds 6
to the node field of every command byte that it passes, and each engine answers a frame whose node
field reads 7 at its input and subtracts 1 from the field of every command byte that it passes.
The field therefore leaves the ring as it entered. An engine tested alone is addressed as node 7.

- Read. When the node's read buffer holds the data of this register from a completed request, the
  node puts the data into bytes 1 and 2, sets done and frees the buffer. Otherwise, when no request
  is in progress and the core side is out of reset and initialised, it starts a read request for
  the register and sets busy. Otherwise it sets busy. The controller repeats the frame until done.
- Write. When no request is in progress and the core side is out of reset and initialised, the
  node starts a write request and sets done. Otherwise it sets busy. Every register is a counter
  that a write clears, so bytes 1 and 2 of a write are not used and pass unchanged.

The read buffer holds the data of one register, and a core reset empties it. A later read of that
register returns the data of its last completed read request, even after a write to it. A counter
clear and an event in the same cycle leave the counter at zero.

A request crosses into the ``clk`` domain by a four-phase request and acknowledge handshake. Its
register number and data are held in registers of the ring node that are not reset and do not
change while a request is in progress.

At the rated clocks a request completes before the next frame can reach its node, so the first
repeat of a read frame answers done. The node starts a new request from a frame whose command byte
reaches it six or more ``ring_clk`` cycles after that of the frame that started the one before.

.. list-table::
   :header-rows: 1

   * - Node
     - Register
     - Content
   * - 0
     - 0
     - events rejected at the dispatch on lane 0
   * - 0
     - 1
     - events rejected at the dispatch on lane 1
   * - 1 to 6
     - 0
     - bid adds rejected as duplicates
   * - 1 to 6
     - 1
     - bid adds rejected for a full book
   * - 1 to 6
     - 2
     - bid deletes rejected as absent
   * - 1 to 6
     - 3
     - ask adds rejected as duplicates
   * - 1 to 6
     - 4
     - ask adds rejected for a full book
   * - 1 to 6
     - 5
     - ask deletes rejected as absent

Every counter is 16 bits, saturates at 65535, and is cleared by a write (its data is ignored) and
by the core reset. Other register numbers read as zero and ignore writes.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves running
   * - ``rst_n``
     - 4 cycles of ``clk``
     - every book, the lanes, spine and merge chains, the counters, the core side of the handshakes
     - the ring
   * - ``ring_rst_n``
     - 4 cycles of ``ring_clk``
     - the ring nodes and the frames in them, the ring side of the handshakes
     - the sorting, the books and the counters

Both resets may be asserted at any time, alone or together, and are released independently.

- While ``rst_n`` is low, and after it rises until every engine has swept its memories,
  ``ev0_ready`` and ``ev1_ready`` are low and ``up0_valid`` and ``up1_valid`` are low. The sweep takes
  256 cycles; ``ev*_ready`` rises at most 300 cycles after ``rst_n`` rises. Updates and events in
  flight at the reset are lost, and no update is sent for the books that the reset empties.
- While ``rst_n`` is low or the sweep runs, ring reads and writes of any node answer busy.
- From the first rising edge of ``ring_clk`` after ``ring_rst_n`` falls, and while it stays low,
  ``ring_out_valid`` is low. Frames in the ring are lost. A request in progress completes on the
  core side or is never seen there. The controller restarts its frames after the reset. Its first
  frame must start at the fifth rising edge of ``ring_clk`` after ``ring_rst_n`` rises or later,
  because the rise can reach the top's node one edge late, and the node then needs an idle cycle
  before a frame. An earlier frame can get no answer.
- Ring accesses turn busy two to three ``ring_clk`` cycles after ``rst_n`` falls, counted to the
  edge at which byte 1 of the frame reaches the node, once the core's state has crossed into the
  ring domain.
- A request in progress at a core reset is completed from what the core side did before the reset,
  or dropped. After a core reset the core side takes no request until it has seen the ring side's
  request low, and the ring side drops its request while the core is not ready (in reset and
  through the sweep). A dropped clear is harmless, because the core reset clears every counter. A
  read then answers busy until it is started again, or done with a value that its counter held.
