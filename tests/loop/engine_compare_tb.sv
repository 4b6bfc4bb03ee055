// Two engines, the current RTL and an earlier one, driven alike and compared at every output in every cycle.
module engine_compare_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sorter_pkg::*;

  localparam int CREDITS = 8;
  localparam int MAX_ERRORS = 20;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  int seed = 1;
  longint cycles = 100000;
  longint cycle = 0;
  int errors = 0;

  // RUN STYLE
  // Without these plusargs the run is the mixed one below. +traffic=workload, burst or stall gives every
  // epoch steered traffic of that style, +resets=random places core resets at random, and
  // +assertions_off leaves the RTL's assertions off, so that the compare alone judges a bad input.
  typedef enum int {MIXED, WORKLOAD, BURST, STALL} style_t;
  style_t style = MIXED;
  string style_name = "mixed";
  logic random_resets = 1'b0;
  logic assertions_off = 1'b0;

  always #0.4265 clk = !clk;

  initial begin
    #3.1;
    forever #5.0 ring_clk = !ring_clk;
  end

  // ENGINES
  logic [ENGINE_EVENT_BITS-1:0] in_event [2];
  logic up_ready;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic [ENGINE_CHAINS-1:0] scan_in;

  typedef struct packed {
    logic [ENGINE_CHAINS-1:0] scan_out;
    logic [1:0] credit;
    logic init_done;
    logic up_valid;
    logic [ENGINE_UPDATE_BITS-1:0] up_data;
    logic ring_out_valid;
    logic [7:0] ring_out_data;
  } outputs_t;

  outputs_t current;
  outputs_t earlier;

  engine u_current (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(scan_in), .scan_out(current.scan_out),
    .in_event0(in_event[0]), .in_event1(in_event[1]), .credit(current.credit), .init_done(current.init_done),
    .up_valid(current.up_valid), .up_data(current.up_data), .up_ready(up_ready),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(current.ring_out_valid), .ring_out_data(current.ring_out_data)
  );

  engine_old u_earlier (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(scan_in), .scan_out(earlier.scan_out),
    .in_event0(in_event[0]), .in_event1(in_event[1]), .credit(earlier.credit), .init_done(earlier.init_done),
    .up_valid(earlier.up_valid), .up_data(earlier.up_data), .up_ready(up_ready),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(earlier.ring_out_valid), .ring_out_data(earlier.ring_out_data)
  );

  // RANDOM NUMBERS
  // One generator of the bench's own, so that a seed gives the same run on any simulator
  logic [63:0] random_state;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random_next() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // STIMULUS SETTINGS
  // Each epoch draws a kind of traffic: random, a book filled to full and drained, one slot added and
  // deleted at short gaps, or every price equal. The styles replace it with steered traffic, which
  // keeps the books near a target depth so that nearly every event is accepted.
  typedef enum int {RANDOM, FILL_DRAIN, CHURN, TIES, STEERED} traffic_t;

  traffic_t traffic;
  int instruments;
  int slots;
  int prices;
  int add_percent;
  int push_percent;
  int ready_percent;
  int book_instrument;
  side_t book_side;
  int fill_count;
  int drain_count;
  int churn_slot;
  logic churn_add;
  logic [5:0] drain_order [63];
  int epochs [5];
  int target_depth;
  int run_instrument [2];
  int run_left [2];

  task automatic new_epoch();
    traffic = traffic_t'(random_below(4));
    instruments = random_below(16) + 1;
    slots = chance(25) ? random_below(7) + 2 : random_below(56) + 8;
    prices = chance(50) ? random_below(6) + 1 : 32768;
    add_percent = random_below(56) + 30;
    push_percent = random_below(81) + 20;
    ready_percent = chance(50) ? 100 : random_below(81) + 10;
    book_instrument = random_below(16);
    book_side = side_t'(random_below(2));
    fill_count = 0;
    drain_count = 0;
    churn_slot = random_below(63);
    churn_add = 1'b1;
    for (int slot = 0; slot < 63; slot++) begin
      drain_order[slot] = 6'(slot);
    end
    for (int slot = 62; slot > 0; slot--) begin
      int other;
      logic [5:0] held;
      other = random_below(slot + 1);
      held = drain_order[slot];
      drain_order[slot] = drain_order[other];
      drain_order[other] = held;
    end
    if (style != MIXED) begin
      steered_epoch();
    end
    epochs[traffic]++;
  endtask

  // Workload: every book of both sides, both lanes offering in every cycle. Burst: one pipeline alone,
  // each lane in runs of one to six events on one instrument, lane 0 on instruments 0 to 7 and lane 1
  // on 8 to 15. Stall: workload traffic against long update stalls (see STALLS).
  task automatic steered_epoch();
    traffic = STEERED;
    target_depth = random_below(49) + 8;
    instruments = 16;
    push_percent = 100;
    ready_percent = 100;
    for (int lane = 0; lane < 2; lane++) begin
      run_left[lane] = 0;
    end
  endtask

  // BOOKS
  // The bench's own record of which slots each book holds, to steer adds and deletes and count the
  // accepted ones. A core reset empties every book.
  logic [62:0] book_present [2][16];
  int book_levels [2][16];
  longint accepted = 0;

  task automatic clear_books();
    for (int side = 0; side < 2; side++) begin
      for (int instrument = 0; instrument < 16; instrument++) begin
        book_present[side][instrument] = '0;
        book_levels[side][instrument] = 0;
      end
    end
  endtask

  function automatic void book_apply(engine_event_t word);
    int side;
    int instrument;
    side = int'(word.side);
    instrument = int'(word.instrument);
    if (word.op == OP_ADD && book_levels[side][instrument] < 63 && !book_present[side][instrument][word.slot]) begin
      book_present[side][instrument][word.slot] = 1'b1;
      book_levels[side][instrument]++;
      accepted++;
    end else if (word.op == OP_DELETE && book_present[side][instrument][word.slot]) begin
      book_present[side][instrument][word.slot] = 1'b0;
      book_levels[side][instrument]--;
      accepted++;
    end
  endfunction

  function automatic engine_event_t steered_event(side_t side, int instrument);
    engine_event_t word;
    int levels;
    logic delete;
    int slot;
    levels = book_levels[side][instrument];
    if (levels == 0) begin
      delete = 1'b0;
    end else if (levels == 63) begin
      delete = 1'b1;
    end else if (levels < target_depth - 8) begin
      delete = chance(20);
    end else if (levels > target_depth + 8) begin
      delete = chance(80);
    end else begin
      delete = chance(50);
    end
    slot = random_below(63);
    for (int step = 0; step < 63; step++) begin
      if (book_present[side][instrument][slot] == delete) break;
      slot = (slot + 1) % 63;
    end
    word = '0;
    word.valid = 1'b1;
    word.op = delete ? OP_DELETE : OP_ADD;
    word.side = side;
    word.instrument = LOCAL_BITS'(instrument);
    word.slot = 6'(slot);
    word.price = 15'(random_below(prices));
    word.implied = 1'(random_below(2));
    return word;
  endfunction

  function automatic engine_event_t random_event(int lane);
    engine_event_t word;
    if (traffic == STEERED) begin
      if (style != BURST) begin
        side_t side;
        side = side_t'(random_below(2));
        return steered_event(side, random_below(instruments));
      end
      if (run_left[lane] == 0) begin
        run_instrument[lane] = lane * 8 + random_below(8);
        run_left[lane] = random_below(6) + 1;
      end
      run_left[lane]--;
      return steered_event(book_side, run_instrument[lane]);
    end
    word = '0;
    word.valid = 1'b1;
    word.implied = 1'(random_below(2));
    word.price = 15'(random_below(prices));
    case (traffic)
      FILL_DRAIN: begin
        word.side = book_side;
        word.instrument = LOCAL_BITS'(book_instrument);
        if (fill_count < 66) begin
          word.op = OP_ADD;
          word.slot = 6'(fill_count % 63);
          word.price = 15'(1000 + random_below(prices));
          fill_count++;
        end else begin
          word.op = OP_DELETE;
          word.slot = drain_order[drain_count % 63];
          drain_count++;
        end
      end
      CHURN: begin
        word.side = book_side;
        word.instrument = LOCAL_BITS'(book_instrument);
        word.op = churn_add ? OP_ADD : OP_DELETE;
        word.slot = 6'(chance(70) ? churn_slot : random_below(63));
        word.price = 15'(500 + random_below(3));
        churn_add = !churn_add;
      end
      TIES: begin
        word.side = side_t'(random_below(2));
        word.instrument = LOCAL_BITS'(random_below(instruments));
        word.op = chance(add_percent) ? OP_ADD : OP_DELETE;
        word.slot = 6'(random_below(slots));
        word.price = 15'd700;
      end
      default: begin
        word.side = side_t'(random_below(2));
        word.instrument = LOCAL_BITS'(random_below(instruments));
        word.op = chance(add_percent) ? OP_ADD : OP_DELETE;
        word.slot = 6'(random_below(slots));
      end
    endcase
    return word;
  endfunction

  // CREDITS
  // The top's counter of each pipeline, held at eight while the core reset is low, as the top's own is
  int credits [2];
  logic started = 1'b0;

  always @(posedge clk) begin
    if (started && rst_n) begin
      for (int side = 0; side < 2; side++) begin
        if (current.credit[side]) begin
          credits[side]++;
        end
      end
    end
  end

  // RING FRAMES
  // Reads and clears of the engine's counters (node 7 when tested alone), and frames to other nodes
  task automatic ring_frame();
    logic [7:0] command;
    command = {1'(chance(20)), 3'(chance(80) ? 7 : random_below(7)), 4'(random_below(8))};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (random_below(6)) @(negedge ring_clk);
    for (int byte_number = 0; byte_number < 4; byte_number++) begin
      ring_in_valid = 1'b1;
      case (byte_number)
        0: ring_in_data = command;
        1: ring_in_data = 8'(random_next());
        2: ring_in_data = 8'(random_next());
        default: ring_in_data = 8'd0;
      endcase
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'(random_next());
  endtask

  // A frame starts at the fourth rising edge of ring_clk after a ring reset, or later.
  logic ring_quiet = 1'b1;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    wait (started);
    forever begin
      if (ring_rst_n && !ring_quiet) begin
        ring_frame();
      end else begin
        @(negedge ring_clk);
      end
    end
  end

  // RESETS
  // A core reset in mid-traffic now and then, and a ring reset alone
  longint core_resets = 0;
  longint ring_resets = 0;
  longint resets_in_sweep = 0;
  longint next_reset = 0;

  task automatic core_reset(int length);
    if (!current.init_done) begin
      resets_in_sweep++;
    end
    rst_n = 1'b0;
    clear_books();
    for (int side = 0; side < 2; side++) begin
      credits[side] = CREDITS;
    end
    repeat (length) @(posedge clk);
    #0.1 rst_n = 1'b1;
    for (int side = 0; side < 2; side++) begin
      credits[side] = CREDITS;
    end
    core_resets++;
  endtask

  initial begin
    wait (started);
    forever begin
      repeat (random_below(20) + 4) @(posedge ring_clk);
      if (chance(3)) begin
        #0.2 ring_rst_n = 1'b0;
        ring_quiet = 1'b1;
        repeat (random_below(4) + 4) @(posedge ring_clk);
        #0.2 ring_rst_n = 1'b1;
        ring_resets++;
        repeat (4) @(posedge ring_clk);
        ring_quiet = 1'b0;
      end
    end
  end

  // In +resets=random runs a quarter of the resets fall within 300 cycles of the last one, most of
  // them during its memory sweep, and the rest up to 6,300 cycles apart.
  function automatic longint reset_gap();
    return chance(25) ? random_below(300) + 1 : random_below(6000) + 300;
  endfunction

  // STALLS
  // In stall runs up_ready falls for 20 to 319 cycles now and then, and for 800 cycles once an epoch,
  // long enough to fill the update FIFOs, hold the entries and use up the credits.
  int stall_left = 0;
  longint long_stalls = 0;

  function automatic logic stall_ready();
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (cycle % 2500 == 1000) begin
      stall_left = 799;
      long_stalls++;
      return 1'b0;
    end
    if (random_below(1000) < 20) begin
      stall_left = 20 + random_below(300);
    end
    return !chance(5);
  endfunction

  // DRIVE
  longint events = 0;
  longint starved = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    random_start = $test$plusargs("random_start");
    if ($value$plusargs("traffic=%s", style_name)) begin
      case (style_name)
        "mixed": style = MIXED;
        "workload": style = WORKLOAD;
        "burst": style = BURST;
        "stall": style = STALL;
        default: $fatal(1, "unknown traffic style %s", style_name);
      endcase
    end
    random_resets = $test$plusargs("resets=random");
    assertions_off = $test$plusargs("assertions_off");
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 21) ^ 64'(seed);
    repeat (4) void'(random_next());
    for (int kind = 0; kind < 5; kind++) epochs[kind] = 0;
    clear_books();
    new_epoch();
    if (random_resets) next_reset = reset_gap();
    in_event[0] = '0;
    in_event[1] = '0;
    up_ready = 1'b1;
    scan_in = '0;
    credits[0] = CREDITS;
    credits[1] = CREDITS;
    // Both resets fall just after time zero, so that the synchronizers see an edge from any start state.
    // The earlier memory wrapper's schedule check did not wait for reset, so the checks are off until
    // the first reset has acted.
    $assertoff;
    #0.01;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #0.1 rst_n = 1'b1;
    ring_rst_n = 1'b1;
    if (!assertions_off) $asserton;
    started = 1'b1;
    fork
      begin
        repeat (4) @(posedge ring_clk);
        ring_quiet = 1'b0;
      end
    join_none
    forever begin
      @(posedge clk);
      #0.1;
      cycle++;
      in_event[0] = '0;
      in_event[1] = '0;
      scan_in = ENGINE_CHAINS'(random_next());
      if (style == STALL) begin
        up_ready = stall_ready();
      end else begin
        up_ready = chance(ready_percent);
      end
      if (cycle % 2500 == 0) begin
        new_epoch();
      end
      if (random_resets ? (cycle == next_reset) : (cycle % 9000 == 4500)) begin
        core_reset(random_below(8) + 4);
        if (random_resets) next_reset = cycle + reset_gap();
        continue;
      end
      if (!current.init_done) begin
        continue;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (chance(push_percent)) begin
          engine_event_t word;
          word = random_event(lane);
          if (credits[word.side] > 0) begin
            credits[word.side]--;
            in_event[lane] = word;
            events++;
            book_apply(word);
          end else begin
            starved++;
          end
        end
      end
    end
  end

  // COMPARE
  longint updates = 0;
  longint ring_bytes = 0;
  longint update_stalls = 0;
  longint issued = 0;

  // From a random start the update data register, which is never reset, holds a different value in
  // each copy until the first update loads it. Runs from random states compare it from then on.
  logic random_start = 1'b0;
  logic data_loaded = 1'b0;
  longint first_load = 0;
  outputs_t compared;

  always @(negedge clk) begin
    if (current.up_valid && !data_loaded) begin
      data_loaded = 1'b1;
      first_load = cycle;
    end
    compared = current;
    if (random_start && !data_loaded) begin
      compared.up_data = earlier.up_data;
    end
    if (started) begin
      if (compared !== earlier) begin
        errors++;
        if (errors <= MAX_ERRORS) begin
          $display("ERROR cycle %0d: outputs differ, current %h earlier %h", cycle, current, earlier);
          if (current.credit !== earlier.credit) $display("  credit %b, %b", current.credit, earlier.credit);
          if (current.init_done !== earlier.init_done) $display("  init_done %b, %b", current.init_done, earlier.init_done);
          if (current.up_valid !== earlier.up_valid) $display("  up_valid %b, %b", current.up_valid, earlier.up_valid);
          if (current.up_data !== earlier.up_data) $display("  up_data %h, %h", current.up_data, earlier.up_data);
          if (current.ring_out_valid !== earlier.ring_out_valid || current.ring_out_data !== earlier.ring_out_data)
            $display("  ring_out %b %h, %b %h", current.ring_out_valid, current.ring_out_data, earlier.ring_out_valid, earlier.ring_out_data);
          if (current.scan_out !== earlier.scan_out) $display("  scan_out %h, %h", current.scan_out, earlier.scan_out);
        end
      end
      if (current.up_valid && up_ready) updates++;
      if (current.up_valid && !up_ready) update_stalls++;
      if (current.ring_out_valid) ring_bytes++;
      issued += longint'(u_current.u_bid.issue_op.valid) + longint'(u_current.u_ask.issue_op.valid);
    end
  end

  initial begin
    wait (cycle == cycles);
    $display("NOTE seed %0d: %0d cycles, %0d events, %0d updates taken, %0d ring bytes, %0d core and %0d ring resets",
             seed, cycle, events, updates, ring_bytes, core_resets, ring_resets);
    if (random_start) $display("NOTE random start state, update data compared from cycle %0d", first_load);
    $display("NOTE epochs: %0d random, %0d fill and drain, %0d churn, %0d ties", epochs[RANDOM], epochs[FILL_DRAIN],
             epochs[CHURN], epochs[TIES]);
    $display("NOTE %s traffic in %0d steered epochs, %0s core resets (%0d during a sweep), %0d long stalls",
             style_name, epochs[STEERED], random_resets ? "random" : "fixed", resets_in_sweep, long_stalls);
    $display("NOTE operations: %0d events accepted, %0d issued into the heaps, %0d held back for want of a credit, %0d cycles of update stall",
             accepted, issued, starved, update_stalls);
    $display("NOTE memories: %0d node reads, %0d node writes, %0d table reads, %0d table writes, %0d gates passing %0d of %0d edges",
             memory_activity_pkg::node_reads, memory_activity_pkg::node_writes, memory_activity_pkg::table_reads,
             memory_activity_pkg::table_writes, memory_activity_pkg::gates, memory_activity_pkg::gate_passes,
             memory_activity_pkg::gate_edges);
    if (assertions_off) $display("NOTE the RTL's assertions were off");
    if (updates == 0 || ring_bytes == 0) begin
      errors++;
      $display("ERROR the run produced no updates or no ring traffic, so it compared nothing");
    end
    if (errors == 0) $display("COMPARE PASS");
    else $fatal(1, "COMPARE FAIL: %0d cycles differ", errors);
    $finish;
  end

endmodule
