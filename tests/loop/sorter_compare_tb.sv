// Two sorters, the current RTL and an earlier one, driven alike and compared at every output in every cycle.
module sorter_compare_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sorter_pkg::*;

  localparam int BOOKS = 2 * INSTRUMENTS;
  localparam int PIPELINES = 2 * ENGINES;
  localparam int MAX_ERRORS = 20;
  localparam int EPOCH_CYCLES = 2500;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  int seed = 1;
  longint cycles = 100000;
  longint cycle = 0;
  int errors = 0;
  logic started = 1'b0;

  // RUN STYLE
  // +traffic=random (the default) gives every epoch a random kind of traffic, workload, burst and stall
  // give steered traffic. +resets=fixed places a core reset every 9,000 cycles, random at random gaps,
  // and dense at short gaps with ring resets often and now and then both together.
  typedef enum int {RANDOM_STYLE, WORKLOAD, BURST, STALL} style_t;
  typedef enum int {FIXED_RESETS, RANDOM_RESETS, DENSE_RESETS} reset_style_t;
  style_t style = RANDOM_STYLE;
  string style_name = "random";
  reset_style_t reset_style = FIXED_RESETS;
  string reset_name = "fixed";
  logic random_start = 1'b0;
  logic assertions_off = 1'b0;

  always #0.4 clk = !clk;

  initial begin
    #3.1;
    forever #5.0 ring_clk = !ring_clk;
  end

  // SORTERS
  logic ev_valid [2];
  logic [63:0] ev_data [2];
  logic up_ready [2];
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic [SORTER_CHAINS-1:0] scan_in;

  typedef struct packed {
    logic ev0_ready;
    logic ev1_ready;
    logic up0_valid;
    logic [63:0] up0_data;
    logic up1_valid;
    logic [63:0] up1_data;
    logic ring_out_valid;
    logic [7:0] ring_out_data;
    logic [SORTER_CHAINS-1:0] scan_out;
  } outputs_t;

  outputs_t current;
  outputs_t earlier;

  sorter u_current (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(current.ring_out_valid), .ring_out_data(current.ring_out_data),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(scan_in), .scan_out(current.scan_out),
    .ev0_valid(ev_valid[0]), .ev0_ready(current.ev0_ready), .ev0_data(ev_data[0]),
    .ev1_valid(ev_valid[1]), .ev1_ready(current.ev1_ready), .ev1_data(ev_data[1]),
    .up0_valid(current.up0_valid), .up0_ready(up_ready[0]), .up0_data(current.up0_data),
    .up1_valid(current.up1_valid), .up1_ready(up_ready[1]), .up1_data(current.up1_data)
  );

  sorter_old u_earlier (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(earlier.ring_out_valid), .ring_out_data(earlier.ring_out_data),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(scan_in), .scan_out(earlier.scan_out),
    .ev0_valid(ev_valid[0]), .ev0_ready(earlier.ev0_ready), .ev0_data(ev_data[0]),
    .ev1_valid(ev_valid[1]), .ev1_ready(earlier.ev1_ready), .ev1_data(ev_data[1]),
    .up0_valid(earlier.up0_valid), .up0_ready(up_ready[0]), .up0_data(earlier.up0_data),
    .up1_valid(earlier.up1_valid), .up1_ready(up_ready[1]), .up1_data(earlier.up1_data)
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

  function automatic logic [63:0] random_word();
    return {random_next(), random_next()};
  endfunction

  // BOOKS
  // The bench's own record of the slots that each book holds, kept from the transferred events by the
  // outcome rules, to steer adds and deletes and to count the outcomes. A core reset empties it.
  logic [62:0] book_present [BOOKS];
  int book_levels [BOOKS];
  int book_mid [BOOKS];
  longint applied = 0;
  longint rejected_unserved = 0;
  longint rejected_full = 0;
  longint rejected_duplicate = 0;
  longint rejected_absent = 0;

  function automatic int book_of(int instrument, int side);
    return 2 * instrument + side;
  endfunction

  task automatic clear_books();
    for (int book = 0; book < BOOKS; book++) begin
      book_present[book] = '0;
      book_levels[book] = 0;
    end
  endtask

  function automatic void book_apply(logic [63:0] word);
    int instrument;
    int slot;
    int book;
    instrument = int'(word[FIELD_INSTRUMENT_LSB +: 7]);
    slot = int'(word[FIELD_SLOT_LSB +: 6]);
    if (instrument >= INSTRUMENTS || slot == 63) begin
      rejected_unserved++;
      return;
    end
    book = book_of(instrument, int'(word[FIELD_SIDE]));
    if (word[FIELD_OP] == OP_ADD) begin
      if (book_levels[book] == BOOK_DEPTH) begin
        rejected_full++;
      end else if (book_present[book][slot]) begin
        rejected_duplicate++;
      end else begin
        book_present[book][slot] = 1'b1;
        book_levels[book]++;
        applied++;
      end
    end else begin
      if (!book_present[book][slot]) begin
        rejected_absent++;
      end else begin
        book_present[book][slot] = 1'b0;
        book_levels[book]--;
        applied++;
      end
    end
  endfunction

  // EVENT WORDS
  // Reserved bits carry random values, which the sorter ignores.
  function automatic logic [63:0] event_word(logic delete, int side, int instrument, int slot, int price, logic implied);
    logic [63:0] word;
    word = random_word();
    word[FIELD_PRICE_LSB +: 15] = 15'(price);
    word[FIELD_IMPLIED] = implied;
    word[FIELD_SLOT_LSB +: 6] = 6'(slot);
    word[FIELD_SIDE] = 1'(side);
    word[FIELD_OP] = delete;
    word[FIELD_INSTRUMENT_LSB +: 7] = 7'(instrument);
    return word;
  endfunction

  // Most levels stand near the touch, so that many adds and deletes move a best level.
  function automatic int near_price(int book);
    int distance;
    distance = chance(60) ? random_below(4) : random_below(41);
    return book[0] ? book_mid[book] + 1 + distance : book_mid[book] - distance;
  endfunction

  // An event that is rejected at the dispatch: an instrument that no engine serves, or slot 63
  function automatic logic [63:0] unserved_event();
    if (chance(50)) begin
      return event_word(1'(random_below(2)), random_below(2), INSTRUMENTS + random_below(32), random_below(64),
                        random_below(32768), 1'(random_below(2)));
    end
    return event_word(1'(random_below(2)), random_below(2), random_below(INSTRUMENTS), 63, random_below(32768),
                      1'(random_below(2)));
  endfunction

  // STIMULUS SETTINGS
  // Random style: each epoch draws random traffic, a book filled past full and drained, one slot added
  // and deleted at short gaps, or every price equal. The steered styles keep the books near a target
  // depth, so that nearly every event is applied.
  typedef enum int {RANDOM, FILL_DRAIN, CHURN, TIES, STEERED} traffic_t;

  traffic_t traffic;
  int epochs [5];
  int instrument_base;
  int instruments;
  int slots;
  int prices;
  int add_percent;
  int push_percent;
  int ready_percent [2];
  int unserved_percent;
  int target_depth;
  int book_instrument;
  int book_side;
  int fill_count;
  int drain_count;
  int churn_slot;
  logic churn_add;
  logic [5:0] drain_order [63];
  int burst_engine;
  int burst_side;
  int run_instrument [2];
  int run_left [2];
  int pipeline_order [PIPELINES];
  int pipeline_next;

  task automatic new_epoch();
    traffic = traffic_t'(random_below(4));
    instrument_base = random_below(INSTRUMENTS);
    instruments = chance(50) ? INSTRUMENTS : random_below(16) + 1;
    slots = chance(25) ? random_below(7) + 2 : random_below(57) + 8;
    prices = chance(50) ? random_below(6) + 1 : 0;
    add_percent = random_below(56) + 30;
    push_percent = random_below(81) + 20;
    unserved_percent = random_below(6);
    for (int lane = 0; lane < 2; lane++) begin
      ready_percent[lane] = chance(50) ? 100 : random_below(81) + 10;
      run_left[lane] = 0;
    end
    book_instrument = random_below(INSTRUMENTS);
    book_side = random_below(2);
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
    for (int book = 0; book < BOOKS; book++) begin
      book_mid[book] += random_below(41) - 20;
    end
    if (style != RANDOM_STYLE) begin
      traffic = STEERED;
      target_depth = chance(20) ? 62 : random_below(49) + 8;
      push_percent = 100;
      unserved_percent = 1;
      for (int lane = 0; lane < 2; lane++) begin
        ready_percent[lane] = 100;
      end
      burst_engine = random_below(ENGINES);
      burst_side = random_below(2);
    end
    epochs[traffic]++;
  endtask

  // Steered event for one book: an add or a delete that its record expects to apply
  function automatic logic [63:0] steered_event(int instrument, int side);
    int book;
    int levels;
    logic delete;
    int slot;
    book = book_of(instrument, side);
    levels = book_levels[book];
    if (levels == 0) begin
      delete = 1'b0;
    end else if (levels == BOOK_DEPTH) begin
      delete = chance(90);
    end else if (levels < target_depth - 8) begin
      delete = chance(20);
    end else if (levels > target_depth + 8) begin
      delete = chance(80);
    end else begin
      delete = chance(50);
    end
    slot = random_below(63);
    for (int step = 0; step < 63; step++) begin
      if (book_present[book][slot] == delete) break;
      slot = (slot + 1) % 63;
    end
    return event_word(delete, side, instrument, slot, delete ? random_below(32768) : near_price(book), 1'(chance(25)));
  endfunction

  // Workload: the twelve pipelines in a shuffled order, one event each, across both lanes. Burst: one
  // pipeline alone, each lane in runs of one to six events on one instrument, lane 0 on the engine's
  // instruments 0 to 7 and lane 1 on 8 to 15.
  function automatic logic [63:0] steered_next(int lane);
    int pipeline;
    if (chance(unserved_percent)) begin
      return unserved_event();
    end
    if (style == BURST) begin
      if (run_left[lane] == 0) begin
        run_instrument[lane] = burst_engine * INSTRUMENTS_PER_ENGINE + lane * 8 + random_below(8);
        run_left[lane] = random_below(6) + 1;
      end
      run_left[lane]--;
      return steered_event(run_instrument[lane], burst_side);
    end
    if (pipeline_next == PIPELINES) begin
      for (int index = PIPELINES - 1; index > 0; index--) begin
        int other;
        int held;
        other = random_below(index + 1);
        held = pipeline_order[index];
        pipeline_order[index] = pipeline_order[other];
        pipeline_order[other] = held;
      end
      pipeline_next = 0;
    end
    pipeline = pipeline_order[pipeline_next];
    pipeline_next++;
    return steered_event((pipeline / 2) * INSTRUMENTS_PER_ENGINE + random_below(INSTRUMENTS_PER_ENGINE), pipeline % 2);
  endfunction

  function automatic logic [63:0] random_event();
    int instrument;
    int side;
    int book;
    logic delete;
    int slot;
    int price;
    if (chance(unserved_percent)) begin
      return unserved_event();
    end
    instrument = (instrument_base + random_below(instruments)) % INSTRUMENTS;
    side = random_below(2);
    delete = !chance(add_percent);
    slot = random_below(slots);
    case (traffic)
      FILL_DRAIN: begin
        instrument = book_instrument;
        side = book_side;
        if (fill_count < 66) begin
          delete = 1'b0;
          slot = fill_count % 63;
          fill_count++;
        end else begin
          delete = 1'b1;
          slot = drain_order[drain_count % 63];
          drain_count++;
        end
      end
      CHURN: begin
        instrument = book_instrument;
        side = book_side;
        delete = !churn_add;
        slot = chance(70) ? churn_slot : random_below(63);
        churn_add = !churn_add;
      end
      default: ;
    endcase
    book = book_of(instrument, side);
    if (traffic == TIES) begin
      price = 700;
    end else if (prices > 0) begin
      price = 500 + random_below(prices);
    end else begin
      price = near_price(book);
    end
    return event_word(delete, side, instrument, slot, price, 1'(random_below(2)));
  endfunction

  // UPDATE READY
  // In stall runs each lane's ready falls for 20 to 319 cycles now and then, and for 800 cycles once an
  // epoch, long enough to fill every buffer back to the engines and to hold the west lanes.
  int stall_left [2];
  longint long_stalls = 0;

  function automatic logic stall_ready(int lane);
    if (stall_left[lane] > 0) begin
      stall_left[lane]--;
      return 1'b0;
    end
    if (cycle % EPOCH_CYCLES == 1000 + 400 * lane) begin
      stall_left[lane] = 799;
      long_stalls++;
      return 1'b0;
    end
    if (random_below(1000) < 20) begin
      stall_left[lane] = 20 + random_below(300);
    end
    return !chance(5);
  endfunction

  // RING FRAMES
  // Reads and clears of the counters of every node, and frames to node 7, which no node answers.
  // Most frames repeat the last command, as a controller repeats a read until it is done.
  logic ring_quiet = 1'b1;
  logic [7:0] ring_command = '0;
  longint frames = 0;

  task automatic ring_frame();
    if (frames == 0 || !chance(70)) begin
      ring_command = {1'(chance(10)), 3'(chance(30) ? 0 : random_below(8)), 4'(chance(90) ? random_below(6) : random_below(16))};
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (random_below(6)) @(negedge ring_clk);
    for (int byte_number = 0; byte_number < 4; byte_number++) begin
      if (ring_quiet) break;
      ring_in_valid = 1'b1;
      case (byte_number)
        0: ring_in_data = ring_command;
        1: ring_in_data = 8'(random_next());
        2: ring_in_data = 8'(random_next());
        default: ring_in_data = 8'd0;
      endcase
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'(random_next());
    frames++;
  endtask

  // A frame starts at the fourth rising edge of ring_clk after a ring reset, or later. A frame cut by a
  // ring reset stops there.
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

  // Frames as they leave the ring, four bytes after an idle cycle
  int out_byte_number = 0;
  logic [7:0] out_command;
  logic [15:0] out_data;
  longint ring_bytes = 0;
  longint frames_done = 0;
  longint reads_with_data = 0;
  longint frames_busy = 0;

  always @(negedge ring_clk) begin
    if (started && current.ring_out_valid) begin
      ring_bytes++;
      case (out_byte_number)
        0: out_command = current.ring_out_data;
        1: out_data[15:8] = current.ring_out_data;
        2: out_data[7:0] = current.ring_out_data;
        3: begin
          if (current.ring_out_data[0]) frames_done++;
          if (current.ring_out_data[1]) frames_busy++;
          if (current.ring_out_data[0] && !out_command[7] && out_data != 16'd0) reads_with_data++;
        end
        default: ;
      endcase
      out_byte_number++;
    end else begin
      out_byte_number = 0;
    end
  end

  // RESETS
  // Core resets come from the drive loop below, at the minimum length of four cycles or a little more.
  // Ring resets come at random in every run, and in dense runs also with a core reset.
  longint core_resets = 0;
  longint ring_resets = 0;
  longint resets_together = 0;
  longint resets_in_sweep = 0;
  longint next_reset = 0;
  int core_reset_left = 0;
  logic ring_reset_request = 1'b0;

  function automatic longint reset_gap();
    case (reset_style)
      RANDOM_RESETS: return chance(25) ? random_below(300) + 1 : random_below(6000) + 300;
      DENSE_RESETS: return chance(40) ? random_below(300) + 1 : random_below(1500) + 300;
      default: return 9000;
    endcase
  endfunction

  initial begin
    wait (started);
    forever begin
      @(posedge ring_clk);
      if (ring_reset_request || random_below(1000) < (reset_style == DENSE_RESETS ? 8 : 2)) begin
        if (!ring_reset_request) begin
          #0.2 ring_rst_n = 1'b0;
        end
        ring_reset_request = 1'b0;
        ring_quiet = 1'b1;
        repeat (random_below(4) + 4) @(posedge ring_clk);
        #0.2 ring_rst_n = 1'b1;
        ring_resets++;
        repeat (4) @(posedge ring_clk);
        ring_quiet = 1'b0;
      end
    end
  end

  // DRIVE
  // Inputs change 100 ps after each rising edge of clk. A word is offered until it is transferred,
  // through resets and sweeps, so that the first cycle of ready after each reset transfers it.
  logic ready_seen [2];
  longint offered [2];
  longint transferred [2];
  longint both_transferred = 0;

  always @(negedge clk) begin
    ready_seen[0] = current.ev0_ready;
    ready_seen[1] = current.ev1_ready;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    random_start = $test$plusargs("random_start");
    assertions_off = $test$plusargs("assertions_off");
    if ($value$plusargs("traffic=%s", style_name)) begin
      case (style_name)
        "random": style = RANDOM_STYLE;
        "workload": style = WORKLOAD;
        "burst": style = BURST;
        "stall": style = STALL;
        default: $fatal(1, "unknown traffic style %s", style_name);
      endcase
    end
    if ($value$plusargs("resets=%s", reset_name)) begin
      case (reset_name)
        "fixed": reset_style = FIXED_RESETS;
        "random": reset_style = RANDOM_RESETS;
        "dense": reset_style = DENSE_RESETS;
        default: $fatal(1, "unknown reset style %s", reset_name);
      endcase
    end
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 21) ^ 64'(seed);
    repeat (4) void'(random_next());
    for (int kind = 0; kind < 5; kind++) epochs[kind] = 0;
    for (int book = 0; book < BOOKS; book++) book_mid[book] = 16000;
    for (int pipeline = 0; pipeline < PIPELINES; pipeline++) pipeline_order[pipeline] = pipeline;
    pipeline_next = PIPELINES;
    clear_books();
    new_epoch();
    next_reset = (reset_style == FIXED_RESETS) ? 4500 : reset_gap();
    for (int lane = 0; lane < 2; lane++) begin
      ev_valid[lane] = 1'b0;
      ev_data[lane] = '0;
      up_ready[lane] = 1'b1;
      ready_seen[lane] = 1'b0;
      offered[lane] = 0;
      transferred[lane] = 0;
      stall_left[lane] = 0;
    end
    scan_in = '0;

    // Both resets fall just after time zero, so that the synchronizers see an edge from any start state.
    // The ring reset is held for ten ring cycles, so that the byte stream, which is not reset, has passed
    // every node. Assertions wait until the first reset has acted.
    $assertoff;
    #0.01;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);
    @(posedge clk);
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
      if (ev_valid[0] && ready_seen[0] && ev_valid[1] && ready_seen[1]) begin
        both_transferred++;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (ev_valid[lane] && ready_seen[lane]) begin
          transferred[lane]++;
          book_apply(ev_data[lane]);
          ev_valid[lane] = 1'b0;
        end
      end
      scan_in = {random_next(), random_next(), random_next()};

      if (cycle % EPOCH_CYCLES == 0) begin
        new_epoch();
      end

      // core reset
      if (core_reset_left > 0) begin
        core_reset_left--;
        if (core_reset_left == 0) begin
          rst_n = 1'b1;
        end
      end else if (cycle >= next_reset) begin
        if (!u_current.init_done) begin
          resets_in_sweep++;
        end
        rst_n = 1'b0;
        core_reset_left = chance(50) ? 4 : random_below(8) + 4;
        clear_books();
        core_resets++;
        if (reset_style == DENSE_RESETS && ring_rst_n && !ring_reset_request && chance(25)) begin
          ring_rst_n = 1'b0;
          ring_reset_request = 1'b1;
          resets_together++;
        end
        next_reset = cycle + reset_gap();
      end

      // update ready
      for (int lane = 0; lane < 2; lane++) begin
        up_ready[lane] = (style == STALL) ? stall_ready(lane) : chance(ready_percent[lane]);
      end

      // event lanes
      for (int lane = 0; lane < 2; lane++) begin
        if (!ev_valid[lane]) begin
          if (chance(push_percent)) begin
            ev_valid[lane] = 1'b1;
            ev_data[lane] = (traffic == STEERED) ? steered_next(lane) : random_event();
            offered[lane]++;
          end else begin
            ev_data[lane] = random_word();
          end
        end
      end
    end
  end

  // COMPARE
  // From a random start the east output registers, which are never reset, hold a different value in
  // each copy until the lane's first update loads them. Those runs compare each lane's data from then on.
  longint updates [2] = '{0, 0};
  longint update_stalls = 0;
  logic data_loaded [2] = '{1'b0, 1'b0};
  longint first_load [2] = '{0, 0};
  outputs_t compared;

  always @(negedge clk) begin
    if (current.up0_valid && !data_loaded[0]) begin
      data_loaded[0] = 1'b1;
      first_load[0] = cycle;
    end
    if (current.up1_valid && !data_loaded[1]) begin
      data_loaded[1] = 1'b1;
      first_load[1] = cycle;
    end
    compared = current;
    if (random_start && !data_loaded[0]) compared.up0_data = earlier.up0_data;
    if (random_start && !data_loaded[1]) compared.up1_data = earlier.up1_data;
    if (started) begin
      if (compared !== earlier) begin
        errors++;
        if (errors <= MAX_ERRORS) begin
          $display("ERROR cycle %0d: outputs differ, current %h earlier %h", cycle, current, earlier);
          if (current.ev0_ready !== earlier.ev0_ready || current.ev1_ready !== earlier.ev1_ready)
            $display("  ev_ready %b%b, %b%b", current.ev1_ready, current.ev0_ready, earlier.ev1_ready, earlier.ev0_ready);
          if (current.up0_valid !== earlier.up0_valid || compared.up0_data !== earlier.up0_data)
            $display("  up0 %b %h, %b %h", current.up0_valid, current.up0_data, earlier.up0_valid, earlier.up0_data);
          if (current.up1_valid !== earlier.up1_valid || compared.up1_data !== earlier.up1_data)
            $display("  up1 %b %h, %b %h", current.up1_valid, current.up1_data, earlier.up1_valid, earlier.up1_data);
          if (current.ring_out_valid !== earlier.ring_out_valid || current.ring_out_data !== earlier.ring_out_data)
            $display("  ring_out %b %h, %b %h", current.ring_out_valid, current.ring_out_data, earlier.ring_out_valid,
                     earlier.ring_out_data);
          if (current.scan_out !== earlier.scan_out) $display("  scan_out %h, %h", current.scan_out, earlier.scan_out);
        end
      end
      if (current.up0_valid && up_ready[0]) updates[0]++;
      if (current.up1_valid && up_ready[1]) updates[1]++;
      if ((current.up0_valid && !up_ready[0]) || (current.up1_valid && !up_ready[1])) update_stalls++;
    end
  end

  initial begin
    wait (cycle == cycles);
    $display("NOTE seed %0d: %0d cycles, %s traffic, %s resets, %0s start", seed, cycle, style_name, reset_name,
             random_start ? "random" : "zero");
    $display("NOTE events: %0d and %0d offered, %0d and %0d transferred on lanes 0 and 1, %0d cycles with both",
             offered[0], offered[1], transferred[0], transferred[1], both_transferred);
    $display("NOTE outcomes: %0d applied, rejected %0d unserved, %0d full, %0d duplicate, %0d absent",
             applied, rejected_unserved, rejected_full, rejected_duplicate, rejected_absent);
    $display("NOTE updates: %0d and %0d taken on lanes 0 and 1, %0d cycles of update stall, %0d long stalls",
             updates[0], updates[1], update_stalls, long_stalls);
    $display("NOTE epochs: %0d random, %0d fill and drain, %0d churn, %0d ties, %0d steered", epochs[RANDOM],
             epochs[FILL_DRAIN], epochs[CHURN], epochs[TIES], epochs[STEERED]);
    $display("NOTE resets: %0d core (%0d during a sweep), %0d ring, %0d together", core_resets, resets_in_sweep,
             ring_resets, resets_together);
    $display("NOTE ring: %0d frames sent, %0d bytes out, %0d frames done, %0d busy, %0d reads with data", frames,
             ring_bytes, frames_done, frames_busy, reads_with_data);
    if (random_start) $display("NOTE random start state, update data compared from cycles %0d and %0d", first_load[0],
                               first_load[1]);
    if (assertions_off) $display("NOTE the RTL's assertions were off");
    if (updates[0] == 0 || updates[1] == 0 || frames_done == 0) begin
      errors++;
      $display("ERROR the run left an update lane or the ring without traffic, so it compared too little");
    end
    if (errors == 0) $display("COMPARE PASS");
    else $fatal(1, "COMPARE FAIL: %0d cycles differ", errors);
    $finish;
  end

endmodule
