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
  logic [1:0] kept;                               // entries that stay after this edge
  logic [1:0] held;                               // entries after this edge
  logic [WORD_BITS-1:0] first_push_word;          // the chain goes first when both push

  assign chain_push = chain_valid && chain_ready;
  assign engine_push = engine_valid && engine_ready;
  assign pop = out_valid && out_ready;
  assign kept = pop ? 2'(second_valid) : 2'(out_valid) + 2'(second_valid);
  assign held = kept + 2'(chain_push) + 2'(engine_push);
  assign first_push_word = chain_push ? chain_word : engine_word;

  always_ff @(posedge clk) begin
    if (kept == 2'd0) begin
      out_word <= first_push_word;
    end else if (pop) begin
      out_word <= second_word;
    end
    if (kept == 2'd0) begin
      second_word <= engine_word;
    end else if (kept == 2'd1) begin
      second_word <= first_push_word;
    end
  end

  // READY AND ALTERNATION
  // With room for one update, an input known to be waiting gets it, and two waiting inputs take
  // turns. Otherwise the chain keeps it while it streams, and the engine gets it when neither pushed.
  logic chain_waiting;
  logic engine_waiting;
  logic engine_turn;
  logic chain_next;
  logic engine_next;
  logic engine_turn_next;

  assign chain_waiting = chain_valid && !chain_push;
  assign engine_waiting = engine_valid && !engine_push;

  always_comb begin
    chain_next = 1'b0;
    engine_next = 1'b0;
    engine_turn_next = engine_turn;
    if (held == 2'd0) begin
      chain_next = 1'b1;
      engine_next = 1'b1;
    end else if (held == 2'd1) begin
      if (chain_waiting && engine_waiting) begin
        chain_next = !engine_turn;
        engine_turn_next = !engine_turn;
      end else begin
        chain_next = chain_waiting || (chain_push && !engine_waiting);
      end
      engine_next = !chain_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      second_valid <= 1'b0;
      chain_ready <= 1'b0;
      engine_ready <= 1'b0;
      engine_turn <= 1'b0;
    end else begin
      out_valid <= held != 2'd0;
      second_valid <= held == 2'd2;
      chain_ready <= chain_next;
      engine_ready <= engine_next;
      engine_turn <= engine_turn_next;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (kept + 2'(chain_push) + 2'(engine_push) <= 3'd2);
    end
  end

endmodule
