// Heap level 0, 1 or 2 held in flops, one clock-gated row of nodes for each instrument.
module flop_level import sorter_pkg::*; #(
  parameter side_t SIDE = SIDE_BID,
  parameter int LEVEL = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  heap_op_t op_in,                                     // operation at this level
  output heap_op_t op_out,                                    // operation register toward the next level
  input  move_report_t [LEVELS*STAGE_REPORTS-1:0] reports_q,
  output move_report_t [STAGE_REPORTS-1:0] reports,
  output logic down_read,                                     // read of the next level's pair
  output logic [4:0] down_position,
  input  logic pull_valid_in,                                 // node pulled up into this level's hole
  input  node_t pull_node_in,
  output logic pull_valid,                                    // node pulled up into the level above
  output node_t pull_node,
  input  logic [LOCAL_BITS-1:0] lookup_instrument,
  output node_t [(1 << LEVEL)-1:0] lookup_nodes
);

  localparam int NODES = 1 << LEVEL;
  localparam logic [5:0] SIZE = subtree_size(LEVEL);
  localparam logic [5:0] HOLE_SLOT = 6'(SLOTS - 1);

  node_t [NODES-1:0] book [INSTRUMENTS_PER_ENGINE];

  // ROW IN USE
  // A pull-up into this level and the next operation's visit are never in the same cycle, because
  // issues are at least two cycles apart.
  logic stage_write;
  logic pull_phase;
  logic [LOCAL_BITS-1:0] row_instrument;
  node_t [NODES-1:0] row;

  assign stage_write = op_in.valid && op_in.active;
  assign pull_phase = op_out.valid && op_out.active && op_out.kind == OP_DELETE && op_out.hole;
  assign row_instrument = pull_phase ? op_out.instrument : op_in.instrument;
  assign row = book[row_instrument];

  // LEVEL COMPUTE
  node_t left;
  node_t right;
  node_t new_left;
  node_t new_right;
  heap_op_t op_next;
  logic side;
  node_t chosen;
  logic found;

  level_compute #(.SIDE(SIDE), .LEVEL(LEVEL)) u_compute (
    .op(op_in),
    .reports_q(reports_q),
    .left(left),
    .right(right),
    .op_next(op_next),
    .changed(),
    .side(side),
    .new_left(new_left),
    .new_right(new_right),
    .down_read(down_read),
    .position(down_position),
    .chosen(chosen),
    .pull_valid(pull_valid),
    .clear_valid(),
    .set_valid(),
    .found(found),
    .reports(reports)
  );

  assign pull_node = chosen;

  // PAIR SELECT
  // A removed node, or one pulled up, leaves slot 63 in its position until the pull-up from below
  // fills it. No lookup matches that slot, so a flop match is always where its node stands.
  logic hole_made;
  node_t [NODES-1:0] stage_row;

  assign hole_made = found || pull_valid;

  if (LEVEL == 0) begin : g_root
    assign left = row[0];
    assign right = '0;

    always_comb begin
      stage_row = new_left;
      if (hole_made) begin
        stage_row[0].slot = HOLE_SLOT;
      end
    end
  end else begin : g_pair
    logic [LEVEL-1:0] left_index;
    logic [LEVEL-1:0] right_index;
    logic [LEVEL-1:0] path_index;

    assign left_index = LEVEL'({op_in.parent, 1'b0});
    assign right_index = LEVEL'({op_in.parent, 1'b1});
    assign path_index = LEVEL'({op_in.parent, side});
    assign left = row[left_index];
    assign right = row[right_index];

    always_comb begin
      stage_row = row;
      stage_row[left_index] = new_left;
      stage_row[right_index] = new_right;
      if (hole_made) begin
        stage_row[path_index].slot = HOLE_SLOT;
      end
    end
  end

  // PULL-UP MERGE
  // The hole keeps the free count that this level gave it and takes the fields of the pulled node.
  node_t [NODES-1:0] row_next;

  always_comb begin
    row_next = stage_row;
    if (pull_phase) begin
      row_next = row;
      if (pull_valid_in) begin
        for (int n = 0; n < NODES; n++) begin
          if (op_out.parent == 5'(n)) begin
            row_next[n].price = pull_node_in.price;
            row_next[n].slot = pull_node_in.slot;
            row_next[n].implied = pull_node_in.implied;
          end
        end
      end
    end
  end

  // STORAGE
  for (genvar i = 0; i < INSTRUMENTS_PER_ENGINE; i++) begin : g_book
    logic enable;
    logic book_clk;

    assign enable = !rst_n
                 || (stage_write && op_in.instrument == LOCAL_BITS'(i))
                 || (pull_phase && op_out.instrument == LOCAL_BITS'(i));

    clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(test_mode),
      .gated_clk(book_clk)
    );

    node_t [NODES-1:0] row_q;

    always_ff @(posedge book_clk) begin
      row_q <= row_next;
      if (!rst_n) begin
        for (int n = 0; n < NODES; n++) begin
          row_q[n].free <= SIZE;
        end
      end
    end

    assign book[i] = row_q;
  end

  assign lookup_nodes = book[lookup_instrument];

  // OPERATION REGISTER
  // Only what a later level reads is registered. The roots go on from levels 0 and 1 to the
  // publisher, the parent index has one bit for each level above, and the token's free count is
  // never read.
  typedef struct packed {
    logic valid;
    logic active;
    op_t kind;
    logic [LOCAL_BITS-1:0] instrument;
    logic [SEQ_BITS-1:0] seq;
    logic [5:0] slot;
    logic [14:0] price;
    logic [5:0] token_slot;
    logic implied;
    logic displaced;
    logic hole;
    target_t target;
  } op_register_t;

  op_register_t op_q;
  logic [4:0] parent_out;
  node_t old_root_out;
  node_t new_root_out;

  always_ff @(posedge clk) begin
    op_q <= '{valid: op_next.valid, active: op_next.active, kind: op_next.kind, instrument: op_next.instrument,
              seq: op_next.seq, slot: op_next.slot, price: op_next.token.price, token_slot: op_next.token.slot,
              implied: op_next.token.implied, displaced: op_next.displaced, hole: op_next.hole,
              target: op_next.target};
    if (!rst_n) begin
      op_q.valid <= 1'b0;
    end
  end

  if (LEVEL == 0) begin : g_no_parent
    assign parent_out = '0;
  end else begin : g_parent
    logic [LEVEL-1:0] parent_q;

    always_ff @(posedge clk) begin
      parent_q <= op_next.parent[LEVEL-1:0];
    end

    assign parent_out = 5'(parent_q);
  end

  if (LEVEL < 2) begin : g_roots
    node_t old_root_q;
    node_t new_root_q;

    always_ff @(posedge clk) begin
      old_root_q <= op_next.old_root;
      new_root_q <= op_next.new_root;
    end

    assign old_root_out = old_root_q;
    assign new_root_out = new_root_q;
  end else begin : g_no_roots
    assign old_root_out = '0;
    assign new_root_out = '0;
  end

  always_comb begin
    op_out.valid = op_q.valid;
    op_out.active = op_q.active;
    op_out.kind = op_q.kind;
    op_out.instrument = op_q.instrument;
    op_out.seq = op_q.seq;
    op_out.slot = op_q.slot;
    op_out.token.price = op_q.price;
    op_out.token.slot = op_q.token_slot;
    op_out.token.implied = op_q.implied;
    op_out.token.free = '0;
    op_out.displaced = op_q.displaced;
    op_out.hole = op_q.hole;
    op_out.parent = parent_out;
    op_out.target = op_q.target;
    op_out.old_root = old_root_out;
    op_out.new_root = new_root_out;
  end

  // CHECKS
  // Test mode leaves any state in the registers until the core reset that follows it, so the checks
  // rest from the cycle in which test_mode rises until that reset.
  logic test_seen;

  always_ff @(posedge clk) begin
    test_seen <= rst_n && (test_seen || test_mode);
  end

  always_ff @(posedge clk) begin
    if (rst_n && !test_mode && !test_seen) begin
      assert (!found || (chosen.slot == op_in.slot && chosen.free != SIZE));
      assert (!(pull_phase && stage_write));
      assert (!pull_valid_in || pull_phase);
    end
  end

endmodule
