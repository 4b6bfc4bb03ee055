module sorter_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import book_model_pkg::*;

  // LIMITS FROM THE INTERFACE SPECIFICATION
  localparam int LATENCY = 13;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int READY_AFTER_RESET = 300;
  localparam int RING_NODES = 7;
  localparam int RING_DELAY = 7;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RING_START_EDGE = 4;            // first rising edge of ring_clk after ring_rst_n rises that may start a frame
  localparam int CORE_RESET_RING_EDGES = 3;      // ring accesses answer busy from this edge after rst_n falls
  localparam int SWEEP_CYCLES = 256;

  // BENCH LIMITS
  localparam int MAX_ERRORS = 20;
  localparam int RING_TRIES = 60;
  localparam int QUIET_TIMEOUT = 4000;
  localparam real RING_PHASE_NS = 3.1;           // first rising edge of ring_clk

  // CLOCKS, RESETS AND PORTS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic [1:0] ev_valid = '0;
  logic [1:0] ev_ready;
  logic [63:0] ev_data [2] = '{64'd0, 64'd0};
  logic [1:0] up_valid;
  logic [1:0] up_ready = '0;
  logic [63:0] up_data [2];
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [64:0] scan_in = '0;
  logic [64:0] scan_out;

  sorter dut (
    .clk(clk),
    .rst_n(rst_n),
    .ev0_valid(ev_valid[0]),
    .ev0_ready(ev_ready[0]),
    .ev0_data(ev_data[0]),
    .ev1_valid(ev_valid[1]),
    .ev1_ready(ev_ready[1]),
    .ev1_data(ev_data[1]),
    .up0_valid(up_valid[0]),
    .up0_ready(up_ready[0]),
    .up0_data(up_data[0]),
    .up1_valid(up_valid[1]),
    .up1_ready(up_ready[1]),
    .up1_data(up_data[1]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name = "cases";
  int seed = 1;
  real period_ns = 0.853;
  int period_ps = 853;
  longint watchdog_cycles = 150000;

  // BOOKKEEPING
  book_model model;
  int errors = 0;
  longint cycle = 0;                              // rising edges of clk so far
  longint ring_cycle = 0;                         // rising edges of ring_clk so far
  event cycle_done;
  event ring_cycle_done;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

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

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    end
  endfunction

  // CLOCK GENERATION
  initial begin
    int high_ps;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    end
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // The ring clock starts at an odd phase and drifts against clk, since 10 ns is no multiple of 853 ps
  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // rising edges with the reset low since it fell
  int reset_edges = 0;
  int ring_reset_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    ring_reset_edges <= ring_rst_n ? 0 : ring_reset_edges + 1;
  end

  //==========================================================================
  // EVENT LANES AND UPDATE SCOREBOARD
  //==========================================================================

  typedef struct {
    logic [63:0] word;
    longint release_edge;                         // earliest edge of the transfer
    int after_tag;                                // or this many cycles after that event's transfer
    int gap;
    int tag;
  } lane_event_t;

  typedef struct {
    logic [63:0] word;
    longint accept_edge;
  } expected_t;

  lane_event_t lane_queue [2][$];
  longint accept_edge_of [int];
  int next_tag = 0;
  int last_tag = -1;
  expected_t expected [BOOKS][$];
  int expected_count = 0;

  // reset state seen by the lanes
  longint reset_release_edge = -1;
  bit [1:0] ready_seen = 2'b11;
  bit reset_checks_armed = 1'b0;

  // reset state seen by the ring
  longint core_fall_edge = -1000;                 // rising edges of ring_clk before rst_n last fell
  realtime core_release_time = 0;                 // when rst_n last rose, or -1 while it is low
  int counter_before_reset [RING_NODES][16];
  longint ring_release_edge = 0;                  // rising edges of ring_clk before ring_rst_n last rose
  longint ring_first_start = -1;                  // start of the first frame since then, in edges after the release

  // east side
  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_DROP,
    READY_STALLS
  } ready_mode_t;
  ready_mode_t ready_mode [2] = '{READY_HIGH, READY_HIGH};
  int ready_percent [2] = '{0, 0};
  int stall_left [2] = '{0, 0};
  bit [1:0] last_offer = '0;
  logic [63:0] last_up_data [2] = '{64'd0, 64'd0};
  bit junk_data = 1'b0;

  // figures and statistics
  longint offered [2] = '{0, 0};
  longint accepted [2] = '{0, 0};
  longint updates_seen = 0;
  longint events_applied = 0;
  longint events_rejected = 0;
  int last_latency [BOOKS];
  int wait_max [ENGINES];
  bit measure_window = 1'b0;
  int window_engine = -1;
  int window_side = -1;
  longint window_applied = 0;
  int timing_misses = 0;

  function automatic int engine_of(logic [63:0] word);
    return int'(word[30:24]) / INSTRUMENTS_PER_ENGINE;
  endfunction

  function automatic int update_lane_of(int instrument);
    return (instrument / INSTRUMENTS_PER_ENGINE < 3) ? 0 : 1;
  endfunction

  // An accepted event, in the order of acceptance
  function automatic void accept_event(int lane, lane_event_t item, longint edge_number);
    result_t result;
    result = model.apply(item.word, lane);
    accept_edge_of[item.tag] = edge_number;
    accepted[lane]++;
    if (result.outcome == APPLIED) begin
      events_applied++;
      if (measure_window && engine_of(item.word) == window_engine && int'(item.word[22]) == window_side) begin
        window_applied++;
      end
    end else begin
      events_rejected++;
    end
    if (result.update_valid) begin
      expected_t entry;
      entry.word = result.update;
      entry.accept_edge = edge_number;
      expected[result.book].push_back(entry);
      expected_count++;
    end
  endfunction

  function automatic void check_update(int lane, logic [63:0] word, longint edge_number);
    int instrument;
    int book;
    expected_t head;
    instrument = int'(word[30:24]);
    book = book_of(instrument, word[22]);
    updates_seen++;
    if (word[63:31] != '0 || (word[23] && (word[21:16] != '0 || word[15:0] != '0))) begin
      fail($sformatf("update on lane %0d with bits that must be zero: %016h", lane, word));
    end
    if (instrument >= SERVED_INSTRUMENTS) begin
      fail($sformatf("update on lane %0d for unserved instrument %0d", lane, instrument));
      return;
    end
    if (update_lane_of(instrument) != lane) begin
      fail($sformatf("update on lane %0d for instrument %0d, which belongs to lane %0d", lane, instrument, update_lane_of(instrument)));
    end
    if (expected[book].size() == 0) begin
      fail($sformatf("unexpected update on lane %0d: %s", lane, update_text(word)));
      return;
    end
    head = expected[book].pop_front();
    expected_count--;
    if (head.word != word) begin
      fail($sformatf("update on lane %0d: got %s, expected %s (event accepted at edge %0d)", lane, update_text(word),
                     update_text(head.word), head.accept_edge));
    end
    last_latency[book] = int'(edge_number - head.accept_edge);
    if (last_latency[book] - LATENCY > wait_max[instrument / INSTRUMENTS_PER_ENGINE]) begin
      wait_max[instrument / INSTRUMENTS_PER_ENGINE] = last_latency[book] - LATENCY;
    end
  endfunction

  function automatic bit draw_ready(int lane);
    case (ready_mode[lane])
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_DROP: return !chance(ready_percent[lane]);
      default: begin
        if (stall_left[lane] > 0) begin
          stall_left[lane]--;
          return 1'b0;
        end
        if (random_below(1000) < ready_percent[lane]) begin
          stall_left[lane] = 20 + random_below(300);
        end
        return !chance(5);
      end
    endcase
  endfunction

  // Inputs are driven and outputs read at the falling edge; what is seen here holds at the next rising edge
  task automatic cycle_work();
    longint edge_number;
    edge_number = cycle + 1;

    // RESET STATE
    if (!rst_n) begin
      if (reset_checks_armed && reset_edges > 0) begin
        if (ev_ready != 2'b00) fail("ev_ready high while rst_n is low");
        if (up_valid != 2'b00) fail("up_valid high while rst_n is low");
      end
    end else if (ready_seen != 2'b11 && reset_checks_armed) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (!ready_seen[lane]) begin
          if (ev_ready[lane] === 1'b1) begin
            ready_seen[lane] = 1'b1;
          end else if (edge_number - reset_release_edge > READY_AFTER_RESET) begin
            fail($sformatf("ev%0d_ready still low %0d cycles after rst_n rose", lane, edge_number - reset_release_edge));
            ready_seen[lane] = 1'b1;
          end
        end
      end
      if (ready_seen == 2'b00 && up_valid != 2'b00) fail("up_valid high before the reset sweep ended");
    end
    if (reset_checks_armed && rst_n && (^ev_ready === 1'bx || ^up_valid === 1'bx)) begin
      fail($sformatf("unknown ev_ready %b or up_valid %b after reset", ev_ready, up_valid));
    end

    // EVENT LANES
    for (int lane = 0; lane < 2; lane++) begin
      bit present;
      present = 1'b0;
      if (lane_queue[lane].size() > 0) begin
        lane_event_t head;
        longint release_edge;
        head = lane_queue[lane][0];
        release_edge = head.release_edge;
        if (head.after_tag >= 0) begin
          release_edge = accept_edge_of.exists(head.after_tag) ? accept_edge_of[head.after_tag] + head.gap : edge_number + 1;
        end
        present = release_edge <= edge_number;
        if (present && ev_ready[lane] === 1'b1 && rst_n && release_edge < edge_number && (head.after_tag >= 0 || head.release_edge > 0)) begin
          timing_misses++;
        end
      end
      ev_valid[lane] = present;
      if (present) begin
        ev_data[lane] = lane_queue[lane][0].word;
        offered[lane]++;
        if (ev_ready[lane] === 1'b1 && rst_n) begin
          lane_event_t item;
          item = lane_queue[lane].pop_front();
          accept_event(lane, item, edge_number);
        end
      end else begin
        ev_data[lane] = junk_data ? {random_next(), random_next()} : 64'd0;
      end
    end

    // UPDATE LANES
    for (int lane = 0; lane < 2; lane++) begin
      bit ready;
      ready = draw_ready(lane);
      up_ready[lane] = ready;
      if (rst_n && reset_checks_armed) begin
        if (up_valid[lane] === 1'b1 && $isunknown(up_data[lane])) begin
          fail($sformatf("unknown bits on up%0d_data %h", lane, up_data[lane]));
        end
        if (last_offer[lane] && up_valid[lane] === 1'b1 && up_data[lane] !== last_up_data[lane]) begin
          fail($sformatf("up%0d_data changed from %h to %h while up%0d_ready was low", lane, last_up_data[lane], up_data[lane], lane));
        end
        if (up_valid[lane] === 1'b1 && ready) begin
          check_update(lane, up_data[lane], edge_number);
        end
        last_offer[lane] = up_valid[lane] === 1'b1 && !ready;
        last_up_data[lane] = up_data[lane];
      end else begin
        last_offer[lane] = 1'b0;
      end
    end
  endtask

  always @(negedge clk) begin
    cycle_work();
    -> cycle_done;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  // Queue an event on a lane: at an edge, as soon as possible (-1), or a gap after an earlier event's transfer
  function automatic int push_event(int lane, logic [63:0] word, longint release_edge = -1, int after_tag = -1, int gap = 0);
    lane_event_t item;
    item.word = word;
    item.release_edge = (release_edge < 0) ? 0 : release_edge;
    item.after_tag = after_tag;
    item.gap = gap;
    item.tag = next_tag;
    next_tag++;
    lane_queue[lane].push_back(item);
    last_tag = item.tag;
    return item.tag;
  endfunction

  function automatic bit lanes_empty();
    return lane_queue[0].size() == 0 && lane_queue[1].size() == 0;
  endfunction

  function automatic string outstanding_text();
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int book = 0; book < BOOKS && shown < 4; book++) begin
      if (expected[book].size() > 0) begin
        text = {text, $sformatf(" [%s, accepted at edge %0d, %0d queued for the book]", update_text(expected[book][0].word),
                                expected[book][0].accept_edge, expected[book].size())};
        shown++;
      end
    end
    return text;
  endfunction

  // Wait until every queued event is transferred and every expected update seen
  task automatic quiet(int extra = 4);
    int waited;
    waited = 0;
    while (!(lanes_empty() && expected_count == 0) && waited < QUIET_TIMEOUT) begin
      @(cycle_done);
      waited++;
    end
    if (!lanes_empty()) begin
      fail($sformatf("events not accepted after %0d cycles: %0d on lane 0, %0d on lane 1 (ev_ready %b)", waited,
                     lane_queue[0].size(), lane_queue[1].size(), ev_ready));
    end
    if (expected_count != 0) begin
      fail($sformatf("%0d updates missing after %0d cycles:%s", expected_count, waited, outstanding_text()));
    end
    wait_cycles(extra);
  endtask

  function automatic void drop_all();
    lane_queue[0].delete();
    lane_queue[1].delete();
    for (int book = 0; book < BOOKS; book++) begin
      expected[book].delete();
    end
    expected_count = 0;
    ev_valid = '0;
  endfunction

  //==========================================================================
  // RESETS
  //==========================================================================

  // Both resets from power-up, asserted together and each released after its minimum length
  task automatic power_up_reset();
    // Both resets start high and fall at time zero, before any clock edge, so that their synchronizers
    // assert from any start state. The nonblocking assignment lands after every process waits on the edge.
    rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(cycle_done);
        reset_checks_armed = 1'b1;
        ready_seen = 2'b00;
        reset_release_edge = cycle + 1;
        rst_n = 1'b1;
        core_release_time = $realtime;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b1;
        ring_release_edge = ring_cycle;
        ring_first_start = -1;
      end
    join
  endtask

  // Core reset, asserted at a falling edge of clk, held for a number of rising edges
  task automatic core_reset(int edges = CORE_RESET_CYCLES);
    @(cycle_done);
    rst_n = 1'b0;
    core_fall_edge = ring_cycle;
    core_release_time = -1;
    for (int node = 0; node < RING_NODES; node++) begin
      for (int register_number = 0; register_number < 16; register_number++) begin
        counter_before_reset[node][register_number] = model.read_counter(node, register_number);
      end
    end
    drop_all();
    model.reset();
    gen_sync();
    repeat (edges) @(cycle_done);
    ready_seen = 2'b00;
    reset_release_edge = cycle + 1;
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (ready_seen != 2'b11 && waited < 2 * READY_AFTER_RESET) begin
      @(cycle_done);
      waited++;
    end
    if (ready_seen != 2'b11) begin
      fail("ev_ready never rose after reset");
    end
  endtask

  //==========================================================================
  // REGISTER RING
  //==========================================================================

  typedef struct {
    logic [7:0] bytes [4];
    longint sent_edge;                            // ring edge that takes byte 0
    longint early_edge;                           // start edge of a frame sent too early on purpose, else 0
    int tag;
  } frame_t;

  typedef struct {
    logic [7:0] status;
    logic [15:0] data;
    bit lost;
    longint sent_edge;
  } frame_result_t;

  frame_t ring_send [$];
  frame_t ring_flight [$];
  frame_result_t ring_result [int];
  int ring_next_tag = 0;
  int ring_byte = -1;                             // byte of the frame being sent, -1 idle
  frame_t ring_current;
  int ring_idle = 1;
  logic [7:0] ring_collect [4];
  int ring_collected = 0;
  longint ring_first_edge = 0;
  longint ring_resets = 0;
  longint ring_busy_answers = 0;
  longint ring_done_answers = 0;
  longint early_sent = 0;
  int early_tag = -1;
  longint early_lost = 0;
  longint reads_before_reset = 0;

  // counters whose clear may or may not have reached the core (write cut by a ring reset)
  bit counter_unsure [RING_NODES][16];
  int counter_offset [RING_NODES][16];
  longint last_write_ring_cycle = -1000;
  int last_write_node = 0;
  int last_write_register = 0;
  int last_write_previous = 0;

  function automatic realtime ring_edge_time(longint edge_number);
    return RING_PHASE_NS + (edge_number - 1) * RING_PERIOD_NS;
  endfunction

  // Node k takes its decision on byte 1 at the edge k + 1 after the frame's start. From the third edge
  // after rst_n falls until the sweep has ended, that decision must be busy.
  function automatic bit must_be_busy(longint decision_edge);
    realtime decision_time;
    if (decision_edge <= core_fall_edge + CORE_RESET_RING_EDGES) return 1'b0;
    if (core_release_time < 0) return 1'b1;
    decision_time = ring_edge_time(decision_edge);
    return decision_time > ring_edge_time(core_fall_edge + CORE_RESET_RING_EDGES)
           && decision_time < core_release_time + SWEEP_CYCLES * period_ns;
  endfunction

  function automatic void ring_flush();
    foreach (ring_flight[index]) begin
      frame_result_t lost;
      lost.status = '0;
      lost.data = '0;
      lost.lost = 1'b1;
      lost.sent_edge = ring_flight[index].sent_edge;
      ring_result[ring_flight[index].tag] = lost;
    end
    foreach (ring_send[index]) begin
      frame_result_t lost;
      lost.status = '0;
      lost.data = '0;
      lost.lost = 1'b1;
      lost.sent_edge = -1;
      ring_result[ring_send[index].tag] = lost;
    end
    if (ring_byte >= 0) begin
      frame_result_t lost;
      lost.status = '0;
      lost.data = '0;
      lost.lost = 1'b1;
      lost.sent_edge = ring_current.sent_edge;
      ring_result[ring_current.tag] = lost;
    end
    ring_flight.delete();
    ring_send.delete();
    ring_byte = -1;
    ring_collected = 0;
  endfunction

  // A returned frame is matched by its start edge; frames sent before it that are not back are lost
  function automatic void ring_receive(frame_t returned);
    frame_t sent;
    frame_result_t result;
    int node;
    bit write;
    longint start;
    start = returned.sent_edge - RING_DELAY;
    while (ring_flight.size() > 0 && ring_flight[0].sent_edge < start) begin
      frame_t missing;
      frame_result_t lost;
      missing = ring_flight.pop_front();
      if (missing.early_edge == 0) begin
        fail($sformatf("ring frame %02h %02h %02h sent at ring edge %0d never returned", missing.bytes[0], missing.bytes[1],
                       missing.bytes[2], missing.sent_edge));
      end
      lost.status = '0;
      lost.data = '0;
      lost.lost = 1'b1;
      lost.sent_edge = missing.sent_edge;
      ring_result[missing.tag] = lost;
    end
    if (ring_flight.size() == 0 || ring_flight[0].sent_edge != start) begin
      fail($sformatf("ring frame %02h %02h %02h %02h came out at ring edge %0d, and no frame went in %0d edges before",
                     returned.bytes[0], returned.bytes[1], returned.bytes[2], returned.bytes[3], returned.sent_edge, RING_DELAY));
      return;
    end
    sent = ring_flight.pop_front();
    node = int'(sent.bytes[0][6:4]);
    write = sent.bytes[0][7];
    result.status = returned.bytes[3];
    result.data = {returned.bytes[1], returned.bytes[2]};
    result.lost = 1'b0;
    result.sent_edge = sent.sent_edge;
    if (returned.bytes[0] != sent.bytes[0]) begin
      fail($sformatf("ring command byte %02h came back as %02h", sent.bytes[0], returned.bytes[0]));
    end

    // a frame that starts before the ring may take one gets no answer
    if (sent.early_edge != 0) begin
      if (returned.bytes[1] != sent.bytes[1] || returned.bytes[2] != sent.bytes[2] || returned.bytes[3] != sent.bytes[3]) begin
        fail($sformatf("ring frame %02h started %0d edges after ring_rst_n rose was answered: %02h %02h %02h", sent.bytes[0],
                       sent.early_edge - ring_release_edge, returned.bytes[1], returned.bytes[2], returned.bytes[3]));
      end
      ring_result[sent.tag] = result;
      return;
    end

    if (returned.bytes[3][7:2] != '0 || returned.bytes[3][1:0] == 2'b11) begin
      fail($sformatf("ring status %02h for command %02h", returned.bytes[3], sent.bytes[0]));
    end
    if (node == 7 && (returned.bytes[3] != 8'h00 || returned.bytes[1] != sent.bytes[1] || returned.bytes[2] != sent.bytes[2])) begin
      fail($sformatf("frame to node 7 changed: %02h %02h %02h", returned.bytes[1], returned.bytes[2], returned.bytes[3]));
    end
    if (node != 7 && returned.bytes[3][1:0] == 2'b00) begin
      fail($sformatf("ring frame %02h returned with neither done nor busy", sent.bytes[0]));
    end
    // only a read answered done carries data
    if ((write || !returned.bytes[3][0]) && (returned.bytes[1] != sent.bytes[1] || returned.bytes[2] != sent.bytes[2])) begin
      fail($sformatf("ring frame %02h %02h %02h came back with data %02h %02h and status %02h", sent.bytes[0], sent.bytes[1],
                     sent.bytes[2], returned.bytes[1], returned.bytes[2], returned.bytes[3]));
    end
    if (node != 7 && returned.bytes[3][0] && must_be_busy(sent.sent_edge + node + 1)) begin
      fail($sformatf("ring frame %02h answered done at ring edge %0d, %0d edges after rst_n fell, before the sweep ended",
                     sent.bytes[0], sent.sent_edge + node + 1, sent.sent_edge + node + 1 - core_fall_edge));
    end
    if (returned.bytes[3][0]) ring_done_answers++;
    if (returned.bytes[3][1]) ring_busy_answers++;
    ring_result[sent.tag] = result;
  endfunction

  task automatic ring_work();
    longint edge_number;
    int pick;
    edge_number = ring_cycle + 1;
    if (!ring_rst_n) begin
      if (reset_checks_armed && ring_reset_edges > 0 && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high while ring_rst_n is low");
      end
      ring_flush();
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
      ring_idle = 1;
      return;
    end

    // receive
    if (reset_checks_armed) begin
      if (ring_out_valid === 1'b1) begin
        if (ring_collected == 0) begin
          ring_first_edge = edge_number;
        end
        if (ring_collected < 4) begin
          ring_collect[ring_collected] = ring_out_data;
        end
        ring_collected++;
        if (ring_collected == 4) begin
          frame_t returned;
          returned.bytes = ring_collect;
          returned.sent_edge = ring_first_edge;
          returned.early_edge = 0;
          returned.tag = -1;
          ring_receive(returned);
        end else if (ring_collected == 5) begin
          fail("ring frame longer than four bytes");
        end
      end else begin
        if (ring_collected != 0 && ring_collected < 4) begin
          fail($sformatf("ring frame of %0d bytes", ring_collected));
        end
        ring_collected = 0;
      end
    end

    // send, with one idle cycle between frames and the first frame after a ring reset at its fourth
    // rising edge or later; a frame sent early on purpose goes at its own edge
    pick = -1;
    if (ring_byte < 0 && ring_idle >= 1) begin
      foreach (ring_send[index]) begin
        if (pick < 0 && ring_send[index].early_edge == edge_number) pick = index;
      end
      if (pick < 0 && edge_number >= ring_release_edge + RING_START_EDGE) begin
        foreach (ring_send[index]) begin
          if (pick < 0 && ring_send[index].early_edge == 0) pick = index;
        end
      end
    end
    foreach (ring_send[index]) begin
      if (ring_send[index].early_edge != 0 && ring_send[index].early_edge < edge_number && index != pick) begin
        fail($sformatf("bench: early ring frame missed its edge %0d", ring_send[index].early_edge));
      end
    end
    if (pick >= 0) begin
      ring_current = ring_send[pick];
      ring_send.delete(pick);
      ring_current.sent_edge = edge_number;
      ring_flight.push_back(ring_current);
      if (ring_first_start < 0) ring_first_start = edge_number - ring_release_edge;
      ring_byte = 0;
    end
    if (ring_byte >= 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_current.bytes[ring_byte];
      ring_byte++;
      if (ring_byte == 4) begin
        ring_byte = -1;
      end
      ring_idle = 0;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = junk_data ? 8'(random_next()) : 8'h00;
      ring_idle++;
    end
  endtask

  always @(negedge ring_clk) begin
    ring_work();
    -> ring_cycle_done;
  end

  function automatic longint sent_edge_of(int tag);
    foreach (ring_flight[index]) begin
      if (ring_flight[index].tag == tag) return ring_flight[index].sent_edge;
    end
    return -1;
  endfunction

  function automatic frame_t make_frame(bit write, int node, int register_number, logic [15:0] data);
    frame_t frame;
    frame.bytes[0] = {write, 3'(node), 4'(register_number)};
    frame.bytes[1] = data[15:8];
    frame.bytes[2] = data[7:0];
    frame.bytes[3] = 8'h00;
    frame.sent_edge = 0;
    frame.early_edge = 0;
    frame.tag = ring_next_tag;
    ring_next_tag++;
    return frame;
  endfunction

  // One frame around the ring; lost when a ring reset cuts it
  task automatic ring_frame(bit write, int node, int register_number, logic [15:0] data, output frame_result_t result);
    frame_t frame;
    int tag;
    int waited;
    frame = make_frame(write, node, register_number, data);
    tag = frame.tag;
    ring_send.push_back(frame);
    waited = 0;
    while (!ring_result.exists(tag) && waited < 40 + 6 * ring_send.size()) begin
      @(ring_cycle_done);
      waited++;
    end
    if (!ring_result.exists(tag)) begin
      fail($sformatf("ring frame %02h %02h %02h sent at ring edge %0d never returned", frame.bytes[0], frame.bytes[1],
                     frame.bytes[2], sent_edge_of(tag)));
      foreach (ring_flight[index]) begin
        if (ring_flight[index].tag == tag) begin
          ring_flight.delete(index);
          break;
        end
      end
      result.status = '0;
      result.data = '0;
      result.lost = 1'b1;
      result.sent_edge = -1;
      return;
    end
    result = ring_result[tag];
    ring_result.delete(tag);
  endtask

  // A frame that starts a number of edges (1 to 3) after ring_rst_n rose, before the ring may take one;
  // it must be lost or come back unchanged (checked on its return)
  function automatic int early_frame(int offset);
    frame_t frame;
    frame = make_frame(random_below(2), random_below(RING_NODES), random_below(6), 16'(random_next()));
    frame.early_edge = ring_release_edge + offset;
    ring_send.push_back(frame);
    early_sent++;
    return frame.tag;
  endfunction

  task automatic early_frame_done(int tag);
    int waited;
    waited = 0;
    while (!ring_result.exists(tag) && waited < RING_DELAY + 12) begin
      @(ring_cycle_done);
      waited++;
    end
    if (!ring_result.exists(tag)) begin
      foreach (ring_send[index]) begin
        if (ring_send[index].tag == tag) begin
          fail("bench: early ring frame never sent");
          ring_send.delete(index);
          break;
        end
      end
      foreach (ring_flight[index]) begin
        if (ring_flight[index].tag == tag) begin
          ring_flight.delete(index);
          break;
        end
      end
      early_lost++;
    end else begin
      if (ring_result[tag].lost) early_lost++;
      ring_result.delete(tag);
    end
  endtask

  // A read or write, repeated until done; a frame cut by a ring reset is sent again after it. For a read,
  // answer_edge is the start of the frame that brought the data.
  task automatic ring_access(bit write, int node, int register_number, logic [15:0] data, output logic [15:0] read_data,
                             output bit done, output longint answer_edge);
    frame_result_t result;
    int tries;
    done = 1'b0;
    read_data = '0;
    answer_edge = -1;
    tries = 0;
    while (!done && tries < RING_TRIES) begin
      if (!ring_rst_n) begin
        @(posedge ring_rst_n);
      end
      ring_frame(write, node, register_number, data, result);
      if (result.lost) begin
        continue;
      end
      tries++;
      if (node == 7) begin
        done = 1'b1;
      end else if (result.status[0]) begin
        done = 1'b1;
        read_data = result.data;
        answer_edge = result.sent_edge;
      end
    end
    if (!done) begin
      fail($sformatf("ring %s of node %0d register %0d still busy after %0d frames", write ? "write" : "read", node, register_number, tries));
    end
  endtask

  // Read one counter and compare it with the model. A read whose node decided within the first edges
  // after rst_n fell may still bring the value from before the core reset.
  task automatic check_counter(int node, int register_number);
    logic [15:0] value;
    bit done;
    longint answer_edge;
    int expected_value;
    ring_access(1'b0, node, register_number, 16'h5a5a, value, done, answer_edge);
    if (!done) return;
    expected_value = model.read_counter(node, register_number);
    if (int'(value) == expected_value) begin
      counter_unsure[node][register_number] = 1'b0;
    end else if (answer_edge + node + 1 <= core_fall_edge + CORE_RESET_RING_EDGES
                 && int'(value) == counter_before_reset[node][register_number]) begin
      reads_before_reset++;
    end else if (counter_unsure[node][register_number] && int'(value) == expected_value + counter_offset[node][register_number]) begin
      // the clear never reached the core
      if (node == 0) begin
        model.dispatch_rejects[register_number] = int'(value);
      end else begin
        model.engine_counters[node - 1][register_number] = int'(value);
      end
      counter_unsure[node][register_number] = 1'b0;
    end else begin
      fail($sformatf("ring node %0d register %0d reads %0d, model %0d (read frame at ring edge %0d, %0d after rst_n fell)",
                     node, register_number, value, expected_value, answer_edge, answer_edge - core_fall_edge));
    end
  endtask

  // Counters through the ring, the nodes in parallel: every counter and one unused register of each node,
  // or (to save time, since a read takes two frames of 10 ns cycles) those that the model holds above
  // zero and one other of each node
  task automatic check_all_counters(bit every = 1'b1);
    int finished;
    finished = 0;
    for (int node = 0; node < RING_NODES; node++) begin
      fork
        automatic int this_node = node;
        begin
          int registers;
          int spot;
          registers = (this_node == 0) ? 2 : 6;
          spot = random_below(registers);
          for (int register_number = 0; register_number < registers; register_number++) begin
            if (every || register_number == spot || model.read_counter(this_node, register_number) != 0
                || counter_unsure[this_node][register_number]) begin
              check_counter(this_node, register_number);
            end
          end
          if (every) check_counter(this_node, registers + random_below(16 - registers));
          finished++;
        end
      join_none
    end
    while (finished < RING_NODES) begin
      @(ring_cycle_done);
    end
  endtask

  task automatic clear_counter(int node, int register_number);
    logic [15:0] value;
    bit done;
    longint answer_edge;
    ring_access(1'b1, node, register_number, 16'(random_next()), value, done, answer_edge);
    if (done) begin
      last_write_previous = model.read_counter(node, register_number);
      last_write_node = node;
      last_write_register = register_number;
      last_write_ring_cycle = ring_cycle;
      model.clear_counter(node, register_number);
    end
  endtask

  //==========================================================================
  // EVENT GENERATION
  //==========================================================================

  // Presence as the generator expects it once its events are applied
  bit gen_present [BOOKS][64];
  int gen_levels [BOOKS];
  int gen_mid [BOOKS];
  int gen_spread = 40;
  int gen_implied_percent = 25;
  int gen_far_percent = 0;                        // adds priced anywhere in the 15-bit range
  bit gen_reserved = 1'b0;

  function automatic void gen_sync();
    for (int book = 0; book < BOOKS; book++) begin
      gen_levels[book] = model.levels[book];
      for (int slot = 0; slot < 64; slot++) begin
        gen_present[book][slot] = model.present[book][slot];
      end
    end
  endfunction

  function automatic int draw_price(int book, int spread);
    int distance;
    if (chance(gen_far_percent)) return random_below(32768);
    // most levels stand near the touch, a few far away
    distance = chance(60) ? random_below(4) : random_below(spread + 1);
    return book[0] ? gen_mid[book] + 1 + distance : gen_mid[book] - distance;
  endfunction

  // An add or a delete for one book that the generator expects to succeed
  function automatic logic [63:0] draw_event(int instrument, bit side, int add_percent);
    int book;
    bit delete;
    int slot;
    logic [63:0] word;
    book = book_of(instrument, side);
    if (gen_levels[book] == 0) begin
      delete = 1'b0;
    end else if (gen_levels[book] >= BOOK_DEPTH) begin
      delete = 1'b1;
    end else begin
      delete = !chance(add_percent);
    end
    slot = random_below(63);
    for (int step = 0; step < 63; step++) begin
      if (gen_present[book][slot] == delete) break;
      slot = (slot + 1) % 63;
    end
    gen_present[book][slot] = !delete;
    gen_levels[book] += delete ? -1 : 1;
    word = event_word(delete, side, instrument, slot, delete ? random_below(32768) : draw_price(book, gen_spread),
                      chance(gen_implied_percent));
    if (gen_reserved) begin
      word[63:31] = {random_next(), 1'(random_next())};
    end
    return word;
  endfunction

  // Add percentage that keeps a book near a size
  function automatic int steer(int book, int target);
    if (gen_levels[book] < target - 8) return 80;
    if (gen_levels[book] > target + 8) return 20;
    return 50;
  endfunction

  //==========================================================================
  // TESTS
  //==========================================================================

  // Isolated events to every engine and side, on both lanes, in even and odd cycles
  task automatic measure_latency(output int latency_max, output int latency_min);
    latency_max = 0;
    latency_min = 1000;
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int side = 0; side < 2; side++) begin
        for (int lane = 0; lane < 2; lane++) begin
          for (int parity = 0; parity < 2; parity++) begin
            for (int delete = 0; delete < 2; delete++) begin
              int instrument;
              int book;
              longint release_edge;
              int tag;
              instrument = engine * INSTRUMENTS_PER_ENGINE + 15 - 2 * lane - parity;
              book = book_of(instrument, side[0]);
              quiet(8);
              if (model.levels[book] != delete) begin
                fail($sformatf("latency book %0d holds %0d levels", book, model.levels[book]));
              end
              release_edge = cycle + 3;
              if (release_edge % 2 != parity) release_edge++;
              tag = push_event(lane, event_word(delete[0], side[0], instrument, 40 + lane, 20000 + engine, 1'b0), release_edge);
              gen_present[book][40 + lane] = !delete[0];
              gen_levels[book] = 1 - delete;
              quiet(2);
              if (!accept_edge_of.exists(tag) || accept_edge_of[tag] != release_edge) begin
                fail($sformatf("isolated event to engine %0d not accepted in its cycle", engine));
              end else begin
                if (last_latency[book] != LATENCY) begin
                  fail($sformatf("latency %0d cycles for engine %0d side %0d lane %0d edge %0d", last_latency[book], engine,
                                 side, lane, release_edge));
                end
                if (last_latency[book] > latency_max) latency_max = last_latency[book];
                if (last_latency[book] < latency_min) latency_min = last_latency[book];
              end
            end
          end
        end
      end
    end
  endtask

  // Sustained traffic: both lanes offer an event in every cycle. Every six cycles the twelve events
  // cover each pipeline once in a shuffled order, books are held near a target size, and most
  // prices fall near the touch, so about one event in five moves a best level.
  task automatic sustained(int blocks, int target, output longint window_offered, output longint window_accepted);
    longint offered_start;
    longint accepted_start;
    int generated;
    generated = 0;
    offered_start = offered[0] + offered[1];
    accepted_start = accepted[0] + accepted[1];
    while (generated < blocks) begin
      if (lane_queue[0].size() < 24 && lane_queue[1].size() < 24) begin
        int order [12];
        for (int index = 0; index < 12; index++) order[index] = index;
        for (int index = 11; index > 0; index--) begin
          int other;
          int keep;
          other = random_below(index + 1);
          keep = order[index];
          order[index] = order[other];
          order[other] = keep;
        end
        for (int index = 0; index < 12; index++) begin
          int engine;
          bit side;
          int instrument;
          engine = order[index] / 2;
          side = order[index][0];
          instrument = engine * INSTRUMENTS_PER_ENGINE + random_below(INSTRUMENTS_PER_ENGINE);
          void'(push_event(index % 2, draw_event(instrument, side, steer(book_of(instrument, side), target))));
        end
        generated++;
      end else begin
        @(cycle_done);
      end
    end
    while (!lanes_empty()) @(cycle_done);
    window_offered = offered[0] + offered[1] - offered_start;
    window_accepted = accepted[0] + accepted[1] - accepted_start;
  endtask

  task automatic test_workload();
    int latency_max;
    int latency_min;
    longint window_offered;
    longint window_accepted;
    realtime start_time;
    measure_latency(latency_max, latency_min);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    gen_spread = 30;
    start_time = $realtime;
    sustained(900, 24, window_offered, window_accepted);
    $display("FIGURE workload_start_ns %0d", $rtoi(start_time));
    $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
    $display("NOTE workload: %0d events offered, %0d accepted, %0d applied, %0d rejected, %0d updates", window_offered,
             window_accepted, events_applied, events_rejected, updates_seen);
    $display("FIGURE lane_accept_pct %0d", (window_accepted * 100) / window_offered);
    quiet();
  endtask

  // One pipeline under a burst: both lanes offer its events in every cycle, lane 0 for the lower half of
  // its instruments and lane 1 for the upper half, in runs of one to six back-to-back events on one
  // instrument. The figure counts applied operations in a window that starts after the backlog has built.
  task automatic burst(int engine, bit side, int length, int warmup, output int per_100);
    int window_start;
    longint ops;
    for (int lane = 0; lane < 2; lane++) begin
      int queued;
      queued = 0;
      while (queued < length) begin
        int instrument;
        int run;
        instrument = engine * INSTRUMENTS_PER_ENGINE + lane * 8 + random_below(8);
        run = 1 + random_below(6);
        for (int step = 0; step < run; step++) begin
          void'(push_event(lane, draw_event(instrument, side, steer(book_of(instrument, side), 20))));
        end
        queued += run;
      end
    end
    wait_cycles(warmup);
    window_engine = engine;
    window_side = side;
    window_applied = 0;
    measure_window = 1'b1;
    window_start = int'(cycle);
    while (lane_queue[0].size() > 4 && lane_queue[1].size() > 4) @(cycle_done);
    measure_window = 1'b0;
    ops = window_applied;
    per_100 = int'((ops * 100 + (cycle - window_start) / 2) / (cycle - window_start));
    $display("NOTE burst engine %0d side %0d: %0d operations applied in %0d cycles", engine, side, ops, cycle - window_start);
    quiet();
  endtask

  // Every pipeline takes a short burst; the figure is the lower rate of two long bursts (engine 2 ask,
  // engine 3 bid), whose windows of about 2,000 cycles keep the count's rounding below 0.1
  task automatic test_burst();
    int rate;
    int lowest;
    lowest = 1000;
    gen_spread = 10;
    for (int pipeline = 0; pipeline < 12; pipeline++) begin
      bit long_burst;
      long_burst = pipeline == 5 || pipeline == 6;
      burst(pipeline / 2, pipeline[0], long_burst ? 520 : 120, 60, rate);
      if (long_burst && rate < lowest) lowest = rate;
    end
    $display("FIGURE burst_ops_per_100_cycles %0d", lowest);
  endtask

  // Mixed random traffic on a few books or on all of them
  task automatic random_traffic(int events, int instruments, int prices, int target, int idle_percent);
    int base;
    base = random_below(SERVED_INSTRUMENTS - instruments + 1);
    for (int count = 0; count < events; count++) begin
      int lane;
      int instrument;
      bit side;
      logic [63:0] word;
      lane = random_below(2);
      instrument = base + random_below(instruments);
      side = random_below(2);
      if (chance(2)) begin
        // unserved instrument or slot 63
        if (chance(50)) begin
          word = event_word(random_below(2), random_below(2), 96 + random_below(32), random_below(64), 5, 0);
        end else begin
          word = event_word(random_below(2), random_below(2), random_below(96), 63, 5, 0);
        end
      end else if (chance(4)) begin
        // duplicate add or absent delete, or an event that races its own slot
        word = event_word(random_below(2), side, instrument, random_below(63), draw_price(book_of(instrument, side), gen_spread), chance(50));
      end else begin
        word = draw_event(instrument, side, steer(book_of(instrument, side), target));
      end
      if (prices > 0 && !word[23]) begin
        word[14:0] = 15'(gen_mid[book_of(instrument, side)] + random_below(prices));
      end
      if (gen_reserved) word[63:31] = {random_next(), 1'(random_next())};
      void'(push_event(lane, word, chance(idle_percent) ? cycle + 2 + random_below(12) : -1));
      while (lane_queue[lane].size() > 6) @(cycle_done);
    end
  endtask

  // Back-to-back events on one book of every pipeline in turn. Over a background of about 40 levels a few
  // slots (0 to 7 and 32 to 39, which differ in bit 5 only) are added and deleted. An event often takes
  // the slot of the event before it, or that slot with bit 5 inverted, so a slot is deleted right behind
  // its add, or added again and deleted while its earlier moves are still being reported. Now and then
  // the lanes go idle for a few cycles, which gives issue gaps of four and more. Prices come from three
  // values at the touch or from the whole 15-bit range, and about 5% of events are rejects. The book is
  // then drained best level first, so that every node it held becomes the root and is published.
  task automatic churn(int events);
    for (int pipeline = 0; pipeline < 2 * ENGINES; pipeline++) begin
      int instrument;
      bit side;
      int book;
      int last_slot;
      instrument = (pipeline / 2) * INSTRUMENTS_PER_ENGINE + random_below(INSTRUMENTS_PER_ENGINE);
      side = pipeline[0];
      book = book_of(instrument, side);
      for (int slot = 8; slot < BOOK_DEPTH && gen_levels[book] < 40; slot++) begin
        if ((slot < 32 || slot >= 40) && !gen_present[book][slot]) begin
          void'(push_event(slot % 2, event_word(1'b0, side, instrument, slot, chance(30) ? random_below(32768)
                                                : draw_price(book, 60), chance(gen_implied_percent))));
          gen_present[book][slot] = 1'b1;
          gen_levels[book]++;
        end
      end
      last_slot = random_below(8);
      for (int count = 0; count < events; count++) begin
        int slot;
        int lane;
        bit delete;
        int price;
        longint release_edge;
        if (chance(30)) begin
          slot = last_slot;
        end else if (chance(30)) begin
          slot = last_slot ^ 32;
        end else begin
          slot = random_below(8) + (chance(50) ? 32 : 0);
        end
        last_slot = slot;
        delete = gen_present[book][slot];
        if (chance(5)) begin
          delete = !delete;
        end else begin
          gen_present[book][slot] = !delete;
          gen_levels[book] += delete ? -1 : 1;
        end
        price = chance(70) ? (side ? gen_mid[book] + 1 + random_below(3) : gen_mid[book] - random_below(3)) : random_below(32768);
        lane = random_below(2);
        release_edge = -1;
        if (chance(15)) begin
          while (!lanes_empty()) @(cycle_done);
          release_edge = cycle + 2 + random_below(5);
        end
        void'(push_event(lane, event_word(delete, side, instrument, slot, price, chance(gen_implied_percent)), release_edge));
        while (lane_queue[lane].size() > 6) @(cycle_done);
      end

      drain_book(0, side, instrument);
      quiet();
      gen_sync();
    end
  endtask

  // Delete every level of a book in the order in which the levels become its root, so that every node it
  // held is published. A copy of the model gives that order, which at equal price follows the tie rule.
  task automatic drain_book(int lane, bit side, int instrument);
    book_model ahead;
    int book;
    book = book_of(instrument, side);
    quiet();
    ahead = new model;
    while (ahead.levels[book] > 0) begin
      logic [63:0] word;
      word = event_word(1'b1, side, instrument, ahead.slot[book][1], 0, 1'b0);
      void'(ahead.apply(word, lane));
      void'(push_event(lane, word));
      while (lane_queue[lane].size() > 6) @(cycle_done);
    end
  endtask

  // Position that an add reaches at a level when it is steered by the model's free counts
  function automatic int path_position(book_model heap, int book, int level);
    int position;
    position = 1;
    for (int step = 0; step < level; step++) begin
      position = (heap.free_count[book][2 * position + 1] > heap.free_count[book][2 * position]) ? 2 * position + 1 : 2 * position;
    end
    return position;
  endfunction

  // An add priced worst of all sinks through a book of 15 levels or more, and the root is deleted GAP cycles
  // after it, when the add's reports from levels 3 and 4 reach the delete at level 0. The add takes each slot
  // one bit away from the root's in turn. Then the root is added again and the sunk slot deleted.
  task automatic sink_under_root(int lane, bit side, int instrument, int gap);
    int book;
    int root_slot;
    int root_price;
    bit root_implied;
    book = book_of(instrument, side);
    for (int bit_number = 0; bit_number < 6; bit_number++) begin
      int other;
      quiet(16);
      root_slot = model.slot[book][1];
      root_price = model.price[book][1];
      root_implied = model.implied[book][1];
      other = root_slot ^ (1 << bit_number);
      if (model.levels[book] < 15) begin
        fail($sformatf("sink_under_root: book %0d holds only %0d levels", book, model.levels[book]));
        return;
      end
      if (other == 63 || model.present[book][other]) continue;
      // implied, so that it is the worst level under either tie rule
      void'(push_event(lane, event_word(1'b0, side, instrument, other, side ? 32767 : 0, 1'b1)));
      void'(push_event(lane, event_word(1'b1, side, instrument, root_slot, 0, 1'b0), -1, last_tag, gap));
      void'(push_event(lane, event_word(1'b0, side, instrument, root_slot, root_price, root_implied), -1, last_tag, 4));
      void'(push_event(lane, event_word(1'b1, side, instrument, other, 0, 1'b0), -1, last_tag, 4));
    end
  endtask

  // An add priced best of all moves every node on its path one level down. The node that it pushes down from
  // LEVEL is deleted GAP cycles after it, while that move is still only in the move reports or just landing
  // in the position tables. With a helper, the pushed node's slot with bit 5 inverted is deleted and added
  // again first, so that the delete follows a delete of a slot 32 apart, or of its own slot, by 12 or 13 cycles.
  task automatic push_down(int lane, bit side, int instrument, int level, int gap, bit helper);
    book_model ahead;
    int book;
    int position;
    int helper_slot;
    int pusher_slot;
    int pusher_price;
    int lead;
    logic [63:0] word;
    quiet(16);
    book = book_of(instrument, side);
    ahead = new model;
    position = path_position(ahead, book, level);
    if (ahead.levels[book] < 32 || ahead.levels[book] > 60 || ahead.is_empty(book, position)) begin
      fail($sformatf("push_down: book %0d holds %0d levels, or none at level %0d of the path", book, ahead.levels[book], level));
      return;
    end
    helper_slot = ahead.slot[book][position] ^ 32;
    lead = -1;
    if (helper && helper_slot != 63 && ahead.present[book][helper_slot]) begin
      int helper_position;
      helper_position = ahead.find_slot(book, helper_slot);
      word = event_word(1'b1, side, instrument, helper_slot, 0, 1'b0);
      void'(ahead.apply(word, lane));
      void'(push_event(lane, word));
      word = event_word(1'b0, side, instrument, helper_slot, model.price[book][helper_position], model.implied[book][helper_position]);
      void'(ahead.apply(word, lane));
      void'(push_event(lane, word, -1, last_tag, 2));
      // an issue gap of three would be stretched to four in the entry
      lead = (10 - gap == 3) ? 4 : 10 - gap;
      position = path_position(ahead, book, level);
      if (ahead.is_empty(book, position)) return;
    end
    pusher_slot = random_below(63);
    while (ahead.present[book][pusher_slot]) pusher_slot = (pusher_slot + 1) % 63;
    pusher_price = side ? ahead.price[book][1] - 1 : ahead.price[book][1] + 1;
    void'(push_event(lane, event_word(1'b0, side, instrument, pusher_slot, pusher_price, 1'b0), -1, (lead > 0) ? last_tag : -1, lead));
    void'(push_event(lane, event_word(1'b1, side, instrument, ahead.slot[book][position], 0, 1'b0), -1, last_tag, gap));
  endtask

  task automatic test_random();
    junk_data = 1'b1;
    gen_reserved = 1'b1;
    gen_implied_percent = 50;
    // one book of every pipeline, a few slots, back to back
    ready_mode = '{READY_DROP, READY_DROP};
    ready_percent = '{10, 10};
    churn(200);
    // a handful of books, filled deep
    gen_far_percent = 10;
    random_traffic(3000, 3, 0, 55, 10);
    quiet();
    gen_sync();
    // all books, east stalls
    ready_mode = '{READY_STALLS, READY_STALLS};
    ready_percent = '{8, 8};
    random_traffic(6000, SERVED_INSTRUMENTS, 0, 20, 20);
    ready_mode = '{READY_HIGH, READY_HIGH};
    quiet();
    gen_sync();
    // fill one book to 63 levels, then drain it
    begin
      int instrument;
      bit side;
      int book;
      instrument = random_below(SERVED_INSTRUMENTS);
      side = random_below(2);
      book = book_of(instrument, side);
      while (gen_levels[book] < BOOK_DEPTH) void'(push_event(random_below(2), draw_event(instrument, side, 100)));
      void'(push_event(0, event_word(0, side, instrument, random_below(63), 1, 0)));
      quiet();
      while (gen_levels[book] > 0) begin
        void'(push_event(0, draw_event(instrument, side, 0)));
        while (lane_queue[0].size() > 6) @(cycle_done);
      end
      quiet();
    end
  endtask

  // Long stalls at the east edge while both lanes stream, then one lane held for 800 cycles
  task automatic test_stall();
    longint window_offered;
    longint window_accepted;
    longint accepted_before;
    ready_mode = '{READY_STALLS, READY_STALLS};
    ready_percent = '{20, 20};
    gen_spread = 3;
    sustained(400, 16, window_offered, window_accepted);
    $display("NOTE stall run: %0d of %0d offered events accepted under random stalls", window_accepted, window_offered);
    ready_mode = '{READY_HIGH, READY_HIGH};
    quiet();
    gen_sync();

    // up0_ready low while events for every engine keep coming; no update may be lost
    ready_mode = '{READY_LOW, READY_HIGH};
    for (int count = 0; count < 1200; count++) begin
      int instrument;
      bit side;
      instrument = random_below(SERVED_INSTRUMENTS);
      side = random_below(2);
      void'(push_event(instrument % 2, draw_event(instrument, side, steer(book_of(instrument, side), 16))));
    end
    wait_cycles(600);
    accepted_before = accepted[0] + accepted[1];
    wait_cycles(200);
    $display("NOTE stall run: %0d events accepted in the last 200 cycles of an 800-cycle stall of lane 0, %0d updates waiting",
             accepted[0] + accepted[1] - accepted_before, expected_count);
    ready_mode = '{READY_HIGH, READY_HIGH};
    quiet();
  endtask

  //==========================================================================
  // RESET RUNS
  //==========================================================================

  // Traffic in the background until stopped
  bit background = 1'b0;

  task automatic background_traffic();
    while (background) begin
      if (rst_n && lane_queue[0].size() < 4 && lane_queue[1].size() < 4) begin
        int instrument;
        bit side;
        instrument = random_below(SERVED_INSTRUMENTS);
        side = random_below(2);
        // a book's events keep to one lane, so that they are accepted in the order drawn
        void'(push_event(instrument % 2, draw_event(instrument, side, steer(book_of(instrument, side), 12)),
                         chance(30) ? cycle + 2 + random_below(4) : -1));
      end else begin
        @(cycle_done);
      end
    end
  endtask

  // A read whose first frame has started a request, and whose data wait in the node's read buffer when a
  // core reset comes. The reset empties the buffer, so the first frame of the next read must start a new
  // request (busy), and the read then brings the count made after the reset.
  task automatic buffered_read_across_reset(int node, int register_number);
    frame_result_t result;
    give_count(node, register_number);
    give_count(node, register_number);
    quiet(2);
    ring_frame(1'b0, node, register_number, 16'h0000, result);
    if (result.lost || result.status != 8'h02) begin
      fail($sformatf("bench: read of node %0d register %0d did not start a request (status %02h)", node, register_number,
                     result.status));
    end
    repeat (30) @(ring_cycle_done);
    core_reset(CORE_RESET_CYCLES);
    wait_ready();
    give_count(node, register_number);
    quiet(2);
    ring_frame(1'b0, node, register_number, 16'h0000, result);
    if (!result.lost && result.status[0]) begin
      fail($sformatf("first read of node %0d register %0d after a core reset answered done with %0d, model %0d", node,
                     register_number, result.data, model.read_counter(node, register_number)));
    end
    check_counter(node, register_number);
  endtask

  // Core reset alone in mid-traffic, the ring running, and a ring access and events in the first cycle after it
  task automatic test_reset_core();
    junk_data = 1'b1;
    for (int round = 0; round < 4; round++) begin
      background = 1'b1;
      fork
        background_traffic();
      join_none
      wait_cycles(150 + random_below(400));
      // rejects, so that the counters hold something
      void'(push_event(0, event_word(0, 0, 100 + round, 5, 1, 0)));
      void'(push_event(1, event_word(1, 1, 3, 63, 1, 0)));
      wait_cycles(random_below(30));
      fork
        core_reset(CORE_RESET_CYCLES + ((round % 2) ? random_below(20) : 0));
        begin
          // a ring read that the reset meets
          wait_cycles(random_below(3));
          check_counter(random_below(RING_NODES), random_below(6));
        end
      join
      background = 1'b0;
      // events waiting in the first cycle after the reset
      void'(push_event(0, draw_event(16 * round, 0, 100)));
      void'(push_event(1, draw_event(16 * round + 1, 1, 100)));
      fork
        check_counter(round % RING_NODES, round % 2);
        wait_ready();
      join
      // eight adds to one book after the reset, then deletes
      for (int count = 0; count < 8; count++) begin
        void'(push_event(count % 2, draw_event(50, 1, 100)));
      end
      for (int count = 0; count < 4; count++) begin
        void'(push_event(1, draw_event(50, 1, 0)));
      end
      quiet();
      check_all_counters(1'b0);
    end
    buffered_read_across_reset(0, 1);
    buffered_read_across_reset(1 + random_below(ENGINES), random_below(6));
  endtask

  // Ring reset alone in mid-traffic: sorting continues, counters keep their values. In even rounds the
  // access that the reset cut starts again at the fourth rising edge of ring_clk after the release; in odd
  // rounds a frame starts one to three edges after the release and must get no answer.
  task automatic test_reset_ring();
    junk_data = 1'b1;
    background = 1'b1;
    fork
      background_traffic();
    join_none
    for (int round = 0; round < 8; round++) begin
      int wait_ring;
      int early_offset;
      // a write to a counter that the traffic leaves alone, then reads, with the reset at a random point
      begin
        int tag;
        tag = push_event(round % 2, event_word(0, 0, 96 + round, 1, 1, 0));
        while (!accept_edge_of.exists(tag)) @(cycle_done);
        wait_cycles(20);
      end
      wait_ring = random_below(30);
      early_offset = (round % 2) ? 1 + (round / 2) % 3 : 0;
      fork
        begin
          clear_counter(0, round % 2);
          check_counter(0, round % 2);
          repeat (4) check_counter(random_below(RING_NODES), random_below(6));
        end
        begin
          repeat (wait_ring) @(ring_cycle_done);
          #(random_below(9000) * 0.001);
          ring_reset_now(RING_RESET_CYCLES + ((round % 3 == 2) ? random_below(5) : 0), early_offset);
          if (early_offset == 0) begin
            while (ring_first_start < 0) @(ring_cycle_done);
            if (ring_first_start != RING_START_EDGE) begin
              fail($sformatf("bench: first frame after ring reset %0d started at edge %0d after the release", round,
                             ring_first_start));
            end
          end else begin
            early_frame_done(early_tag);
          end
        end
      join
      check_counter(random_below(RING_NODES), 0);
    end
    background = 1'b0;
    quiet();
    $display("NOTE ring resets: %0d frames sent early, %0d of them lost, the rest came back unchanged", early_sent, early_lost);
  endtask

  // Ring reset from now over a number of rising edges, released 1 ns after the last. With early_offset
  // set, a frame is sent that many edges after the release, before the ring may take one.
  task automatic ring_reset_now(int edges, int early_offset = 0);
    ring_rst_n = 1'b0;
    ring_resets++;
    if (ring_cycle - last_write_ring_cycle <= 40) begin
      // the clear may or may not reach the core
      counter_unsure[last_write_node][last_write_register] = 1'b1;
      counter_offset[last_write_node][last_write_register] = last_write_previous;
    end
    repeat (edges) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    ring_release_edge = ring_cycle;
    ring_first_start = -1;
    early_tag = (early_offset > 0) ? early_frame(early_offset) : -1;
  endtask

  // Both resets at their minimum lengths, alone and together, in each ring cycle of a transfer between the
  // clocks: from the cycle in which the frame's command reaches its node (the request starts three cycles
  // later) to eleven cycles after it, which covers the request, the acknowledge and the return to idle.
  // Together: reads and writes at every offset. Core reset alone: reads at every offset, writes at even
  // ones. Ring reset alone: writes at every offset, reads at even ones. After a core reset the first read
  // is compared with the model, since the reset empties the read buffer.
  task automatic test_reset_transfer();
    junk_data = 1'b1;
    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset < 12; offset++) begin
        for (int write = 0; write < 2; write++) begin
          int node;
          int register_number;
          if (which == 0 && write == 1 && offset % 2 == 1) continue;
          if (which == 1 && write == 0 && offset % 2 == 1) continue;
          node = (offset + 3 * which + write) % RING_NODES;
          register_number = (node == 0) ? offset % 2 : (offset + write) % 6;
          give_count(node, register_number);
          quiet(2);
          @(ring_cycle_done);
          fork
            begin
              if (write) begin
                clear_counter(node, register_number);
              end else begin
                check_counter(node, register_number);
              end
            end
            begin
              repeat (node + offset) @(ring_cycle_done);
              case (which)
                0: core_reset(CORE_RESET_CYCLES);
                1: ring_reset_now(RING_RESET_CYCLES);
                default: begin
                  fork
                    core_reset(CORE_RESET_CYCLES);
                    ring_reset_now(RING_RESET_CYCLES);
                  join
                end
              endcase
            end
          join
          if (which != 1) begin
            // events and a read in the first cycles after the core reset
            void'(push_event(0, draw_event(offset, 0, 100)));
            fork
              check_counter(node, register_number);
              wait_ready();
            join
          end else begin
            check_counter(node, register_number);
          end
        end
      end
    end
    quiet();
    check_all_counters();
  endtask

  // Events that step one counter: a dispatch reject, a duplicate add, an absent delete, or an add to a
  // book of 63 levels (filled first when it holds fewer)
  task automatic give_count(int node, int register_number);
    int instrument;
    bit side;
    int book;
    if (node == 0) begin
      void'(push_event(register_number % 2, event_word(1'b1, 1'b0, 120, 3, 0, 1'b0)));
      return;
    end
    instrument = (node - 1) * INSTRUMENTS_PER_ENGINE + 2;
    side = (register_number % 6) >= 3;
    case (register_number % 3)
      REGISTER_DUPLICATE: begin
        void'(push_event(0, event_word(1'b0, side, instrument, 9, 100, 1'b0)));
        void'(push_event(0, event_word(1'b0, side, instrument, 9, 100, 1'b0)));
      end
      REGISTER_ABSENT: begin
        void'(push_event(0, event_word(1'b1, side, instrument, 10, 0, 1'b0)));
      end
      default: begin
        instrument++;
        book = book_of(instrument, side);
        quiet(2);
        for (int slot = 0; slot < BOOK_DEPTH; slot++) begin
          if (!model.present[book][slot]) begin
            void'(push_event(slot % 2, event_word(1'b0, side, instrument, slot, 200 + slot, slot[2])));
            gen_present[book][slot] = 1'b1;
          end
        end
        gen_levels[book] = BOOK_DEPTH;
        void'(push_event(0, event_word(1'b0, side, instrument, random_below(BOOK_DEPTH), 150, 1'b0)));
      end
    endcase
  endtask

  //==========================================================================
  // DIRECTED CASES
  //==========================================================================

  int case_file;
  string case_name = "";
  longint case_start = 0;
  int case_count = 0;
  int case_misses = 0;

  function automatic bit parse_side(string text);
    return text == "ask";
  endfunction

  // Timing field: @N (edge N of the case), +N (N cycles after the last event's transfer) or - (as soon as possible)
  function automatic void parse_timing(string text, output longint release_edge, output int after_tag, output int gap);
    release_edge = -1;
    after_tag = -1;
    gap = 0;
    if (text.len() > 1 && text[0] == "@") begin
      release_edge = case_start + text.substr(1, text.len() - 1).atoi();
    end else if (text.len() > 1 && text[0] == "+") begin
      after_tag = last_tag;
      gap = text.substr(1, text.len() - 1).atoi();
    end
  endfunction

  task automatic run_case_file(string path);
    int file;
    string line;
    int line_number;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while (!$feof(file)) begin
      string command;
      int count;
      line = "";
      count = $fgets(line, file);
      line_number++;
      if (count <= 0) continue;
      command = "";
      count = $sscanf(line, "%s", command);
      if (count <= 0 || command.len() == 0 || command[0] == "#") continue;
      run_command(command, line, $sformatf("%s:%0d", path, line_number));
    end
    $fclose(file);
  endtask

  task automatic run_command(string command, string line, string where);
    string timing;
    string lane_text;
    string op_text;
    string side_text;
    string flag_text;
    int lane;
    int instrument;
    int slot;
    int price;
    int count;
    int number;
    longint release_edge;
    int after_tag;
    int gap;
    logic [63:0] word;

    case (command)
      "case": begin
        quiet();
        if (timing_misses > case_misses) begin
          $display("NOTE case %s: %0d events accepted after their planned edge", case_name, timing_misses - case_misses);
        end
        case_misses = timing_misses;
        count = $sscanf(line, "%s %s", command, case_name);
        case_count++;
        $display("CASE %s", case_name);
        for (int engine = 0; engine < ENGINES; engine++) wait_max[engine] = 0;
        case_start = cycle + 1;
      end
      "ev": begin
        count = $sscanf(line, "%s %s %d %s %s %d %d %d %s", command, timing, lane, op_text, side_text, instrument, slot, price, flag_text);
        if (count != 9) begin
          fail($sformatf("%s: cannot read event line", where));
          return;
        end
        parse_timing(timing, release_edge, after_tag, gap);
        word = event_word(op_text == "del", parse_side(side_text), instrument, slot, price, flag_text == "imp");
        void'(push_event(lane, word, release_edge, after_tag, gap));
      end
      "raw": begin
        count = $sscanf(line, "%s %s %d %h", command, timing, lane, word);
        if (count != 4) begin
          fail($sformatf("%s: cannot read raw line", where));
          return;
        end
        parse_timing(timing, release_edge, after_tag, gap);
        void'(push_event(lane, word, release_edge, after_tag, gap));
      end
      "fill": begin
        // fill LANE SIDE INSTRUMENT COUNT FIRST_SLOT PRICE STEP FLAG
        int first_slot;
        int step;
        count = $sscanf(line, "%s %d %s %d %d %d %d %d %s", command, lane, side_text, instrument, number, first_slot, price, step, flag_text);
        if (count != 9) begin
          fail($sformatf("%s: cannot read fill line", where));
          return;
        end
        for (int index = 0; index < number; index++) begin
          void'(push_event(lane, event_word(1'b0, parse_side(side_text), instrument, first_slot + index, price + index * step, flag_text == "imp")));
        end
      end
      "pairs": begin
        // pairs ADD_LANE DELETE_LANE SIDE INSTRUMENT SLOT PRICE FIRST_GAP LAST_GAP: add, then delete at each gap
        int delete_lane;
        int first_gap;
        int last_gap;
        count = $sscanf(line, "%s %d %d %s %d %d %d %d %d", command, lane, delete_lane, side_text, instrument, slot, price, first_gap, last_gap);
        if (count != 9) begin
          fail($sformatf("%s: cannot read pairs line", where));
          return;
        end
        for (int pair_gap = first_gap; pair_gap <= last_gap; pair_gap++) begin
          int add_tag;
          add_tag = push_event(lane, event_word(1'b0, parse_side(side_text), instrument, slot, price, pair_gap[0]), -1,
                               (last_tag >= 0) ? last_tag : -1, 24);
          void'(push_event(delete_lane, event_word(1'b1, parse_side(side_text), instrument, slot, 0, 1'b0), -1, add_tag, pair_gap));
        end
      end
      "wait": begin
        count = $sscanf(line, "%s %d", command, number);
        wait_cycles(number);
      end
      "quiet": begin
        quiet();
      end
      "reset": begin
        // at once, with whatever is in flight
        core_reset(CORE_RESET_CYCLES);
        wait_ready();
      end
      "ringreset": begin
        // a counter write and reads that a ring reset meets, while the queued events stream
        int delay;
        delay = random_below(40);
        fork
          begin
            clear_counter(0, 0);
            check_counter(3, 2);
            check_counter(0, 1);
          end
          begin
            repeat (delay) @(ring_cycle_done);
            ring_reset_now(RING_RESET_CYCLES);
          end
        join
      end
      "toggle": begin
        // toggle LANE SIDE FIRST_INSTRUMENT COUNT SLOT ROUNDS: add and delete one slot in turn, so that every
        // event changes the best level of its book
        int first;
        int rounds;
        count = $sscanf(line, "%s %d %s %d %d %d %d", command, lane, side_text, first, number, slot, rounds);
        if (count != 7) begin
          fail($sformatf("%s: cannot read toggle line", where));
          return;
        end
        for (int round = 0; round < rounds; round++) begin
          for (int index = 0; index < number; index++) begin
            void'(push_event(lane, event_word(round[0], parse_side(side_text), first + index, slot, 100 + round, round[1])));
          end
        end
      end
      "readd": begin
        // readd SIDE SLOT PRICE FLAG ROUNDS: in one book of every engine (instrument 16e + 14), add and delete
        // one slot in turn with the same price and flag, so that only the root's empty flag changes
        int rounds;
        count = $sscanf(line, "%s %s %d %d %s %d", command, side_text, slot, price, flag_text, rounds);
        if (count != 6) begin
          fail($sformatf("%s: cannot read readd line", where));
          return;
        end
        for (int round = 0; round < rounds; round++) begin
          for (int engine = 0; engine < ENGINES; engine++) begin
            void'(push_event(engine % 2, event_word(round[0], parse_side(side_text), engine * INSTRUMENTS_PER_ENGINE + 14,
                                                    slot, price, flag_text == "imp")));
          end
        end
      end
      "sinkroot": begin
        // sinkroot LANE SIDE INSTRUMENT FIRST_GAP LAST_GAP
        int first_gap;
        int last_gap;
        count = $sscanf(line, "%s %d %s %d %d %d", command, lane, side_text, instrument, first_gap, last_gap);
        if (count != 6) begin
          fail($sformatf("%s: cannot read sinkroot line", where));
          return;
        end
        for (int pair_gap = first_gap; pair_gap <= last_gap; pair_gap++) begin
          sink_under_root(lane, parse_side(side_text), instrument, pair_gap);
        end
      end
      "pushdown": begin
        // pushdown LANE SIDE INSTRUMENT FIRST_GAP LAST_GAP HELPER_LAST_GAP: levels 2 to 4, at every gap, and
        // with a helper up to its own last gap
        int first_gap;
        int last_gap;
        int helper_last_gap;
        count = $sscanf(line, "%s %d %s %d %d %d %d", command, lane, side_text, instrument, first_gap, last_gap, helper_last_gap);
        if (count != 7) begin
          fail($sformatf("%s: cannot read pushdown line", where));
          return;
        end
        for (int level = 2; level <= 4; level++) begin
          for (int pair_gap = first_gap; pair_gap <= last_gap; pair_gap++) begin
            push_down(lane, parse_side(side_text), instrument, level, pair_gap, 1'b0);
            if (pair_gap <= helper_last_gap) push_down(lane, parse_side(side_text), instrument, level, pair_gap, 1'b1);
          end
        end
      end
      "drain": begin
        // drain LANE SIDE INSTRUMENT
        count = $sscanf(line, "%s %d %s %d", command, lane, side_text, instrument);
        drain_book(lane, parse_side(side_text), instrument);
      end
      "upready": begin
        count = $sscanf(line, "%s %d %s %d", command, lane, op_text, number);
        ready_mode[lane] = (op_text == "low") ? READY_LOW : (op_text == "drop") ? READY_DROP : (op_text == "stalls") ? READY_STALLS : READY_HIGH;
        ready_percent[lane] = number;
      end
      "maxwait": begin
        // maxwait ENGINE CYCLES: longest wait of the engine's updates beyond the latency, since the case began
        count = $sscanf(line, "%s %d %d", command, instrument, number);
        quiet();
        $display("NOTE case %s: longest wait of engine %0d updates %0d cycles", case_name, instrument, wait_max[instrument]);
        if (wait_max[instrument] > number) begin
          fail($sformatf("case %s: an update of engine %0d waited %0d cycles, more than %0d", case_name, instrument, wait_max[instrument], number));
        end
      end
      "latency": begin
        int latency_max;
        int latency_min;
        measure_latency(latency_max, latency_min);
        $display("NOTE case %s: latency %0d to %0d cycles", case_name, latency_min, latency_max);
      end
      "counters": begin
        quiet();
        check_all_counters();
      end
      "ring": begin
        // ring read|write NODE REGISTER: a counter read compared with the model, or a clear
        count = $sscanf(line, "%s %s %d %d", command, op_text, instrument, number);
        if (count != 4) begin
          fail($sformatf("%s: cannot read ring line", where));
          return;
        end
        quiet();
        if (op_text == "write") begin
          clear_counter(instrument, number);
        end else if (instrument == 7) begin
          logic [15:0] value;
          bit done;
          longint answer_edge;
          ring_access(1'b0, 7, number, 16'h3c5a, value, done, answer_edge);
        end else begin
          check_counter(instrument, number);
        end
      end
      "rejects": begin
        // rejects COUNT: COUNT events for unserved instruments on each lane, back to back
        count = $sscanf(line, "%s %d", command, number);
        if (count != 2) begin
          fail($sformatf("%s: cannot read rejects line", where));
          return;
        end
        for (int index = 0; index < number; index++) begin
          for (lane = 0; lane < 2; lane++) begin
            void'(push_event(lane, event_word(random_below(2), random_below(2), SERVED_INSTRUMENTS + random_below(32),
                                              random_below(64), random_below(32768), random_below(2))));
          end
          while (lane_queue[0].size() > 6 || lane_queue[1].size() > 6) @(cycle_done);
        end
      end
      "expect": begin
        // expect NODE REGISTER VALUE: the model's count at this point, so that a case keeps its aim
        int node;
        int register_number;
        int value;
        count = $sscanf(line, "%s %d %d %d", command, node, register_number, value);
        if (count != 4) begin
          fail($sformatf("%s: cannot read expect line", where));
          return;
        end
        quiet();
        if (model.read_counter(node, register_number) != value) begin
          fail($sformatf("%s: model counts %0d at node %0d register %0d, the case expects %0d", where,
                         model.read_counter(node, register_number), node, register_number, value));
        end
      end
      "sync": begin
        quiet();
        gen_sync();
      end
      "random": begin
        // random EVENTS INSTRUMENTS PRICES TARGET
        int instruments;
        int prices;
        int target;
        count = $sscanf(line, "%s %d %d %d %d", command, number, instruments, prices, target);
        gen_sync();
        random_traffic(number, instruments, prices, target, 0);
      end
      default: begin
        fail($sformatf("%s: unknown command %s", where, command));
      end
    endcase
  endtask

  // The list of case files is tests/cases/cases.txt, or another list given by +cases=FILE
  task automatic test_cases();
    int list;
    string list_path;
    string path;
    list_path = "tests/cases/cases.txt";
    void'($value$plusargs("cases=%s", list_path));
    list = $fopen(list_path, "r");
    if (list == 0) begin
      fail($sformatf("cannot open %s", list_path));
      return;
    end
    while (!$feof(list)) begin
      int count;
      path = "";
      count = $fscanf(list, "%s\n", path);
      if (count == 1 && path.len() > 0 && path[0] != "#") begin
        $display("CASE FILE %s", path);
        run_case_file({"tests/cases/", path});
      end
    end
    $fclose(list);
    $display("NOTE %0d cases, %0d events accepted later than their gap", case_count, timing_misses);
  endtask

  //==========================================================================
  // MAIN
  //==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    repeat (4) void'(random_next());
    model = new();
    for (int book = 0; book < BOOKS; book++) begin
      gen_mid[book] = 8000 + (book / 2) * 37 % 5000;
      last_latency[book] = 0;
    end
    for (int engine = 0; engine < ENGINES; engine++) wait_max[engine] = 0;
    for (int node = 0; node < RING_NODES; node++) begin
      for (int register_number = 0; register_number < 16; register_number++) begin
        counter_unsure[node][register_number] = 1'b0;
        counter_offset[node][register_number] = 0;
      end
    end
    gen_sync();
    if (model.outright_first) begin
      $display("NOTE test %s seed %0d clock %0d ps, outright ahead of implied at equal price", test_name, seed, period_ps);
    end else begin
      $display("NOTE test %s seed %0d clock %0d ps, equal prices tie", test_name, seed, period_ps);
    end

    power_up_reset();
    wait_ready();
    // a ring access straight after power-up, and a frame to the absent node 7
    check_counter(0, 0);
    begin
      logic [15:0] value;
      bit done;
      longint answer_edge;
      ring_access(1'b0, 7, 1, 16'hc3a5, value, done, answer_edge);
    end

    case (test_name)
      "workload": test_workload();
      "burst": test_burst();
      "cases": test_cases();
      "random": test_random();
      "stall": test_stall();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_transfer": test_reset_transfer();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    quiet();
    check_all_counters(test_name == "cases" || test_name == "random");
    finish_run();
  end

  task automatic finish_run();
    $display("NOTE %0d cycles, %0d events applied, %0d rejected, %0d updates, ring answers %0d done %0d busy, %0d ring resets",
             cycle, events_applied, events_rejected, updates_seen, ring_done_answers, ring_busy_answers, ring_resets);
    $display("NOTE %0d reads brought the value from before a core reset", reads_before_reset);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    forever begin
      @(cycle_done);
      if (errors > MAX_ERRORS) begin
        $display("NOTE stopping after %0d errors", errors);
        finish_run();
      end
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run still going after %0d cycles (%0d updates outstanding, %0d events queued)", cycle,
                       expected_count, lane_queue[0].size() + lane_queue[1].size()));
        finish_run();
      end
    end
  end

endmodule
