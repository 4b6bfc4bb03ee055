// Recent move reports and the latest position they give for one slot.
module move_history import sorter_pkg::*; (
  input  logic clk,
  input  move_report_t [LEVELS*STAGE_REPORTS-1:0] reports_q,
  input  logic [LOCAL_BITS-1:0] next_instrument,      // operation that looks up in the next cycle
  input  logic [5:0] next_slot,
  input  logic next_floor_valid,
  input  logic [SEQ_BITS-1:0] next_floor_seq,
  input  logic [LOCAL_BITS-1:0] instrument,           // operation that looks up in this cycle
  input  logic [5:0] slot,
  input  logic floor_valid,
  input  logic [SEQ_BITS-1:0] floor_seq,
  output logic found,
  output position_t position
);

  localparam int REPORTS = LEVELS * STAGE_REPORTS;
  localparam int CYCLES = 6;                          // reports_q and five older copies

  // A report from an operation that is not younger than the floor concerns an earlier node of the slot.
  function automatic logic report_matches(
    input logic report_valid,
    input logic [SEQ_BITS-1:0] report_seq,
    input logic [LOCAL_BITS-1:0] report_instrument,
    input logic [5:0] report_slot,
    input logic [LOCAL_BITS-1:0] match_instrument,
    input logic [5:0] match_slot,
    input logic match_floor_valid,
    input logic [SEQ_BITS-1:0] match_floor_seq
  );
    report_matches = report_valid
                  && report_instrument == match_instrument
                  && report_slot == match_slot
                  && (!match_floor_valid || (seq_not_older(report_seq, match_floor_seq) && report_seq != match_floor_seq));
  endfunction

  // HISTORY
  // The older copies are compared one cycle ahead, with the operation that looks up next, so only
  // their match bits and positions are kept. The history needs no reset, because the sweep after a
  // reset outlasts it.
  move_report_t [CYCLES-3:0][REPORTS-1:0] history;    // 1 to 4 cycles old
  position_t [REPORTS-1:0] oldest_positions;          // 5 cycles old
  logic [CYCLES-1:1][REPORTS-1:0] matched;            // window entry c matches this cycle's operation

  always_ff @(posedge clk) begin
    history[0] <= reports_q;
    for (int cycle = 1; cycle < CYCLES - 2; cycle++) begin
      history[cycle] <= history[cycle - 1];
    end
    for (int report = 0; report < REPORTS; report++) begin
      oldest_positions[report] <= history[CYCLES - 3][report].position;
      matched[1][report] <= report_matches(reports_q[report].valid, reports_q[report].seq,
                                           reports_q[report].instrument, reports_q[report].slot,
                                           next_instrument, next_slot, next_floor_valid, next_floor_seq);
      for (int cycle = 2; cycle < CYCLES; cycle++) begin
        matched[cycle][report] <= report_matches(history[cycle - 2][report].valid, history[cycle - 2][report].seq,
                                                 history[cycle - 2][report].instrument, history[cycle - 2][report].slot,
                                                 next_instrument, next_slot, next_floor_valid, next_floor_seq);
      end
    end
  end

  // LATEST MATCH
  always_comb begin
    found = 1'b0;
    position = '0;
    for (int report = REPORTS - 1; report >= 0; report--) begin
      if (matched[CYCLES - 1][report]) begin
        found = 1'b1;
        position = oldest_positions[report];
      end
    end
    for (int cycle = CYCLES - 2; cycle >= 1; cycle--) begin
      for (int report = REPORTS - 1; report >= 0; report--) begin
        if (matched[cycle][report]) begin
          found = 1'b1;
          position = history[cycle - 1][report].position;
        end
      end
    end
    for (int report = REPORTS - 1; report >= 0; report--) begin
      if (report_matches(reports_q[report].valid, reports_q[report].seq, reports_q[report].instrument,
                         reports_q[report].slot, instrument, slot, floor_valid, floor_seq)) begin
        found = 1'b1;
        position = reports_q[report].position;
      end
    end
  end

endmodule
