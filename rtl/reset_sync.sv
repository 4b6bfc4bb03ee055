// Reset synchronizer: asserts at once and releases two clock edges later.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic [1:0] release_stages;

  // Scan holds the reset pin high, so the synchronizer needs no test bypass and the raw reset
  // reaches nothing but these two flops.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      release_stages <= '0;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  assign rst_n = release_stages[1];

endmodule
