// West dispatch: decodes the lane heads, keeps their age order and the pipelines' credits.
module dispatch import sorter_pkg::*; #(
  parameter int WORD_BITS = FIELD_INSTRUMENT_LSB + 7
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [1:0] head_valid,
  input  logic [1:0][WORD_BITS-1:0] head_word,
  input  logic [1:0] second_valid,
  input  logic [1:0][WORD_BITS-1:0] second_word,
  output logic [1:0] head_pop,
  input  logic [ENGINES-1:0][1:0] credit_return,  // bit 0 bid, bit 1 ask
  output logic [1:0][ENGINE_EVENT_BITS-2:0] slot_event,
  output logic [1:0][ENGINES-1:0] slot_valid,
  output logic [1:0] reject                       // one pulse for each rejected event
);

  localparam int PIPELINES = 2 * ENGINES;
  localparam int PIPELINE_BITS = $clog2(PIPELINES);
  localparam int ENGINE_BITS = $clog2(ENGINES);
  localparam int CREDIT_BITS = 4;
  localparam logic [CREDIT_BITS-1:0] CREDITS = 4'd8;

  // Decoded lane word
  typedef struct packed {
    logic bound;                                  // valid and served by an engine
    logic rejected;                               // valid and served by none
    logic [ENGINE_BITS-1:0] engine;
    logic [PIPELINE_BITS-1:0] pipeline;
    logic [ENGINE_EVENT_BITS-2:0] event_bits;     // engine_event_t without its valid bit
  } decoded_t;

  function automatic decoded_t decode(input logic valid, input logic [WORD_BITS-1:0] word);
    logic [6:0] instrument;
    logic [5:0] slot;
    logic [ENGINE_BITS-1:0] engine;
    logic [6:0] local_instrument;
    logic served;
    engine_event_t event_fields;
    instrument = word[FIELD_INSTRUMENT_LSB +: 7];
    slot = word[FIELD_SLOT_LSB +: 6];
    engine = '0;
    for (int e = 1; e < ENGINES; e++) begin
      if (instrument >= 7'(e * INSTRUMENTS_PER_ENGINE)) begin
        engine = ENGINE_BITS'(e);
      end
    end
    local_instrument = instrument - 7'(engine * INSTRUMENTS_PER_ENGINE);
    served = instrument < 7'(INSTRUMENTS) && slot != 6'd63;
    event_fields.valid = 1'b0;
    event_fields.op = op_t'(word[FIELD_OP]);
    event_fields.side = side_t'(word[FIELD_SIDE]);
    event_fields.instrument = local_instrument[LOCAL_BITS-1:0];
    event_fields.slot = slot;
    event_fields.price = word[FIELD_PRICE_LSB +: 15];
    event_fields.implied = word[FIELD_IMPLIED];
    decode.bound = valid && served;
    decode.rejected = valid && !served;
    decode.engine = engine;
    decode.pipeline = PIPELINE_BITS'({engine, word[FIELD_SIDE]});
    decode.event_bits = event_fields[ENGINE_EVENT_BITS-2:0];
  endfunction

  // DECODE
  decoded_t head0;
  decoded_t head1;
  decoded_t second0;
  decoded_t second1;

  assign head0 = decode(head_valid[0], head_word[0]);
  assign head1 = decode(head_valid[1], head_word[1]);
  assign second0 = decode(second_valid[0], second_word[0]);
  assign second1 = decode(second_valid[1], second_word[1]);

  // AGE ORDER
  // older[i][j]: entry i of lane 0 (0 head, 1 second) arrived before entry j of lane 1
  logic [1:0][1:0] older;
  logic [1:0][1:0] older_next;
  logic [1:0][1:0] source0;                       // where each lane 0 entry comes from after this edge
  logic [1:0][1:0] source1;

  localparam logic [1:0] FROM_HEAD = 2'd0;
  localparam logic [1:0] FROM_SECOND = 2'd1;
  localparam logic [1:0] FROM_INPUT = 2'd2;

  // Same moves as lane_buffer
  function automatic logic [1:0][1:0] sources(input logic head, input logic second, input logic pop);
    sources[0] = FROM_HEAD;
    sources[1] = FROM_INPUT;
    if (!head) begin
      sources[0] = FROM_INPUT;
    end else if (pop && second) begin
      sources[0] = FROM_SECOND;
    end else if (pop) begin
      sources[0] = FROM_INPUT;
    end else if (second) begin
      sources[1] = FROM_SECOND;
    end
  endfunction

  assign source0 = sources(head_valid[0], second_valid[0], head_pop[0]);
  assign source1 = sources(head_valid[1], second_valid[1], head_pop[1]);

  // Entries already held are older than new ones, and lane 0 comes first within a cycle.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        if (source0[i] == FROM_INPUT) begin
          older_next[i][j] = source1[j] == FROM_INPUT;
        end else if (source1[j] == FROM_INPUT) begin
          older_next[i][j] = 1'b1;
        end else begin
          older_next[i][j] = older[source0[i][0]][source1[j][0]];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    older <= older_next;
  end

  // CREDITS
  logic [PIPELINES-1:0][CREDIT_BITS-1:0] credits;
  logic [PIPELINES-1:0] one_credit;
  logic [PIPELINES-1:0] two_credits;

  always_comb begin
    for (int p = 0; p < PIPELINES; p++) begin
      one_credit[p] = credits[p] != '0;
      two_credits[p] = credits[p] > CREDIT_BITS'(1);
    end
  end

  // HOLD AND SEND
  logic head0_older;
  logic hold0;
  logic hold1;
  logic pair0;                                    // lane 0 head is the younger of two heads for one pipeline
  logic pair1;
  logic alone0;
  logic alone1;
  logic send0;
  logic send1;

  assign head0_older = older[0][0];

  // A head waits behind an older event of the other lane for its pipeline, unless both heads go together.
  assign hold0 = second1.bound && second1.pipeline == head0.pipeline && !older[0][1];
  assign hold1 = second0.bound && second0.pipeline == head1.pipeline && older[1][0];
  assign pair0 = head1.bound && head1.pipeline == head0.pipeline && !head0_older;
  assign pair1 = head0.bound && head0.pipeline == head1.pipeline && head0_older;

  assign alone0 = head0.bound && !hold0 && one_credit[head0.pipeline];
  assign alone1 = head1.bound && !hold1 && one_credit[head1.pipeline];

  assign send0 = pair0 ? alone1 && !hold0 && head0.bound && two_credits[head0.pipeline] : alone0;
  assign send1 = pair1 ? alone0 && !hold1 && head1.bound && two_credits[head1.pipeline] : alone1;

  assign head_pop[0] = send0 || head0.rejected;
  assign head_pop[1] = send1 || head1.rejected;

  // Credits taken and returned
  // The returns come from registers, so the sums are ready before the late send decision selects one.
  logic [PIPELINES-1:0][CREDIT_BITS-1:0] credit_base;
  logic [PIPELINES-1:0] take0;
  logic [PIPELINES-1:0] take1;

  always_comb begin
    for (int p = 0; p < PIPELINES; p++) begin
      credit_base[p] = credits[p] + CREDIT_BITS'(credit_return[p / 2][p % 2]);
      take0[p] = send0 && head0.pipeline == PIPELINE_BITS'(p);
      take1[p] = send1 && head1.pipeline == PIPELINE_BITS'(p);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPELINES; p++) begin
      if (!rst_n) begin
        credits[p] <= CREDITS;
      end else if (take0[p] && take1[p]) begin
        credits[p] <= credit_base[p] - CREDIT_BITS'(2);
      end else if (take0[p] || take1[p]) begin
        credits[p] <= credit_base[p] - CREDIT_BITS'(1);
      end else begin
        credits[p] <= credit_base[p];
      end
    end
  end

  // SPINE SLOTS
  // The older of two heads sent together takes slot 0, and a head sent alone always does.
  logic slot0_lane1;
  decoded_t slot0_head;
  decoded_t slot1_head;

  assign slot0_lane1 = send1 && !(send0 && head0_older);
  assign slot0_head = slot0_lane1 ? head1 : head0;
  assign slot1_head = slot0_lane1 ? head0 : head1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      reject <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        slot_valid[0][e] <= (send0 || send1) && slot0_head.engine == ENGINE_BITS'(e);
        slot_valid[1][e] <= send0 && send1 && slot1_head.engine == ENGINE_BITS'(e);
      end
      reject <= {head1.rejected, head0.rejected};
    end
  end

  always_ff @(posedge clk) begin
    slot_event[0] <= slot0_head.event_bits;
    slot_event[1] <= slot1_head.event_bits;
  end

  // CHECKS
  // Test mode leaves any state in the registers until the core reset that follows it, so the checks
  // rest from the cycle in which test_mode rises until that reset.
  logic test_seen;

  always_ff @(posedge clk) begin
    test_seen <= rst_n && (test_seen || test_mode);
  end

  always_ff @(posedge clk) begin
    if (rst_n && !test_mode && !test_seen) begin
      for (int p = 0; p < PIPELINES; p++) begin
        assert (credits[p] <= CREDITS);
      end
    end
  end

endmodule
