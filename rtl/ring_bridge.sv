// Core side of a ring node: takes a ring request across the handshake and makes the register access.
module ring_bridge (
  input  logic clk,
  input  logic rst_n,
  input  logic request,                        // from ring_clk
  input  logic request_write,                  // held by the ring side while request is high
  input  logic [3:0] request_address,
  output logic acknowledge,
  output logic [15:0] response_data,           // held while acknowledge is high
  output logic reg_write,
  output logic [3:0] reg_address,
  input  logic [15:0] reg_read_data
);

  logic request_sync;
  logic taken;
  logic access_write;

  // HANDSHAKE
  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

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
    end else if (request_sync && !acknowledge) begin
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
