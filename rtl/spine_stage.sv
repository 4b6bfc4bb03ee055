// One column of the event spine, with the credits and sweep status that return west.
module spine_stage import sorter_pkg::*; #(
  parameter int COLUMN = 0,
  localparam int COLUMNS = 3,
  localparam int ROWS = ENGINES / COLUMNS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0][ENGINE_EVENT_BITS-2:0] west_event,
  input  logic [1:0][ENGINES-1:0] west_valid,
  output logic [1:0][ENGINE_EVENT_BITS-2:0] east_event,      // also the inputs of this column's engines
  output logic [1:0][ENGINES-1:0] east_valid,
  input  logic [ENGINES-1:0][1:0] east_credit,
  input  logic east_init_done,
  input  logic [ROWS-1:0][1:0] engine_credit,                 // this column's engines, by row
  input  logic [ROWS-1:0] engine_init_done,
  output logic [ENGINES-1:0][1:0] west_credit,
  output logic west_init_done                                 // every engine from this column east has swept
);

  // EVENTS EAST
  always_ff @(posedge clk) begin
    east_event <= west_event;
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    if (e % COLUMNS >= COLUMN) begin : g_served
      logic [1:0] valid;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid <= '0;
        end else begin
          valid <= {west_valid[1][e], west_valid[0][e]};
        end
      end

      assign east_valid[0][e] = valid[0];
      assign east_valid[1][e] = valid[1];
    end else begin : g_passed
      assign east_valid[0][e] = 1'b0;
      assign east_valid[1][e] = 1'b0;
    end
  end

  // CREDITS WEST
  for (genvar e = 0; e < ENGINES; e++) begin : g_credit
    if (e % COLUMNS == COLUMN) begin : g_own
      logic [1:0] credit;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credit <= '0;
        end else begin
          credit <= engine_credit[e / COLUMNS];
        end
      end

      assign west_credit[e] = credit;
    end else if (e % COLUMNS > COLUMN) begin : g_east
      logic [1:0] credit;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credit <= '0;
        end else begin
          credit <= east_credit[e];
        end
      end

      assign west_credit[e] = credit;
    end else begin : g_none
      assign west_credit[e] = '0;
    end
  end

  // SWEEP STATUS WEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_init_done <= 1'b0;
    end else begin
      west_init_done <= east_init_done && (&engine_init_done);
    end
  end

endmodule
