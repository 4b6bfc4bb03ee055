// One column of an update merge chain: a four-entry buffer shared by the chain and this column's engine.
module merge_stage import sorter_pkg::*; #(
  parameter int ENGINE = 0,
  localparam int WORD_BITS = FIELD_INSTRUMENT_LSB + 7
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic chain_valid,
  output logic chain_ready,
  input  logic [WORD_BITS-1:0] chain_word,
  input  logic engine_valid,
  output logic engine_ready,
  input  logic [ENGINE_UPDATE_BITS-1:0] engine_update,
  output logic out_valid,
  input  logic out_ready,
  output logic [WORD_BITS-1:0] out_word
);

  // LANE WORD
  engine_update_t update;
  logic [6:0] instrument;
  logic [WORD_BITS-1:0] engine_word;

  assign update = engine_update;
  assign instrument = 7'(ENGINE * INSTRUMENTS_PER_ENGINE) + 7'(update.instrument);

  always_comb begin
    engine_word = '0;
    engine_word[FIELD_INSTRUMENT_LSB +: 7] = instrument;
    engine_word[FIELD_EMPTY] = update.empty;
    engine_word[FIELD_SIDE] = update.side;
    if (!update.empty) begin
      engine_word[FIELD_SLOT_LSB +: 6] = update.slot;
      engine_word[FIELD_IMPLIED] = update.implied;
      engine_word[FIELD_PRICE_LSB +: 15] = update.price;
    end
  end

  // BUFFER
  // Four entries, the head in out_word. Entries leave in the order in which they came, and the chain's
  // update goes first when both push in one cycle.
  localparam int DEPTH = 4;

  logic [DEPTH-1:1][WORD_BITS-1:0] queue_word;    // entries behind the head, oldest first
  logic [DEPTH-1:1] queue_valid;
  logic chain_push;
  logic engine_push;
  logic pop;
  logic engine_turn;
  logic test_seen;

  assign chain_push = chain_valid && chain_ready;
  assign engine_push = engine_valid && engine_ready;
  assign pop = out_valid && out_ready;

  // NEXT STATE
  // out_ready is the next stage's registered ready, which arrives from a column away late in the
  // cycle, so every register's next value is found for both of its values and it selects last. The
  // candidates are kept, so that synthesis leaves the select beside the registers.
  // Both inputs are ready while at most two entries are held after the edge, so two pushes in the
  // next cycle always find room, whether or not the head leaves. An update therefore waits only
  // behind another update that reached the stage in the same cycle, or behind a stalled output. With
  // three entries held one input is ready: an input known to be waiting gets it, two waiting inputs
  // take turns, and otherwise the chain keeps it while it streams.
  typedef struct packed {
    logic out_valid;
    logic [DEPTH-1:1] queue_valid;
    logic chain_ready;
    logic engine_ready;
    logic engine_turn;
    logic [WORD_BITS-1:0] out_word;
    logic [DEPTH-1:1][WORD_BITS-1:0] queue_word;
  } state_t;

  function automatic state_t next_state(input logic ready_out);
    logic pop_case;
    logic [2:0] kept;                             // entries that stay after this edge
    logic [2:0] held;                             // entries after this edge
    logic [DEPTH-1:0][WORD_BITS-1:0] word;        // entries in order, the head first
    logic [DEPTH-1:0][WORD_BITS-1:0] shifted;     // the entries that stay, moved to the front
    logic [WORD_BITS-1:0] first_push_word;        // the chain goes first when both push
    logic chain_waiting;
    logic engine_waiting;
    state_t next;
    pop_case = out_valid && ready_out;
    kept = 3'(out_valid) + 3'(queue_valid[1]) + 3'(queue_valid[2]) + 3'(queue_valid[3]) - 3'(pop_case);
    held = kept + 3'(chain_push) + 3'(engine_push);
    first_push_word = chain_push ? chain_word : engine_word;
    chain_waiting = chain_valid && !chain_push;
    engine_waiting = engine_valid && !engine_push;

    word[0] = out_word;
    for (int index = 1; index < DEPTH; index++) begin
      word[index] = queue_word[index];
    end
    shifted[DEPTH-1] = queue_word[DEPTH-1];
    for (int index = 0; index < DEPTH - 1; index++) begin
      shifted[index] = pop_case ? word[index + 1] : word[index];
    end
    // The first push lands at index kept and the second, the engine's, behind it.
    for (int index = 0; index < DEPTH; index++) begin
      if (3'(index) == kept) begin
        shifted[index] = first_push_word;
      end else if (3'(index) == kept + 3'd1) begin
        shifted[index] = engine_word;
      end
    end
    next.out_word = shifted[0];
    for (int index = 1; index < DEPTH; index++) begin
      next.queue_word[index] = shifted[index];
      next.queue_valid[index] = held > 3'(index);
    end
    next.out_valid = held != 3'd0;

    next.chain_ready = 1'b0;
    next.engine_ready = 1'b0;
    next.engine_turn = engine_turn;
    if (held <= 3'd2) begin
      next.chain_ready = 1'b1;
      next.engine_ready = 1'b1;
    end else if (held == 3'd3) begin
      if (chain_waiting && engine_waiting) begin
        next.chain_ready = !engine_turn;
        next.engine_turn = !engine_turn;
      end else begin
        next.chain_ready = chain_waiting || (chain_push && !engine_waiting);
      end
      next.engine_ready = !next.chain_ready;
    end
    return next;
  endfunction

  (* keep *) state_t next_if_ready;
  (* keep *) state_t next_if_stalled;
  state_t next;

  // The function reads the registers directly, so it is called from always_comb, whose sensitivity
  // takes in what the function reads, and not from a continuous assignment.
  always_comb begin
    next_if_ready = next_state(1'b1);
    next_if_stalled = next_state(1'b0);
  end
  assign next = out_ready ? next_if_ready : next_if_stalled;

  always_ff @(posedge clk) begin
    out_word <= next.out_word;
    queue_word <= next.queue_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      queue_valid <= '0;
      chain_ready <= 1'b0;
      engine_ready <= 1'b0;
      engine_turn <= 1'b0;
    end else begin
      out_valid <= next.out_valid;
      queue_valid <= next.queue_valid;
      chain_ready <= next.chain_ready;
      engine_ready <= next.engine_ready;
      engine_turn <= next.engine_turn;
    end
  end

  // CHECKS
  // Test mode leaves any state in the registers until the core reset that follows it, so the checks
  // rest from the cycle in which test_mode rises until that reset.
  always_ff @(posedge clk) begin
    test_seen <= rst_n && (test_seen || test_mode);
  end

  always_ff @(posedge clk) begin
    if (rst_n && !test_mode && !test_seen) begin
      assert (4'(out_valid) + 4'(queue_valid[1]) + 4'(queue_valid[2]) + 4'(queue_valid[3]) - 4'(pop)
              + 4'(chain_push) + 4'(engine_push) <= 4'(DEPTH));
      assert (queue_valid[1] >= queue_valid[2] && queue_valid[2] >= queue_valid[3] && out_valid >= queue_valid[1]);
    end
  end

endmodule
