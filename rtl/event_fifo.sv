// Eight-entry queue that takes two words and gives one in each cycle.
module event_fifo #(
  parameter int WIDTH = 27
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] push_valid,              // [0] older
  input  logic [1:0][WIDTH-1:0] push_data,
  input  logic pop,                           // head leaves at this edge
  output logic head_valid,
  output logic [WIDTH-1:0] head_data          // the first push while the queue is empty
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [WIDTH-1:0] head_copy;                 // copy of the entry at the read pointer
  logic [WIDTH-1:0] head_next;
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [3:0] count;

  logic first_valid;
  logic [WIDTH-1:0] first_data;
  logic second_valid;
  logic [1:0] pushes;
  logic [3:0] count_next;

  // PUSHES IN ORDER
  assign first_valid = push_valid[0] || push_valid[1];
  assign first_data = push_valid[0] ? push_data[0] : push_data[1];
  assign second_valid = push_valid[0] && push_valid[1];
  assign pushes = {1'b0, push_valid[0]} + {1'b0, push_valid[1]};

  // HEAD
  // An empty queue passes the first push straight through, which is written and read at the same edge.
  // The head is read from its own register, so the read pointer's multiplexer stays off the path that
  // the pop decision starts.
  assign head_valid = count != 4'd0 || first_valid;
  assign head_data = count != 4'd0 ? head_copy : first_data;

  always_comb begin
    head_next = head_copy;
    if (pop) begin
      if (count >= 4'd2) begin
        head_next = entries[read_pointer + 3'd1];
      end else if (count == 4'd1) begin
        head_next = first_data;
      end else begin
        head_next = push_data[1];
      end
    end else if (count == 4'd0) begin
      head_next = first_data;
    end
  end

  always_ff @(posedge clk) begin
    head_copy <= head_next;
  end

  // STORE
  always_ff @(posedge clk) begin
    if (first_valid) begin
      entries[write_pointer] <= first_data;
    end
    if (second_valid) begin
      entries[write_pointer + 3'd1] <= push_data[1];
    end
  end

  // POINTERS
  assign count_next = count + {2'b0, pushes} - {3'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + {2'b0, pop};
      write_pointer <= write_pointer + {1'b0, pushes};
      count <= count_next;
    end
  end

  // The sender holds one credit for each free entry, so the queue never overflows.
  assert property (@(posedge clk) disable iff (!rst_n) count_next <= 4'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);

endmodule
