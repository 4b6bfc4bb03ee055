// Two-port register file wrapper with a masked write, selecting the kit macro for its size.
module sram_2p #(
  parameter int WORDS = 128,
  parameter int BITS = 64
) (
  input  logic clk,
  input  logic rst_n,                               // for the checks alone
  input  logic test_mode,                           // turns both clock gates on
  input  logic read_clock_enable,                   // the read clock's edge at the end of this cycle
  input  logic write_clock_enable,                  // the write clock's edge at the end of this cycle
  input  logic read_enable,
  input  logic [$clog2(WORDS)-1:0] read_address,
  output logic [BITS-1:0] read_data,
  input  logic write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [BITS-1:0] write_data,
  input  logic [BITS-1:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // CLOCK GATES
  // Each port's clock passes only where the caller's early enable for that port is on.
  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_clock_enable),
    .test_enable(test_mode),
    .gated_clk(read_clk)
  );

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_clock_enable),
    .test_enable(test_mode),
    .gated_clk(write_clk)
  );

  // Test mode leaves any state in the registers until the core reset that follows it, so the checks
  // rest from the cycle in which test_mode rises until that reset.
  logic test_seen;

  always_ff @(posedge clk) begin
    test_seen <= rst_n && (test_seen || test_mode);
  end

  // An access at an edge that its port's gate blocks would be lost.
  read_clocked: assert property (@(posedge clk) disable iff (!rst_n || test_mode || test_seen) !(read_enable === 1'b1 && read_clock_enable !== 1'b1));
  write_clocked: assert property (@(posedge clk) disable iff (!rst_n || test_mode || test_seen) !(write_enable === 1'b1 && write_clock_enable !== 1'b1));

  // MACRO
  if (WORDS == 64 && BITS == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rclk(read_clk),
      .ren_in(read_enable),
      .raddr_in(read_address),
      .rdata_out(read_data),
      .wclk(write_clk),
      .wen_in(write_enable),
      .waddr_in(write_address),
      .wdata_in(write_data),
      .wmask_in(write_mask)
    );
  end else if (WORDS == 128 && BITS == 64) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk(read_clk),
      .ren_in(read_enable),
      .raddr_in(read_address),
      .rdata_out(read_data),
      .wclk(write_clk),
      .wen_in(write_enable),
      .waddr_in(write_address),
      .wdata_in(write_data),
      .wmask_in(write_mask)
    );
  end

endmodule
