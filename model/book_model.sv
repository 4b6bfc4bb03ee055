package book_model_pkg;

  // Tie rule at equal price: 0 for the base revision (a tie), 1 for the ECO (outright ahead of implied)
  localparam bit OUTRIGHT_FIRST = 1'b0;

  // SIZES
  localparam int ENGINES = 6;
  localparam int INSTRUMENTS_PER_ENGINE = 16;
  localparam int SERVED_INSTRUMENTS = ENGINES * INSTRUMENTS_PER_ENGINE;
  localparam int BOOKS = 256;                  // {instrument[6:0], side}
  localparam int POSITIONS = 64;               // heap positions 1 to 63, position 0 unused
  localparam int LEVELS = 6;
  localparam int BOOK_DEPTH = 63;
  localparam int COUNTER_MAX = 65535;

  // Ring registers of an engine node
  localparam int REGISTER_DUPLICATE = 0;
  localparam int REGISTER_FULL = 1;
  localparam int REGISTER_ABSENT = 2;

  typedef enum int {
    APPLIED,
    REJECT_DISPATCH,
    REJECT_DUPLICATE,
    REJECT_FULL,
    REJECT_ABSENT
  } outcome_t;

  typedef struct {
    outcome_t outcome;
    int book;
    int lane;                                  // update lane of the book
    bit update_valid;
    logic [63:0] update;
  } result_t;

  // EVENT WORD FIELDS
  function automatic logic [63:0] event_word(bit delete, bit side, int instrument, int slot, int price, bit implied);
    logic [63:0] word;
    word = '0;
    word[14:0] = 15'(price);
    word[15] = implied;
    word[21:16] = 6'(slot);
    word[22] = side;
    word[23] = delete;
    word[30:24] = 7'(instrument);
    return word;
  endfunction

  function automatic int book_of(int instrument, bit side);
    return instrument * 2 + int'(side);
  endfunction

  function automatic int level_of(int position);
    int level;
    level = 0;
    while ((position >> (level + 1)) != 0) begin
      level++;
    end
    return level;
  endfunction

  function automatic int subtree_size(int position);
    return (1 << (LEVELS - level_of(position))) - 1;
  endfunction

  function automatic string event_text(logic [63:0] word);
    return $sformatf("%s %s instrument %0d slot %0d price %0d %s", word[23] ? "delete" : "add", word[22] ? "ask" : "bid",
                     word[30:24], word[21:16], word[14:0], word[15] ? "implied" : "outright");
  endfunction

  function automatic string update_text(logic [63:0] word);
    if (word[23]) begin
      return $sformatf("instrument %0d %s empty (word %016h)", word[30:24], word[22] ? "ask" : "bid", word);
    end
    return $sformatf("instrument %0d %s price %0d slot %0d %s (word %016h)", word[30:24], word[22] ? "ask" : "bid",
                     word[14:0], word[21:16], word[15] ? "implied" : "outright", word);
  endfunction

  class book_model;
    bit outright_first;

    // HEAP STATE
    int price[BOOKS][POSITIONS];
    int slot[BOOKS][POSITIONS];
    bit implied[BOOKS][POSITIONS];
    int free_count[BOOKS][POSITIONS];
    bit present[BOOKS][POSITIONS];             // indexed by slot
    int levels[BOOKS];

    // RING COUNTERS
    int dispatch_rejects[2];
    int engine_counters[ENGINES][6];           // registers 0 to 5 of each engine node

    // Nodes moved by the last operation, by levels: for checks of the one-level rule
    int last_max_move;

    function new(bit outright_first = OUTRIGHT_FIRST);
      this.outright_first = outright_first;
      reset();
    endfunction

    // Core reset: every book empty, every counter zero
    function void reset();
      for (int book = 0; book < BOOKS; book++) begin
        levels[book] = 0;
        for (int position = 0; position < POSITIONS; position++) begin
          price[book][position] = 0;
          slot[book][position] = 0;
          implied[book][position] = 1'b0;
          free_count[book][position] = (position == 0) ? 0 : subtree_size(position);
          present[book][position] = 1'b0;
        end
      end
      dispatch_rejects[0] = 0;
      dispatch_rejects[1] = 0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        for (int register_number = 0; register_number < 6; register_number++) begin
          engine_counters[engine][register_number] = 0;
        end
      end
      last_max_move = 0;
    endfunction

    function bit is_empty(int book, int position);
      return free_count[book][position] == subtree_size(position);
    endfunction

    // a better than b: strictly better price, or (ECO) equal price with a outright and b implied
    function bit is_better(bit side, int price_a, bit implied_a, int price_b, bit implied_b);
      if (price_a != price_b) begin
        return side ? (price_a < price_b) : (price_a > price_b);
      end
      return outright_first && !implied_a && implied_b;
    endfunction

    function int find_slot(int book, int wanted);
      for (int position = 1; position < POSITIONS; position++) begin
        if (!is_empty(book, position) && slot[book][position] == wanted) begin
          return position;
        end
      end
      return 0;
    endfunction

    // Update word for the root of a book
    function logic [63:0] root_word(int book);
      logic [63:0] word;
      word = '0;
      word[30:24] = 7'(book / 2);
      word[22] = book[0];
      if (is_empty(book, 1)) begin
        word[23] = 1'b1;
      end else begin
        word[14:0] = 15'(price[book][1]);
        word[15] = implied[book][1];
        word[21:16] = 6'(slot[book][1]);
      end
      return word;
    endfunction

    // ADD
    protected function void add(int book, int new_slot, int new_price, bit new_implied);
      int position;
      int token_price;
      int token_slot;
      bit token_implied;
      bit displaced;
      int swap_price;
      int swap_slot;
      bit swap_implied;

      token_price = new_price;
      token_slot = new_slot;
      token_implied = new_implied;
      displaced = 1'b0;
      position = 1;
      forever begin
        bit was_empty;
        was_empty = is_empty(book, position);
        free_count[book][position]--;
        if (was_empty) begin
          price[book][position] = token_price;
          slot[book][position] = token_slot;
          implied[book][position] = token_implied;
          break;
        end
        if (displaced || is_better(book[0], token_price, token_implied, price[book][position], implied[book][position])) begin
          swap_price = price[book][position];
          swap_slot = slot[book][position];
          swap_implied = implied[book][position];
          price[book][position] = token_price;
          slot[book][position] = token_slot;
          implied[book][position] = token_implied;
          token_price = swap_price;
          token_slot = swap_slot;
          token_implied = swap_implied;
          displaced = 1'b1;
        end
        if (free_count[book][2 * position + 1] > free_count[book][2 * position]) begin
          position = 2 * position + 1;
        end else begin
          position = 2 * position;
        end
      end
    endfunction

    // DELETE
    protected function void delete(int book, int target);
      int hole;
      int left;
      int right;
      int chosen;

      // ancestors of the target
      for (int ancestor = target >> 1; ancestor >= 1; ancestor = ancestor >> 1) begin
        free_count[book][ancestor]++;
      end

      hole = target;
      free_count[book][hole]++;
      while (hole < 32) begin
        left = 2 * hole;
        right = left + 1;
        if (is_empty(book, left) && is_empty(book, right)) begin
          break;
        end else if (is_empty(book, left)) begin
          chosen = right;
        end else if (is_empty(book, right)) begin
          chosen = left;
        end else if (is_better(book[0], price[book][right], implied[book][right], price[book][left], implied[book][left])) begin
          chosen = right;
        end else begin
          chosen = left;
        end
        price[book][hole] = price[book][chosen];
        slot[book][hole] = slot[book][chosen];
        implied[book][hole] = implied[book][chosen];
        hole = chosen;
        free_count[book][hole]++;
      end
    endfunction

    // COUNTERS
    protected function void count_engine(int engine, int register_number);
      if (engine_counters[engine][register_number] < COUNTER_MAX) begin
        engine_counters[engine][register_number]++;
      end
    endfunction

    function int read_counter(int node, int register_number);
      if (node == 0) begin
        return (register_number < 2) ? dispatch_rejects[register_number] : 0;
      end
      if (node <= ENGINES && register_number < 6) begin
        return engine_counters[node - 1][register_number];
      end
      return 0;
    endfunction

    function void clear_counter(int node, int register_number);
      if (node == 0 && register_number < 2) begin
        dispatch_rejects[register_number] = 0;
      end else if (node >= 1 && node <= ENGINES && register_number < 6) begin
        engine_counters[node - 1][register_number] = 0;
      end
    endfunction

    // Level of every slot in a book, -1 when absent
    protected function void depths(int book, output int depth[POSITIONS]);
      for (int check_slot = 0; check_slot < POSITIONS; check_slot++) begin
        depth[check_slot] = -1;
      end
      for (int position = 1; position < POSITIONS; position++) begin
        if (!is_empty(book, position)) begin
          depth[slot[book][position]] = level_of(position);
        end
      end
    endfunction

    // Apply one event accepted on a lane, in acceptance order
    function result_t apply(logic [63:0] word, int lane);
      result_t result;
      int instrument;
      int event_slot;
      bit side;
      int book;
      int engine;
      int target;
      logic [63:0] root_before;
      logic [63:0] root_after;
      int depth_before[POSITIONS];
      int depth_after[POSITIONS];

      instrument = int'(word[30:24]);
      event_slot = int'(word[21:16]);
      side = word[22];
      book = book_of(instrument, side);
      engine = instrument / INSTRUMENTS_PER_ENGINE;
      result.book = book;
      result.lane = (engine < 3) ? 0 : 1;
      result.update_valid = 1'b0;
      result.update = '0;
      last_max_move = 0;

      // dispatch
      if (instrument >= SERVED_INSTRUMENTS || event_slot == 63) begin
        if (dispatch_rejects[lane] < COUNTER_MAX) begin
          dispatch_rejects[lane]++;
        end
        result.outcome = REJECT_DISPATCH;
        return result;
      end

      // entry
      // a full book holds every slot, so the full check comes first
      if (!word[23]) begin
        if (levels[book] >= BOOK_DEPTH) begin
          count_engine(engine, 3 * int'(side) + REGISTER_FULL);
          result.outcome = REJECT_FULL;
          return result;
        end
        if (present[book][event_slot]) begin
          count_engine(engine, 3 * int'(side) + REGISTER_DUPLICATE);
          result.outcome = REJECT_DUPLICATE;
          return result;
        end
      end else if (!present[book][event_slot]) begin
        count_engine(engine, 3 * int'(side) + REGISTER_ABSENT);
        result.outcome = REJECT_ABSENT;
        return result;
      end

      // heap
      depths(book, depth_before);
      root_before = root_word(book);
      if (!word[23]) begin
        add(book, event_slot, int'(word[14:0]), word[15]);
        present[book][event_slot] = 1'b1;
        levels[book]++;
      end else begin
        target = find_slot(book, event_slot);
        delete(book, target);
        present[book][event_slot] = 1'b0;
        levels[book]--;
      end
      root_after = root_word(book);
      depths(book, depth_after);
      for (int check_slot = 0; check_slot < POSITIONS; check_slot++) begin
        if (depth_after[check_slot] >= 0 && depth_before[check_slot] >= 0) begin
          int moved;
          moved = depth_after[check_slot] - depth_before[check_slot];
          if (moved < 0) begin
            moved = -moved;
          end
          if (moved > last_max_move) begin
            last_max_move = moved;
          end
        end
      end

      result.outcome = APPLIED;
      if (root_before != root_after) begin
        result.update_valid = 1'b1;
        result.update = root_after;
      end
      return result;
    endfunction

    // Heap invariants of one book; an empty string when they hold
    function string check_book(int book);
      int occupied;
      int seen[POSITIONS];
      for (int check_slot = 0; check_slot < POSITIONS; check_slot++) begin
        seen[check_slot] = 0;
      end
      occupied = 0;
      for (int position = 63; position >= 1; position--) begin
        int empty_below;
        empty_below = is_empty(book, position) ? 1 : 0;
        if (position < 32) begin
          empty_below += free_count[book][2 * position] + free_count[book][2 * position + 1];
        end
        if (free_count[book][position] != empty_below) begin
          return $sformatf("book %0d position %0d free count %0d, subtree holds %0d empty", book, position,
                           free_count[book][position], empty_below);
        end
        if (!is_empty(book, position)) begin
          occupied++;
          seen[slot[book][position]]++;
          if (position > 1 && is_empty(book, position >> 1)) begin
            return $sformatf("book %0d position %0d occupied under an empty parent", book, position);
          end
          if (position > 1 && is_better(book[0], price[book][position], implied[book][position],
                                         price[book][position >> 1], implied[book][position >> 1])) begin
            return $sformatf("book %0d position %0d better than its parent", book, position);
          end
        end
      end
      if (occupied != levels[book]) begin
        return $sformatf("book %0d holds %0d nodes, count %0d", book, occupied, levels[book]);
      end
      for (int check_slot = 0; check_slot < POSITIONS; check_slot++) begin
        if (seen[check_slot] != int'(present[book][check_slot])) begin
          return $sformatf("book %0d slot %0d in the heap %0d times, presence %0d", book, check_slot,
                           seen[check_slot], present[book][check_slot]);
        end
      end
      return "";
    endfunction

  endclass

endpackage
