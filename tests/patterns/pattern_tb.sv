// Scan pattern testbench

`timescale 1ns/1ps

module pattern_tb;

  `include "pattern_setup.svh"

  localparam int LOADS = PATTERNS + 2;
  localparam int MISSES_SHOWN = 12;
  localparam int NO_UNLOAD = -1;

  logic [FUNCTIONAL-1:0] functional;
  logic [FUNCTIONAL-1:0] inputs [PATTERNS];
  logic [LONGEST-1:0] states [PATTERNS*CHAINS];
  logic [LONGEST-1:0] responses [PATTERNS*CHAINS];

`ifdef REFERENCE_RUN

  // Reference copy: flops set directly, held in the capture state of the specification
  logic [CLOCKS-1:0] reference_clock = '0;
  logic [RESETS-1:0] reference_reset = {RESETS{REFERENCE_RESET}};
  logic reference_test_mode = REFERENCE_TEST_MODE;
  logic reference_scan_en = REFERENCE_SCAN_EN;
  logic [SCAN_PORTS-1:0] reference_scan_in = '0;
  wire  [SCAN_PORTS-1:0] reference_scan_out;
  logic deposit_load = 1'b0;
  logic [CELLS-1:0] deposit_value;
  wire  [CELLS-1:0] reference_state;

  `include "reference_ports.svh"

  // Set every chain flop, pulse the capture procedure's own clock, and keep each response in unload order
  initial begin
    int file;
    int unknown;
    int procedure;
    $readmemb({FOLDER, "/states.mem"}, states);
    $readmemb({FOLDER, "/inputs.mem"}, inputs);
    $display("reference: %0d patterns on %0d cells, flops set directly", PATTERNS, CELLS);
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      procedure = CAPTURE_OF[pattern];
      #(INPUT_AT);
      functional = inputs[pattern];
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int position = 0; position < LENGTH[chain]; position++) begin
          deposit_value[OFFSET[chain] + position] = states[pattern * CHAINS + chain][position];
        end
      end
      deposit_load = 1'b1;
      #(RISE_AT - INPUT_AT);
      reference_clock[REFERENCE_CLOCK[procedure]] = 1'b1;
      #(FALL_AT - RISE_AT);
      reference_clock = '0;
      deposit_load = 1'b0;
      #(PERIOD - FALL_AT);

      // Map each captured state to its unload position through the chain's inversions
      unknown = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        responses[pattern * CHAINS + chain] = '0;
        for (int position = 0; position < LENGTH[chain]; position++) begin
          responses[pattern * CHAINS + chain][LENGTH[chain] - 1 - position] =
              reference_state[OFFSET[chain] + position] ^ CELL_INVERSION[chain][position] ^ OUT_INVERSION[chain];
          if ($isunknown(reference_state[OFFSET[chain] + position])) unknown++;
        end
      end
      $display("reference: pattern %0d by %s, %0d unknown responses", pattern + 1, CAPTURE_NAME[procedure], unknown);
    end

    // Write the responses for the tester run
    file = $fopen({FOLDER, "/responses.mem"}, "w");
    if (file == 0) $fatal(1, "reference: cannot write %s/responses.mem", FOLDER);
    for (int line = 0; line < PATTERNS * CHAINS; line++) $fwrite(file, "%b\n", responses[line]);
    $fclose(file);
    $display("REFERENCE DONE: %0d patterns", PATTERNS);
    $finish;
  end

