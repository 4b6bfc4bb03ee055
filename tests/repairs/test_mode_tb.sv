// Test mode entered in mid-traffic, then both resets, then traffic checked against the reference model.
`timescale 1ns / 1ps
module test_mode_tb;

  import book_model_pkg::*;

  // LIMITS FROM THE INTERFACE SPECIFICATION
  localparam realtime CLK_HALF = 0.4ns;            // 800 ps in func
  localparam realtime SHIFT_HALF = 5ns;            // both clocks at 10 ns in shift
  localparam realtime RING_HALF = 5ns;
  localparam int RESET_CYCLES = 4;                 // minimum length of either reset
  localparam int READY_LIMIT = 300;                // cycles from rst_n rising to ev*_ready
  localparam int TEST_CYCLES = 40;
  localparam int LATENCY = 13;                     // event to update without contention

  // BENCH SETTINGS
  localparam int BOOKS_PER_ENGINE = 4;             // two instruments of each engine, both sides
  localparam int QUIET_LIMIT = 2000;
  localparam int MAX_MESSAGES = 20;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [64:0] scan_in = '0;
  logic [64:0] scan_out;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [1:0] ev_valid = '0;
  logic [1:0][63:0] ev_data = '0;
  logic ev0_ready;
  logic ev1_ready;
  logic [1:0] ev_ready;
  logic up0_valid;
  logic up1_valid;
  logic [1:0] up_valid;
  logic [1:0] up_ready = '0;
  logic [63:0] up0_data;
  logic [63:0] up1_data;
  logic [1:0][63:0] up_data;

  assign ev_ready = {ev1_ready, ev0_ready};
  assign up_valid = {up1_valid, up0_valid};
  assign up_data = {up1_data, up0_data};

  // CLOCKS
  // The core clock's half period changes at a falling edge, so shift and func cycles are whole.
  realtime clk_half = CLK_HALF;

  initial begin
    forever begin
      #(clk_half);
      clk = !clk;
    end
  end

  initial begin
    #1.3ns;
    forever begin
      ring_clk = !ring_clk;
      #(RING_HALF);
    end
  end

  sorter dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ev0_valid(ev_valid[0]),
    .ev0_ready(ev0_ready),
    .ev0_data(ev_data[0]),
    .ev1_valid(ev_valid[1]),
    .ev1_ready(ev1_ready),
    .ev1_data(ev_data[1]),
    .up0_valid(up0_valid),
    .up0_ready(up_ready[0]),
    .up0_data(up0_data),
    .up1_valid(up1_valid),
    .up1_ready(up_ready[1]),
    .up1_data(up1_data)
  );

  // RUN SETTINGS
  int seed = 1;
  int rounds = 4;
  int traffic_cycles = 600;
  string entry = "both";                           // shift, func or both (alternating)

  // BOOKKEEPING
  book_model model;
  int errors = 0;
  longint cycle = 0;
  int instruments [$];
  int price_base [BOOKS];
  logic [63:0] expected [BOOKS][$];
  int expected_count = 0;
  longint accepted = 0;
  longint updates_checked = 0;
  longint shift_entries = 0;
  longint func_entries = 0;
  int in_flight_at_entry = 0;
  longint accept_cycles [$];                      // cycles of the events accepted within the latency
  bit checking = 1'b0;
  bit traffic_on = 1'b0;
  bit pending [2] = '{1'b0, 1'b0};
  logic [63:0] pending_word [2];
  event cycle_done;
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
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    end
  endfunction

  // EVENTS
  // Every event is applied: an add of an absent slot or a delete of a present one, with adds favoured
  // until the book reaches the macro levels. The two lanes never offer the same book in one cycle, so
  // an event drawn from the model stays valid until it is accepted.
  function automatic logic [63:0] draw_event(int other_book);
    int instrument;
    bit side;
    int book;
    int levels;
    bit add;
    int slot;
    int tries;
    do begin
      instrument = instruments[random_below(instruments.size())];
      side = random_below(2);
      book = book_of(instrument, side);
    end while (book == other_book);
    levels = model.levels[book];
    if (levels == 0) begin
      add = 1'b1;
    end else if (levels >= BOOK_DEPTH - 1) begin
      add = 1'b0;
    end else begin
      add = random_below(100) < ((levels < 24) ? 75 : 45);
    end
    tries = 0;
    do begin
      slot = random_below(BOOK_DEPTH);
      tries++;
    end while (model.present[book][slot] == add && tries < 1000);
    if (model.present[book][slot] == add) begin
      for (slot = 0; slot < BOOK_DEPTH && model.present[book][slot] == add; slot++) begin
      end
    end
    return event_word(!add, side, instrument, slot, price_base[book] + random_below(200), random_below(4) == 0);
  endfunction

  function automatic int book_of_word(logic [63:0] word);
    return book_of(int'(word[30:24]), word[22]);
  endfunction

  function automatic void accept(int lane);
    result_t result;
    result = model.apply(pending_word[lane], lane);
    accepted++;
    accept_cycles.push_back(cycle);
    while (accept_cycles[0] < cycle - LATENCY) begin
      void'(accept_cycles.pop_front());
    end
    if (result.outcome != APPLIED) begin
      fail($sformatf("bench drew an event that the model rejects: %s", event_text(pending_word[lane])));
    end
    if (result.update_valid) begin
      expected[result.book].push_back(result.update);
      expected_count++;
    end
    pending[lane] = 1'b0;
  endfunction

  function automatic void check_update(int lane, logic [63:0] word);
    int book;
    logic [63:0] head;
    book = book_of_word(word);
    updates_checked++;
    if (expected[book].size() == 0) begin
      fail($sformatf("lane %0d: unexpected update %s", lane, update_text(word)));
      return;
    end
    head = expected[book].pop_front();
    expected_count--;
    if (head !== word) begin
      fail($sformatf("lane %0d: update %s, expected %s", lane, update_text(word), update_text(head)));
    end
  endfunction

  // Inputs are driven and outputs read at the falling edge. ready comes from a register, so its value
  // here decides the transfer at the next rising edge.
  always @(negedge clk) begin
    cycle++;
    for (int lane = 0; lane < 2; lane++) begin
      if (!traffic_on) begin
        pending[lane] = 1'b0;
      end else if (!pending[lane]) begin
        pending_word[lane] = draw_event(pending[1 - lane] ? book_of_word(pending_word[1 - lane]) : -1);
        pending[lane] = 1'b1;
      end
      ev_valid[lane] = traffic_on && pending[lane];
      ev_data[lane] = ev_valid[lane] ? pending_word[lane] : 64'(random_next());
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (ev_valid[lane] && ev_ready[lane] === 1'b1) begin
        accept(lane);
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      up_ready[lane] = random_below(10) != 0;
      if (checking) begin
        if ($isunknown(up_valid[lane])) begin
          fail($sformatf("up%0d_valid unknown", lane));
        end else if (up_valid[lane] && up_ready[lane]) begin
          check_update(lane, up_data[lane]);
        end
      end
    end
    if (scan_en) begin
      scan_in = {random_next(), random_next(), random_next()};
    end
    -> cycle_done;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  // RESETS
  // Both resets fall together at a falling edge of clk and each is held its minimum length in its own
  // clock. Everything in flight is lost and the model starts from empty books.
  task automatic resets();
    int waited;
    checking = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    model.reset();
    for (int book = 0; book < BOOKS; book++) begin
      expected[book].delete();
    end
    expected_count = 0;
    pending[0] = 1'b0;
    pending[1] = 1'b0;
    fork
      begin
        wait_cycles(RESET_CYCLES);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        #1ns;
        ring_rst_n = 1'b1;
      end
    join
    waited = 0;
    while (!(ev0_ready === 1'b1 && ev1_ready === 1'b1) && waited < READY_LIMIT) begin
      if (up_valid !== 2'b00) begin
        fail($sformatf("up_valid %b before ev*_ready rose", up_valid));
      end
      wait_cycles(1);
      waited++;
    end
    if (waited >= READY_LIMIT) begin
      fail($sformatf("ev0_ready %b and ev1_ready %b still low %0d cycles after reset", ev0_ready, ev1_ready, waited));
    end
    checking = 1'b1;
  endtask

  // TEST MODE ENTRY
  // The lanes stop, and at the next falling edge test_mode (with scan_en and both clocks at 10 ns in
  // shift) rises while the pipelines still hold events.
  task automatic enter_test_mode(bit shift);
    traffic_on = 1'b0;
    wait_cycles(1);
    while (accept_cycles.size() > 0 && accept_cycles[0] < cycle - LATENCY) begin
      void'(accept_cycles.pop_front());
    end
    in_flight_at_entry = accept_cycles.size();
    if (in_flight_at_entry == 0) begin
      fail("no event in the pipelines when test mode starts");
    end
    checking = 1'b0;
    test_mode = 1'b1;
    scan_en = shift;
    if (shift) begin
      clk_half = SHIFT_HALF;
      shift_entries++;
    end else begin
      func_entries++;
    end
    wait_cycles(TEST_CYCLES);
    test_mode = 1'b0;
    scan_en = 1'b0;
    clk_half = CLK_HALF;
    $display("round: %s entry with %0d events in flight at cycle %0d, test mode ended at %0t", shift ? "shift" : "func", in_flight_at_entry, cycle, $realtime);
  endtask

  // Every update expected from the accepted events is seen
  task automatic quiet();
    int waited;
    traffic_on = 1'b0;
    waited = 0;
    while (expected_count != 0 && waited < QUIET_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    if (expected_count != 0) begin
      fail($sformatf("%0d updates missing after %0d quiet cycles", expected_count, waited));
    end
    wait_cycles(20);
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("traffic=%d", traffic_cycles));
    void'($value$plusargs("entry=%s", entry));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    model = new();

    // two instruments of each engine
    for (int engine = 0; engine < ENGINES; engine++) begin
      int first;
      first = random_below(INSTRUMENTS_PER_ENGINE);
      instruments.push_back(engine * INSTRUMENTS_PER_ENGINE + first);
      instruments.push_back(engine * INSTRUMENTS_PER_ENGINE + (first + 1 + random_below(INSTRUMENTS_PER_ENGINE - 1)) % INSTRUMENTS_PER_ENGINE);
    end
    for (int book = 0; book < BOOKS; book++) begin
      price_base[book] = 1000 + random_below(20000);
    end

    #0.2ns;
    resets();

    for (int round = 0; round < rounds; round++) begin
      bit shift;
      shift = (entry == "shift") || (entry == "both" && round % 2 == 0);
      traffic_on = 1'b1;
      wait_cycles(traffic_cycles / 2 + random_below(traffic_cycles / 2));
      enter_test_mode(shift);
      resets();
      traffic_on = 1'b1;
      wait_cycles(traffic_cycles / 4);
      quiet();
    end

    $display("test mode: seed %0d, %0d shift and %0d func entries, %0d events accepted, %0d updates checked, %0d errors",
             seed, shift_entries, func_entries, accepted, updates_checked, errors);
    if (errors != 0) begin
      $error("updates differ from the reference model after test mode");
    end
    $finish;
  end

endmodule
