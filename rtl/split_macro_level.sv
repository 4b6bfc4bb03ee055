// Heap level 3: left and right children in two single-port node macros, and the level's position table.
module split_macro_level import sorter_pkg::*; #(
  parameter side_t SIDE = SIDE_BID
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  heap_op_t op_in,                                     // operation at this level
  output heap_op_t op_out,                                    // operation register toward the next level
  input  move_report_t [LEVELS*STAGE_REPORTS-1:0] reports_q,
  output move_report_t [STAGE_REPORTS-1:0] reports,
  input  logic read_early,                                    // an operation at the level above, which may read this level
  input  logic read,                                          // read of this level's pair, from the level above
  input  logic [LOCAL_BITS-1:0] read_instrument,
  input  logic [4:0] read_position,
  output logic down_read,                                     // read of the next level's pair
  output logic [4:0] down_position,
  input  logic pull_valid_in,                                 // node pulled up into this level's hole
  input  node_t pull_node_in,
  output logic pull_valid,                                    // node pulled up into the level above
  output node_t pull_node,
  input  logic table_read,                                    // position table read port, for the entry
  input  logic [LOCAL_BITS+1:0] table_read_address,
  output logic [63:0] table_read_data,
  input  logic sweep_active,
  input  logic [7:0] sweep_address
);

  localparam int LEVEL = 3;
  localparam int ADDRESS_BITS = LOCAL_BITS + LEVEL - 1;

  logic node_read;
  logic node_write_left;
  logic node_write_right;
  logic [ADDRESS_BITS-1:0] node_address;
  node_t [1:0] node_write_pair;
  node_t [1:0] node_read_pair;
  logic table_write_enable;
  logic [LOCAL_BITS+1:0] table_write_address;
  logic [63:0] table_write_data;
  logic [63:0] table_write_mask;

  macro_level_control #(.SIDE(SIDE), .LEVEL(LEVEL)) u_control (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .op_in(op_in),
    .op_out(op_out),
    .reports_q(reports_q),
    .reports(reports),
    .read(read),
    .read_instrument(read_instrument),
    .read_position(read_position),
    .down_read(down_read),
    .down_position(down_position),
    .pull_valid_in(pull_valid_in),
    .pull_node_in(pull_node_in),
    .pull_valid(pull_valid),
    .pull_node(pull_node),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .node_read(node_read),
    .node_write_left(node_write_left),
    .node_write_right(node_write_right),
    .node_address(node_address),
    .node_write_pair(node_write_pair),
    .node_read_pair(node_read_pair),
    .table_write_enable(table_write_enable),
    .table_write_address(table_write_address),
    .table_write_data(table_write_data),
    .table_write_mask(table_write_mask)
  );

  // NODES
  // An operation changes one child of a pair, so only that child's macro is written.
  sram_sp #(.WORDS(1 << ADDRESS_BITS), .BITS(28)) u_nodes_left (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clock_enable(read_early || node_write_left),
    .read(node_read),
    .write(node_write_left),
    .address(node_address),
    .write_data(node_write_pair[0]),
    .read_data(node_read_pair[0])
  );

  sram_sp #(.WORDS(1 << ADDRESS_BITS), .BITS(28)) u_nodes_right (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clock_enable(read_early || node_write_right),
    .read(node_read),
    .write(node_write_right),
    .address(node_address),
    .write_data(node_write_pair[1]),
    .read_data(node_read_pair[1])
  );

  // POSITION TABLE
  sram_2p #(.WORDS(64), .BITS(64)) u_table (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .read_clock_enable(table_read),
    .write_clock_enable(table_write_enable),
    .read_enable(table_read),
    .read_address(table_read_address),
    .read_data(table_read_data),
    .write_enable(table_write_enable),
    .write_address(table_write_address),
    .write_data(table_write_data),
    .write_mask(table_write_mask)
  );

endmodule
