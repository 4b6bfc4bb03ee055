// One column of an update merge chain: a two-entry buffer shared by the chain and this column's engine.
module merge_stage import sorter_pkg::*; #(
  parameter int ENGINE = 0,
  localparam int WORD_BITS = FIELD_INSTRUMENT_LSB + 7
) (
  input  logic clk,
  input  logic rst_n,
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
  logic second_valid;
  logic [WORD_BITS-1:0] second_word;
  logic chain_push;
  logic engine_push;
  logic pop;
  logic engine_turn;

  assign chain_push = chain_valid && chain_ready;
  assign engine_push = engine_valid && engine_ready;
  assign pop = out_valid && out_ready;

  // NEXT STATE
  // out_ready is the next stage's registered ready, which arrives from a column away late in the
  // cycle, so every register's next value is found for both of its values and it selects last. The
  // candidates are kept, so that synthesis leaves the select beside the registers.
  // With room for one update, an input known to be waiting gets it, and two waiting inputs take
  // turns. Otherwise the chain keeps it while it streams, and the engine gets it when neither pushed.
  typedef struct packed {
    logic out_valid;
    logic second_valid;
    logic chain_ready;
    logic engine_ready;
    logic engine_turn;
    logic [WORD_BITS-1:0] out_word;
    logic [WORD_BITS-1:0] second_word;
  } state_t;

  function automatic state_t next_state(input logic ready_out);
    logic pop_case;
    logic [1:0] kept;                             // entries that stay after this edge
    logic [1:0] held;                             // entries after this edge
    logic [WORD_BITS-1:0] first_push_word;        // the chain goes first when both push
    logic chain_waiting;
    logic engine_waiting;
    state_t next;
    pop_case = out_valid && ready_out;
    kept = pop_case ? 2'(second_valid) : 2'(out_valid) + 2'(second_valid);
    held = kept + 2'(chain_push) + 2'(engine_push);
    first_push_word = chain_push ? chain_word : engine_word;
    chain_waiting = chain_valid && !chain_push;
    engine_waiting = engine_valid && !engine_push;

    next.out_word = out_word;
    next.second_word = second_word;
    if (kept == 2'd0) begin
      next.out_word = first_push_word;
    end else if (pop_case) begin
      next.out_word = second_word;
    end
    if (kept == 2'd0) begin
      next.second_word = engine_word;
    end else if (kept == 2'd1) begin
      next.second_word = first_push_word;
    end

    next.chain_ready = 1'b0;
    next.engine_ready = 1'b0;
    next.engine_turn = engine_turn;
    if (held == 2'd0) begin
      next.chain_ready = 1'b1;
      next.engine_ready = 1'b1;
    end else if (held == 2'd1) begin
      if (chain_waiting && engine_waiting) begin
        next.chain_ready = !engine_turn;
        next.engine_turn = !engine_turn;
      end else begin
        next.chain_ready = chain_waiting || (chain_push && !engine_waiting);
      end
      next.engine_ready = !next.chain_ready;
    end
    next.out_valid = held != 2'd0;
    next.second_valid = held == 2'd2;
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
    second_word <= next.second_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      second_valid <= 1'b0;
      chain_ready <= 1'b0;
      engine_ready <= 1'b0;
      engine_turn <= 1'b0;
    end else begin
      out_valid <= next.out_valid;
      second_valid <= next.second_valid;
      chain_ready <= next.chain_ready;
      engine_ready <= next.engine_ready;
      engine_turn <= next.engine_turn;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (3'(pop ? 2'(second_valid) : 2'(out_valid) + 2'(second_valid)) + 3'(chain_push) + 3'(engine_push) <= 3'd2);
    end
  end

endmodule
