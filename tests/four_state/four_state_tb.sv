// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam logic [31:0] IDENTIFICATION = 32'h4D44_4645;
  localparam logic [15:0] MAIN_TAP_INDEX = 16'h1031;
  localparam int FE_PERIOD_PS = 5807;
  localparam int CFG_PERIOD_PS = 10000;

  logic core_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fe_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic rx_valid = 1'b0;
  logic rx_ready;
  logic [1:0] rx_chan = '0;
  logic [9:0] rx_sample = '0;
  logic rx_seg_sync = 1'b0;
  logic rx_field_sync = 1'b0;

  logic dec_valid;
  logic dec_ready = 1'b0;
  logic [1:0] dec_chan;
  logic [1:0] dec_symbol;
  logic dec_seg_sync;
  logic dec_field_sync;
  logic dec_format;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  mammoth_dfe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fe_clk(fe_clk),
    .fe_rst_n(fe_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_chan(rx_chan),
    .rx_sample(rx_sample),
    .rx_seg_sync(rx_seg_sync),
    .rx_field_sync(rx_field_sync),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_chan(dec_chan),
    .dec_symbol(dec_symbol),
    .dec_seg_sync(dec_seg_sync),
    .dec_field_sync(dec_field_sync),
    .dec_format(dec_format),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int wanted_decisions = 24;
  real limit_us = 60.0;
  int error_count = 0;
  int decisions = 0;
  int accesses = 0;
  longint checks = 0;

  function automatic void fail(input string why);
    error_count++;
    $error("FOUR-STATE FAIL %s (t=%0.3f ns)", why, $realtime);
    if (error_count >= 10) begin
      $display("FOUR-STATE FAIL %0d errors, stopped", error_count);
      $finish;
    end
  endfunction

  // Clocks
  initial begin : core_clock
    #0.13;
    forever begin
      core_clk = 1'b1;
      #0.444;
      core_clk = 1'b0;
      #0.4448;
    end
  end

  initial begin : fe_clock
    #1.71;
    forever begin
      fe_clk = 1'b1;
      #((FE_PERIOD_PS / 2) / 1000.0);
      fe_clk = 1'b0;
      #((FE_PERIOD_PS - FE_PERIOD_PS / 2) / 1000.0);
    end
  end

  initial begin : cfg_clock
    #3.37;
    forever begin
      cfg_clk = 1'b1;
      #((CFG_PERIOD_PS / 2) / 1000.0);
      cfg_clk = 1'b0;
      #((CFG_PERIOD_PS - CFG_PERIOD_PS / 2) / 1000.0);
    end
  end

  // Rising edges since each reset pin fell
  int fe_edges = 0;
  int core_edges = 0;
  int cfg_edges = 0;

  always @(posedge fe_clk) if (fe_edges < 1000) fe_edges++;
  always @(posedge core_clk) if (core_edges < 1000) core_edges++;
  always @(posedge cfg_clk) if (cfg_edges < 1000) cfg_edges++;

  // Check the outputs once two synchronizer flops have taken the reset
  always @(negedge fe_clk) begin
    if (fe_edges >= 3) begin
      checks++;
      if ($isunknown(rx_ready)) fail("rx_ready is unknown");
    end
  end

  always @(negedge core_clk) begin
    if (core_edges >= 3) begin
      checks++;
      if ($isunknown(dec_valid)) fail("dec_valid is unknown");
      if (dec_valid === 1'b1 && $isunknown({dec_chan, dec_symbol, dec_seg_sync, dec_field_sync, dec_format})) begin
        fail($sformatf("dec_ payload is unknown with dec_valid (%b %b %b %b %b)", dec_chan, dec_symbol, dec_seg_sync,
                       dec_field_sync, dec_format));
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edges >= 3) begin
      checks++;
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      if (reg_ack === 1'b1 && !reg_write && $isunknown(reg_rdata)) fail($sformatf("reg_rdata is unknown for index %h", reg_addr));
    end
  end

  // Random numbers
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Take decisions with a random dec_ready
  always @(negedge core_clk) begin
    dec_ready = next_random() % 4 != 0;
    if (core_edges >= 3 && dec_valid === 1'b1 && dec_ready) decisions++;
  end

  // Send channel 0 from a field-sync mark, one sample per fe_clk cycle. The
  // levels are random, so only the framing and the decoder's start matter.
  bit sending = 1'b0;
  int samples = 0;

  always @(negedge fe_clk) begin
    if (rx_valid && rx_ready === 1'b1) begin
      samples++;
      rx_valid = 1'b0;
    end
    if (sending && !rx_valid) begin
      int unsigned draw;
      draw = next_random();
      rx_chan = 2'd0;
      rx_sample = 10'(32 * (2 * int'(draw % 8) - 7) + int'((draw >> 8) % 9) - 4);
      rx_seg_sync = samples == 0;
      rx_field_sync = samples == 0;
      rx_valid = 1'b1;
    end
  end

  // Register port
  task automatic reg_access(input bit write, input logic [15:0] index, input logic [31:0] data,
                            output logic [31:0] rdata);
    int cycles;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = index;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 2000);
    if (cycles == 2000) fail($sformatf("no reg_ack for index %h", index));
    rdata = reg_rdata;
    @(posedge cfg_clk);
    reg_req <= 1'b0;
    accesses++;
  endtask

  task automatic reg_expect(input logic [15:0] index, input logic [31:0] want);
    logic [31:0] data;
    reg_access(1'b0, index, 32'h0, data);
    if (data !== want) fail($sformatf("index %h reads %h, expected %h", index, data, want));
  endtask

  // Read registers while the channel runs
  task automatic register_traffic();
    logic [31:0] data;
    reg_expect(16'h0000, IDENTIFICATION);
    reg_expect(MAIN_TAP_INDEX, 32'h0000_4000);
    reg_access(1'b1, 16'h0011, 32'h0000_2020, data);
    reg_expect(16'h0011, 32'h0000_2020);
    while (decisions < wanted_decisions) begin
      reg_access(1'b0, 16'h0013, 32'h0, data);
      repeat (50) @(negedge cfg_clk);
    end
  endtask

  // Resets and run
  initial begin : main
    void'($value$plusargs("decisions=%d", wanted_decisions));
    void'($value$plusargs("limit_us=%f", limit_us));
    $display("four_state_tb: all state unknown, resets low");
    // Release the front end before the core. The FIFO pointers clear only
    // while both resets are held, so this order gives them no later chance.
    repeat (20) @(posedge cfg_clk);
    @(posedge fe_clk);
    #2.1;
    fe_rst_n = 1'b1;
    repeat (2) @(posedge fe_clk);
    @(posedge core_clk);
    #0.25;
    core_rst_n = 1'b1;
    @(posedge cfg_clk);
    #4.4;
    cfg_rst_n = 1'b1;
    $display("four_state_tb: resets released at %0.1f ns", $realtime);

    wait (rx_ready === 1'b1);
    sending = 1'b1;
    $display("four_state_tb: rx_ready at %0.1f ns, sending channel 0", $realtime);

    fork
      register_traffic();
      begin
        wait (decisions >= wanted_decisions);
        $display("four_state_tb: %0d decisions taken by %0.1f ns", decisions, $realtime);
      end
      begin
        #(limit_us * 1000.0);
        fail($sformatf("%0d of %0d decisions after %0.0f us", decisions, wanted_decisions, limit_us));
      end
    join_any
    disable fork;

    $display("four_state_tb: %0d samples, %0d decisions, %0d register accesses, %0d output checks", samples, decisions,
             accesses, checks);
    if (error_count == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL %0d errors", error_count);
    $finish;
  end

endmodule
