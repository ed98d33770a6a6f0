// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int STEPS = PATTERN_BITS + LONGEST;
  localparam int REPORT_EVERY = 250;

  logic core_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  int matched [CHAINS];
  int mismatched [CHAINS];
  int first_bit [CHAINS];
  logic first_got [CHAINS];

  // Run the three clocks in phase at 100 MHz
  always #(PERIOD / 2) begin
    core_clk = ~core_clk;
    fe_clk = ~fe_clk;
    cfg_clk = ~cfg_clk;
  end

  // Hold the resets inactive and the functional inputs at 0
  mammoth_dfe dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .fe_clk         (fe_clk),
    .fe_rst_n       (1'b1),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (1'b1),
    .rx_valid       (1'b0),
    .rx_ready       (),
    .rx_chan        (2'b0),
    .rx_sample      (10'b0),
    .rx_seg_sync    (1'b0),
    .rx_field_sync  (1'b0),
    .dec_valid      (),
    .dec_ready      (1'b0),
    .dec_chan       (),
    .dec_symbol     (),
    .dec_seg_sync   (),
    .dec_field_sync (),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (16'b0),
    .reg_wdata      (32'b0),
    .reg_ack        (),
    .reg_rdata      (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Compare each chain's output with the pattern that entered LENGTH steps before
  task automatic check_outputs(int step);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position = step - LENGTH[chain];
      logic expected;
      logic got;
      if (position < 0 || position >= PATTERN_BITS) continue;
      expected = PATTERN[chain][position] ^ INVERTED[chain];
      got = scan_out[INDEX[chain]];
      if (got === expected) begin
        matched[chain]++;
      end else begin
        if (mismatched[chain] == 0) begin
          first_bit[chain] = position;
          first_got[chain] = got;
        end
        mismatched[chain]++;
      end
    end
  endtask

  // Shift the patterns in between the rising edges, checking the outputs first
  initial begin
    int failed;
    int total_mismatches;
    $display("scan_shift: %0d chains, %0d pattern bits each, %0d steps at %0.0f MHz", CHAINS, PATTERN_BITS, STEPS,
             1000.0 / PERIOD);
    #(PERIOD / 5);
    for (int step = 0; step < STEPS; step++) begin
      check_outputs(step);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[INDEX[chain]] = step < PATTERN_BITS ? PATTERN[chain][step] : 1'b0;
      end
      if (step % REPORT_EVERY == 0 && step > 0) begin
        total_mismatches = 0;
        foreach (mismatched[chain]) total_mismatches += mismatched[chain];
        $display("scan_shift: step %0d of %0d, %0d mismatches so far", step, STEPS, total_mismatches);
      end
      #(PERIOD);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (matched[chain] == PATTERN_BITS) begin
        $display("scan_shift: chain %0d on %s, %0d flops, %s: %0d of %0d bits, PASS", INDEX[chain], CLOCK[chain],
                 LENGTH[chain], INVERTED[chain] ? "inverting" : "not inverting", matched[chain], PATTERN_BITS);
      end else begin
        failed++;
        $display("scan_shift: chain %0d on %s, %0d flops, %s: %0d of %0d bits, FAIL, first at bit %0d (got %b, expected %b)",
                 INDEX[chain], CLOCK[chain], LENGTH[chain], INVERTED[chain] ? "inverting" : "not inverting",
                 matched[chain], PATTERN_BITS, first_bit[chain], first_got[chain],
                 PATTERN[chain][first_bit[chain]] ^ INVERTED[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
