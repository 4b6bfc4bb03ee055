// Single-port SRAM wrapper that selects the kit macro for its size.
module sram_sp #(
  parameter int WORDS = 256,
  parameter int BITS = 64
) (
  input  logic clk,
  input  logic rst_n,                               // for the checks alone
  input  logic test_mode,                           // turns the clock gate on
  input  logic clock_enable,                        // the macro's clock edge at the end of this cycle
  input  logic read,
  input  logic write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0] write_data,
  output logic [BITS-1:0] read_data
);

  logic enable;
  logic macro_clk;

  assign enable = read | write;

  // CLOCK GATE
  // The macro sees a clock edge only where the caller's early enable is on. The enable comes from
  // registers, ahead of the read and write controls, which may come late from the loop.
  clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_mode),
    .gated_clk(macro_clk)
  );

  // Test mode leaves any state in the registers until the core reset that follows it, so the checks
  // rest from the cycle in which test_mode rises until that reset.
  logic test_seen;

  always_ff @(posedge clk) begin
    test_seen <= rst_n && (test_seen || test_mode);
  end

  // An access at an edge that the gate blocks would be lost.
  access_clocked: assert property (@(posedge clk) disable iff (!rst_n || test_mode || test_seen) !(enable === 1'b1 && clock_enable !== 1'b1));

  // The macro has one port, so a read and a write in one cycle is a schedule fault. The start state
  // before reset is arbitrary, so the check waits for reset.
  read_write_exclusive: assert property (@(posedge clk) disable iff (!rst_n || test_mode || test_seen) !(read === 1'b1 && write === 1'b1));

  // MACRO
  if (WORDS == 64 && BITS == 28) begin : g_64x28
    fakeram7_64x28 u_macro (
      .clk(macro_clk),
      .ce_in(enable),
      .we_in(write),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(read_data)
    );
  end else if (WORDS == 128 && BITS == 64) begin : g_128x64
    fakeram7_128x64 u_macro (
      .clk(macro_clk),
      .ce_in(enable),
      .we_in(write),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(read_data)
    );
  end else if (WORDS == 256 && BITS == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .clk(macro_clk),
      .ce_in(enable),
      .we_in(write),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(read_data)
    );
  end

endmodule
