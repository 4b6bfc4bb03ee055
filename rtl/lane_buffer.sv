// Two-entry lane buffer with a registered ready and its head in a register.
module lane_buffer #(
  parameter int WIDTH = 31
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,                            // accept nothing while low
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic second_valid,                      // entry behind the head
  output logic [WIDTH-1:0] second_data
);

  logic push;
  logic pop;
  logic head_free;
  logic second_valid_next;

  // Ready is low while the second entry is held, so a push always finds it free and the second
  // entry loads on every push. The late pop then reaches only the head and the control bits.
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign head_free = pop || !out_valid;
  assign second_valid_next = second_valid ? !pop : push && !head_free;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      second_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= head_free ? second_valid || push : 1'b1;
      second_valid <= second_valid_next;
      in_ready <= enable && !second_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (head_free && (second_valid || push)) begin
      out_data <= second_valid ? second_data : in_data;
    end
    if (push) begin
      second_data <= in_data;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && second_valid));
    end
  end

endmodule
