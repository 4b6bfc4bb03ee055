// Four-state reset run of the sorter, with eight adds and deletes in each of two books.
`timescale 1ns / 1ps
module fourstate_tb;

  localparam realtime CLK_HALF = 0.4265ns;
  localparam realtime RING_HALF = 5ns;
  localparam int RESET_CYCLES = 4;                // minimum length of either reset
  localparam int READY_LIMIT = 300;               // cycles from rst_n rising to ev*_ready
  localparam int ADDS = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 'x;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [64:0] scan_in = '0;
  logic [64:0] scan_out;
  logic [1:0] ev_valid = '0;
  logic [1:0][63:0] ev_data = 'x;
  logic ev0_ready;
  logic ev1_ready;
  logic [1:0] ev_ready;
  logic up0_valid;
  logic up1_valid;
  logic up0_ready = 1'b1;
  logic up1_ready = 1'b1;
  logic [63:0] up0_data;
  logic [63:0] up1_data;

  assign ev_ready = {ev1_ready, ev0_ready};

  always #CLK_HALF clk = !clk;
  always #RING_HALF ring_clk = !ring_clk;

  sorter dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ev0_valid(ev_valid[0]),
    .ev0_ready(ev0_ready),
    .ev0_data(ev_data[0]),
    .ev1_valid(ev_valid[1]),
    .ev1_ready(ev1_ready),
    .ev1_data(ev_data[1]),
    .up0_valid(up0_valid),
    .up0_ready(up0_ready),
    .up0_data(up0_data),
    .up1_valid(up1_valid),
    .up1_ready(up1_ready),
    .up1_data(up1_data)
  );

  // OUTPUT CHECKS
  // From the first edge after each reset is asserted, sampled in the middle of every cycle.
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int unknown_samples = 0;

  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown({ev0_ready, ev1_ready, up0_valid, up1_valid})) begin
        unknown_samples++;
        $display("%t: unknown control output: ev0_ready %b ev1_ready %b up0_valid %b up1_valid %b",
                 $realtime, ev0_ready, ev1_ready, up0_valid, up1_valid);
      end
      if (up0_valid === 1'b1 && $isunknown(up0_data)) begin
        unknown_samples++;
        $display("%t: up0_data %h while up0_valid", $realtime, up0_data);
      end
      if (up1_valid === 1'b1 && $isunknown(up1_data)) begin
        unknown_samples++;
        $display("%t: up1_data %h while up1_valid", $realtime, up1_data);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      if ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))) begin
        unknown_samples++;
        $display("%t: ring_out_valid %b ring_out_data %h", $realtime, ring_out_valid, ring_out_data);
      end
    end
  end

  // UPDATES
  // Every update is compared with the next one expected on its lane, unknown bits included.
  logic [63:0] expected [2][$];
  int updates [2];
  int wrong_updates = 0;

  always @(posedge clk) begin
    if (core_checked && up0_valid === 1'b1 && up0_ready) begin
      take_update(0, up0_data);
    end
    if (core_checked && up1_valid === 1'b1 && up1_ready) begin
      take_update(1, up1_data);
    end
  end

  function automatic void take_update(int lane, logic [63:0] word);
    updates[lane]++;
    if (expected[lane].size() == 0) begin
      wrong_updates++;
      $display("%t: lane %0d: update %h, none expected", $realtime, lane, word);
    end else if (word !== expected[lane][0]) begin
      wrong_updates++;
      $display("%t: lane %0d: update %h, expected %h", $realtime, lane, word, expected[lane][0]);
      void'(expected[lane].pop_front());
    end else begin
      void'(expected[lane].pop_front());
    end
  endfunction

  // Event word: offset 14:0, implied 15, slot 21:16, side 22, delete 23, instrument 30:24; in an
  // update word bit 23 is the empty flag.
  function automatic logic [63:0] word(int instrument, bit ask, bit flag, int slot, int offset);
    logic [63:0] value;
    value = '0;
    value[14:0] = 15'(offset);
    value[21:16] = 6'(slot);
    value[22] = ask;
    value[23] = flag;
    value[30:24] = 7'(instrument);
    return value;
  endfunction

  task automatic send(int lane, logic [63:0] word);
    @(negedge clk);
    ev_valid[lane] = 1'b1;
    ev_data[lane] = word;
    while (ev_ready[lane] !== 1'b1) begin
      @(negedge clk);
    end
    @(posedge clk);
    #0.1ns;
    ev_valid[lane] = 1'b0;
    ev_data[lane] = 'x;
  endtask

  // SEQUENCE
  initial begin
    int waited;

    // Both resets fall from an unknown start before the first clock edge, and are held for their
    // minimum length.
    #0.2ns;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge clk);
    core_checked = 1'b1;
    @(posedge ring_clk);
    ring_checked = 1'b1;
    repeat (RESET_CYCLES - 1) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // The sweep
    waited = 0;
    while (!(ev0_ready === 1'b1 && ev1_ready === 1'b1) && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= READY_LIMIT) begin
      $error("ev0_ready %b and ev1_ready %b not high %0d cycles after reset", ev0_ready, ev1_ready, READY_LIMIT);
    end

    // Eight adds to a bid book of engine 0 (lane 0) and to an ask book of engine 4 (lane 1), each
    // better than the last, then deletes from the best down, which pull up what the adds pushed
    // into the memories. Each event changes its book's best level. Ready changes only after a rising
    // edge, so its value in mid-cycle decides the next edge's transfer.
    for (int index = 0; index < ADDS; index++) begin
      expected[0].push_back(word(5, 1'b0, 1'b0, index, 1000 + index));
      expected[1].push_back(word(70, 1'b1, 1'b0, 10 + index, 2000 - index));
    end
    for (int index = ADDS - 1; index > 0; index--) begin
      expected[0].push_back(word(5, 1'b0, 1'b0, index - 1, 1000 + index - 1));
      expected[1].push_back(word(70, 1'b1, 1'b0, 10 + index - 1, 2000 - index + 1));
    end
    expected[0].push_back(word(5, 1'b0, 1'b1, 0, 0));
    expected[1].push_back(word(70, 1'b1, 1'b1, 0, 0));
    fork
      begin
        for (int index = 0; index < ADDS; index++) begin
          send(0, word(5, 1'b0, 1'b0, index, 1000 + index));
        end
        for (int index = ADDS - 1; index >= 0; index--) begin
          send(0, word(5, 1'b0, 1'b1, index, 0));
        end
      end
      begin
        for (int index = 0; index < ADDS; index++) begin
          send(1, word(70, 1'b1, 1'b0, 10 + index, 2000 - index));
        end
        for (int index = ADDS - 1; index >= 0; index--) begin
          send(1, word(70, 1'b1, 1'b1, 10 + index, 0));
        end
      end
    join
    repeat (200) @(posedge clk);

    $display("four-state: %0d unknown samples, updates %0d on lane 0 and %0d on lane 1 (%0d expected on each), %0d wrong",
             unknown_samples, updates[0], updates[1], 2 * ADDS, wrong_updates);
    if (unknown_samples != 0) begin
      $error("control outputs unknown after reset");
    end
    if (wrong_updates != 0 || expected[0].size() != 0 || expected[1].size() != 0) begin
      $error("updates differ from the events");
    end
    $finish;
  end

endmodule
