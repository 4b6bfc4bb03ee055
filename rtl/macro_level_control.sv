// Read forwarding, write-back, position table writes and operation register of a macro heap level.
module macro_level_control import sorter_pkg::*; #(
  parameter side_t SIDE = SIDE_BID,
  parameter int LEVEL = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  heap_op_t op_in,                                     // operation at this level
  output heap_op_t op_out,                                    // operation register toward the next level
  input  move_report_t [LEVELS*STAGE_REPORTS-1:0] reports_q,
  output move_report_t [STAGE_REPORTS-1:0] reports,
  input  logic read,                                          // read of this level's pair, from the level above
  input  logic [LOCAL_BITS-1:0] read_instrument,
  input  logic [4:0] read_position,
  output logic down_read,                                     // read of the next level's pair
  output logic [4:0] down_position,
  input  logic pull_valid_in,                                 // node pulled up into this level's hole
  input  node_t pull_node_in,
  output logic pull_valid,                                    // node pulled up into the level above
  output node_t pull_node,
  input  logic sweep_active,
  input  logic [7:0] sweep_address,
  output logic node_read,                                     // node macro port
  output logic node_write_left,
  output logic node_write_right,
  output logic [LOCAL_BITS+LEVEL-2:0] node_address,
  output node_t [1:0] node_write_pair,
  input  node_t [1:0] node_read_pair,
  output logic table_write_enable,                            // position table write port
  output logic [LOCAL_BITS+((LEVEL == 3) ? 2 : 3)-1:0] table_write_address,
  output logic [63:0] table_write_data,
  output logic [63:0] table_write_mask
);

  localparam int ADDRESS_BITS = LOCAL_BITS + LEVEL - 1;
  localparam logic [5:0] SIZE = subtree_size(LEVEL);
  localparam node_t EMPTY_NODE = '{price: '0, slot: '0, implied: 1'b0, free: SIZE};
  localparam int ENTRY_BITS = (LEVEL == 3) ? 4 : 8;           // valid, index
  localparam int ENTRY_SLOT_BITS = (LEVEL == 3) ? 4 : 3;      // slot bits that pick the entry in a word
  localparam int TABLE_ADDRESS_BITS = LOCAL_BITS + 6 - ENTRY_SLOT_BITS;
  localparam logic [63:0] ENTRY_MASK = 64'((1 << ENTRY_BITS) - 1);
  localparam logic [63:0] ENTRY_VALID = 64'(1 << (ENTRY_BITS - 1));

  // WRITE-BACK STATE
  logic pending_q;                                            // pair changed in the previous cycle
  logic write_q;                                              // pair written in this cycle
  logic [ADDRESS_BITS-1:0] write_address_q;
  node_t [1:0] write_pair_q;
  logic side_q;                                               // child that changed
  logic [ADDRESS_BITS-1:0] read_address_q;

  // FORWARDING
  // The next operation reads this level one cycle before the pending write lands, so the write-data
  // register replaces the read data when the addresses match. The select comes from registers only.
  logic forward;
  node_t [1:0] pair;

  assign forward = write_q && read_address_q == write_address_q;
  assign pair = forward ? write_pair_q : node_read_pair;

  // LEVEL COMPUTE
  node_t new_left;
  node_t new_right;
  heap_op_t op_next;
  logic changed;
  logic side;
  node_t chosen;
  logic clear_valid;
  logic set_valid;
  logic found;

  level_compute #(.SIDE(SIDE), .LEVEL(LEVEL)) u_compute (
    .op(op_in),
    .reports_q(reports_q),
    .left(pair[0]),
    .right(pair[1]),
    .op_next(op_next),
    .changed(changed),
    .side(side),
    .new_left(new_left),
    .new_right(new_right),
    .down_read(down_read),
    .position(down_position),
    .chosen(chosen),
    .pull_valid(pull_valid),
    .clear_valid(clear_valid),
    .set_valid(set_valid),
    .found(found),
    .reports(reports)
  );

  assign pull_node = chosen;

  // NODE MACRO PORT
  // The read address comes late from the level above and passes only the last multiplexer.
  logic [ADDRESS_BITS-1:0] read_address;
  logic [ADDRESS_BITS-1:0] write_address;

  assign read_address = {read_instrument, read_position[LEVEL-2:0]};
  assign write_address = sweep_active ? sweep_address[ADDRESS_BITS-1:0] : write_address_q;
  assign node_address = (write_q || sweep_active) ? write_address : read_address;
  assign node_read = read;
  assign node_write_left = sweep_active || (write_q && !side_q);
  assign node_write_right = sweep_active || (write_q && side_q);
  assign node_write_pair = sweep_active ? {EMPTY_NODE, EMPTY_NODE} : write_pair_q;

  // WRITE-BACK
  // The level below merges a pull-up into the hole in the cycle after this level's visit, and the
  // write lands at the end of the cycle after that.
  always_ff @(posedge clk) begin
    if (changed) begin
      write_pair_q <= {new_right, new_left};
      write_address_q <= {op_in.instrument, op_in.parent[LEVEL-2:0]};
      side_q <= side;
    end else if (pull_valid_in) begin
      write_pair_q[side_q].price <= pull_node_in.price;
      write_pair_q[side_q].slot <= pull_node_in.slot;
      write_pair_q[side_q].implied <= pull_node_in.implied;
    end
    if (read) begin
      read_address_q <= read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      pending_q <= changed;
      write_q <= pending_q;
    end
  end

  // POSITION TABLE
  // The slot that leaves is cleared in the cycle after the visit, and the slot that arrives is set in
  // the cycle after that, when a delete's pull-up into this level is known.
  logic clear_q;
  logic [5:0] clear_slot_q;
  logic set_pending_q;
  logic set_q;
  logic [5:0] set_slot_q;
  logic [LOCAL_BITS-1:0] table_instrument;
  logic [LEVEL-1:0] set_index;
  logic [5:0] table_slot;

  always_ff @(posedge clk) begin
    if (clear_valid) begin
      clear_slot_q <= chosen.slot;
    end
    if (set_valid) begin
      set_slot_q <= op_in.token.slot;
    end else if (pull_valid_in) begin
      set_slot_q <= pull_node_in.slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
      set_pending_q <= 1'b0;
      set_q <= 1'b0;
    end else begin
      clear_q <= clear_valid;
      set_pending_q <= set_valid;
      set_q <= set_pending_q || pull_valid_in;
    end
  end

  assign table_instrument = write_address_q[ADDRESS_BITS-1 -: LOCAL_BITS];
  assign set_index = {write_address_q[LEVEL-2:0], side_q};
  assign table_slot = clear_q ? clear_slot_q : set_slot_q;

  always_comb begin
    table_write_enable = sweep_active || clear_q || set_q;
    table_write_address = {table_instrument, table_slot[5:ENTRY_SLOT_BITS]};
    table_write_mask = ENTRY_MASK << (ENTRY_BITS * table_slot[ENTRY_SLOT_BITS-1:0]);
    table_write_data = '0;
    if (sweep_active) begin
      table_write_address = sweep_address[TABLE_ADDRESS_BITS-1:0];
      table_write_mask = '1;
    end else if (!clear_q) begin
      table_write_data = (ENTRY_VALID | 64'(set_index)) << (ENTRY_BITS * table_slot[ENTRY_SLOT_BITS-1:0]);
    end
  end

  // OPERATION REGISTER
  // Only what a later level reads is registered: the parent index has one bit for each level above,
  // and the token's free count is never read. Nothing reads an operation after the last level.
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
    logic [LEVEL-1:0] parent;
    target_t target;
  } op_register_t;

  if (LEVEL < LEVELS - 1) begin : g_op_register
    op_register_t op_q;

    always_ff @(posedge clk) begin
      op_q <= '{valid: op_next.valid, active: op_next.active, kind: op_next.kind, instrument: op_next.instrument,
                seq: op_next.seq, slot: op_next.slot, price: op_next.token.price, token_slot: op_next.token.slot,
                implied: op_next.token.implied, displaced: op_next.displaced, hole: op_next.hole,
                parent: op_next.parent[LEVEL-1:0], target: op_next.target};
      if (!rst_n) begin
        op_q.valid <= 1'b0;
      end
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
      op_out.parent = 5'(op_q.parent);
      op_out.target = op_q.target;
      op_out.old_root = '0;
      op_out.new_root = '0;
    end
  end else begin : g_last
    assign op_out = '0;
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
      assert (!pull_valid_in || pending_q);
      assert (!(clear_q && set_q));
      assert (!(read && (write_q || sweep_active)));
      assert (!(changed && pending_q));
    end
  end

endmodule
