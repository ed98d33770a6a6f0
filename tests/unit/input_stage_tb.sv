// Input stage unit testbench

`timescale 1ns / 1ps

module input_stage_tb;

  localparam real CORE_HALF = 0.4444;
  localparam real FE_HALF = 2.9035;
  localparam int  GAP = 34;

  logic core_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fe_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FE_HALF) fe_clk = ~fe_clk;

  logic             core_rst;
  logic             core_port_open;
  logic             core_in_reset;
  logic             fe_rst;
  logic             fe_port_open;
  logic             fe_in_reset;
  logic             rx_valid = 1'b0;
  logic             rx_ready;
  logic [1:0]       rx_chan = '0;
  logic [9:0]       rx_sample = '0;
  logic             rx_seg_sync = 1'b0;
  logic             rx_field_sync = 1'b0;
  logic [3:0]       pair_valid;
  logic [3:0][11:0] head_a;
  logic [3:0][11:0] head_b;
  logic             pair_pop = 1'b0;
  logic [1:0]       pair_pop_chan = '0;
  logic             flush;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst       (core_rst),
    .port_open (core_port_open),
    .in_reset  (core_in_reset)
  );

  reset_sync u_fe_reset (
    .clk       (fe_clk),
    .rst_n_in  (fe_rst_n),
    .rst       (fe_rst),
    .port_open (fe_port_open),
    .in_reset  (fe_in_reset)
  );

  input_stage dut (
    .fe_clk        (fe_clk),
    .fe_rst        (fe_rst),
    .fe_port_open  (fe_port_open),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_chan       (rx_chan),
    .rx_sample     (rx_sample),
    .rx_seg_sync   (rx_seg_sync),
    .rx_field_sync (rx_field_sync),
    .core_in_reset (core_in_reset),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .fe_in_reset   (fe_in_reset),
    .pair_valid    (pair_valid),
    .head_a        (head_a),
    .head_b        (head_b),
    .pair_pop      (pair_pop),
    .pair_pop_chan (pair_pop_chan),
    .flush         (flush)
  );

  int errors = 0;
  int pops = 0;
  int transfers = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // Reference queues of accepted words per channel
  logic [11:0] expected [4][$];
  bit          hunting [4] = '{1, 1, 1, 1};

  function automatic void normalize(input int c);
    while (hunting[c] && expected[c].size() > 0 && !expected[c][0][10]) begin
      void'(expected[c].pop_front());
    end
    if (expected[c].size() > 0) begin
      hunting[c] = 0;
    end
  endfunction

  // Front-end sender
  int unsigned sequence_number [4];
  bit          traffic = 0;
  int          offer_percent = 70;
  int          only_channel = -1;
  bit          want_marked = 0;
  bit          closed_long = 0;
  int          closed_cycles = 0;
  bit          first_pending = 0;
  logic [1:0]  first_chan;
  logic [11:0] first_word;
  bit          first_popped = 0;

  function automatic logic [11:0] make_word(input int unsigned number);
    return {number % 128 == 0, number % 16 == 0, 10'(number)};
  endfunction

  task automatic offer(input int c);
    logic [11:0] word;
    if (want_marked) begin
      sequence_number[c] = (sequence_number[c] + 16) & ~32'd15;
    end
    word = make_word(sequence_number[c]);
    rx_valid <= 1'b1;
    rx_chan <= 2'(c);
    {rx_field_sync, rx_seg_sync, rx_sample} <= word;
  endtask

  always @(posedge fe_clk) begin
    bit transferred;
    transferred = rx_valid && rx_ready;

    // Record the transfer
    if (transferred) begin
      transfers++;
      expected[rx_chan].push_back({rx_field_sync, rx_seg_sync, rx_sample});
      normalize(int'(rx_chan));
      sequence_number[rx_chan]++;
      if (closed_long) begin
        first_pending = 1;
        first_chan = rx_chan;
        first_word = {rx_field_sync, rx_seg_sync, rx_sample};
        want_marked = 0;
        if (!first_word[10]) begin
          fail("first transfer after reopening is not the marked sample");
        end
      end
    end

    // Note a long closure, after which the next transfer is the first one after release
    if (rx_ready) begin
      closed_cycles = 0;
      closed_long = 0;
    end else begin
      closed_cycles++;
      if (closed_cycles > 8 && want_marked) begin
        closed_long = 1;
      end
    end

    // Offer the next sample
    if (transferred || !rx_valid) begin
      if (traffic && $urandom_range(99) < offer_percent) begin
        offer(only_channel >= 0 ? only_channel : $urandom_range(3));
      end else if (want_marked) begin
        offer($urandom_range(3));
      end else begin
        rx_valid <= 1'b0;
      end
    end
  end

  // Front-end checks: no transfer in reset, none before the flush handshake
  int  core_reset_edges = 0;
  bit  need_handshake = 0;
  bit  saw_ack = 0;
  logic [3:0][4:0] write_pointer_before;

  always @(posedge fe_clk) begin
    if (rx_valid && rx_ready) begin
      if (fe_rst || !fe_port_open) begin
        fail("transfer while the front end is in reset");
      end
      if (core_reset_edges >= 3) begin
        fail("transfer while the core is in reset");
      end
      if (need_handshake) begin
        fail("transfer before the flush handshake completed");
      end
    end

    if (core_rst) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (fe_rst || core_reset_edges >= 3) begin
      need_handshake = 1;
      saw_ack = 0;
    end else if (need_handshake) begin
      if (dut.flush_ack_fe) begin
        saw_ack = 1;
      end else if (saw_ack) begin
        need_handshake = 0;
      end
    end

    // A front-end reset alone must not move the write pointers
    if (fe_rst && !core_in_reset && !dut.core_in_reset_fe) begin
      if (dut.write_pointer != write_pointer_before) begin
        fail("front-end reset alone moved a write pointer");
      end
    end
    write_pointer_before = dut.write_pointer;
  end

  // Core-side consumer, a pass every GAP cycles per channel at most
  bit          popping = 1;
  int          core_cycle = 0;
  int          last_pop [4] = '{-100, -100, -100, -100};
  int          next_channel = 0;
  bit          core_alone_before = 0;
  logic [3:0][4:0] write_pointer_core_before;

  always @(negedge core_clk) begin
    pair_pop <= 1'b0;
    if (popping && !flush) begin
      for (int i = 0; i < 4; i++) begin
        int c;
        c = (next_channel + i) % 4;
        if (pair_valid[c] && core_cycle - last_pop[c] >= GAP) begin
          pair_pop <= 1'b1;
          pair_pop_chan <= 2'(c);
          last_pop[c] = core_cycle + 1;
          next_channel = (c + 1) % 4;
          break;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;

    // A pair is offered only when the reference holds one
    for (int c = 0; c < 4; c++) begin
      normalize(c);
      if (pair_valid[c] && !flush && expected[c].size() < 2) begin
        fail($sformatf("channel %0d pair_valid without a complete pair", c));
      end
    end

    // Compare a popped pair with the reference
    if (pair_pop && pair_valid[pair_pop_chan]) begin
      int c;
      c = int'(pair_pop_chan);
      pops++;
      normalize(c);
      if (expected[c].size() < 2) begin
        fail($sformatf("channel %0d popped with %0d reference samples", c, expected[c].size()));
      end else begin
        if (head_a[c] !== expected[c][0] || head_b[c] !== expected[c][1]) begin
          fail($sformatf("channel %0d pair %h %h, expected %h %h", c, head_a[c], head_b[c], expected[c][0],
                         expected[c][1]));
        end
        void'(expected[c].pop_front());
        void'(expected[c].pop_front());
      end
      if (first_pending && pair_pop_chan == first_chan && head_a[c] === first_word) begin
        first_popped = 1;
      end
    end

    // Drop the reference while the core flushes
    if (flush) begin
      for (int c = 0; c < 4; c++) begin
        expected[c].delete();
        hunting[c] = 1;
      end
    end

    // A core reset alone makes the read pointers track the write pointers, never clears them
    if (core_alone_before) begin
      if (dut.read_pointer != write_pointer_core_before) begin
        fail("core reset alone moved a read pointer off the write pointer");
      end
    end
    core_alone_before = core_rst && !dut.fe_in_reset_core;
    write_pointer_core_before = dut.write_pointer_core;
  end

  // Scenario tasks
  task automatic fe_cycles(input int count);
    repeat (count) @(posedge fe_clk);
  endtask

  task automatic pin_delay();
    #($urandom_range(5806) * 0.001);
  endtask

  task automatic drain_and_check(input string name);
    traffic = 0;
    popping = 1;
    wait (!rx_valid);
    fe_cycles(400);
    for (int c = 0; c < 4; c++) begin
      normalize(c);
      if (expected[c].size() >= 2) begin
        fail($sformatf("%s: channel %0d left %0d samples unpaired", name, c, expected[c].size()));
      end
      if (pair_valid[c]) begin
        fail($sformatf("%s: channel %0d still offers a pair", name, c));
      end
    end
    if (rx_ready !== 1'b1) begin
      fail($sformatf("%s: rx_ready did not return", name));
    end
    $display("input_stage_tb: %s done, %0d transfers, %0d pairs, %0d errors", name, transfers, pops, errors);
  endtask

  task automatic check_first(input string name);
    if (!first_pending || !first_popped) begin
      fail($sformatf("%s: the first sample after release did not start a pair", name));
    end
    first_pending = 0;
    first_popped = 0;
  endtask

  task automatic check_cleared(input string name);
    if (dut.write_pointer != '0 || dut.read_pointer != '0 || dut.write_gray != '0 || dut.read_gray != '0) begin
      fail($sformatf("%s: pointers not cleared with both domains in reset", name));
    end
  endtask

  // Reset one or both domains in the middle of traffic
  task automatic fe_alone(input string name);
    traffic = 1;
    fe_cycles(150);
    pin_delay();
    want_marked = 1;
    fe_rst_n = 1'b0;
    fe_cycles(20);
    pin_delay();
    fe_rst_n = 1'b1;
    fe_cycles(200);
    drain_and_check(name);
    check_first(name);
  endtask

  task automatic core_alone(input string name);
    traffic = 1;
    fe_cycles(150);
    pin_delay();
    want_marked = 1;
    core_rst_n = 1'b0;
    fe_cycles(12);
    pin_delay();
    core_rst_n = 1'b1;
    fe_cycles(200);
    drain_and_check(name);
    check_first(name);
  endtask

  task automatic both(input string name, input bit fe_first, input bit fe_released_first);
    traffic = 1;
    fe_cycles(150);
    pin_delay();
    want_marked = 1;
    if (fe_first) begin
      fe_rst_n = 1'b0;
    end else begin
      core_rst_n = 1'b0;
    end
    fe_cycles(3);
    pin_delay();
    fe_rst_n = 1'b0;
    core_rst_n = 1'b0;
    fe_cycles(12);
    check_cleared(name);
    pin_delay();
    if (fe_released_first) begin
      fe_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
    end
    fe_cycles(4);
    pin_delay();
    fe_rst_n = 1'b1;
    core_rst_n = 1'b1;
    fe_cycles(200);
    drain_and_check(name);
    check_first(name);
  endtask

  // Hold the core off until the FIFOs are full, then let it drain
  task automatic backpressure(input string name, input int channel);
    popping = 0;
    traffic = 1;
    offer_percent = 100;
    only_channel = channel;
    fe_cycles(120);
    if (rx_ready !== 1'b0) begin
      fail($sformatf("%s: rx_ready stayed high with a full FIFO", name));
    end
    popping = 1;
    fe_cycles(300);
    offer_percent = 70;
    only_channel = -1;
    drain_and_check(name);
  endtask

  // Pulse the core reset briefly around the front end's release, where each side may see the other in reset
  task automatic release_race(input string name);
    for (int offset = 0; offset < 64; offset++) begin
      traffic = 1;
      fe_cycles(30);
      fe_rst_n = 1'b0;
      fe_cycles(8);
      #1.0;
      fe_rst_n = 1'b1;
      #(5.0 + offset * 0.125);
      core_rst_n = 1'b0;
      #2.5;
      core_rst_n = 1'b1;
      fe_cycles(30);
    end
    drain_and_check(name);
  endtask

  // Watchdog
  initial begin
    #2000000;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    $display("input_stage_tb: power-up with both resets");
    want_marked = 1;
    fe_cycles(10);
    check_cleared("power-up");
    core_rst_n = 1'b1;
    fe_cycles(3);
    fe_rst_n = 1'b1;
    fe_cycles(60);
    traffic = 1;
    fe_cycles(600);
    drain_and_check("power-up traffic");
    check_first("power-up traffic");

    backpressure("backpressure on one channel", 2);
    backpressure("backpressure on every channel", -1);
    release_race("short core reset around the front-end release");

    for (int round = 0; round < 3; round++) begin
      fe_alone($sformatf("front-end reset alone %0d", round));
      core_alone($sformatf("core reset alone %0d", round));
      both($sformatf("front end first, front end released first %0d", round), 1, 1);
      both($sformatf("front end first, core released first %0d", round), 1, 0);
      both($sformatf("core first, front end released first %0d", round), 0, 1);
      both($sformatf("core first, core released first %0d", round), 0, 0);
    end

    if (transfers < 2000 || pops < 900) begin
      fail($sformatf("too little traffic: %0d transfers, %0d pairs", transfers, pops));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
