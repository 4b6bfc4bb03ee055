// Register ring node: passes the byte stream on, serves the frames addressed to it, and reaches the core registers.
module ring_node import sorter_pkg::*; #(
  parameter int NODE = 0,                      // node field that this node answers, as it arrives here
  parameter int FIELD_STEP = ENGINES           // added to the node field of every command passed on
) (
  input  logic ring_clk,
  input  logic ring_rst_n,                     // synchronized ring reset
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic clk,
  input  logic rst_n,                          // synchronized core reset
  input  logic core_ready,                     // registered: out of reset and initialised
  output logic reg_write,
  output logic [3:0] reg_address,
  input  logic [15:0] reg_read_data
);

  localparam logic [2:0] NODE_FIELD = 3'(NODE);
  localparam logic [2:0] STEP_FIELD = 3'(FIELD_STEP);

  logic previous_valid;
  logic aligned;
  logic framed;
  logic [1:0] position;
  logic in_frame;
  logic [1:0] index;
  logic at_byte1;
  logic command_write;
  logic command_match;
  logic [3:0] command_register;
  logic read_frame;
  logic write_frame;
  logic read_hit;
  logic frame_hit;
  logic [7:0] held_byte;
  logic status_done;
  logic status_busy;
  logic [7:0] out_byte;
  logic ready_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic can_start;
  logic start_read;
  logic start_write;
  logic request;
  logic request_write;
  logic [3:0] request_address;
  logic [15:0] response_data;
  logic capture;
  logic buffer_valid;
  logic [3:0] buffer_register;
  logic [15:0] buffer_data;

  // FRAME POSITION
  // After its reset a node passes nothing until it has seen an idle cycle, so a frame cut by the
  // reset never reaches the next node as a frame.
  always_comb begin
    in_frame = 1'b0;
    index = 2'd0;
    if (ring_in_valid && !previous_valid) begin
      in_frame = 1'b1;
    end else if (ring_in_valid && framed && position != 2'd3) begin
      in_frame = 1'b1;
      index = position + 2'd1;
    end
  end

  assign at_byte1 = in_frame && index == 2'd1;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      previous_valid <= 1'b1;
      aligned <= 1'b0;
      framed <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      previous_valid <= ring_in_valid;
      aligned <= aligned || !ring_in_valid;
      framed <= in_frame;
      ring_out_valid <= ring_in_valid && aligned;
    end
  end

  always_ff @(posedge ring_clk) begin
    position <= index;
  end

  // COMMAND
  always_ff @(posedge ring_clk) begin
    if (in_frame && index == 2'd0) begin
      command_write <= ring_in_data[7];
      command_match <= ring_in_data[6:4] == NODE_FIELD;
      command_register <= ring_in_data[3:0];
    end
  end

  assign read_frame = command_match && !command_write;
  assign write_frame = command_match && command_write;
  assign read_hit = read_frame && buffer_valid && buffer_register == command_register;
  assign can_start = !request && !acknowledge_sync && ready_sync;
  assign start_read = at_byte1 && read_frame && !read_hit && can_start;
  assign start_write = at_byte1 && write_frame && can_start;

  // REPLY
  always_ff @(posedge ring_clk) begin
    if (at_byte1) begin
      frame_hit <= read_hit;
      held_byte <= buffer_data[7:0];
      status_done <= read_hit || (write_frame && can_start);
      status_busy <= !read_hit && !(write_frame && can_start);
    end
  end

  always_comb begin
    out_byte = ring_in_data;
    if (in_frame) begin
      case (index)
        2'd0: out_byte[6:4] = ring_in_data[6:4] + STEP_FIELD;
        2'd1: if (read_hit) out_byte = buffer_data[15:8];
        2'd2: if (frame_hit) out_byte = held_byte;
        default: if (command_match) out_byte = {6'd0, status_busy, status_done};
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= out_byte;
  end

  // REQUEST
  // The request registers change only when no request is in progress, so the core side samples
  // them while they are stable. A request is dropped while the core is not ready: after a core reset
  // the core side takes no request until it has seen request low, so one cut by the reset ends here.
  always_ff @(posedge ring_clk) begin
    if (start_read || start_write) begin
      request_write <= start_write;
      request_address <= command_register;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (start_read || start_write) begin
      request <= 1'b1;
    end else if (acknowledge_sync || !ready_sync) begin
      request <= 1'b0;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  sync_2ff u_ready_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_ready),
    .q(ready_sync)
  );

  // READ BUFFER
  // A core that is not ready frees the buffer, so no read returns a value from before a core reset.
  assign capture = request && acknowledge_sync && !request_write;

  always_ff @(posedge ring_clk) begin
    if (capture) begin
      buffer_register <= request_address;
      buffer_data <= response_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !ready_sync) begin
      buffer_valid <= 1'b0;
    end else if (capture) begin
      buffer_valid <= 1'b1;
    end else if (at_byte1 && read_hit) begin
      buffer_valid <= 1'b0;
    end
  end

  // CORE SIDE
  ring_bridge u_bridge (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_read_data(reg_read_data)
  );

endmodule
