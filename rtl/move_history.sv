// Recent move reports and the latest position they give for one slot.
module move_history import sorter_pkg::*; (
  input  logic clk,
  input  move_report_t [LEVELS*STAGE_REPORTS-1:0] reports_q,
  input  logic [1:0][LOCAL_BITS-1:0] candidate_instrument,      // [0] the head, [1] the waiting event
  input  logic [1:0][5:0] candidate_slot,
  input  logic [1:0][LEVELS+1:0] candidate_floor_within,        // floor was at level 0 at most n cycles ago
  input  logic select_head,                                     // the head looks up in the next cycle
  input  logic [LEVELS-1:0][LOCAL_BITS-1:0] level_instruments,  // operation at each level in this cycle
  input  logic [5:0] slot,                                      // operation that looks up in this cycle
  output logic found,
  output position_t position
);

  localparam int REPORTS = LEVELS * STAGE_REPORTS;

  // A report from an operation that was at level 0 no later than the floor concerns an earlier node of
  // the slot. Report and floor are both placed by their age in cycles, so no sequence numbers are compared.
  function automatic logic report_matches(
    input move_report_t report,
    input logic [LOCAL_BITS-1:0] match_instrument,
    input logic [5:0] match_slot,
    input logic [LEVELS+1:0] floor_within,
    input int age
  );
    report_matches = report.valid
                  && report.instrument == match_instrument
                  && report.slot == match_slot
                  && !floor_within[age];
  endfunction

  // HISTORY
  // A report is in the tables for every lookup from the fourth cycle after it on, so reports_q and two
  // older copies cover the rest. The older copies are matched one cycle ahead for both operations that
  // can look up next, and select_head keeps the chosen one's match bits. The newest reports' instrument
  // and floor are settled one cycle ahead as well, from the operations at the levels, so only their slot
  // is compared in the lookup's cycle. The history needs no reset, because the sweep after a reset
  // outlasts it.
  stored_reports_t [LEVELS-1:0] previous;                      // 1 cycle old
  move_report_t [REPORTS-1:0] previous_reports;
  position_t [LEVELS-1:0] oldest_moved_positions;              // 2 cycles old
  logic [LEVELS-1:0][3:0] oldest_displaced_pairs;
  logic [1:0][2:1][REPORTS-1:0] candidate_matched;
  logic [1:0][LEVELS-1:0] candidate_level_eligible;
  logic [2:1][REPORTS-1:0] matched;                            // copy c matches this cycle's operation
  logic [LEVELS-1:0] level_eligible;                           // newest report of this level may match
  logic older_found;
  position_t older_position;
  logic newest_found;
  position_t newest_position;

  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      previous_reports[level * STAGE_REPORTS +: STAGE_REPORTS] = load_reports(level, previous[level]);
    end
  end

  // A report in reports_q was made by an operation at level 0 level + 1 cycles ago, one in previous level + 2
  // cycles ago, and the report of the next cycle by the operation that is at the level now.
  always_comb begin
    for (int candidate = 0; candidate < 2; candidate++) begin
      for (int report = 0; report < REPORTS; report++) begin
        candidate_matched[candidate][1][report] = report_matches(reports_q[report], candidate_instrument[candidate],
                                                                 candidate_slot[candidate], candidate_floor_within[candidate],
                                                                 report / STAGE_REPORTS + 1);
        candidate_matched[candidate][2][report] = report_matches(previous_reports[report], candidate_instrument[candidate],
                                                                 candidate_slot[candidate], candidate_floor_within[candidate],
                                                                 report / STAGE_REPORTS + 2);
      end
      for (int level = 0; level < LEVELS; level++) begin
        candidate_level_eligible[candidate][level] = level_instruments[level] == candidate_instrument[candidate]
                                                  && !candidate_floor_within[candidate][level];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int level = 0; level < LEVELS; level++) begin
      previous[level] <= store_reports(reports_q[level * STAGE_REPORTS +: STAGE_REPORTS]);
      oldest_moved_positions[level] <= previous[level].moved_position;
      oldest_displaced_pairs[level] <= previous[level].displaced_pair;
    end
    matched <= select_head ? candidate_matched[0] : candidate_matched[1];
    level_eligible <= select_head ? candidate_level_eligible[0] : candidate_level_eligible[1];
  end

  // LATEST MATCH
  // The older copies' match is found from registers alone, beside the newest reports' compares.
  always_comb begin
    older_found = 1'b0;
    older_position = '0;
    for (int report = REPORTS - 1; report >= 0; report--) begin
      if (matched[2][report]) begin
        older_found = 1'b1;
        if (report % STAGE_REPORTS == 0) begin
          older_position = oldest_moved_positions[report / STAGE_REPORTS];
        end else begin
          older_position = displaced_position(report / STAGE_REPORTS, oldest_displaced_pairs[report / STAGE_REPORTS]);
        end
      end
    end
    for (int report = REPORTS - 1; report >= 0; report--) begin
      if (matched[1][report]) begin
        older_found = 1'b1;
        older_position = previous_reports[report].position;
      end
    end
  end

  always_comb begin
    newest_found = 1'b0;
    newest_position = '0;
    for (int report = REPORTS - 1; report >= 0; report--) begin
      if (reports_q[report].valid && reports_q[report].slot == slot && level_eligible[report / STAGE_REPORTS]) begin
        newest_found = 1'b1;
        newest_position = reports_q[report].position;
      end
    end
  end

  assign found = newest_found || older_found;
  assign position = newest_found ? newest_position : older_position;

endmodule
