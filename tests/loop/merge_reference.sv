// Behavioural model of a four-entry merge stage, with the port list of release 1.2's stage.
module merge_reference import sorter_pkg::*; #(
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

  localparam int DEPTH = 4;

  // ENGINE WORD
  engine_update_t update;
  logic [WORD_BITS-1:0] engine_word;

  assign update = engine_update;

  always_comb begin
    engine_word = '0;
    engine_word[FIELD_INSTRUMENT_LSB +: 7] = 7'(ENGINE * INSTRUMENTS_PER_ENGINE + int'(update.instrument));
    engine_word[FIELD_SIDE] = update.side;
    engine_word[FIELD_EMPTY] = update.empty;
    if (!update.empty) begin
      engine_word[FIELD_PRICE_LSB +: 15] = update.price;
      engine_word[FIELD_IMPLIED] = update.implied;
      engine_word[FIELD_SLOT_LSB +: 6] = update.slot;
    end
  end

  // QUEUE AND READY
  // The readies are registered, so they are chosen at each edge from the number of entries held
  // after it. With room for one more entry the input known to be waiting gets it, two waiting inputs
  // take turns, and otherwise the chain keeps it if it pushed and the engine gets it if not.
  logic [WORD_BITS-1:0] entries [$];              // oldest first, the head in out_word
  logic engine_turn;                              // the engine goes next when both wait

  always_ff @(posedge clk) begin
    logic chain_push;
    logic engine_push;
    logic chain_waiting;
    logic engine_waiting;
    chain_push = chain_valid && chain_ready;
    engine_push = engine_valid && engine_ready;
    chain_waiting = chain_valid && !chain_push;
    engine_waiting = engine_valid && !engine_push;

    if (!rst_n) begin
      entries.delete();
      out_valid <= 1'b0;
      chain_ready <= 1'b0;
      engine_ready <= 1'b0;
      engine_turn <= 1'b0;
    end else begin
      if (out_valid && out_ready) begin
        void'(entries.pop_front());
      end
      if (chain_push) begin
        entries.push_back(chain_word);
      end
      if (engine_push) begin
        entries.push_back(engine_word);
      end
      assert (entries.size() <= DEPTH)
        else $error("merge reference %0d holds %0d entries", ENGINE, entries.size());

      out_valid <= entries.size() > 0;
      if (entries.size() > 0) begin
        out_word <= entries[0];
      end

      if (entries.size() <= DEPTH - 2) begin
        chain_ready <= 1'b1;
        engine_ready <= 1'b1;
      end else if (entries.size() == DEPTH - 1) begin
        if (chain_waiting && engine_waiting) begin
          chain_ready <= !engine_turn;
          engine_ready <= engine_turn;
          engine_turn <= !engine_turn;
        end else if (chain_waiting || (chain_push && !engine_waiting)) begin
          chain_ready <= 1'b1;
          engine_ready <= 1'b0;
        end else begin
          chain_ready <= 1'b0;
          engine_ready <= 1'b1;
        end
      end else begin
        chain_ready <= 1'b0;
        engine_ready <= 1'b0;
      end
    end
  end

endmodule
