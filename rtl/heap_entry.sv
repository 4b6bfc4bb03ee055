// Entry of a heap pipeline: event queue, acceptance, delete lookup and issue.
module heap_entry import sorter_pkg::*; #(
  parameter side_t SIDE = SIDE_BID
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  engine_event_t [1:0] push_event,
  output logic credit,
  input  logic [2:0] update_free,
  output heap_op_t issue_op,
  output logic [LOCAL_BITS-1:0] lookup_instrument,
  input  node_t [6:0] lookup_nodes,
  output logic table_read,
  output logic [5:0] table3_read_address,
  input  logic [63:0] table3_read_data,
  output logic [6:0] table4_read_address,
  input  logic [63:0] table4_read_data,
  output logic [6:0] table5_read_address,
  input  logic [63:0] table5_read_data,
  input  move_report_t [LEVELS*STAGE_REPORTS-1:0] reports_q,
  output logic sweep_active,
  output logic [7:0] sweep_address,
  output logic init_done,
  output logic count_add_duplicate,
  output logic count_add_full,
  output logic count_delete_absent
);

  // Event as it waits in the queue
  typedef struct packed {
    op_t op;
    logic [LOCAL_BITS-1:0] instrument;
    logic [5:0] slot;
    logic [14:0] price;
    logic implied;
  } queued_event_t;

  // Operation in level 0, as registered at issue
  typedef struct packed {
    op_t kind;
    logic [LOCAL_BITS-1:0] instrument;
    logic [SEQ_BITS-1:0] seq;
    logic [5:0] slot;
    logic [14:0] price;
    logic implied;
    target_t target;
  } issued_op_t;

  // Delete that entered level 0
  typedef struct packed {
    logic valid;
    logic [LOCAL_BITS-1:0] instrument;
    logic [5:0] slot;
    logic [SEQ_BITS-1:0] seq;
  } issued_delete_t;

  localparam int FLOOR_ENTRIES = 14;               // deletes issued 1 to 14 cycles ago

  // Level and index of the seven flop positions of a book
  localparam logic [2:0] FLOP_LEVEL [7] = '{3'd0, 3'd1, 3'd1, 3'd2, 3'd2, 3'd2, 3'd2};
  localparam logic [4:0] FLOP_INDEX [7] = '{5'd0, 5'd0, 5'd1, 5'd0, 5'd1, 5'd2, 5'd3};

  logic [1:0] push_valid;
  queued_event_t [1:0] push_data;
  logic head_valid;
  queued_event_t head;
  queued_event_t lookup_head;                               // copy of head for the lookup compares
  logic pop;

  logic [INSTRUMENTS_PER_ENGINE-1:0][SLOTS-1:0] presence;
  logic [INSTRUMENTS_PER_ENGINE-1:0][5:0] level_count;
  logic head_present;
  logic head_book_full;
  logic add_duplicate;
  logic add_full;
  logic delete_absent;
  logic reject;
  logic accept;
  logic presence_write;
  logic presence_next;

  logic waiting_valid;
  queued_event_t waiting;
  logic [LOCAL_BITS-1:0] lookup_copy_instrument;           // copies of the waiting event's, for the lookup
  logic [5:0] lookup_copy_slot;
  logic waiting_free;
  logic waiting_held;

  logic level1_valid;
  logic publisher_valid;
  logic [1:0] in_flight;
  logic gap_allowed;
  logic update_room;
  logic issue;

  issued_delete_t [FLOOR_ENTRIES:1] issued_deletes;
  logic [1:0][LOCAL_BITS-1:0] candidate_instrument;         // [0] the head, [1] the waiting event
  logic [1:0][5:0] candidate_slot;
  logic [1:0][FLOOR_ENTRIES:2] candidate_deletes;           // entries of an earlier delete of the slot
  logic [1:0] candidate_floor_valid;
  logic [1:0][SEQ_BITS-1:0] candidate_floor_seq;
  logic [1:0][LEVELS+1:0] candidate_floor_within;           // floor was at level 0 at most n cycles ago
  logic [LEVELS-1:0][LOCAL_BITS-1:0] level_instruments;
  logic next_floor_valid;
  logic [SEQ_BITS-1:0] next_floor_seq;
  logic floor_valid;
  logic [SEQ_BITS-1:0] floor_seq;

  logic flop_found;
  position_t flop_position;
  logic history_found;
  position_t history_position;
  logic table3_valid;
  logic [2:0] table3_index;
  logic table4_valid;
  logic [3:0] table4_index;
  logic table5_valid;
  logic [4:0] table5_index;
  logic resolved;
  logic earlier_resolved;
  position_t earlier_position;
  logic use_history;
  target_t target;
  logic issued_valid;
  issued_op_t issued;

  logic [LOCAL_BITS-1:0] table_instrument;
  logic [5:3] table_slot;

  // RESET SWEEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
      init_done <= 1'b0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweep_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // Test mode leaves any state in the registers until the core reset that follows it, so the checks
  // rest from the cycle in which test_mode rises until that reset.
  logic test_seen;

  always_ff @(posedge clk) begin
    test_seen <= rst_n && (test_seen || test_mode);
  end

  // EVENT QUEUE
  // The engine sends this pipeline only the events of its own side.
  assert property (@(posedge clk) disable iff (!rst_n || test_mode || test_seen) push_event[0].valid |-> push_event[0].side == SIDE);
  assert property (@(posedge clk) disable iff (!rst_n || test_mode || test_seen) push_event[1].valid |-> push_event[1].side == SIDE);

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      push_valid[lane] = push_event[lane].valid;
      push_data[lane].op = push_event[lane].op;
      push_data[lane].instrument = push_event[lane].instrument;
      push_data[lane].slot = push_event[lane].slot;
      push_data[lane].price = push_event[lane].price;
      push_data[lane].implied = push_event[lane].implied;
    end
  end

  event_fifo #(
    .WIDTH($bits(queued_event_t))
  ) u_queue (
    .clk,
    .rst_n,
    .test_mode,
    .push_valid,
    .push_data,
    .pop,
    .head_valid,
    .head_data(head),
    .lookup_data(lookup_head)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  // ACCEPTANCE
  assign head_present = presence[head.instrument][head.slot];
  assign head_book_full = level_count[head.instrument] == 6'(BOOK_DEPTH);
  assign add_full = head.op == OP_ADD && head_book_full;
  assign add_duplicate = head.op == OP_ADD && head_present && !head_book_full;
  assign delete_absent = head.op == OP_DELETE && !head_present;
  assign reject = add_duplicate || add_full || delete_absent;

  // A rejected event leaves at once, and an accepted one only when the waiting register is free.
  assign waiting_free = !waiting_valid || issue;
  assign pop = init_done && head_valid && (reject || waiting_free);
  assign accept = pop && !reject;

  // A rejected event writes back the bit that it read, so the presence write waits for no decision.
  assign presence_write = init_done && head_valid && waiting_free;
  assign presence_next = head.op == OP_ADD && (head_present || !head_book_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      presence <= '0;
    end else if (presence_write) begin
      presence[head.instrument][head.slot] <= presence_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_count <= '0;
    end else if (accept) begin
      if (head.op == OP_ADD) begin
        level_count[head.instrument] <= level_count[head.instrument] + 6'd1;
      end else begin
        level_count[head.instrument] <= level_count[head.instrument] - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_add_duplicate <= 1'b0;
      count_add_full <= 1'b0;
      count_delete_absent <= 1'b0;
    end else begin
      count_add_duplicate <= pop && add_duplicate;
      count_add_full <= pop && add_full;
      count_delete_absent <= pop && delete_absent;
    end
  end

  // WAITING REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else if (accept) begin
      waiting_valid <= 1'b1;
    end else if (issue) begin
      waiting_valid <= 1'b0;
    end
  end

  // The lookup reads its own copy of the instrument and slot, which leaves the originals to the compares
  // for the next cycle.
  always_ff @(posedge clk) begin
    if (accept) begin
      waiting <= head;
      lookup_copy_instrument <= head.instrument;
      lookup_copy_slot <= head.slot;
    end
  end

  // TABLE READ
  // The tables are read for the operation that waits in the next cycle, so a held operation reads again.
  assign waiting_held = waiting_valid && !issue;
  assign table_read = waiting_held ? waiting.op == OP_DELETE : head_valid && head.op == OP_DELETE;
  assign table_instrument = waiting_held ? waiting.instrument : head.instrument;
  assign table_slot = waiting_held ? waiting.slot[5:3] : head.slot[5:3];
  assign table3_read_address = {table_instrument, table_slot[5:4]};
  assign table4_read_address = {table_instrument, table_slot[5:3]};
  assign table5_read_address = {table_instrument, table_slot[5:3]};

  // ISSUE RULE
  // An issue gap of three would put a macro level's next read on the edge of its write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_valid <= 1'b0;
      publisher_valid <= 1'b0;
    end else begin
      level1_valid <= issue_op.valid;
      publisher_valid <= level1_valid;
    end
  end

  assign in_flight = {1'b0, issue_op.valid} + {1'b0, level1_valid} + {1'b0, publisher_valid};
  assign gap_allowed = !issue_op.valid && !publisher_valid;
  assign update_room = update_free > {1'b0, in_flight};
  assign issue = waiting_valid && gap_allowed && update_room;

  // FLOOR
  // The floor is found one cycle ahead for the event that waits in the next cycle. Entry c holds the
  // delete that was at level 0 c cycles ago, so the entries reach back 16 cycles from the issue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int cycle = 1; cycle <= FLOOR_ENTRIES; cycle++) begin
        issued_deletes[cycle].valid <= 1'b0;
      end
    end else begin
      issued_deletes[1].valid <= issue_op.valid && issue_op.kind == OP_DELETE;
      for (int cycle = 2; cycle <= FLOOR_ENTRIES; cycle++) begin
        issued_deletes[cycle].valid <= issued_deletes[cycle - 1].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    issued_deletes[1].instrument <= issue_op.instrument;
    issued_deletes[1].slot <= issue_op.slot;
    issued_deletes[1].seq <= issue_op.seq;
    for (int cycle = 2; cycle <= FLOOR_ENTRIES; cycle++) begin
      issued_deletes[cycle].instrument <= issued_deletes[cycle - 1].instrument;
      issued_deletes[cycle].slot <= issued_deletes[cycle - 1].slot;
      issued_deletes[cycle].seq <= issued_deletes[cycle - 1].seq;
    end
  end

  // Both events that can look up in the next cycle are matched, and waiting_free selects last, so the
  // issue decision stays out of the compares. Two deletes of one slot have an add between them, so a
  // delete's floor issued at least four cycles before it, and the youngest entry and level 0 are not
  // compared.
  assign candidate_instrument[0] = lookup_head.instrument;
  assign candidate_slot[0] = lookup_head.slot;
  assign candidate_instrument[1] = waiting.instrument;
  assign candidate_slot[1] = waiting.slot;

  always_comb begin
    for (int candidate = 0; candidate < 2; candidate++) begin
      candidate_floor_valid[candidate] = 1'b0;
      candidate_floor_seq[candidate] = '0;
      for (int cycle = FLOOR_ENTRIES; cycle >= 2; cycle--) begin
        candidate_deletes[candidate][cycle] = issued_deletes[cycle].valid
                                            && issued_deletes[cycle].instrument == candidate_instrument[candidate]
                                            && issued_deletes[cycle].slot == candidate_slot[candidate];
        if (candidate_deletes[candidate][cycle]) begin
          candidate_floor_valid[candidate] = 1'b1;
          candidate_floor_seq[candidate] = issued_deletes[cycle].seq;
        end
      end
      candidate_floor_within[candidate][1:0] = '0;
      for (int cycle = 2; cycle <= LEVELS + 1; cycle++) begin
        candidate_floor_within[candidate][cycle] = candidate_floor_within[candidate][cycle - 1]
                                                 || candidate_deletes[candidate][cycle];
      end
    end
  end

  assign next_floor_valid = waiting_free ? candidate_floor_valid[0] : candidate_floor_valid[1];
  assign next_floor_seq = waiting_free ? candidate_floor_seq[0] : candidate_floor_seq[1];

  always_ff @(posedge clk) begin
    floor_valid <= next_floor_valid;
    floor_seq <= next_floor_seq;
  end

  // LOOKUP IN THE FLOP LEVELS
  assign lookup_instrument = lookup_copy_instrument;

  // An empty position keeps the slot of its last node, so a match also needs an occupied position.
  // A hole holds slot 63 until the pull-up fills it, so it never matches.
  always_comb begin
    flop_found = 1'b0;
    flop_position = '0;
    for (int node = 6; node >= 0; node--) begin
      if (lookup_nodes[node].slot == lookup_copy_slot
          && lookup_nodes[node].free != subtree_size(int'(FLOP_LEVEL[node]))) begin
        flop_found = 1'b1;
        flop_position.level = FLOP_LEVEL[node];
        flop_position.index = FLOP_INDEX[node];
      end
    end
  end

  // LOOKUP IN THE MOVE REPORTS
  // The data fields of issued_deletes shift for every operation, so entry L holds the operation at level L.
  always_comb begin
    level_instruments[0] = issue_op.instrument;
    for (int level = 1; level < LEVELS; level++) begin
      level_instruments[level] = issued_deletes[level].instrument;
    end
  end

  move_history u_history (
    .clk,
    .reports_q,
    .candidate_instrument,
    .candidate_slot,
    .candidate_floor_within,
    .select_head(waiting_free),
    .level_instruments,
    .slot(lookup_copy_slot),
    .found(history_found),
    .position(history_position)
  );

  // LOOKUP IN THE POSITION TABLES
  assign table3_valid = table3_read_data[4 * lookup_copy_slot[3:0] + 3];
  assign table3_index = table3_read_data[4 * lookup_copy_slot[3:0] +: 3];
  assign table4_valid = table4_read_data[8 * lookup_copy_slot[2:0] + 7];
  assign table4_index = table4_read_data[8 * lookup_copy_slot[2:0] +: 4];
  assign table5_valid = table5_read_data[8 * lookup_copy_slot[2:0] + 7];
  assign table5_index = table5_read_data[8 * lookup_copy_slot[2:0] +: 5];

  // TARGET
  // The move reports resolve last, so they select after the flop levels and the tables are settled.
  always_comb begin
    earlier_resolved = 1'b1;
    if (flop_found) begin
      earlier_position = flop_position;
    end else if (table3_valid) begin
      earlier_position.level = 3'd3;
      earlier_position.index = {2'b0, table3_index};
    end else if (table4_valid) begin
      earlier_position.level = 3'd4;
      earlier_position.index = {1'b0, table4_index};
    end else if (table5_valid) begin
      earlier_position.level = 3'd5;
      earlier_position.index = table5_index;
    end else begin
      earlier_position = '0;
      earlier_resolved = 1'b0;
    end
  end

  assign use_history = history_found && !flop_found;
  assign resolved = use_history || earlier_resolved;

  always_comb begin
    target.floor_valid = floor_valid;
    target.floor_seq = floor_seq;
    target.position = use_history ? history_position : earlier_position;
  end

  // Every accepted delete's slot stands somewhere that the lookup sees.
  assert property (@(posedge clk) disable iff (!rst_n || test_mode || test_seen) issue && waiting.op == OP_DELETE |-> resolved);

  // The history places reports and the floor by their age. That holds while every report of level L comes
  // from the operation at level 0 L + 1 cycles earlier, issues are at least two cycles apart, and the
  // waiting event is the candidate that waiting_free chose.
  for (genvar report = 0; report < LEVELS * STAGE_REPORTS; report++) begin : g_report
    report_age: assert property (@(posedge clk) disable iff (!rst_n || test_mode || test_seen)
      reports_q[report].valid |-> $past(issue_op.valid, report / STAGE_REPORTS + 1)
                                  && reports_q[report].seq == issued_deletes[report / STAGE_REPORTS + 1].seq
                                  && reports_q[report].instrument == issued_deletes[report / STAGE_REPORTS + 1].instrument);
  end

  issue_gap: assert property (@(posedge clk) disable iff (!rst_n || test_mode || test_seen) issue |-> !issue_op.valid);
  lookup_candidate: assert property (@(posedge clk) disable iff (!rst_n || test_mode || test_seen)
    waiting_valid |-> waiting == ($past(waiting_free) ? $past(head) : $past(waiting)));
  lookup_copy: assert property (@(posedge clk) disable iff (!rst_n || test_mode || test_seen)
    waiting_valid |-> lookup_copy_instrument == waiting.instrument && lookup_copy_slot == waiting.slot);

  // ISSUE
  // Only the fields that vary are registered. Level 0 fills in the roots.
  // The issued operation's seq is the counter itself, so the first operation after a reset gets 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued.seq <= '1;
    end else begin
      issued_valid <= issue;
      if (issue) begin
        issued.seq <= issued.seq + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issued.kind <= waiting.op;
      issued.instrument <= waiting.instrument;
      issued.slot <= waiting.slot;
      issued.price <= waiting.price;
      issued.implied <= waiting.implied;
      issued.target <= target;
    end
  end

  always_comb begin
    issue_op.valid = issued_valid;
    issue_op.active = 1'b1;
    issue_op.kind = issued.kind;
    issue_op.instrument = issued.instrument;
    issue_op.seq = issued.seq;
    issue_op.slot = issued.slot;
    issue_op.token.price = issued.price;
    issue_op.token.slot = issued.slot;
    issue_op.token.implied = issued.implied;
    issue_op.token.free = '0;
    issue_op.displaced = 1'b0;
    issue_op.hole = 1'b0;
    issue_op.parent = '0;
    issue_op.target = issued.target;
    issue_op.old_root = '0;
    issue_op.new_root = '0;
  end

endmodule
