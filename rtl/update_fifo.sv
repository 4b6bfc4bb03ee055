// Four-entry update FIFO of one pipeline, passing an update straight through when it is empty.
module update_fifo import sorter_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic push,
  input  engine_update_t push_update,
  input  logic pop,                            // the head is taken in this cycle
  output logic head_valid,
  output engine_update_t head,
  output logic [2:0] free                      // free entries, registered
);

  localparam int DEPTH = 4;

  engine_update_t entries [DEPTH];
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic empty;
  logic store;
  logic release_entry;

  // PASS THROUGH
  assign empty = free == 3'(DEPTH);
  assign head_valid = !empty || push;
  assign head = empty ? push_update : entries[read_pointer];
  assign store = push && !(empty && pop);
  assign release_entry = pop && !empty;

  // STORE
  always_ff @(posedge clk) begin
    if (store) begin
      entries[write_pointer] <= push_update;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      free <= 3'(DEPTH);
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (release_entry) begin
        read_pointer <= read_pointer + 2'd1;
      end
      free <= free - 3'(store) + 3'(release_entry);
    end
  end

  // Test mode leaves any state in the registers until the core reset that follows it, so the checks
  // rest from the cycle in which test_mode rises until that reset.
  logic test_seen;

  always_ff @(posedge clk) begin
    test_seen <= rst_n && (test_seen || test_mode);
  end

  // The entry issues only while every operation in flight has a free entry waiting for it.
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || test_mode || test_seen) !(store && !release_entry && free == 3'd0));

endmodule
