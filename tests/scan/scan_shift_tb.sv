// Shifts a known pattern through every scan chain of a scan-inserted netlist and checks each chain's length.
module scan_shift_tb;

  // SCAN_TOP is the netlist's top module (engine or sorter), SCAN_CHAINS its number of chains.
  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_FLOPS = 4096;
  localparam int WINDOW = 96;                     // pattern bits compared after each chain's head arrives
  localparam int LENGTH_LIMIT = 1300;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs float: in shift mode every scan flop takes SI, whatever D holds.
  `SCAN_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // EXPECTED CHAINS
  // One line a chain from the layout's trace: index, flops, inverting cells on the way.
  int expected_flops [CHAINS];
  int expected_inversions [CHAINS];
  int cycles;

  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int inversions;
    int lines;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    lines = 0;
    while ($fscanf(file, "%d %d %d", chain, flops, inversions) == 3) begin
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "chain %0d out of range in %s", chain, path);
      end
      expected_flops[chain] = flops;
      expected_inversions[chain] = inversions;
      lines++;
    end
    $fclose(file);
    if (lines != CHAINS) begin
      $fatal(1, "%s lists %0d chains, the netlist has %0d", path, lines, CHAINS);
    end
    cycles = 0;
    foreach (expected_flops[i]) begin
      if (expected_flops[i] < 1 || expected_flops[i] + WINDOW > MAX_FLOPS) begin
        $fatal(1, "chain %0d: %0d flops, outside what the bench holds", i, expected_flops[i]);
      end
      cycles = (expected_flops[i] + WINDOW > cycles) ? expected_flops[i] + WINDOW : cycles;
    end
  end

  // PATTERN
  // A 16-bit LFSR sequence for each chain, from a seed of its own.
  function automatic logic [15:0] next_state(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  logic [MAX_FLOPS-1:0] sent [CHAINS];
  logic [MAX_FLOPS-1:0] seen [CHAINS];

  // SHIFT
  // Both clocks run at 10 ns. Each input changes at the falling edge and each output is sampled just
  // before the next rising edge, so sample e holds what left the chain at rising edge e.
  initial begin
    logic [15:0] state [CHAINS];
    int edge_index;
    #1;
    foreach (state[i]) begin
      state[i] = 16'hACE1 ^ 16'(i * 16'h1F35);
    end

    // The clock gates' latches settle while both clocks are low.
    #20;
    for (edge_index = 0; edge_index < cycles; edge_index++) begin
      foreach (state[i]) begin
        scan_in[i] = state[i][0];
        sent[i][edge_index] = state[i][0];
        state[i] = next_state(state[i]);
      end
      #5 clk = 1'b1;
      ring_clk = 1'b1;
      #5 clk = 1'b0;
      ring_clk = 1'b0;
      #4;
      foreach (seen[i]) begin
        seen[i][edge_index] = scan_out[i];
      end
      #1;
    end
    check();
    $finish;
  end

  // CHECK
  // A chain of L flops shows at edge L-1 the bit sent before edge 0, so its first known sample is at
  // L-1 (every flop starts unknown), and from there it repeats the pattern, inverted once for each
  // inverting cell. The measured length is the first known sample plus one.
  task automatic check();
    int failures = 0;
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flops = expected_flops[chain];
      logic invert = logic'(expected_inversions[chain] % 2);
      int first_known = -1;
      int mismatches = 0;
      for (int edge_index = 0; edge_index < cycles; edge_index++) begin
        if (first_known < 0 && !$isunknown(seen[chain][edge_index])) begin
          first_known = edge_index;
        end
      end
      for (int edge_index = flops - 1; edge_index < flops - 1 + WINDOW; edge_index++) begin
        if (seen[chain][edge_index] !== (sent[chain][edge_index - flops + 1] ^ invert)) begin
          mismatches++;
        end
      end
      longest = (first_known + 1 > longest) ? first_known + 1 : longest;
      if (first_known + 1 != flops || mismatches != 0) begin
        failures++;
        $display("FAIL chain %0d: traced %0d flops, first known output after %0d cycles, %0d of %0d pattern bits wrong",
                 chain, flops, first_known + 1, mismatches, WINDOW);
      end else if (flops > LENGTH_LIMIT) begin
        failures++;
        $display("FAIL chain %0d: %0d flops, over the limit of %0d (pattern out after exactly %0d cycles)",
                 chain, flops, LENGTH_LIMIT, flops);
      end else begin
        $display("PASS chain %0d: %0d flops, pattern out after exactly %0d cycles", chain, flops, flops);
      end
    end
    $display("scan shift: %0d chains, %0d failed, longest %0d flops (limit %0d)", CHAINS, failures, longest, LENGTH_LIMIT);
    if (failures != 0) begin
      $error("scan shift failed");
    end
  endtask

endmodule