`else

  // Tester copy, driven as the procedures say
  logic [CLOCKS-1:0] clock = '0;
  logic [RESETS-1:0] reset;
  logic test_mode;
  logic scan_en;
  logic [SCAN_PORTS-1:0] scan_in;
  wire  [SCAN_PORTS-1:0] scan_out;
  logic [LONGEST-1:0] streams [LOADS*CHAINS];
  logic expected [CHAINS][LONGEST];

  int compared [CHAINS];
  int masked [CHAINS];
  int mismatched [CHAINS];
  int pads [CHAINS];
  int total_compared [CHAINS];
  int total_masked [CHAINS];
  int total_mismatched [CHAINS];
  int total_pads [CHAINS];
  int misses_shown = 0;

  `include "tester_ports.svh"

  // Compare one strobe of every chain; the strobes after a chain's own length show the pad bits of this load
  task automatic compare(int load, int step, int unloaded);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic want;
      logic got;
      bit pad;
      pad = step >= LENGTH[chain];
      want = pad ? streams[load * CHAINS + chain][step - LENGTH[chain]] ^ OUT_INVERSION[chain] : expected[chain][step];
      got = scan_out[PORT[chain]];
      if (want !== 1'b0 && want !== 1'b1) begin
        masked[chain]++;
        continue;
      end
      if (pad) pads[chain]++;
      else compared[chain]++;
      if (got !== want) begin
        mismatched[chain]++;
        if (misses_shown < MISSES_SHOWN) begin
          misses_shown++;
          $display("patterns: miss in %s, chain %0d, %s %0d: got %b, expected %b",
                   unloaded == 0 ? "the chain test" : $sformatf("pattern %0d", unloaded), PORT[chain],
                   pad ? "pad bit" : "cell", pad ? step - LENGTH[chain] : LENGTH[chain] - 1 - step, got, want);
        end
      end
    end
  endtask

  // Report one unload and add it to the totals
  task automatic report_unload(int unloaded, string capture);
    string line;
    int all_compared = 0;
    int all_masked = 0;
    int all_mismatched = 0;
    int all_pads = 0;
    line = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      all_compared += compared[chain];
      all_masked += masked[chain];
      all_mismatched += mismatched[chain];
      all_pads += pads[chain];
      total_compared[chain] += compared[chain];
      total_masked[chain] += masked[chain];
      total_mismatched[chain] += mismatched[chain];
      total_pads[chain] += pads[chain];
      line = {line, $sformatf(" %0d/%0d/%0d", compared[chain], masked[chain], mismatched[chain])};
    end
    $display("patterns: %s%s: %0d compared, %0d masked, %0d mismatched, %0d pad bits; by chain%s",
             unloaded == 0 ? "chain test" : $sformatf("pattern %0d", unloaded), capture, all_compared, all_masked,
             all_mismatched, all_pads, line);
  endtask

  // Shift one load in while the previous contents leave, in the shift state of load_unload
  task automatic load_unload(int load, int unloaded, string capture);
    compared = '{default: 0};
    masked = '{default: 0};
    mismatched = '{default: 0};
    pads = '{default: 0};
    for (int step = 0; step < LONGEST; step++) begin
      #(INPUT_AT);
      test_mode = SHIFT_TEST_MODE;
      scan_en = SHIFT_SCAN_EN;
      foreach (reset[index]) reset[index] = SHIFT_RESET[index];
      for (int chain = 0; chain < CHAINS; chain++) scan_in[PORT[chain]] = streams[load * CHAINS + chain][step];
      #(STROBE_AT - INPUT_AT);
      if (unloaded != NO_UNLOAD) compare(load, step, unloaded);
      #(RISE_AT - STROBE_AT);
      foreach (clock[index]) clock[index] = SHIFT_PULSE[index];
      #(FALL_AT - RISE_AT);
      clock = '0;
      #(PERIOD - FALL_AT);
    end
    if (unloaded != NO_UNLOAD) report_unload(unloaded, capture);
  endtask

  // Capture by the procedure, and take the reference run's responses as the next unload's expectation
  task automatic capture(int pattern);
    int procedure = CAPTURE_OF[pattern];
    #(INPUT_AT);
    test_mode = CAPTURE_TEST_MODE[procedure];
    scan_en = CAPTURE_SCAN_EN[procedure];
    foreach (reset[index]) reset[index] = CAPTURE_RESET[procedure][index];
    for (int chain = 0; chain < CHAINS; chain++) scan_in[PORT[chain]] = CAPTURE_SCAN_IN[procedure][chain];
    #(RISE_AT - INPUT_AT);
    foreach (clock[index]) clock[index] = CAPTURE_PULSE[procedure][index];
    #(FALL_AT - RISE_AT);
    clock = '0;
    #(PERIOD - FALL_AT);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int step = 0; step < LENGTH[chain]; step++) begin
        expected[chain][step] = responses[pattern * CHAINS + chain][step];
      end
    end
  endtask

  initial begin
    int failed_chains;
    int all_compared;
    int all_masked;
    int all_mismatched;
    $readmemb({FOLDER, "/streams.mem"}, streams);
    $readmemb({FOLDER, "/inputs.mem"}, inputs);
    $readmemb({FOLDER, "/responses.mem"}, responses);
    $display("patterns: %0d chains, %0d shift cycles a load, chain test and %0d patterns, %0.0f ns cycle", CHAINS,
             LONGEST, PATTERNS, PERIOD);

    // Set up, as test_setup does
    test_mode = SETUP_TEST_MODE;
    scan_en = SETUP_SCAN_EN;
    foreach (reset[index]) reset[index] = SETUP_RESET[index];
    scan_in = '0;
    functional = '0;
    #(PERIOD);

    // Chain test: load the flush bits, then unload them while the first pattern loads
    load_unload(0, NO_UNLOAD, "");
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int step = 0; step < LENGTH[chain]; step++) begin
        expected[chain][step] = streams[chain][LONGEST - LENGTH[chain] + step] ^ OUT_INVERSION[chain];
      end
    end
    functional = inputs[0];
    load_unload(1, 0, "");

    // Patterns, each unloaded while the next loads
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      capture(pattern);
      if (pattern + 1 < PATTERNS) functional = inputs[pattern + 1];
      load_unload(pattern + 2, pattern + 1, $sformatf(" by %s", CAPTURE_NAME[CAPTURE_OF[pattern]]));
    end

    // Report each chain
    failed_chains = 0;
    all_compared = 0;
    all_masked = 0;
    all_mismatched = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit passed;
      passed = total_mismatched[chain] == 0 && total_compared[chain] > 0;
      all_compared += total_compared[chain];
      all_masked += total_masked[chain];
      all_mismatched += total_mismatched[chain];
      if (!passed) failed_chains++;
      $display("patterns: chain %0d on %s, %0d cells: %0d compared, %0d masked, %0d mismatched, %0d pad bits, %s",
               PORT[chain], CHAIN_CLOCK[chain], LENGTH[chain], total_compared[chain], total_masked[chain],
               total_mismatched[chain], total_pads[chain], passed ? "PASS" : "FAIL");
    end
    $display("patterns: all chains: %0d cell bits compared, %0d masked, %0d mismatched", all_compared, all_masked,
             all_mismatched);
    if (failed_chains == 0) begin
      $display("PATTERNS PASS");
    end else begin
      $error("PATTERNS FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

`endif

endmodule
