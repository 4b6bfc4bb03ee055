// One side's heap pipeline of an engine: entry, six level stages and the publisher.
module heap_pipeline import sorter_pkg::*; #(
  parameter side_t SIDE = SIDE_BID
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  engine_event_t [1:0] push_event,
  output logic credit,
  input  logic [2:0] update_free,
  output logic update_valid,
  output engine_update_t update,
  output logic init_done,
  output logic count_add_duplicate,
  output logic count_add_full,
  output logic count_delete_absent
);

  // ENTRY
  heap_op_t issue_op;
  logic [LOCAL_BITS-1:0] lookup_instrument;
  node_t [6:0] lookup_nodes;
  logic table_read;
  logic [5:0] table3_read_address;
  logic [63:0] table3_read_data;
  logic [6:0] table4_read_address;
  logic [63:0] table4_read_data;
  logic [6:0] table5_read_address;
  logic [63:0] table5_read_data;
  move_report_t [LEVELS*STAGE_REPORTS-1:0] reports;
  move_report_t [LEVELS*STAGE_REPORTS-1:0] reports_q;
  logic sweep_active;
  logic [7:0] sweep_address;

  heap_entry #(.SIDE(SIDE)) u_entry (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push_event(push_event),
    .credit(credit),
    .update_free(update_free),
    .issue_op(issue_op),
    .lookup_instrument(lookup_instrument),
    .lookup_nodes(lookup_nodes),
    .table_read(table_read),
    .table3_read_address(table3_read_address),
    .table3_read_data(table3_read_data),
    .table4_read_address(table4_read_address),
    .table4_read_data(table4_read_data),
    .table5_read_address(table5_read_address),
    .table5_read_data(table5_read_data),
    .reports_q(reports_q),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .init_done(init_done),
    .count_add_duplicate(count_add_duplicate),
    .count_add_full(count_add_full),
    .count_delete_absent(count_delete_absent)
  );

  // REPORT REGISTER
  stored_reports_t [LEVELS-1:0] reports_stored;

  always_ff @(posedge clk) begin
    for (int level = 0; level < LEVELS; level++) begin
      reports_stored[level] <= store_reports(reports[level * STAGE_REPORTS +: STAGE_REPORTS]);
    end
    if (!rst_n) begin
      for (int level = 0; level < LEVELS; level++) begin
        reports_stored[level].moved_valid <= 1'b0;
        reports_stored[level].displaced_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      reports_q[level * STAGE_REPORTS +: STAGE_REPORTS] = load_reports(level, reports_stored[level]);
    end
  end

  // LEVEL STAGES
  heap_op_t level0_op;
  heap_op_t level1_op;
  heap_op_t level2_op;
  heap_op_t level3_op;
  heap_op_t level4_op;
  node_t [0:0] level0_nodes;
  node_t [1:0] level1_nodes;
  node_t [3:0] level2_nodes;
  logic level1_pull_valid;
  node_t level1_pull_node;
  logic level2_pull_valid;
  node_t level2_pull_node;
  logic level3_pull_valid;
  node_t level3_pull_node;
  logic level4_pull_valid;
  node_t level4_pull_node;
  logic level5_pull_valid;
  node_t level5_pull_node;
  logic level2_down_read;
  logic [4:0] level2_down_position;
  logic level3_down_read;
  logic [4:0] level3_down_position;
  logic level4_down_read;
  logic [4:0] level4_down_position;

  assign lookup_nodes = {level2_nodes, level1_nodes, level0_nodes};

  flop_level #(.SIDE(SIDE), .LEVEL(0)) u_level0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .op_in(issue_op),
    .op_out(level0_op),
    .reports_q(reports_q),
    .reports(reports[1:0]),
    .down_read(),
    .down_position(),
    .pull_valid_in(level1_pull_valid),
    .pull_node_in(level1_pull_node),
    .pull_valid(),
    .pull_node(),
    .lookup_instrument(lookup_instrument),
    .lookup_nodes(level0_nodes)
  );

  flop_level #(.SIDE(SIDE), .LEVEL(1)) u_level1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .op_in(level0_op),
    .op_out(level1_op),
    .reports_q(reports_q),
    .reports(reports[3:2]),
    .down_read(),
    .down_position(),
    .pull_valid_in(level2_pull_valid),
    .pull_node_in(level2_pull_node),
    .pull_valid(level1_pull_valid),
    .pull_node(level1_pull_node),
    .lookup_instrument(lookup_instrument),
    .lookup_nodes(level1_nodes)
  );

  flop_level #(.SIDE(SIDE), .LEVEL(2)) u_level2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .op_in(level1_op),
    .op_out(level2_op),
    .reports_q(reports_q),
    .reports(reports[5:4]),
    .down_read(level2_down_read),
    .down_position(level2_down_position),
    .pull_valid_in(level3_pull_valid),
    .pull_node_in(level3_pull_node),
    .pull_valid(level2_pull_valid),
    .pull_node(level2_pull_node),
    .lookup_instrument(lookup_instrument),
    .lookup_nodes(level2_nodes)
  );

  // A macro level's node clocks pass for an operation at the level above, whose valid and active bits
  // are registers: only such an operation reads the level, and its read comes late from the compares.
  split_macro_level #(.SIDE(SIDE)) u_level3 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .op_in(level2_op),
    .op_out(level3_op),
    .reports_q(reports_q),
    .reports(reports[7:6]),
    .read_early(level1_op.valid && level1_op.active),
    .read(level2_down_read),
    .read_instrument(level1_op.instrument),
    .read_position(level2_down_position),
    .down_read(level3_down_read),
    .down_position(level3_down_position),
    .pull_valid_in(level4_pull_valid),
    .pull_node_in(level4_pull_node),
    .pull_valid(level3_pull_valid),
    .pull_node(level3_pull_node),
    .table_read(table_read),
    .table_read_address(table3_read_address),
    .table_read_data(table3_read_data),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address)
  );

  macro_level #(.SIDE(SIDE), .LEVEL(4)) u_level4 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .op_in(level3_op),
    .op_out(level4_op),
    .reports_q(reports_q),
    .reports(reports[9:8]),
    .read_early(level2_op.valid && level2_op.active),
    .read(level3_down_read),
    .read_instrument(level2_op.instrument),
    .read_position(level3_down_position),
    .down_read(level4_down_read),
    .down_position(level4_down_position),
    .pull_valid_in(level5_pull_valid),
    .pull_node_in(level5_pull_node),
    .pull_valid(level4_pull_valid),
    .pull_node(level4_pull_node),
    .table_read(table_read),
    .table_read_address(table4_read_address),
    .table_read_data(table4_read_data),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address)
  );

  macro_level #(.SIDE(SIDE), .LEVEL(5)) u_level5 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .op_in(level4_op),
    .op_out(),
    .reports_q(reports_q),
    .reports(reports[11:10]),
    .read_early(level3_op.valid && level3_op.active),
    .read(level4_down_read),
    .read_instrument(level3_op.instrument),
    .read_position(level4_down_position),
    .down_read(),
    .down_position(),
    .pull_valid_in(1'b0),
    .pull_node_in('0),
    .pull_valid(level5_pull_valid),
    .pull_node(level5_pull_node),
    .table_read(table_read),
    .table_read_address(table5_read_address),
    .table_read_data(table5_read_data),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address)
  );

  // PUBLISHER
  heap_publisher #(.SIDE(SIDE)) u_publisher (
    .op(level1_op),
    .update_valid(update_valid),
    .update(update)
  );

endmodule
