// Two-entry lane buffer with a registered ready and its head in a register.
module lane_buffer #(
  parameter int WIDTH = 31
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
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

  // NEXT STATE
  // in_valid and out_ready arrive late in the cycle (from ports, or from the far end of a wire), so
  // every register's next value is found for each of their four combinations and they select it last.
  // The candidates are kept, so that synthesis leaves the select beside the registers.
  // Ready is low while the second entry is held, so a push always finds it free and the second
  // entry loads on every push.
  typedef struct packed {
    logic out_valid;
    logic second_valid;
    logic in_ready;
    logic [WIDTH-1:0] out_data;
    logic [WIDTH-1:0] second_data;
  } state_t;

  function automatic state_t next_state(input logic valid_in, input logic ready_out);
    logic push_case;
    logic pop_case;
    logic head_free_case;
    logic second_next;
    state_t next;
    push_case = valid_in && in_ready;
    pop_case = out_valid && ready_out;
    head_free_case = pop_case || !out_valid;
    second_next = second_valid ? !pop_case : push_case && !head_free_case;
    next.out_valid = head_free_case ? second_valid || push_case : 1'b1;
    next.second_valid = second_next;
    next.in_ready = enable && !second_next;
    next.out_data = head_free_case && (second_valid || push_case) ? (second_valid ? second_data : in_data) : out_data;
    next.second_data = push_case ? in_data : second_data;
    return next;
  endfunction

  (* keep *) state_t next_idle;                    // neither valid nor ready
  (* keep *) state_t next_popped;                  // ready alone
  (* keep *) state_t next_pushed;                  // valid alone
  (* keep *) state_t next_both;
  state_t next;

  // The function reads the registers directly, so it is called from always_comb, whose sensitivity
  // takes in what the function reads, and not from a continuous assignment.
  always_comb begin
    next_idle = next_state(1'b0, 1'b0);
    next_popped = next_state(1'b0, 1'b1);
    next_pushed = next_state(1'b1, 1'b0);
    next_both = next_state(1'b1, 1'b1);
  end
  assign next = in_valid ? (out_ready ? next_both : next_pushed) : (out_ready ? next_popped : next_idle);
  assign push = in_valid && in_ready;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      second_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= next.out_valid;
      second_valid <= next.second_valid;
      in_ready <= next.in_ready;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    out_data <= next.out_data;
    second_data <= next.second_data;
  end

  // CHECKS
  // Test mode leaves any state in the registers until the core reset that follows it, so the checks
  // rest from the cycle in which test_mode rises until that reset.
  logic test_seen;

  always_ff @(posedge clk) begin
    test_seen <= rst_n && (test_seen || test_mode);
  end

  always_ff @(posedge clk) begin
    if (rst_n && !test_mode && !test_seen) begin
      assert (!(push && second_valid));
    end
  end

endmodule
