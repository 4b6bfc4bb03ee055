// Core side of a ring node: takes a ring request across the handshake and makes the register access.
module ring_bridge (
  input  logic clk,
  input  logic rst_n,
  input  logic request,                        // from ring_clk
  input  logic request_write,                  // held by the ring side while request is high
  input  logic [3:0] request_address,
  output logic acknowledge,
  output logic [15:0] response_data,           // held from acknowledge until request falls, across a core reset too
  output logic reg_write,
  output logic [3:0] reg_address,
  input  logic [15:0] reg_read_data
);

  logic request_sync;
  logic taken;
  logic access_write;
  logic [1:0] settled;                         // the synchronizer holds request's value, two edges after reset
  logic request_ended;

  // HANDSHAKE
  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  // A core reset can come while the ring side may still capture response_data for an acknowledge that
  // it has seen. After the reset the bridge therefore takes no request until it has seen request low.
  // The ring side lowers it at its capture, or drops the request while the core is not ready, which
  // lasts through the memory sweep after every core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= '0;
      request_ended <= 1'b0;
    end else begin
      settled <= {settled[0], 1'b1};
      request_ended <= request_ended || (settled[1] && !request_sync);
    end
  end

  // The ring side holds its request registers stable from before request rises until acknowledge
  // has been seen, so they are sampled once here and used from local registers.
  always_ff @(posedge clk) begin
    if (request_sync && !acknowledge && !taken) begin
      access_write <= request_write;
      reg_address <= request_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      acknowledge <= 1'b0;
    end else if (taken) begin
      taken <= 1'b0;
      acknowledge <= 1'b1;
    end else if (request_sync && request_ended && !acknowledge) begin
      taken <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // ACCESS
  // Counters have no read side effect, so a read only samples the read data
  assign reg_write = taken && access_write;

  always_ff @(posedge clk) begin
    if (taken) begin
      response_data <= reg_read_data;
    end
  end

endmodule
