// Two-port register file wrapper with a masked write, selecting the kit macro for its size.
module sram_2p #(
  parameter int WORDS = 128,
  parameter int BITS = 64
) (
  input  logic clk,
  input  logic read_enable,
  input  logic [$clog2(WORDS)-1:0] read_address,
  output logic [BITS-1:0] read_data,
  input  logic write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [BITS-1:0] write_data,
  input  logic [BITS-1:0] write_mask
);

  // MACRO
  if (WORDS == 64 && BITS == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rclk(clk),
      .ren_in(read_enable),
      .raddr_in(read_address),
      .rdata_out(read_data),
      .wclk(clk),
      .wen_in(write_enable),
      .waddr_in(write_address),
      .wdata_in(write_data),
      .wmask_in(write_mask)
    );
  end else if (WORDS == 128 && BITS == 64) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk(clk),
      .ren_in(read_enable),
      .raddr_in(read_address),
      .rdata_out(read_data),
      .wclk(clk),
      .wen_in(write_enable),
      .waddr_in(write_address),
      .wdata_in(write_data),
      .wmask_in(write_mask)
    );
  end

endmodule
