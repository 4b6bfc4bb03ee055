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
  // A report is in the tables for every lookup from the fourth cycle after it on, so reports_q and two
  // older copies cover the rest. The older copies are compared one cycle ahead, with the operation that
  // looks up next, so the oldest keeps only its match bits and positions. The history needs no reset,
  // because the sweep after a reset outlasts it.
  stored_reports_t [LEVELS-1:0] previous;                   // 1 cycle old
  move_report_t [REPORTS-1:0] previous_reports;
  position_t [LEVELS-1:0] oldest_moved_positions;           // 2 cycles old
  logic [LEVELS-1:0][3:0] oldest_displaced_pairs;
  logic [2:1][REPORTS-1:0] matched;                         // copy c matches this cycle's operation

  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      previous_reports[level * STAGE_REPORTS +: STAGE_REPORTS] = load_reports(level, previous[level]);
    end
  end

  always_ff @(posedge clk) begin
    for (int level = 0; level < LEVELS; level++) begin
      previous[level] <= store_reports(reports_q[level * STAGE_REPORTS +: STAGE_REPORTS]);
      oldest_moved_positions[level] <= previous[level].moved_position;
      oldest_displaced_pairs[level] <= previous[level].displaced_pair;
    end
    for (int report = 0; report < REPORTS; report++) begin
      matched[1][report] <= report_matches(reports_q[report].valid, reports_q[report].seq,
                                           reports_q[report].instrument, reports_q[report].slot,
                                           next_instrument, next_slot, next_floor_valid, next_floor_seq);
      matched[2][report] <= report_matches(previous_reports[report].valid, previous_reports[report].seq,
                                           previous_reports[report].instrument, previous_reports[report].slot,
                                           next_instrument, next_slot, next_floor_valid, next_floor_seq);
    end
  end

  // LATEST MATCH
  always_comb begin
    found = 1'b0;
    position = '0;
    for (int report = REPORTS - 1; report >= 0; report--) begin
      if (matched[2][report]) begin
        found = 1'b1;
        if (report % STAGE_REPORTS == 0) begin
          position = oldest_moved_positions[report / STAGE_REPORTS];
        end else begin
          position = displaced_position(report / STAGE_REPORTS, oldest_displaced_pairs[report / STAGE_REPORTS]);
        end
      end
    end
    for (int report = REPORTS - 1; report >= 0; report--) begin
      if (matched[1][report]) begin
        found = 1'b1;
        position = previous_reports[report].position;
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
