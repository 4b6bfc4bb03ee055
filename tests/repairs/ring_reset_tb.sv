// Core reset swept across the acknowledge of a ring read, on one engine alone.
`timescale 1ns / 1ps
module ring_reset_tb;

  // LIMITS FROM THE INTERFACE SPECIFICATION
  localparam realtime CLK_HALF = 0.4ns;
  localparam realtime RING_HALF = 5ns;
  localparam int RESET_CYCLES = 4;                 // minimum length of either reset
  localparam int READY_LIMIT = 300;                // cycles from rst_n rising to init_done
  localparam int ENGINE_NODE = 7;                  // an engine alone is addressed as node 7

  // BENCH SETTINGS
  // clk starts off the 0.2 ns grid of the ring edges and reset times, so no two edges meet.
  localparam realtime CLK_PHASE = 0.137ns;
  localparam int FRAME_LIMIT = 40;                 // frames of one read before it counts as stuck
  localparam int READY_FRAMES = 8;                 // frames after init_done in which a read must be done
  localparam int MAX_MESSAGES = 40;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  sorter_pkg::engine_event_t in_event [2];
  sorter_pkg::engine_update_t up_data;
  logic [1:0] credit;
  logic init_done;
  logic up_valid;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [sorter_pkg::ENGINE_CHAINS-1:0] scan_out;

  initial begin
    #(CLK_PHASE);
    forever begin
      clk = 1'b1;
      #(CLK_HALF);
      clk = 1'b0;
      #(CLK_HALF);
    end
  end

  initial begin
    forever begin
      #(RING_HALF);
      ring_clk = !ring_clk;
    end
  end

  engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .in_event0(in_event[0]),
    .in_event1(in_event[1]),
    .credit(credit),
    .init_done(init_done),
    .up_valid(up_valid),
    .up_data(up_data),
    .up_ready(1'b1),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // RUN SETTINGS
  int seed = 1;
  int window_ps = 40000;                           // reset starts from the request edge R to R + window
  int step_ps = 100;
  int lengths [$];

  // BOOKKEEPING
  int errors = 0;
  int points = 0;
  int hazard_points = 0;
  int wrong_answers = 0;
  int stuck_reads = 0;
  int done_answers = 0;
  int busy_answers = 0;
  string hit_ranges;                               // offsets that hit, as ranges, for the length in progress
  int range_first;
  int range_last;
  int length_hits;
  longint unsigned random_state;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random_next() % limit);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_MESSAGES) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endfunction

  // RESPONSE WINDOW
  // The window opens at the ring edge after which the acknowledge synchronizer's first flop holds 1
  // for the request in progress, and closes at the capture edge, or when the request falls without a
  // capture. response_data must not change while it is open.
  realtime request_edge = 0;                       // the ring edge that takes byte 1 of the latest read frame
  realtime point_edge = 0;                         // R: that edge for the sweep point's first frame
  bit window_open = 1'b0;
  bit first_seen = 1'b0;
  realtime window_start;
  logic [15:0] window_value;
  bit point_hit = 1'b0;
  bit hit_captured = 1'b0;
  string hit_text;

  always @(posedge ring_clk) begin
    if (dut.u_ring.capture === 1'b1) begin
      if (!window_open) begin
        fail("capture with no acknowledge seen by the first synchronizer flop");
      end else if (point_hit && !hit_captured) begin
        hit_text = {hit_text, $sformatf(", captured %0d at R%+.1f ns", dut.u_ring.response_data, ($realtime - point_edge))};
        hit_captured = 1'b1;
      end
      window_open = 1'b0;
    end
    #1ps;
    if (dut.u_ring.request !== 1'b1) begin
      window_open = 1'b0;
      first_seen = 1'b0;
    end else if (!first_seen && dut.u_ring.u_acknowledge_sync.first_stage === 1'b1) begin
      first_seen = 1'b1;
      window_open = 1'b1;
      window_start = $realtime;
      window_value = dut.u_ring.response_data;
    end
  end

  always @(dut.u_ring.response_data) begin
    if (window_open && !point_hit) begin
      point_hit = 1'b1;
      hit_text = $sformatf("response_data changed from %0d to %0d at R%+.1f ns, first flop took the acknowledge at R%+.1f ns",
                           window_value, dut.u_ring.response_data, ($realtime - point_edge), (window_start - point_edge));
    end
  end

  // EVENTS
  // An absent delete of either side counts in register 2 (bid) or 5 (ask), since every book is empty.
  always @(negedge clk) begin
    in_event[0] <= '0;
    in_event[1] <= '0;
  end

  task automatic absent_deletes(int register_number, int count);
    sorter_pkg::engine_event_t event_value;
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      event_value = '0;
      event_value.valid = 1'b1;
      event_value.op = sorter_pkg::OP_DELETE;
      event_value.side = (register_number == 5) ? sorter_pkg::SIDE_ASK : sorter_pkg::SIDE_BID;
      event_value.instrument = 4'(random_below(16));
      event_value.slot = 6'(random_below(63));
      event_value.price = 15'(random_below(30000));
      #0.1ns;
      in_event[0] = event_value;
      repeat (3) @(negedge clk);
    end
  endtask

  // RING FRAMES
  logic [7:0] ring_returned [$];

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_returned.push_back(ring_out_data);
    end
  end

  // One read frame; R is the ring edge that takes byte 1, where the node decides
  task automatic read_frame(int register_number, output logic [7:0] status, output logic [15:0] data);
    logic [7:0] bytes [4];
    int waited;
    bytes = '{{1'b0, 3'(ENGINE_NODE), 4'(register_number)}, 8'h5a, 8'ha5, 8'h00};
    ring_returned.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    for (int index = 0; index < 4; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
      if (index == 1) begin
        request_edge = $realtime + RING_HALF;
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (ring_returned.size() < 4 && waited < 4) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_returned.size() != 4) begin
      fail($sformatf("read of register %0d: %0d bytes came back", register_number, ring_returned.size()));
      status = 8'hff;
      data = '0;
      return;
    end
    if (ring_returned[0] != {bytes[0][7], bytes[0][6:4] - 3'd1, bytes[0][3:0]}) begin
      fail($sformatf("command %02h came back as %02h", bytes[0], ring_returned[0]));
    end
    status = ring_returned[3];
    data = {ring_returned[1], ring_returned[2]};
  endtask

  // Reads until done. A done answer must carry one of the values that the counter held; any other
  // status than done or busy is wrong.
  task automatic read_until_done(int register_number, int limit, int held_a, int held_b, output bit done,
                                 output int value, output int frames);
    logic [7:0] status;
    logic [15:0] data;
    done = 1'b0;
    frames = 0;
    while (!done && frames < limit) begin
      read_frame(register_number, status, data);
      frames++;
      if (status == 8'h01) begin
        done = 1'b1;
        value = int'(data);
        done_answers++;
        if (value != held_a && value != held_b) begin
          wrong_answers++;
          fail($sformatf("register %0d read done with %0d, the counter held only %0d and %0d", register_number,
                         value, held_a, held_b));
        end
      end else if (status == 8'h02) begin
        busy_answers++;
      end else begin
        wrong_answers++;
        fail($sformatf("register %0d read answered status %02h", register_number, status));
      end
    end
  endtask

  task automatic wait_init();
    int waited;
    waited = 0;
    while (init_done !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (init_done !== 1'b1) begin
      fail($sformatf("init_done still low %0d cycles after the reset", waited));
    end
  endtask

  function automatic void close_range();
    if (range_first >= 0) begin
      if (range_last == range_first) begin
        hit_ranges = {hit_ranges, $sformatf(" R%+.1f ns,", range_first / 1000.0)};
      end else begin
        hit_ranges = {hit_ranges, $sformatf(" R%+.1f to R%+.1f ns,", range_first / 1000.0, range_last / 1000.0)};
      end
    end
    range_first = -1;
  endfunction

  // SWEEP POINT
  // The counter is made nonzero, a read frame starts the request at R, and rst_n falls at R + offset
  // for length cycles. The read is repeated until done, and once the core is ready again a read must
  // be done within a few frames with the counter's value after the reset.
  task automatic sweep_point(int offset_ps, int length);
    int register_number;
    int count;
    bit done;
    int value;
    int frames;

    register_number = random_below(2) ? 5 : 2;
    count = 1 + random_below(9);
    absent_deletes(register_number, count);
    repeat (40) @(posedge clk);
    if (dut.counts[register_number] !== 16'(count)) begin
      fail($sformatf("register %0d counts %0d after %0d absent deletes", register_number, dut.counts[register_number], count));
    end

    point_hit = 1'b0;
    hit_captured = 1'b0;
    fork
      read_until_done(register_number, FRAME_LIMIT, count, 0, done, value, frames);
      begin
        wait (request_edge > $realtime);
        point_edge = request_edge;
        #(point_edge + offset_ps * 1ps - $realtime);
        rst_n = 1'b0;
        #(length * 2 * CLK_HALF);
        rst_n = 1'b1;
      end
    join
    if (!done) begin
      stuck_reads++;
      fail($sformatf("reset at R%+.1f ns for %0d cycles: no done in %0d frames", offset_ps / 1000.0, length, frames));
    end

    wait_init();
    read_until_done(register_number, READY_FRAMES, 0, 0, done, value, frames);
    if (!done) begin
      stuck_reads++;
      fail($sformatf("reset at R%+.1f ns for %0d cycles: no done in %0d frames after init_done", offset_ps / 1000.0,
                     length, frames));
    end

    points++;
    if (point_hit) begin
      hazard_points++;
      length_hits++;
      if (range_first >= 0 && range_last == offset_ps - step_ps) begin
        range_last = offset_ps;
      end else begin
        close_range();
        range_first = offset_ps;
        range_last = offset_ps;
      end
      $display("HAZARD reset at R%+.1f ns for %0d cycles: %s", offset_ps / 1000.0, length, hit_text);
    end
  endtask

  // SEQUENCE
  initial begin
    string length_text;
    in_event[0] = '0;
    in_event[1] = '0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("window_ps=%d", window_ps));
    void'($value$plusargs("step_ps=%d", step_ps));
    if ($value$plusargs("lengths=%s", length_text)) begin
      int start;
      start = 0;
      for (int index = 0; index <= length_text.len(); index++) begin
        if (index == length_text.len() || length_text[index] == ",") begin
          lengths.push_back(length_text.substr(start, index - 1).atoi());
          start = index + 1;
        end
      end
    end else begin
      lengths = '{4, 5, 7, 10, 16};
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);

    // Both resets from power-up, each for its minimum length
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.1ns;
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        #1ns;
        ring_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge ring_clk);
    wait_init();

    foreach (lengths[index]) begin
      if (lengths[index] < RESET_CYCLES) begin
        fail($sformatf("reset length %0d below the minimum", lengths[index]));
      end
      hit_ranges = "";
      range_first = -1;
      length_hits = 0;
      for (int offset_ps = 0; offset_ps <= window_ps; offset_ps += step_ps) begin
        sweep_point(offset_ps, lengths[index]);
      end
      close_range();
      $display("reset of %0d cycles: %0d of %0d start points hit the capture window%s", lengths[index], length_hits,
               window_ps / step_ps + 1, (length_hits > 0) ? {":", hit_ranges.substr(0, hit_ranges.len() - 2)} : "");
    end

    $display("ring reset sweep: %0d points (R to R%+.1f ns in %0d ps steps, %0d lengths), %0d with response_data changed in the capture window, %0d wrong answers, %0d stuck reads, %0d done and %0d busy answers, %0d errors",
             points, window_ps / 1000.0, step_ps, lengths.size(), hazard_points, wrong_answers, stuck_reads,
             done_answers, busy_answers, errors);
    if (hazard_points != 0) begin
      $error("response_data changed between the acknowledge and its capture");
    end
    if (errors != 0) begin
      $error("ring reads failed across a core reset");
    end
    $finish;
  end

endmodule
