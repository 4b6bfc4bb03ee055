module engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import book_model_pkg::*;

  // LIMITS FROM THE SPECIFICATION
  localparam int CREDITS = 8;                    // credits of one pipeline at the top
  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int INIT_CYCLES = 300;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int ENGINE_NODE = 7;                // an engine alone is addressed as node 7

  // BENCH LIMITS
  localparam int MAX_ERRORS = 20;
  localparam int QUIET_TIMEOUT = 3000;
  localparam int RING_TRIES = 40;
  localparam real RING_PHASE_NS = 2.7;

  // CLOCKS, RESETS AND PORTS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  sorter_pkg::engine_event_t in_event [2];
  sorter_pkg::engine_update_t up_data;
  logic [1:0] credit;
  logic init_done;
  logic up_valid;
  logic up_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [sorter_pkg::ENGINE_CHAINS-1:0] scan_out;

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
    .up_ready(up_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // RUN SETTINGS
  string test_name = "lookup";
  int seed = 1;
  real period_ns = 0.8;
  int period_ps = 800;
  longint watchdog_cycles = 60000;
  bit verbose = 1'b0;

  // BOOKKEEPING
  book_model model;
  int errors = 0;
  longint cycle = 0;
  event cycle_done;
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

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  //==========================================================================
  // TRAFFIC SETTINGS
  //==========================================================================

  // One phase of traffic: its books, slot pool, depth, pattern mix, issue holds and update lane stalls
  int active [$];                                // instruments of the phase, on both sides
  int pool = 48;                                 // slots 0 to pool - 1
  int depth = 30;                                // levels each book is steered to
  int price_span = 400;
  int price_base [BOOKS];
  int triple_percent = 20;                       // delete, add and delete of one slot
  int cross_percent = 25;                        // another book adds the slot that a deep delete removes
  int near_percent = 25;                         // the same book moves a slot close to a deep delete's
  int probe_percent = 0;                         // a move and a delete at a set distance, from an idle pipeline
  int reject_percent = 15;                       // a rejected event inside a pattern
  int hold_percent = 30;                         // an event held one to five cycles after the previous one
  int lane_percent = 100;
  int ready_percent = 100;
  int stall_permille = 0;
  int stall_length = 40;
  int stall_left = 0;
  bit draining = 1'b0;
  longint phase_budget = 0;                      // events still to plan in the phase

  // statistics
  longint events_applied = 0;
  longint events_rejected = 0;
  longint updates_seen = 0;
  longint pattern_count [6] = '{0, 0, 0, 0, 0, 0};

  //==========================================================================
  // EVENT PLANS AND CREDITS
  //==========================================================================

  // Some events are completed only when they are sent, from the book as it stands then
  typedef enum int {
    AS_PLANNED,
    DELETE_PARENT,                               // delete the parent of the word's slot
    DELETE_ROOT,
    ADD_BEST,                                    // add an absent slot at a price better than the root
    DELETE_MOVED                                 // delete a slot that the marked event moved, or a neighbour of it
  } resolve_t;

  typedef struct {
    logic [63:0] word;
    int hold;                                    // least cycles after the side's previous event, -1 for an idle pipeline
    resolve_t resolve;
    bit mark;                                    // keep the book's positions from before this event
  } planned_t;

  int marked_position [2][64];                   // by slot, 0 when absent

  planned_t plan [2][$];
  longint last_sent [2] = '{-100, -100};
  int credits [2] = '{CREDITS, CREDITS};
  logic [63:0] expected [BOOKS][$];
  int expected_count = 0;
  bit traffic_on = 1'b0;
  bit checks_on = 1'b0;                          // after the first reset
  bit in_reset = 1'b0;
  bit last_offer = 1'b0;
  logic [27:0] last_up_data = '0;

  function automatic int book_index(int instrument, bit side);
    return book_of(instrument, side);
  endfunction

  function automatic int draw_price(int book);
    return price_base[book] + random_below(price_span);
  endfunction

  // A present slot of a book, at level 3 or below when deep is asked and one stands there
  function automatic int pick_present(int book, bit deep);
    int choices [$];
    if (deep) begin
      for (int position = 8; position < POSITIONS; position++) begin
        if (!model.is_empty(book, position)) choices.push_back(model.slot[book][position]);
      end
    end
    if (choices.size() == 0) begin
      for (int slot_number = 0; slot_number < 63; slot_number++) begin
        if (model.present[book][slot_number]) choices.push_back(slot_number);
      end
    end
    if (choices.size() == 0) return -1;
    return choices[random_below(choices.size())];
  endfunction

  function automatic int pick_absent(int book);
    int choices [$];
    for (int slot_number = 0; slot_number < pool; slot_number++) begin
      if (!model.present[book][slot_number]) choices.push_back(slot_number);
    end
    if (choices.size() == 0) return -1;
    return choices[random_below(choices.size())];
  endfunction

  function automatic int draw_hold();
    return chance(hold_percent) ? 1 + random_below(5) : 0;
  endfunction

  // The hold before a delete that follows a move: issue distances of two to eight cycles
  function automatic int draw_distance();
    return chance(25) ? 0 : 1 + random_below(7);
  endfunction

  // A price worse than every other level of the book, so that the added node reports a move at every
  // level on its way to the bottom
  function automatic int worst_price(int book);
    return book[0] ? price_base[book] + price_span + random_below(8) : price_base[book] - 1 - random_below(8);
  endfunction

  function automatic void plan_event(bit side, bit delete, int instrument, int slot_number, int hold, bit worst = 1'b0);
    planned_t item;
    int book;
    int price;
    book = book_index(instrument, side);
    price = delete ? 0 : worst ? worst_price(book) : draw_price(book);
    item.word = event_word(delete, side, instrument, slot_number, price, random_below(4) == 0);
    item.hold = hold;
    item.resolve = AS_PLANNED;
    item.mark = 1'b0;
    plan[side].push_back(item);
  endfunction

  function automatic void plan_resolved(bit side, resolve_t resolve, int instrument, int slot_number, int hold);
    plan_event(side, resolve != ADD_BEST, instrument, slot_number, hold);
    plan[side][plan[side].size() - 1].resolve = resolve;
  endfunction

  // Complete a planned event from the model's book; an event that can't be completed stays as planned
  function automatic logic [63:0] resolve_event(planned_t item);
    logic [63:0] word;
    int book;
    int position;
    int slot_number;
    int price;
    word = item.word;
    book = book_index(int'(word[30:24]), word[22]);
    case (item.resolve)
      DELETE_PARENT: begin
        position = model.find_slot(book, int'(word[21:16]));
        if (position >= 2) word[21:16] = 6'(model.slot[book][position >> 1]);
      end
      DELETE_ROOT: begin
        if (!model.is_empty(book, 1)) word[21:16] = 6'(model.slot[book][1]);
      end
      DELETE_MOVED: begin
        int choices [$];
        for (int moved = 0; moved < 63; moved++) begin
          position = model.find_slot(book, moved);
          if (position == 0 || position == marked_position[word[22]][moved]) continue;
          if (position >= 8) choices.push_back(moved);
          for (int bit_number = 0; bit_number < 6; bit_number++) begin
            slot_number = moved ^ (1 << bit_number);
            if (slot_number < 63 && model.find_slot(book, slot_number) >= 8) begin
              choices.push_back(slot_number);
              if (bit_number == 2) choices.push_back(slot_number);
            end
          end
        end
        if (choices.size() > 0) word[21:16] = 6'(choices[random_below(choices.size())]);
      end
      ADD_BEST: begin
        slot_number = pick_absent(book);
        if (slot_number >= 0) word[21:16] = 6'(slot_number);
        if (!model.is_empty(book, 1)) begin
          price = model.price[book][1] + (word[22] ? -1 : 1);
          if (price >= 0 && price < 32768) word[14:0] = 15'(price);
        end
      end
      default: ;
    endcase
    return word;
  endfunction

  // An event that the entry rejects: an add of a present slot or a delete of an absent one
  function automatic void plan_reject(bit side, int instrument, int avoid);
    int book;
    int slot_number;
    book = book_index(instrument, side);
    slot_number = pick_present(book, 1'b0);
    if (slot_number >= 0 && slot_number != avoid && chance(60)) begin
      plan_event(side, 1'b0, instrument, slot_number, draw_hold());
      return;
    end
    slot_number = pick_absent(book);
    if (slot_number >= 0 && slot_number != avoid) begin
      plan_event(side, 1'b1, instrument, slot_number, draw_hold());
    end
  endfunction

  // One event that steers a book towards the phase's depth
  function automatic void plan_steer(bit side, int instrument, int hold);
    int book;
    int slot_number;
    bit add;
    book = book_index(instrument, side);
    if (model.levels[book] < depth) add = chance(80);
    else if (model.levels[book] > depth) add = chance(20);
    else add = chance(50);
    if (model.levels[book] >= BOOK_DEPTH) begin
      add = chance(30);
    end
    if (add) begin
      slot_number = (model.levels[book] >= BOOK_DEPTH) ? random_below(63) : pick_absent(book);
      if (slot_number >= 0) begin
        plan_event(side, 1'b0, instrument, slot_number, hold);
        return;
      end
    end
    slot_number = pick_present(book, chance(70));
    if (slot_number >= 0) begin
      plan_event(side, 1'b1, instrument, slot_number, hold);
    end else begin
      slot_number = pick_absent(book);
      if (slot_number >= 0) plan_event(side, 1'b0, instrument, slot_number, hold);
    end
  endfunction

  // Plan the next pattern of a side, from the model's state after every event planned so far
  function automatic void plan_pattern(bit side);
    int instrument;
    int other;
    int book;
    int other_book;
    int target;
    int near;
    int choice;

    if (draining) begin
      int books [$];
      foreach (active[index]) begin
        if (model.levels[book_index(active[index], side)] > 0) books.push_back(active[index]);
      end
      if (books.size() == 0) return;
      instrument = books[random_below(books.size())];
      target = pick_present(book_index(instrument, side), chance(50));
      plan_event(side, 1'b1, instrument, target, draw_hold());
      return;
    end
    if (phase_budget <= 0) return;

    instrument = active[random_below(active.size())];
    book = book_index(instrument, side);
    choice = random_below(100);

    // books below their depth grow first, since most patterns take more levels than they add
    if (model.levels[book] < depth - 2 && chance(85)) choice = 100;

    // delete, add and delete of one slot: the second delete's floor is the first
    if (choice < triple_percent && model.levels[book] > 0) begin
      target = pick_present(book, chance(50));
      plan_event(side, 1'b1, instrument, target, draw_hold());
      if (chance(reject_percent)) plan_reject(side, instrument, target);
      plan_event(side, 1'b0, instrument, target, draw_hold(), chance(60));
      // the parent's delete pulls the new node up while the second delete follows it
      if (chance(50)) plan_resolved(side, DELETE_PARENT, instrument, target, draw_hold());
      plan_event(side, 1'b1, instrument, target, draw_hold());
      if (chance(50)) plan_event(side, 1'b0, instrument, target, draw_hold());
      pattern_count[0]++;
      phase_budget -= 4;
      return;
    end
    choice -= triple_percent;

    // another book of the side moves the slot just before a deep delete of it
    if (choice < cross_percent && active.size() > 1 && model.levels[book] >= 8) begin
      target = pick_present(book, 1'b1);
      other = active[random_below(active.size())];
      other_book = book_index(other, side);
      if (other != instrument && target >= 0 && !model.present[other_book][target] && model.levels[other_book] < BOOK_DEPTH) begin
        plan_event(side, 1'b0, other, target, draw_hold(), chance(70));
        if (chance(20)) plan_steer(side, other, draw_hold());
        if (chance(reject_percent)) plan_reject(side, other, target);
        plan_event(side, 1'b1, instrument, target, draw_distance());
        pattern_count[1]++;
        phase_budget -= 3;
        return;
      end
    end
    choice -= cross_percent;

    // the same book moves the slot itself, or one that differs from it in one bit, before a deep delete
    if (choice < near_percent && model.levels[book] >= 8) begin
      target = pick_present(book, 1'b1);
      near = chance(30) ? target : target ^ (1 << random_below(6));
      if (chance(50)) near = target ^ 4;
      if (target >= 0 && near < 63) begin
        if (near == target) begin
          // delete the deep node, add the slot again and delete it while its add is on its way down
          plan_event(side, 1'b1, instrument, target, draw_hold());
          plan_event(side, 1'b0, instrument, target, draw_hold(), chance(70));
        end else if (!model.present[book][near]) begin
          plan_event(side, 1'b0, instrument, near, draw_hold(), chance(70));
        end else begin
          plan_event(side, 1'b1, instrument, near, draw_hold());
        end
        if (chance(20)) plan_steer(side, active[random_below(active.size())], draw_hold());
        if (chance(reject_percent)) plan_reject(side, instrument, target);
        plan_event(side, 1'b1, instrument, target, draw_distance());
        pattern_count[2]++;
        phase_budget -= 3;
        return;
      end
    end
    choice -= near_percent;

    // from an idle pipeline, one event moves nodes of a book and a delete follows at a chosen distance:
    // the moved slot itself, or a slot one bit away from it
    if (choice < probe_percent && model.levels[book] >= 8) begin
      case (random_below(5))
        0: plan_resolved(side, DELETE_ROOT, instrument, 0, -1);
        1, 4: plan_resolved(side, ADD_BEST, instrument, 0, -1);
        2: begin
          target = pick_absent(book);
          if (target < 0 || model.levels[book] >= BOOK_DEPTH) target = pick_present(book, 1'b0);
          plan_event(side, model.present[book][target], instrument, target, -1, chance(50));
        end
        default: plan_event(side, 1'b1, instrument, pick_present(book, 1'b1), -1);
      endcase
      plan[side][plan[side].size() - 1].mark = 1'b1;
      if (chance(reject_percent)) plan_reject(side, instrument, -1);
      // An event three cycles behind the previous one waits a cycle, since the entry never issues at a
      // gap of three, so the delete looks up as the waiting event.
      plan_resolved(side, DELETE_MOVED, instrument, pick_present(book, 1'b1), chance(40) ? 3 : 1 + random_below(8));
      pattern_count[5]++;
      phase_budget -= 2;
      return;
    end

    if (chance(reject_percent)) begin
      plan_reject(side, instrument, -1);
      pattern_count[3]++;
    end
    plan_steer(side, instrument, draw_hold());
    pattern_count[4]++;
    phase_budget -= 1;
  endfunction

  //==========================================================================
  // LANES AND UPDATE SCOREBOARD
  //==========================================================================

  function automatic sorter_pkg::engine_event_t engine_event(logic [63:0] word);
    sorter_pkg::engine_event_t item;
    item.valid = 1'b1;
    item.op = sorter_pkg::op_t'(word[23]);
    item.side = sorter_pkg::side_t'(word[22]);
    item.instrument = word[27:24];
    item.slot = word[21:16];
    item.price = word[14:0];
    item.implied = word[15];
    return item;
  endfunction

  function automatic logic [63:0] update_word(sorter_pkg::engine_update_t update);
    logic [63:0] word;
    word = '0;
    word[14:0] = update.price;
    word[15] = update.implied;
    word[21:16] = update.slot;
    word[22] = update.side;
    word[23] = update.empty;
    word[27:24] = update.instrument;
    return word;
  endfunction

  function automatic void accept(logic [63:0] word);
    result_t result;
    result = model.apply(word, 0);
    if (result.outcome == APPLIED) begin
      events_applied++;
    end else begin
      events_rejected++;
    end
    if (result.update_valid) begin
      expected[result.book].push_back(result.update);
      expected_count++;
    end
  endfunction

  function automatic void check_update(logic [63:0] word);
    int book;
    logic [63:0] head;
    book = book_index(int'(word[27:24]), word[22]);
    updates_seen++;
    if (expected[book].size() == 0) begin
      fail($sformatf("unexpected update %s", update_text(word)));
      return;
    end
    head = expected[book].pop_front();
    expected_count--;
    if (head != word) begin
      fail($sformatf("update %s, expected %s", update_text(word), update_text(head)));
    end
  endfunction

  function automatic bit draw_ready();
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (random_below(1000) < stall_permille) begin
      stall_left = 1 + random_below(stall_length);
      return 1'b0;
    end
    return chance(ready_percent);
  endfunction

  // Inputs are driven and outputs read at the falling edge
  task automatic cycle_work();
    in_event[0] = '0;
    in_event[1] = '0;
    if (!checks_on || in_reset) begin
      last_offer = 1'b0;
      up_ready = chance(50);
      return;
    end

    // CREDITS
    for (int side = 0; side < 2; side++) begin
      if (credit[side] === 1'b1) credits[side]++;
      if (credit[side] !== 1'b0 && credit[side] !== 1'b1) fail($sformatf("credit[%0d] unknown", side));
      if (credits[side] > CREDITS) begin
        fail($sformatf("pipeline %0d returned a credit beyond %0d", side, CREDITS));
        credits[side] = CREDITS;
      end
    end

    // UPDATE LANE
    up_ready = draw_ready();
    if ($isunknown(up_valid)) fail("up_valid unknown");
    if (up_valid === 1'b1 && $isunknown(up_data)) fail($sformatf("unknown bits on up_data %h", up_data));
    if (last_offer && up_valid === 1'b1 && up_data !== last_up_data) begin
      fail($sformatf("up_data changed from %h to %h while up_ready was low", last_up_data, up_data));
    end
    if (last_offer && up_valid !== 1'b1) fail("up_valid fell while up_ready was low");
    if (up_valid === 1'b1 && up_ready) check_update(update_word(up_data));
    last_offer = up_valid === 1'b1 && !up_ready;
    last_up_data = up_data;

    // EVENT INPUTS
    if (!traffic_on) return;
    for (int lane = 0; lane < 2; lane++) begin
      int ready_sides [$];
      bit side;
      if (!chance(lane_percent)) continue;
      for (int candidate = 0; candidate < 2; candidate++) begin
        if (plan[candidate].size() == 0) plan_pattern(candidate);
        if (plan[candidate].size() > 0 && credits[candidate] > 0 && cycle - last_sent[candidate] >= plan[candidate][0].hold
            && (plan[candidate][0].hold >= 0 || credits[candidate] == CREDITS && cycle - last_sent[candidate] > 12)) begin
          ready_sides.push_back(candidate);
        end
      end
      if (ready_sides.size() == 0) continue;
      side = ready_sides[random_below(ready_sides.size())];
      begin
        planned_t item;
        item = plan[side].pop_front();
        item.word = resolve_event(item);
        if (item.mark) begin
          for (int slot_number = 0; slot_number < 64; slot_number++) begin
            marked_position[side][slot_number] = model.find_slot(book_index(int'(item.word[30:24]), side), slot_number);
          end
        end
        if (verbose) begin
          $display("SEND %0d lane %0d %s, %s, %0d cycles after the side's previous event", cycle, lane,
                   event_text(item.word), item.resolve.name(), cycle - last_sent[side]);
        end
        credits[side]--;
        last_sent[side] = cycle;
        in_event[lane] = engine_event(item.word);
        accept(item.word);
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

  function automatic string outstanding_text();
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int book = 0; book < BOOKS && shown < 4; book++) begin
      if (expected[book].size() > 0) begin
        text = {text, $sformatf(" [%s, %0d queued]", update_text(expected[book][0]), expected[book].size())};
        shown++;
      end
    end
    return text;
  endfunction

  // Every planned event sent, every credit back and every expected update seen
  task automatic quiet();
    int waited;
    int saved_ready;
    int saved_stall;
    waited = 0;
    while (!(plan[0].size() == 0 && plan[1].size() == 0 && expected_count == 0 && credits[0] == CREDITS
             && credits[1] == CREDITS) && waited < QUIET_TIMEOUT) begin
      @(cycle_done);
      waited++;
    end
    if (plan[0].size() != 0 || plan[1].size() != 0) begin
      fail($sformatf("events still planned after %0d cycles: %0d bid, %0d ask", waited, plan[0].size(), plan[1].size()));
    end
    if (credits[0] != CREDITS || credits[1] != CREDITS) begin
      fail($sformatf("credits %0d and %0d after %0d quiet cycles", credits[0], credits[1], waited));
    end
    if (expected_count != 0) begin
      fail($sformatf("%0d updates missing after %0d cycles:%s", expected_count, waited, outstanding_text()));
    end
    saved_ready = ready_percent;
    saved_stall = stall_permille;
    ready_percent = 100;
    stall_permille = 0;
    wait_cycles(24);
    ready_percent = saved_ready;
    stall_permille = saved_stall;
  endtask

  //==========================================================================
  // RESETS
  //==========================================================================

  function automatic void drop_all();
    plan[0].delete();
    plan[1].delete();
    for (int book = 0; book < BOOKS; book++) expected[book].delete();
    expected_count = 0;
    credits[0] = CREDITS;
    credits[1] = CREDITS;
    last_sent[0] = -100;
    last_sent[1] = -100;
    stall_left = 0;
  endfunction

  // init_done rises after the sweep, and nothing leaves the engine before it
  task automatic wait_init();
    int waited;
    waited = 0;
    while (init_done !== 1'b1 && waited < INIT_CYCLES) begin
      @(cycle_done);
      if (up_valid !== 1'b0) fail("up_valid high during the reset sweep");
      if (credit !== 2'b00) fail("credit high during the reset sweep");
      waited++;
    end
    if (init_done !== 1'b1) fail($sformatf("init_done still low %0d cycles after the reset", waited));
    in_reset = 1'b0;
  endtask

  task automatic power_up_reset();
    rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(cycle_done);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b1;
      end
    join
    in_reset = 1'b1;
    checks_on = 1'b1;
    wait_init();
  endtask

  // Core reset in mid-traffic: the events and updates in flight are lost
  task automatic core_reset(int edges);
    @(cycle_done);
    rst_n = 1'b0;
    in_reset = 1'b1;
    in_event[0] = '0;
    in_event[1] = '0;
    drop_all();
    model.reset();
    repeat (edges) @(cycle_done);
    rst_n = 1'b1;
    wait_init();
  endtask

  //==========================================================================
  // REGISTER RING
  //==========================================================================

  logic [7:0] ring_returned [$];

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_out_valid === 1'b1) ring_returned.push_back(ring_out_data);
  end

  // One frame through the engine's node; the node answers in the returned bytes 1 to 3
  task automatic ring_frame(logic [7:0] command, output logic [7:0] status, output logic [15:0] data);
    logic [7:0] bytes [4];
    int waited;
    bytes = '{command, 8'h5a, 8'ha5, 8'h00};
    ring_returned.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    for (int index = 0; index < 4; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (ring_returned.size() < 4 && waited < 8) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_returned.size() != 4) begin
      fail($sformatf("ring frame %02h: %0d bytes came back", command, ring_returned.size()));
      status = '0;
      data = '0;
      return;
    end
    if (ring_returned[0] != {command[7], command[6:4] - 3'd1, command[3:0]}) begin
      fail($sformatf("ring command %02h came back as %02h", command, ring_returned[0]));
    end
    status = ring_returned[3];
    data = {ring_returned[1], ring_returned[2]};
  endtask

  task automatic check_counter(int register_number);
    logic [7:0] status;
    logic [15:0] data;
    int tries;
    tries = 0;
    do begin
      ring_frame({1'b0, 3'(ENGINE_NODE), 4'(register_number)}, status, data);
      tries++;
    end while (status[0] !== 1'b1 && tries < RING_TRIES);
    if (status[0] !== 1'b1) begin
      fail($sformatf("counter %0d: no answer after %0d frames", register_number, tries));
    end else if (int'(data) != model.engine_counters[0][register_number]) begin
      fail($sformatf("counter %0d reads %0d, the model counts %0d", register_number, data,
                     model.engine_counters[0][register_number]));
    end
  endtask

  //==========================================================================
  // PHASES
  //==========================================================================

  function automatic void choose_instruments(int count);
    int pick;
    active.delete();
    while (active.size() < count) begin
      pick = random_below(INSTRUMENTS_PER_ENGINE);
      if (!(pick inside {active})) active.push_back(pick);
    end
  endfunction

  function automatic void new_prices();
    for (int book = 0; book < BOOKS; book++) begin
      price_base[book] = 4000 + random_below(20000);
    end
  endfunction

  task automatic run_phase(longint events);
    phase_budget = events;
    draining = 1'b0;
    traffic_on = 1'b1;
    while (phase_budget > 0 || plan[0].size() > 0 || plan[1].size() > 0) @(cycle_done);
    draining = 1'b1;
    while (plan[0].size() > 0 || plan[1].size() > 0 || books_held()) @(cycle_done);
    draining = 1'b0;
    quiet();
    traffic_on = 1'b0;
  endtask

  function automatic bit books_held();
    foreach (active[index]) begin
      for (int side = 0; side < 2; side++) begin
        if (model.levels[book_index(active[index], side)] > 0) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Several books of one side use the same slot numbers, so the moves that a delete's lookup sees
  // are mostly of other books and of nearby slots
  task automatic phase_common_slots(longint events);
    choose_instruments(2 + random_below(4));
    pool = 24 + random_below(30);
    depth = 10 + random_below(pool - 10);
    price_span = chance(30) ? 6 : 200 + random_below(4000);
    triple_percent = 15;
    cross_percent = 35;
    near_percent = 30;
    probe_percent = 15;
    reject_percent = 20;
    hold_percent = 35;
    lane_percent = 60 + random_below(41);
    ready_percent = 100;
    stall_permille = 0;
    $display("NOTE cycle %0d: common slots, %0d books a side, pool %0d, depth %0d", cycle, active.size(), pool, depth);
    run_phase(events);
  endtask

  // Shallow books: adds that end at level 3 meet a delete of their own slot
  task automatic phase_shallow(longint events);
    choose_instruments(1 + random_below(4));
    pool = 16 + random_below(16);
    depth = 8 + random_below(7);
    price_span = 50 + random_below(500);
    triple_percent = 50;
    cross_percent = 15;
    near_percent = 20;
    probe_percent = 0;
    reject_percent = 10;
    hold_percent = 15;
    lane_percent = 100;
    ready_percent = 95;
    stall_permille = 2;
    stall_length = 20;
    $display("NOTE cycle %0d: shallow books, %0d books a side, pool %0d, depth %0d", cycle, active.size(), pool, depth);
    run_phase(events);
  endtask

  // Moves and deletes at set distances from an idle pipeline
  task automatic phase_probe(longint events);
    choose_instruments(1 + random_below(3));
    pool = 40 + random_below(23);
    depth = 20 + random_below(pool - 20);
    price_span = 100 + random_below(2000);
    triple_percent = 0;
    cross_percent = 0;
    near_percent = 0;
    probe_percent = 80;
    reject_percent = 20;
    hold_percent = 20;
    lane_percent = 100;
    ready_percent = 100;
    stall_permille = 0;
    $display("NOTE cycle %0d: probes, %0d books a side, pool %0d, depth %0d", cycle, active.size(), pool, depth);
    run_phase(events);
    probe_percent = 0;
  endtask

  // Update lane stalls hold the entry's waiting event through several lookups
  task automatic phase_stalls(longint events);
    choose_instruments(2 + random_below(3));
    pool = 32 + random_below(31);
    depth = 12 + random_below(pool - 12);
    price_span = 30 + random_below(300);
    triple_percent = 20;
    cross_percent = 30;
    near_percent = 30;
    probe_percent = 15;
    reject_percent = 15;
    hold_percent = 20;
    lane_percent = 100;
    ready_percent = 40 + random_below(50);
    stall_permille = 20;
    stall_length = 60;
    $display("NOTE cycle %0d: update stalls, %0d books a side, pool %0d, depth %0d, ready %0d%%", cycle, active.size(), pool,
             depth, ready_percent);
    run_phase(events);
  endtask

  // Books at 63 levels: full adds, and deletes that meet the adds refilling them
  task automatic phase_full(longint events);
    choose_instruments(1 + random_below(3));
    pool = 63;
    depth = 63;
    price_span = 500;
    triple_percent = 25;
    cross_percent = 25;
    near_percent = 25;
    probe_percent = 0;
    reject_percent = 15;
    hold_percent = 25;
    lane_percent = 100;
    ready_percent = 90;
    stall_permille = 5;
    stall_length = 30;
    $display("NOTE cycle %0d: full books, %0d books a side", cycle, active.size());
    run_phase(events);
  endtask

  // The whole engine at once, with a core reset in the middle
  task automatic phase_reset(longint events);
    choose_instruments(INSTRUMENTS_PER_ENGINE);
    pool = 40;
    depth = 12;
    price_span = 1000;
    triple_percent = 20;
    cross_percent = 30;
    near_percent = 20;
    probe_percent = 10;
    reject_percent = 10;
    hold_percent = 30;
    lane_percent = 100;
    ready_percent = 80;
    stall_permille = 3;
    stall_length = 40;
    $display("NOTE cycle %0d: every instrument, core reset in the middle", cycle);
    phase_budget = events;
    draining = 1'b0;
    traffic_on = 1'b1;
    wait_cycles(400 + random_below(800));
    core_reset(CORE_RESET_CYCLES + random_below(4));

    // traffic resumes in the first cycle after the sweep
    phase_budget = events / 2;
    while (phase_budget > 0 || plan[0].size() > 0 || plan[1].size() > 0) @(cycle_done);
    draining = 1'b1;
    while (plan[0].size() > 0 || plan[1].size() > 0 || books_held()) @(cycle_done);
    draining = 1'b0;
    quiet();
    traffic_on = 1'b0;
  endtask

  //==========================================================================
  // MAIN
  //==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 21) ^ 64'(seed);
    repeat (4) void'(random_next());
    model = new();
    new_prices();
    in_event[0] = '0;
    in_event[1] = '0;
    $display("NOTE test %s seed %0d clock %0d ps", test_name, seed, period_ps);

    power_up_reset();

    case (test_name)
      "lookup": begin
        for (int round = 0; round < 4; round++) begin
          new_prices();
          phase_common_slots(2500);
          phase_stalls(1200);
        end
      end
      "probe": begin
        for (int round = 0; round < 4; round++) begin
          new_prices();
          phase_probe(1500);
        end
      end
      "churn": begin
        for (int round = 0; round < 3; round++) begin
          new_prices();
          phase_shallow(1500);
          phase_full(800);
        end
        phase_reset(1500);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    for (int register_number = 0; register_number < 6; register_number++) begin
      check_counter(register_number);
    end
    finish_run();
  end

  task automatic finish_run();
    $display("NOTE %0d cycles, %0d events applied, %0d rejected, %0d updates", cycle, events_applied, events_rejected,
             updates_seen);
    $display("NOTE patterns: %0d same-slot, %0d other-book, %0d near-slot, %0d rejects, %0d single, %0d probes",
             pattern_count[0], pattern_count[1], pattern_count[2], pattern_count[3], pattern_count[4], pattern_count[5]);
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
        fail($sformatf("watchdog: run still going after %0d cycles (%0d updates outstanding)", cycle, expected_count));
        finish_run();
      end
    end
  end

endmodule
