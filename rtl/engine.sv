// Book engine: the bid and ask heap pipelines of its instruments, their update path and its ring node.
module engine import sorter_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out,
  input  logic [ENGINE_EVENT_BITS-1:0] in_event0,   // older slot
  input  logic [ENGINE_EVENT_BITS-1:0] in_event1,
  output logic [1:0] credit,                        // [0] bid, [1] ask
  output logic init_done,
  output logic up_valid,
  output logic [ENGINE_UPDATE_BITS-1:0] up_data,
  input  logic up_ready,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data
);

  localparam int EVENT_FIELD_BITS = ENGINE_EVENT_BITS - 3;   // instrument, slot, price and implied flag
  localparam int COUNTERS = 6;

  // Engines are identical, so an engine's node answers by its place in the ring. The top node adds
  // ENGINES to the node field of every command and each engine node takes one off, so an engine
  // sees 7 exactly when the command names it, and the field leaves the ring as it came in.
  localparam int ENGINE_NODE_FIELD = 7;
  localparam int ENGINE_FIELD_STEP = 7;

  logic core_reset_n;
  logic ring_reset_n;
  engine_event_t [1:0] arriving;
  op_t [1:0] event_op;
  logic [1:0][EVENT_FIELD_BITS-1:0] event_fields;
  logic [1:0] bid_valid;
  logic [1:0] ask_valid;
  engine_event_t [1:0] bid_push;
  engine_event_t [1:0] ask_push;
  logic bid_credit;
  logic ask_credit;
  logic bid_init_done;
  logic ask_init_done;
  logic [2:0] bid_free;
  logic [2:0] ask_free;
  logic bid_update_valid;
  logic ask_update_valid;
  engine_update_t bid_update;
  engine_update_t ask_update;
  logic bid_head_valid;
  logic ask_head_valid;
  engine_update_t bid_head;
  engine_update_t ask_head;
  logic load;
  logic grant_bid;
  logic grant_ask;
  logic ask_turn;
  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0][15:0] counts;
  logic reg_write;
  logic [3:0] reg_address;
  logic [15:0] reg_read_data;

  // RESETS
  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst_n(core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_async(ring_rst_n),
    .rst_n(ring_reset_n)
  );

  // ENGINE INPUT REGISTERS
  assign arriving[0] = in_event0;
  assign arriving[1] = in_event1;

  // The side steers the event to its pipeline and is not held.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      event_op[i] <= arriving[i].op;
      event_fields[i] <= arriving[i][EVENT_FIELD_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      bid_valid[i] <= core_reset_n && arriving[i].valid && arriving[i].side == SIDE_BID;
      ask_valid[i] <= core_reset_n && arriving[i].valid && arriving[i].side == SIDE_ASK;
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      bid_push[i] = {bid_valid[i], event_op[i], SIDE_BID, event_fields[i]};
      ask_push[i] = {ask_valid[i], event_op[i], SIDE_ASK, event_fields[i]};
    end
  end

  // PIPELINES
  heap_pipeline #(.SIDE(SIDE_BID)) u_bid (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .push_event(bid_push),
    .credit(bid_credit),
    .update_free(bid_free),
    .update_valid(bid_update_valid),
    .update(bid_update),
    .init_done(bid_init_done),
    .count_add_duplicate(count_event[0]),
    .count_add_full(count_event[1]),
    .count_delete_absent(count_event[2])
  );

  heap_pipeline #(.SIDE(SIDE_ASK)) u_ask (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .push_event(ask_push),
    .credit(ask_credit),
    .update_free(ask_free),
    .update_valid(ask_update_valid),
    .update(ask_update),
    .init_done(ask_init_done),
    .count_add_duplicate(count_event[3]),
    .count_add_full(count_event[4]),
    .count_delete_absent(count_event[5])
  );

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      credit <= '0;
      init_done <= 1'b0;
    end else begin
      credit <= {ask_credit, bid_credit};
      init_done <= bid_init_done && ask_init_done;
    end
  end

  // UPDATE FIFOS
  update_fifo u_bid_updates (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .push(bid_update_valid),
    .push_update(bid_update),
    .pop(grant_bid),
    .head_valid(bid_head_valid),
    .head(bid_head),
    .free(bid_free)
  );

  update_fifo u_ask_updates (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .push(ask_update_valid),
    .push_update(ask_update),
    .pop(grant_ask),
    .head_valid(ask_head_valid),
    .head(ask_head),
    .free(ask_free)
  );

  // OUTPUT REGISTER
  // When both pipelines wait, the grant alternates between them
  assign load = !up_valid || up_ready;
  assign grant_ask = load && ask_head_valid && (!bid_head_valid || ask_turn);
  assign grant_bid = load && bid_head_valid && !grant_ask;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      up_valid <= 1'b0;
      ask_turn <= 1'b0;
    end else begin
      if (load) begin
        up_valid <= grant_bid || grant_ask;
      end
      if (grant_bid || grant_ask) begin
        ask_turn <= grant_bid;
      end
    end
  end

  // up_ready comes from the top late in the cycle, so the data register's next value is found for
  // both of its values and it selects last, beside the register. The register takes the same value
  // as a load on a grant.
  function automatic engine_update_t up_data_next(input logic load_case);
    logic ask_case;
    logic bid_case;
    ask_case = load_case && ask_head_valid && (!bid_head_valid || ask_turn);
    bid_case = load_case && bid_head_valid && !ask_case;
    return ask_case ? ask_head : bid_case ? bid_head : up_data;
  endfunction

  (* keep *) engine_update_t up_data_if_ready;
  (* keep *) engine_update_t up_data_if_stalled;

  // The function reads the registers directly, so it is called from always_comb, whose sensitivity
  // takes in what the function reads, and not from a continuous assignment.
  always_comb begin
    up_data_if_ready = up_data_next(1'b1);
    up_data_if_stalled = up_data_next(!up_valid);
  end

  always_ff @(posedge clk) begin
    up_data <= up_ready ? up_data_if_ready : up_data_if_stalled;
  end

  // RING NODE AND COUNTERS
  ring_node #(
    .NODE(ENGINE_NODE_FIELD),
    .FIELD_STEP(ENGINE_FIELD_STEP)
  ) u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .rst_n(core_reset_n),
    .core_ready(init_done),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_read_data(reg_read_data)
  );

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    event_counter u_counter (
      .clk(clk),
      .rst_n(core_reset_n),
      .increment(count_event[i]),
      .clear(reg_write && reg_address == 4'(i)),
      .count(counts[i])
    );
  end

  always_comb begin
    reg_read_data = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (reg_address == 4'(i)) begin
        reg_read_data = counts[i];
      end
    end
  end

  // SCAN
  // Chains are stitched in layout
  assign scan_out = '0;

endmodule
