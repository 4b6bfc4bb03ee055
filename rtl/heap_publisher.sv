// Update for a book whose root changed in levels 0 and 1.
module heap_publisher import sorter_pkg::*; #(
  parameter side_t SIDE = SIDE_BID
) (
  input  heap_op_t op,
  output logic update_valid,
  output engine_update_t update
);

  logic old_empty;
  logic new_empty;
  logic level_changed;

  // ROOT COMPARE
  // The fields of an empty root carry no meaning, so they are compared only while the book holds a level.
  assign old_empty = op.old_root.free == subtree_size(0);
  assign new_empty = op.new_root.free == subtree_size(0);
  assign level_changed = op.old_root.price != op.new_root.price
                      || op.old_root.slot != op.new_root.slot
                      || op.old_root.implied != op.new_root.implied;
  assign update_valid = op.valid && (old_empty != new_empty || (!new_empty && level_changed));

  // UPDATE
  always_comb begin
    update.side = SIDE;
    update.empty = new_empty;
    update.instrument = op.instrument;
    update.slot = new_empty ? '0 : op.new_root.slot;
    update.price = new_empty ? '0 : op.new_root.price;
    update.implied = !new_empty && op.new_root.implied;
  end

endmodule
