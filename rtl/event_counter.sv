// Sixteen-bit event counter that saturates and clears on request.
module event_counter (
  input  logic clk,
  input  logic rst_n,
  input  logic increment,
  input  logic clear,
  output logic [15:0] count
);

  // A clear in the same cycle as an event wins, and the event is not counted
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (increment && count != 16'hffff) begin
      count <= count + 16'd1;
    end
  end

endmodule
