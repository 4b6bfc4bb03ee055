// Shared sizes, formats and the heap compare of the price-level sorter.
package sorter_pkg;

  // SIZES
  localparam int INSTRUMENTS_PER_ENGINE = 16;
  localparam int ENGINES = 6;
  localparam int INSTRUMENTS = ENGINES * INSTRUMENTS_PER_ENGINE;
  localparam int LOCAL_BITS = 4;                  // instrument within an engine
  localparam int LEVELS = 6;
  localparam int BOOK_DEPTH = 63;                 // price levels a book holds
  localparam int SLOTS = 64;                      // slot 63 is never accepted
  localparam int SEQ_BITS = 5;                    // age tag of an operation in flight
  localparam int STAGE_REPORTS = 2;               // moves a level stage reports in one cycle

  // ENGINE SCAN
  localparam int ENGINE_CHAINS = 11;              // ten clk chains, one ring_clk chain
  localparam int SORTER_CHAINS = 65;

  // LANE WORD FIELDS
  localparam int FIELD_PRICE_LSB = 0;             // [14:0]
  localparam int FIELD_IMPLIED = 15;
  localparam int FIELD_SLOT_LSB = 16;             // [21:16]
  localparam int FIELD_SIDE = 22;
  localparam int FIELD_OP = 23;                   // event: 0 add, 1 delete
  localparam int FIELD_EMPTY = 23;                // update: book holds no level
  localparam int FIELD_INSTRUMENT_LSB = 24;       // [30:24]

  typedef enum logic {
    SIDE_BID = 1'b0,
    SIDE_ASK = 1'b1
  } side_t;

  typedef enum logic {
    OP_ADD = 1'b0,
    OP_DELETE = 1'b1
  } op_t;

  // Heap node: the free count belongs to the position, the rest to the level.
  typedef struct packed {
    logic [14:0] price;
    logic [5:0] slot;
    logic implied;
    logic [5:0] free;
  } node_t;

  // Event as it travels from the west dispatch to an engine
  typedef struct packed {
    logic valid;
    op_t op;
    side_t side;
    logic [LOCAL_BITS-1:0] instrument;
    logic [5:0] slot;
    logic [14:0] price;
    logic implied;
  } engine_event_t;

  // Update as it leaves an engine; the top adds the engine's instrument base
  typedef struct packed {
    side_t side;
    logic empty;
    logic [LOCAL_BITS-1:0] instrument;
    logic [5:0] slot;
    logic [14:0] price;
    logic implied;
  } engine_update_t;

  localparam int ENGINE_EVENT_BITS = $bits(engine_event_t);
  localparam int ENGINE_UPDATE_BITS = $bits(engine_update_t);

  // Where a slot stands: at this level and index, or as a token on its way below it
  typedef struct packed {
    logic [2:0] level;
    logic [4:0] index;
  } position_t;

  // A level stage's report that a slot now stands at a position
  typedef struct packed {
    logic valid;
    logic [SEQ_BITS-1:0] seq;
    logic [LOCAL_BITS-1:0] instrument;
    logic [5:0] slot;
    position_t position;
  } move_report_t;

  // A level stage's two reports as they are stored. Both carry the operation's seq and instrument,
  // and a displaced node always goes to the next level at an even index.
  typedef struct packed {
    logic [SEQ_BITS-1:0] seq;
    logic [LOCAL_BITS-1:0] instrument;
    logic moved_valid;                             // report 0
    logic [5:0] moved_slot;
    position_t moved_position;
    logic displaced_valid;                         // report 1
    logic [5:0] displaced_slot;
    logic [3:0] displaced_pair;                    // index at the next level, halved
  } stored_reports_t;

  typedef move_report_t [STAGE_REPORTS-1:0] stage_reports_t;

  // Where a delete's target stands, and the youngest older delete of the same slot
  typedef struct packed {
    position_t position;
    logic floor_valid;
    logic [SEQ_BITS-1:0] floor_seq;
  } target_t;

  // Operation as it passes from the entry through the level stages to the publisher
  typedef struct packed {
    logic valid;
    logic active;                                  // still working at this level
    op_t kind;
    logic [LOCAL_BITS-1:0] instrument;
    logic [SEQ_BITS-1:0] seq;
    logic [5:0] slot;                              // the added or deleted slot
    node_t token;                                  // add: the node travelling down
    logic displaced;                               // add: a node has been displaced
    logic hole;                                    // delete: target removed, parent is the hole
    logic [4:0] parent;                            // index at the previous level
    target_t target;
    node_t old_root;
    node_t new_root;
  } heap_op_t;

  // a was issued after b (or is b); valid while fewer than 2**(SEQ_BITS-1) operations separate them
  function automatic logic seq_not_older(input logic [SEQ_BITS-1:0] a, input logic [SEQ_BITS-1:0] b);
    logic [SEQ_BITS-1:0] distance;
    distance = a - b;
    seq_not_older = !distance[SEQ_BITS-1];
  endfunction

  // Apply one report to a delete's target
  function automatic target_t track_target(
    input target_t target,
    input logic [LOCAL_BITS-1:0] instrument,
    input logic [5:0] slot,
    input move_report_t report
  );
    logic above_floor;
    track_target = target;
    above_floor = !target.floor_valid || (seq_not_older(report.seq, target.floor_seq) && report.seq != target.floor_seq);
    if (report.valid && report.instrument == instrument && report.slot == slot && above_floor) begin
      track_target.position = report.position;
    end
  endfunction

  // Where a node displaced at this level goes
  function automatic position_t displaced_position(input int level, input logic [3:0] pair);
    displaced_position.level = 3'(level + 1);
    displaced_position.index = {pair, 1'b0};
  endfunction

  function automatic stored_reports_t store_reports(input stage_reports_t reports);
    store_reports.seq = reports[0].seq;
    store_reports.instrument = reports[0].instrument;
    store_reports.moved_valid = reports[0].valid;
    store_reports.moved_slot = reports[0].slot;
    store_reports.moved_position = reports[0].position;
    store_reports.displaced_valid = reports[1].valid;
    store_reports.displaced_slot = reports[1].slot;
    store_reports.displaced_pair = reports[1].position.index[4:1];
  endfunction

  // The position of an invalid report is left as stored.
  function automatic stage_reports_t load_reports(input int level, input stored_reports_t stored);
    for (int r = 0; r < STAGE_REPORTS; r++) begin
      load_reports[r].seq = stored.seq;
      load_reports[r].instrument = stored.instrument;
    end
    load_reports[0].valid = stored.moved_valid;
    load_reports[0].slot = stored.moved_slot;
    load_reports[0].position = stored.moved_position;
    load_reports[1].valid = stored.displaced_valid;
    load_reports[1].slot = stored.displaced_slot;
    load_reports[1].position = displaced_position(level, stored.displaced_pair);
  endfunction

  // Number of positions in the subtree of a position at this level, itself included
  function automatic logic [5:0] subtree_size(input int level);
    subtree_size = 6'((1 << (LEVELS - level)) - 1);
  endfunction

  // Heap order: a is better than b. Equal prices are a tie.
  function automatic logic is_better(input side_t side, input node_t a, input node_t b);
    if (side == SIDE_BID) begin
      is_better = a.price > b.price;
    end else begin
      is_better = a.price < b.price;
    end
  endfunction

endpackage
