// Price-level sorter: event lanes, dispatch, spine, six book engines and the update merge chains.
module sorter import sorter_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SORTER_CHAINS-1:0] scan_in,
  output logic [SORTER_CHAINS-1:0] scan_out,
  input  logic ev0_valid,
  output logic ev0_ready,
  input  logic [63:0] ev0_data,
  input  logic ev1_valid,
  output logic ev1_ready,
  input  logic [63:0] ev1_data,
  output logic up0_valid,
  input  logic up0_ready,
  output logic [63:0] up0_data,
  output logic up1_valid,
  input  logic up1_ready,
  output logic [63:0] up1_data
);

  localparam int WORD_BITS = FIELD_INSTRUMENT_LSB + 7;   // lane bits above are reserved
  localparam int COLUMNS = 3;
  localparam int ROWS = ENGINES / COLUMNS;
  localparam int EVENT_PAYLOAD_BITS = ENGINE_EVENT_BITS - 1;
  localparam int ENGINE_CLK_CHAINS = ENGINE_CHAINS - 1;
  localparam int RING_CHAIN = SORTER_CHAINS - 1;

  logic core_reset_n;
  logic west_reset_n;
  logic east_reset_n;
  logic ring_reset_n;

  // RESETS
  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst_n(core_reset_n)
  );

  // Synchronizers of their own, one beside each edge, gate the lane handshakes, so the core's reset
  // tree stays off the port paths and ready and valid fall as soon as rst_n does.
  reset_sync u_west_reset (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst_n(west_reset_n)
  );

  reset_sync u_east_reset (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst_n(east_reset_n)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_async(ring_rst_n),
    .rst_n(ring_reset_n)
  );

  // WEST LANES
  logic init_done;                                        // every engine has swept its memories
  logic [1:0] lane_valid;
  logic [1:0] lane_ready;
  logic [1:0][WORD_BITS-1:0] lane_word;
  logic [1:0] head_valid;
  logic [1:0] head_pop;
  logic [1:0][WORD_BITS-1:0] head_word;
  logic [1:0] second_valid;
  logic [1:0][WORD_BITS-1:0] second_word;

  assign lane_valid = {ev1_valid, ev0_valid};
  assign lane_word[0] = ev0_data[WORD_BITS-1:0];
  assign lane_word[1] = ev1_data[WORD_BITS-1:0];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    lane_buffer #(.WIDTH(WORD_BITS)) u_buffer (
      .clk(clk),
      .rst_n(core_reset_n),
      .test_mode(test_mode),
      .enable(init_done),
      .in_valid(lane_valid[l]),
      .in_ready(lane_ready[l]),
      .in_data(lane_word[l]),
      .out_valid(head_valid[l]),
      .out_ready(head_pop[l]),
      .out_data(head_word[l]),
      .second_valid(second_valid[l]),
      .second_data(second_word[l])
    );
  end

  // A reset drops ready at once, before the lane registers clear at the next edge
  assign ev0_ready = lane_ready[0] && west_reset_n;
  assign ev1_ready = lane_ready[1] && west_reset_n;

  // DISPATCH
  logic [1:0][EVENT_PAYLOAD_BITS-1:0] dispatch_event;
  logic [1:0][ENGINES-1:0] dispatch_valid;
  logic [ENGINES-1:0][1:0] returned_credit;
  logic [1:0] reject;

  dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .head_valid(head_valid),
    .head_word(head_word),
    .second_valid(second_valid),
    .second_word(second_word),
    .head_pop(head_pop),
    .credit_return(returned_credit),
    .slot_event(dispatch_event),
    .slot_valid(dispatch_valid),
    .reject(reject)
  );

  // SPINE
  // Index c holds what enters column c from the west, index COLUMNS what leaves the last column.
  logic [COLUMNS:0][1:0][EVENT_PAYLOAD_BITS-1:0] spine_event;
  logic [COLUMNS:0][1:0][ENGINES-1:0] spine_valid;
  logic [COLUMNS:0][ENGINES-1:0][1:0] spine_credit;
  logic [COLUMNS:0] spine_init_done;
  logic [ENGINES-1:0][1:0] engine_credit;
  logic [ENGINES-1:0] engine_init_done;

  assign spine_event[0] = dispatch_event;
  assign spine_valid[0] = dispatch_valid;
  assign spine_credit[COLUMNS] = '0;
  assign spine_init_done[COLUMNS] = 1'b1;
  assign returned_credit = spine_credit[0];
  assign init_done = spine_init_done[0];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    spine_stage #(.COLUMN(c)) u_spine (
      .clk(clk),
      .rst_n(core_reset_n),
      .west_event(spine_event[c]),
      .west_valid(spine_valid[c]),
      .east_event(spine_event[c + 1]),
      .east_valid(spine_valid[c + 1]),
      .east_credit(spine_credit[c + 1]),
      .east_init_done(spine_init_done[c + 1]),
      .engine_credit({engine_credit[c + COLUMNS], engine_credit[c]}),
      .engine_init_done({engine_init_done[c + COLUMNS], engine_init_done[c]}),
      .west_credit(spine_credit[c]),
      .west_init_done(spine_init_done[c])
    );
  end

  // Engine e reads the spine register of its column, with its own valid bits
  logic [ENGINES-1:0][ENGINE_EVENT_BITS-1:0] engine_event0;
  logic [ENGINES-1:0][ENGINE_EVENT_BITS-1:0] engine_event1;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_event
    assign engine_event0[e] = {spine_valid[e % COLUMNS + 1][0][e], spine_event[e % COLUMNS + 1][0]};
    assign engine_event1[e] = {spine_valid[e % COLUMNS + 1][1][e], spine_event[e % COLUMNS + 1][1]};
  end

  // ENGINES
  logic [ENGINES-1:0] engine_up_valid;
  logic [ENGINES-1:0] engine_up_ready;
  logic [ENGINES-1:0][ENGINE_UPDATE_BITS-1:0] engine_up_data;
  logic [ENGINES:0] ring_valid;                           // index e enters engine e
  logic [ENGINES:0][7:0] ring_data;
  logic [ENGINES:0] ring_scan;                            // ring_clk chain, top first

  logic [ENGINES-1:0][ENGINE_CLK_CHAINS-1:0] engine_scan_in;
  logic [ENGINES-1:0][ENGINE_CLK_CHAINS-1:0] engine_scan_out;

  // The engines' chain ends are held low outside shift, so that their timing views, which cannot see
  // the engines' own gates, show no path between the scan ports and clk at its functional period.
  // Layout puts the top's ring_clk flops ahead of the ring chain's gate.
  assign engine_scan_in = scan_in[ENGINES*ENGINE_CLK_CHAINS-1:0] & {(ENGINES*ENGINE_CLK_CHAINS){scan_en}};
  assign scan_out[ENGINES*ENGINE_CLK_CHAINS-1:0] = engine_scan_out & {(ENGINES*ENGINE_CLK_CHAINS){scan_en}};
  assign ring_scan[0] = scan_in[RING_CHAIN] & scan_en;
  assign scan_out[RING_CHAIN] = ring_scan[ENGINES];

  // The top's own clk chains are stitched in layout
  assign scan_out[RING_CHAIN-1:ENGINES*ENGINE_CLK_CHAINS] = '0;

  engine u_engine0 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({ring_scan[0], engine_scan_in[0]}),
    .scan_out({ring_scan[1], engine_scan_out[0]}),
    .in_event0(engine_event0[0]),
    .in_event1(engine_event1[0]),
    .credit(engine_credit[0]),
    .init_done(engine_init_done[0]),
    .up_valid(engine_up_valid[0]),
    .up_data(engine_up_data[0]),
    .up_ready(engine_up_ready[0]),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1])
  );

  engine u_engine1 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({ring_scan[1], engine_scan_in[1]}),
    .scan_out({ring_scan[2], engine_scan_out[1]}),
    .in_event0(engine_event0[1]),
    .in_event1(engine_event1[1]),
    .credit(engine_credit[1]),
    .init_done(engine_init_done[1]),
    .up_valid(engine_up_valid[1]),
    .up_data(engine_up_data[1]),
    .up_ready(engine_up_ready[1]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2])
  );

  engine u_engine2 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({ring_scan[2], engine_scan_in[2]}),
    .scan_out({ring_scan[3], engine_scan_out[2]}),
    .in_event0(engine_event0[2]),
    .in_event1(engine_event1[2]),
    .credit(engine_credit[2]),
    .init_done(engine_init_done[2]),
    .up_valid(engine_up_valid[2]),
    .up_data(engine_up_data[2]),
    .up_ready(engine_up_ready[2]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3])
  );

  engine u_engine3 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({ring_scan[3], engine_scan_in[3]}),
    .scan_out({ring_scan[4], engine_scan_out[3]}),
    .in_event0(engine_event0[3]),
    .in_event1(engine_event1[3]),
    .credit(engine_credit[3]),
    .init_done(engine_init_done[3]),
    .up_valid(engine_up_valid[3]),
    .up_data(engine_up_data[3]),
    .up_ready(engine_up_ready[3]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4])
  );

  engine u_engine4 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({ring_scan[4], engine_scan_in[4]}),
    .scan_out({ring_scan[5], engine_scan_out[4]}),
    .in_event0(engine_event0[4]),
    .in_event1(engine_event1[4]),
    .credit(engine_credit[4]),
    .init_done(engine_init_done[4]),
    .up_valid(engine_up_valid[4]),
    .up_data(engine_up_data[4]),
    .up_ready(engine_up_ready[4]),
    .ring_in_valid(ring_valid[4]),
    .ring_in_data(ring_data[4]),
    .ring_out_valid(ring_valid[5]),
    .ring_out_data(ring_data[5])
  );

  engine u_engine5 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({ring_scan[5], engine_scan_in[5]}),
    .scan_out({ring_scan[6], engine_scan_out[5]}),
    .in_event0(engine_event0[5]),
    .in_event1(engine_event1[5]),
    .credit(engine_credit[5]),
    .init_done(engine_init_done[5]),
    .up_valid(engine_up_valid[5]),
    .up_data(engine_up_data[5]),
    .up_ready(engine_up_ready[5]),
    .ring_in_valid(ring_valid[5]),
    .ring_in_data(ring_data[5]),
    .ring_out_valid(ring_valid[6]),
    .ring_out_data(ring_data[6])
  );

  // MERGE CHAINS
  // Row r feeds update lane r, from column 0 eastwards
  logic [ROWS-1:0][COLUMNS:0] chain_valid;
  logic [ROWS-1:0][COLUMNS:0] chain_ready;
  logic [ROWS-1:0][COLUMNS:0][WORD_BITS-1:0] chain_word;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    assign chain_valid[r][0] = 1'b0;
    assign chain_word[r][0] = '0;

    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      merge_stage #(.ENGINE(r * COLUMNS + c)) u_merge (
        .clk(clk),
        .rst_n(core_reset_n),
        .test_mode(test_mode),
        .chain_valid(chain_valid[r][c]),
        .chain_ready(chain_ready[r][c]),
        .chain_word(chain_word[r][c]),
        .engine_valid(engine_up_valid[r * COLUMNS + c]),
        .engine_ready(engine_up_ready[r * COLUMNS + c]),
        .engine_update(engine_up_data[r * COLUMNS + c]),
        .out_valid(chain_valid[r][c + 1]),
        .out_ready(chain_ready[r][c + 1]),
        .out_word(chain_word[r][c + 1])
      );
    end
  end

  // EAST OUTPUT REGISTERS
  logic [ROWS-1:0] output_valid;
  logic [ROWS-1:0][WORD_BITS-1:0] output_word;
  logic [ROWS-1:0] output_ready;

  assign output_ready = {up1_ready, up0_ready};

  for (genvar r = 0; r < ROWS; r++) begin : g_output
    lane_buffer #(.WIDTH(WORD_BITS)) u_buffer (
      .clk(clk),
      .rst_n(core_reset_n),
      .test_mode(test_mode),
      .enable(1'b1),
      .in_valid(chain_valid[r][COLUMNS]),
      .in_ready(chain_ready[r][COLUMNS]),
      .in_data(chain_word[r][COLUMNS]),
      .out_valid(output_valid[r]),
      .out_ready(output_ready[r]),
      .out_data(output_word[r]),
      .second_valid(),
      .second_data()
    );
  end

  assign up0_valid = output_valid[0] && east_reset_n;
  assign up1_valid = output_valid[1] && east_reset_n;
  assign up0_data = 64'(output_word[0]);
  assign up1_data = 64'(output_word[1]);

  // RING NODE AND COUNTERS
  logic reg_write;
  logic [3:0] reg_address;
  logic [15:0] reg_read_data;
  logic [1:0][15:0] reject_count;

  ring_node #(
    .NODE(0),
    .FIELD_STEP(ENGINES)
  ) u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0]),
    .clk(clk),
    .rst_n(core_reset_n),
    .core_ready(init_done),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_read_data(reg_read_data)
  );

  assign ring_out_valid = ring_valid[ENGINES];
  assign ring_out_data = ring_data[ENGINES];

  for (genvar l = 0; l < 2; l++) begin : g_reject
    event_counter u_counter (
      .clk(clk),
      .rst_n(core_reset_n),
      .increment(reject[l]),
      .clear(reg_write && reg_address == 4'(l)),
      .count(reject_count[l])
    );
  end

  always_comb begin
    reg_read_data = '0;
    if (reg_address == 4'd0) begin
      reg_read_data = reject_count[0];
    end else if (reg_address == 4'd1) begin
      reg_read_data = reject_count[1];
    end
  end

endmodule
