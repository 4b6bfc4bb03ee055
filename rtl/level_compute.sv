// Child choice, compares and free-count update of one heap level for the operation that visits it.
module level_compute import sorter_pkg::*; #(
  parameter side_t SIDE = SIDE_BID,
  parameter int LEVEL = 1
) (
  input  heap_op_t op,                                        // operation at this level
  input  move_report_t [LEVELS*STAGE_REPORTS-1:0] reports_q,
  input  node_t left,                                         // children of op.parent; level 0: the root
  input  node_t right,                                        // level 0: not used
  output heap_op_t op_next,
  output logic changed,                                       // the pair is written back
  output logic side,                                          // child on the path, 1 = right
  output node_t new_left,
  output node_t new_right,
  output logic down_read,                                     // the operation goes on to the next level
  output logic [4:0] position,                                // its index at this level
  output node_t chosen,                                       // child on the path as read
  output logic pull_valid,                                    // chosen is pulled up into the hole above
  output logic clear_valid,                                   // chosen's slot leaves this level
  output logic set_valid,                                     // the token's slot is placed here
  output logic found,                                         // a delete removes its target, chosen, here
  output move_report_t [STAGE_REPORTS-1:0] reports
);

  localparam logic [5:0] SIZE = subtree_size(LEVEL);
  localparam int FIRST_REPORT = LEVEL * STAGE_REPORTS;

  // TRACKING
  target_t target;

  always_comb begin
    target = op.target;
    for (int r = LEVELS * STAGE_REPORTS - 1; r >= FIRST_REPORT; r--) begin
      target = track_target(target, op.instrument, op.slot, reports_q[r]);
    end
  end

  // OPERATION KIND
  logic working;
  logic adding;
  logic deleting;
  logic seeking;

  assign working = op.valid && op.active;
  assign adding = working && op.kind == OP_ADD;
  assign deleting = working && op.kind == OP_DELETE;
  assign seeking = deleting && !op.hole;
  assign found = seeking && target.position.level == 3'(LEVEL);

  // DELETE PATH
  logic [2:0] depth;
  logic path_right;

  assign depth = target.position.level - 3'(LEVEL);
  assign path_right = (LEVEL > 0) && (target.position.index & (5'd1 << depth)) != 5'd0;

  // COMPARES
  // Every compare on read data runs in parallel, and the choice selects among the results.
  logic left_empty;
  logic right_empty;
  logic more_free_right;
  logic token_beats_left;
  logic token_beats_right;
  logic right_beats_left;

  assign left_empty = left.free == SIZE;
  assign right_empty = (LEVEL == 0) || right.free == SIZE;
  assign more_free_right = (LEVEL > 0) && right.free > left.free;
  assign token_beats_left = is_better(SIDE, op.token, left);
  assign token_beats_right = is_better(SIDE, op.token, right);
  assign right_beats_left = is_better(SIDE, right, left);

  // CHILD CHOICE
  logic pull_right;
  logic pull_any;

  assign pull_right = !right_empty && (left_empty || right_beats_left);
  assign pull_any = !left_empty || !right_empty;

  always_comb begin
    if (op.kind == OP_ADD) begin
      side = more_free_right;
    end else if (op.hole) begin
      side = pull_right;
    end else begin
      side = path_right;
    end
  end

  // CHILD UPDATES
  // Both children are updated as if chosen, and the choice picks one.
  logic take_left;
  logic take_right;
  node_t left_update;
  node_t right_update;

  assign take_left = left_empty || op.displaced || token_beats_left;
  assign take_right = right_empty || op.displaced || token_beats_right;

  always_comb begin
    left_update = left;
    right_update = right;
    if (op.kind == OP_ADD) begin
      left_update.free = left.free - 6'd1;
      right_update.free = right.free - 6'd1;
      if (take_left) begin
        left_update.price = op.token.price;
        left_update.slot = op.token.slot;
        left_update.implied = op.token.implied;
      end
      if (take_right) begin
        right_update.price = op.token.price;
        right_update.slot = op.token.slot;
        right_update.implied = op.token.implied;
      end
    end else begin
      left_update.free = left.free + 6'd1;
      right_update.free = right.free + 6'd1;
    end
  end

  // ADD OUTCOME
  logic chosen_empty;
  logic placing;
  logic swapping;

  assign chosen = side ? right : left;
  assign chosen_empty = side ? right_empty : left_empty;
  assign placing = adding && chosen_empty;
  assign swapping = adding && !chosen_empty && (op.displaced || (side ? token_beats_right : token_beats_left));

  // PAIR WRITE-BACK
  assign changed = adding || (deleting && (!op.hole || pull_any));
  assign new_left = (changed && !side) ? left_update : left;
  assign new_right = (changed && side) ? right_update : right;

  // NEXT LEVEL
  assign position = (LEVEL == 0) ? 5'd0 : 5'({op.parent, side});
  assign down_read = (LEVEL < LEVELS - 1) && ((adding && !chosen_empty) || (deleting && (!op.hole || pull_any)));

  // PULL-UP AND TABLE CHANGES
  assign pull_valid = deleting && op.hole && pull_any;
  assign clear_valid = swapping || found || pull_valid;
  assign set_valid = placing || swapping;

  // OPERATION REGISTER INPUT
  always_comb begin
    op_next = op;
    op_next.active = down_read;
    op_next.parent = position;
    op_next.target = target;
    if (swapping) begin
      op_next.token = chosen;
      op_next.displaced = 1'b1;
    end
    if (found) begin
      op_next.hole = 1'b1;
    end
    if (LEVEL == 0) begin
      op_next.old_root = left;
      op_next.new_root = new_left;
    end else if (LEVEL == 1) begin
      if (pull_valid) begin
        op_next.new_root.price = chosen.price;
        op_next.new_root.slot = chosen.slot;
        op_next.new_root.implied = chosen.implied;
      end
    end else begin
      op_next.old_root = '0;
      op_next.new_root = '0;
    end
  end

  // MOVE REPORTS
  always_comb begin
    reports = '0;
    for (int r = 0; r < STAGE_REPORTS; r++) begin
      reports[r].seq = op.seq;
      reports[r].instrument = op.instrument;
    end

    if (adding) begin
      reports[0].valid = 1'b1;
      reports[0].slot = op.token.slot;
      if (placing || swapping) begin
        reports[0].position.level = 3'(LEVEL);
        reports[0].position.index = position;
      end else begin
        reports[0].position.level = 3'(LEVEL + 1);
        reports[0].position.index = 5'({position, 1'b0});
      end
    end else if (pull_valid) begin
      reports[0].valid = 1'b1;
      reports[0].slot = chosen.slot;
      reports[0].position.level = 3'((LEVEL > 0) ? LEVEL - 1 : 0);
      reports[0].position.index = op.parent;
    end

    if (swapping) begin
      reports[1].valid = 1'b1;
      reports[1].slot = chosen.slot;
      reports[1].position.level = 3'(LEVEL + 1);
      reports[1].position.index = 5'({position, 1'b0});
    end
  end

endmodule
