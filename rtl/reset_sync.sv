// Reset synchronizer: asserts at once and releases two clock edges later.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] release_stages;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      release_stages <= '0;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  // Scan drives the reset pin straight through, so every flop stays controllable
  assign rst_n = test_mode ? rst_n_async : release_stages[1];

endmodule
