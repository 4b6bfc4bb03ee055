// Behaviour of the kit's clock gating cells for simulation: the enable is latched while the clock is low.
module clock_gate_cell_model (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  clock_gate_cell_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule
