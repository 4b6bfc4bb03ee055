// Access and clock gate counts of the current engine's memory wrappers, bound into each of them.
package memory_activity_pkg;
  longint node_reads = 0;
  longint node_writes = 0;
  longint table_reads = 0;
  longint table_writes = 0;
  longint gate_edges = 0;
  longint gate_passes = 0;
  int gates = 0;
endpackage

module memory_activity import memory_activity_pkg::*; #(
  parameter bit TABLE = 1'b0                        // two-port wrapper, a gate for each port
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic read,
  input  logic write,
  input  logic read_gate,
  input  logic write_gate
);

  initial begin
    gates += TABLE ? 2 : 1;
  end

  // An enable seen at a rising edge is the one that the gate latched for that edge.
  always @(posedge clk) begin
    if (rst_n) begin
      if (TABLE) begin
        table_reads += longint'(read);
        table_writes += longint'(write);
        gate_edges += 2;
        gate_passes += longint'(read_gate || test_mode) + longint'(write_gate || test_mode);
      end else begin
        node_reads += longint'(read);
        node_writes += longint'(write);
        gate_edges += 1;
        gate_passes += longint'(read_gate || test_mode);
      end
    end
  end

endmodule

bind sram_sp memory_activity #(.TABLE(1'b0)) u_activity (
  .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
  .read(read), .write(write), .read_gate(clock_enable), .write_gate(clock_enable)
);

bind sram_2p memory_activity #(.TABLE(1'b1)) u_activity (
  .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
  .read(read_enable), .write(write_enable), .read_gate(read_clock_enable), .write_gate(write_clock_enable)
);
