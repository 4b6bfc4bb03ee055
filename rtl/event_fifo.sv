// Eight-entry queue that takes two words and gives one in each cycle.
module event_fifo #(
  parameter int WIDTH = 27
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [1:0] push_valid,              // [0] older
  input  logic [1:0][WIDTH-1:0] push_data,
  input  logic pop,                           // head leaves at this edge
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,         // the first push while the queue is empty
  output logic [WIDTH-1:0] lookup_data         // copy of head_data for the next cycle's lookup
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [WIDTH-1:0] head_copy;                 // copy of the entry at the read pointer
  logic head_stored;                           // copy of count != 0
  logic [WIDTH-1:0] lookup_copy;               // copies of head_copy and head_stored
  logic lookup_stored;
  logic [WIDTH-1:0] head_if_pop;
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [3:0] count;

  logic first_valid;
  logic [WIDTH-1:0] first_data;
  logic second_valid;
  logic [1:0] pushes;
  logic [3:0] count_pushed;
  logic [3:0] count_next;

  // PUSHES IN ORDER
  assign first_valid = push_valid[0] || push_valid[1];
  assign first_data = push_valid[0] ? push_data[0] : push_data[1];
  assign second_valid = push_valid[0] && push_valid[1];
  assign pushes = {1'b0, push_valid[0]} + {1'b0, push_valid[1]};

  // HEAD
  // An empty queue passes the first push straight through, which is written and read at the same edge.
  // The head is read from its own register, so the read pointer's multiplexer stays off the path that
  // the pop decision starts. The pop decision comes late, so every register below has its next value
  // for both outcomes and pop selects last.
  assign head_valid = head_stored || first_valid;
  assign head_data = head_stored ? head_copy : first_data;

  always_comb begin
    if (count >= 4'd2) begin
      head_if_pop = entries[read_pointer + 3'd1];
    end else if (count == 4'd1) begin
      head_if_pop = first_data;
    end else begin
      head_if_pop = push_data[1];
    end
  end

  // The lookup compares load the head widely, so they read a copy of their own, which keeps that load
  // off the acceptance and pop decision.
  assign lookup_data = lookup_stored ? lookup_copy : first_data;

  always_ff @(posedge clk) begin
    head_copy <= pop ? head_if_pop : head_data;
    lookup_copy <= pop ? head_if_pop : lookup_data;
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
  assign count_pushed = count + {2'b0, pushes};
  assign count_next = pop ? count_pushed - 4'd1 : count_pushed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      head_stored <= 1'b0;
      lookup_stored <= 1'b0;
    end else begin
      read_pointer <= pop ? read_pointer + 3'd1 : read_pointer;
      write_pointer <= write_pointer + {1'b0, pushes};
      count <= count_next;
      head_stored <= pop ? count_pushed != 4'd1 : count_pushed != 4'd0;
      lookup_stored <= pop ? count_pushed != 4'd1 : count_pushed != 4'd0;
    end
  end

  // Test mode leaves any state in the registers until the core reset that follows it, so the checks
  // rest from the cycle in which test_mode rises until that reset.
  logic test_seen;

  always_ff @(posedge clk) begin
    test_seen <= rst_n && (test_seen || test_mode);
  end

  // The sender holds one credit for each free entry, so the queue never overflows.
  assert property (@(posedge clk) disable iff (!rst_n || test_mode || test_seen) count_next <= 4'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n || test_mode || test_seen) pop |-> head_valid);
  assert property (@(posedge clk) disable iff (!rst_n || test_mode || test_seen) head_stored == (count != 4'd0));
  assert property (@(posedge clk) disable iff (!rst_n || test_mode || test_seen) lookup_stored == head_stored && (!head_stored || lookup_copy == head_copy));

endmodule
