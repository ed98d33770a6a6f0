// Register port unit testbench

`timescale 1ns / 1ps

module register_port_tb;

  localparam int  FB_LANES = 16;
  localparam real CORE_HALF = 0.4444;
  localparam real CFG_HALF = 5.0;

  logic cfg_clk = 1'b0;
  logic core_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  always #(CFG_HALF) cfg_clk = ~cfg_clk;
  always #(CORE_HALF) core_clk = ~core_clk;

  logic             cfg_rst;
  logic             cfg_port_open;
  logic             core_rst;
  logic             core_port_open;
  logic             reg_req = 1'b0;
  logic             reg_write = 1'b0;
  logic [15:0]      reg_addr = '0;
  logic [31:0]      reg_wdata = '0;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic [3:0][3:0]  ctrl;
  logic [3:0][15:0] step;
  logic [3:0][31:0] lock_thresholds;
  logic [3:0]       status_framed = 4'b0101;
  logic [3:0]       status_locked = 4'b0011;
  logic [3:0]       status_adapting = 4'b0000;
  logic [3:0][15:0] status_metric = {16'hfedc, 16'h0123, 16'h8000, 16'h7fff};
  logic [3:0]       status_format = 4'b0110;
  logic             mem_req;
  logic             mem_write;
  logic [15:0]      mem_addr;
  logic [15:0]      mem_wdata;
  logic             mem_done = 1'b0;
  logic [15:0]      mem_rdata = '0;
  logic             mem_rejected = 1'b0;

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .rst       (cfg_rst),
    .port_open (cfg_port_open),
    .in_reset  ()
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst       (core_rst),
    .port_open (core_port_open),
    .in_reset  ()
  );

  register_port #(
    .FB_LANES (FB_LANES)
  ) dut (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .cfg_port_open   (cfg_port_open),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .ctrl            (ctrl),
    .step            (step),
    .lock_thresholds (lock_thresholds),
    .status_framed   (status_framed),
    .status_locked   (status_locked),
    .status_adapting (status_adapting),
    .status_metric   (status_metric),
    .status_format   (status_format),
    .mem_req         (mem_req),
    .mem_write       (mem_write),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .mem_done        (mem_done),
    .mem_rdata       (mem_rdata),
    .mem_rejected    (mem_rejected)
  );

  int errors = 0;
  int accesses = 0;
  int memory_accesses = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // Reference register file
  logic [3:0]  ctrl_model [4];
  logic [15:0] step_model [4];
  logic [31:0] lock_model [4];
  bit          rejected_model [4];

  function automatic void reset_model();
    for (int c = 0; c < 4; c++) begin
      ctrl_model[c] = 4'h6;
      step_model[c] = 16'h1010;
      lock_model[c] = 32'h0600_0400;
      rejected_model[c] = 0;
    end
  endfunction

  // Coefficient memories behind the equalizer
  logic [15:0] ff_memory [4][96];
  logic [15:0] fb_memory [4][24 * FB_LANES];
  int          memory_latency_max = 40;

  function automatic bit in_ff_window(input logic [15:0] index);
    return index >= 16'h1000 && index < 16'h1200 && index[6:0] < 7'd96;
  endfunction

  function automatic bit in_fb_window(input logic [15:0] index);
    return index >= 16'h2000 && index < 16'h2800 && int'(index[8:0]) < 24 * FB_LANES;
  endfunction

  function automatic int index_channel(input logic [15:0] index);
    return index[13] ? int'(index[10:9]) : int'(index[8:7]);
  endfunction

  // Answer memory requests after a random latency
  bit          serving = 0;
  int          latency = 0;
  int          since_done = 0;
  logic        serve_write;
  logic [15:0] serve_index;
  logic [15:0] serve_data;

  always @(posedge core_clk) begin
    int c;
    mem_done <= 1'b0;
    mem_rejected <= 1'b0;
    mem_rdata <= 16'hdead;

    // mem_req falls at the edge that takes mem_done
    if (since_done == 1 && mem_req !== 1'b1) begin
      fail("mem_req fell before mem_done");
    end
    if (since_done == 2 && mem_req !== 1'b0) begin
      fail("mem_req held after mem_done");
    end
    since_done = since_done == 0 || since_done == 3 ? 0 : since_done + 1;

    if (core_rst) begin
      serving = 0;
      since_done = 0;
    end else if (serving) begin
      if (!mem_req || mem_addr !== serve_index || mem_write !== serve_write || mem_wdata !== serve_data) begin
        fail("memory request changed before mem_done");
      end
      if (latency == 0) begin
        c = index_channel(serve_index);
        serving = 0;
        since_done = 1;
        mem_done <= 1'b1;
        mem_rejected <= serve_write && status_adapting[c];
        if (serve_write && !status_adapting[c]) begin
          if (in_ff_window(serve_index)) begin
            ff_memory[c][serve_index[6:0]] = serve_data;
          end else begin
            fb_memory[c][serve_index[8:0]] = serve_data;
          end
        end
        if (in_ff_window(serve_index)) begin
          mem_rdata <= ff_memory[c][serve_index[6:0]];
        end else begin
          mem_rdata <= fb_memory[c][serve_index[8:0]];
        end
      end else begin
        latency--;
      end
    end else if (mem_req && since_done == 0) begin
      serving = 1;
      serve_write = mem_write;
      serve_index = mem_addr;
      serve_data = mem_wdata;
      latency = $urandom_range(memory_latency_max);
      memory_accesses++;
      if (!in_ff_window(serve_index) && !in_fb_window(serve_index)) begin
        fail($sformatf("memory request for index %h outside the coefficients", serve_index));
      end
    end
  end

  // Acknowledge rules at every cfg_clk edge
  bit ack_before = 0;
  int core_reset_edges = 0;

  always @(posedge cfg_clk) begin
    if (reg_ack && core_reset_edges >= 3) begin
      fail("reg_ack while the core is in reset");
    end
    if (core_rst) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (reg_ack && !reg_req) begin
      fail("reg_ack without reg_req");
    end
    if (reg_ack && (cfg_rst || !cfg_port_open)) begin
      fail("reg_ack while the cfg domain is in reset");
    end
    if (reg_ack && ack_before) begin
      fail("reg_ack longer than one cycle");
    end
    ack_before = reg_ack;
  end

  // Host side
  task automatic access(input bit write, input logic [15:0] index, input logic [31:0] data,
                        output logic [31:0] result, input bit keep_request = 0);
    int waited;
    @(negedge cfg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= index;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("no reg_ack for index %h", index));
        break;
      end
    end while (!reg_ack);
    result = reg_rdata;
    accesses++;
    if (!keep_request) begin
      @(negedge cfg_clk);
      reg_req <= 1'b0;
      reg_write <= 1'($urandom_range(1));
      reg_addr <= 16'($urandom);
      reg_wdata <= $urandom;
    end
  endtask

  function automatic logic [31:0] expected_read(input logic [15:0] index);
    int c;
    c = int'(index[3:2]);
    if (index == 16'h0000) begin
      return 32'h4D44_4645;
    end
    if (index == 16'h0001) begin
      return 32'(FB_LANES);
    end
    if (index[15:4] == 12'h001) begin
      case (index[1:0])
        2'd0: return 32'(ctrl_model[c]);
        2'd1: return 32'(step_model[c]);
        2'd2: return lock_model[c];
        default: return {status_metric[c], 11'h000, status_format[c], rejected_model[c], status_adapting[c],
                         status_locked[c], status_framed[c]};
      endcase
    end
    if (in_ff_window(index)) begin
      return 32'(signed'(ff_memory[index_channel(index)][index[6:0]]));
    end
    if (in_fb_window(index)) begin
      return 32'(signed'(fb_memory[index_channel(index)][index[8:0]]));
    end
    return 32'h0;
  endfunction

  function automatic void model_write(input logic [15:0] index, input logic [31:0] data);
    int c;
    c = int'(index[3:2]);
    if (index[15:4] == 12'h001) begin
      case (index[1:0])
        2'd0: ctrl_model[c] = data[3:0];
        2'd1: step_model[c] = data[15:0];
        2'd2: lock_model[c] = data;
        default: ;
      endcase
    end
    if ((in_ff_window(index) || in_fb_window(index)) && status_adapting[index_channel(index)]) begin
      rejected_model[index_channel(index)] = 1;
    end
  endfunction

  task automatic check_read(input logic [15:0] index, input bit keep_request = 0);
    logic [31:0] result;
    logic [31:0] expected;
    expected = expected_read(index);
    access(0, index, $urandom, result, keep_request);
    if (result !== expected) begin
      fail($sformatf("read %h gave %h, expected %h", index, result, expected));
    end
    if (index[15:4] == 12'h001 && index[1:0] == 2'd3) begin
      rejected_model[index[3:2]] = 0;
    end
  endtask

  task automatic do_write(input logic [15:0] index, input logic [31:0] data, input bit keep_request = 0);
    logic [31:0] result;
    access(1, index, data, result, keep_request);
    model_write(index, data);
  endtask

  task automatic check_outputs(input string name);
    for (int c = 0; c < 4; c++) begin
      if (ctrl[c] !== ctrl_model[c] || step[c] !== step_model[c] || lock_thresholds[c] !== lock_model[c]) begin
        fail($sformatf("%s: channel %0d outputs %h %h %h, expected %h %h %h", name, c, ctrl[c], step[c],
                       lock_thresholds[c], ctrl_model[c], step_model[c], lock_model[c]));
      end
    end
  endtask

  task automatic check_all_registers(input string name);
    check_read(16'h0000);
    check_read(16'h0001);
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        check_read(16'h0010 + 16'(4 * c + r));
      end
    end
    check_outputs(name);
    $display("register_port_tb: %s done, %0d accesses, %0d errors", name, accesses, errors);
  endtask

  function automatic logic [15:0] random_coefficient_index(input int feedback, input int c);
    if (feedback != 0) begin
      return 16'h2000 + 16'(512 * c) + 16'($urandom_range(24 * FB_LANES - 1));
    end
    return 16'h1000 + 16'(128 * c) + 16'($urandom_range(95));
  endfunction

  // Watchdog
  initial begin
    #3000000;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [31:0]      result;
    logic [15:0]      index;
    logic [15:0]      unlisted [$];
    int               memory_before;

    reset_model();
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 96; k++) begin
        ff_memory[c][k] = 16'($urandom);
      end
      for (int k = 0; k < 24 * FB_LANES; k++) begin
        fb_memory[c][k] = 16'($urandom);
      end
    end

    $display("register_port_tb: power-up with both resets");
    repeat (5) @(posedge cfg_clk);
    core_rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    repeat (5) @(posedge cfg_clk);
    check_all_registers("reset values");

    // Write every register with junk in the unused bits
    for (int c = 0; c < 4; c++) begin
      do_write(16'h0010 + 16'(4 * c), $urandom);
      do_write(16'h0011 + 16'(4 * c), $urandom);
      do_write(16'h0012 + 16'(4 * c), $urandom);
    end
    do_write(16'h0000, 32'h1234_5678);
    do_write(16'h0001, 32'h0000_0003);
    do_write(16'h0013, 32'hffff_ffff);
    check_all_registers("register writes");

    // Unlisted indices read 0, ignore writes and never reach the equalizer
    unlisted = '{16'h0002, 16'h000f, 16'h0020, 16'h0fff, 16'h1060, 16'h107f, 16'h11ff, 16'h1200, 16'h17ff,
                 16'h2000 + 16'(24 * FB_LANES), 16'h21ff, 16'h27ff, 16'h2800, 16'h3000, 16'h8010, 16'hffff};
    memory_before = memory_accesses;
    foreach (unlisted[i]) begin
      do_write(unlisted[i], $urandom);
      check_read(unlisted[i]);
    end
    if (memory_accesses != memory_before) begin
      fail("an unlisted index reached the equalizer");
    end
    check_all_registers("unlisted indices");

    // Coefficients of frozen channels
    for (int i = 0; i < 40; i++) begin
      index = random_coefficient_index(i % 2, $urandom_range(3));
      if ($urandom_range(1) == 1) begin
        do_write(index, $urandom);
      end
      check_read(index);
    end
    check_read(16'h1000 + 16'(128 * 3) + 16'd95);
    check_read(16'h2000 + 16'(512 * 3) + 16'(24 * FB_LANES - 1));
    $display("register_port_tb: coefficient window done, %0d accesses, %0d errors", accesses, errors);

    // A write to an adapting channel is rejected and flags only that channel until STATUS is read
    for (int c = 0; c < 4; c++) begin
      for (int feedback = 0; feedback < 2; feedback++) begin
        status_adapting = 4'(1 << c);
        index = random_coefficient_index(feedback, c);
        if (feedback == 1) begin
          index[8:7] = 2'((c + 1) % 3);
        end
        do_write(index, $urandom);
        check_read(index);
        status_adapting = 4'(1 << ((c + 1) % 4));
        for (int r = 0; r < 4; r++) begin
          check_read(16'h0013 + 16'(4 * r));
        end
        check_read(16'h0013 + 16'(4 * c));
      end
    end
    status_adapting = 4'b0000;
    $display("register_port_tb: rejected writes done, %0d accesses, %0d errors", accesses, errors);

    // Back-to-back accesses with reg_req held
    for (int i = 0; i < 30; i++) begin
      case ($urandom_range(3))
        0: do_write(16'h0010 + 16'($urandom_range(15)), $urandom, 1);
        1: check_read(16'h0010 + 16'($urandom_range(15)), 1);
        2: check_read(random_coefficient_index($urandom_range(1), $urandom_range(3)), 1);
        default: do_write(random_coefficient_index($urandom_range(1), $urandom_range(3)), $urandom, 1);
      endcase
    end
    @(negedge cfg_clk);
    reg_req <= 1'b0;
    check_all_registers("back-to-back");

    // A host that withdraws reg_req early gets no reg_ack
    for (int i = 0; i < 8; i++) begin
      logic [31:0] value;
      value = $urandom;
      @(negedge cfg_clk);
      reg_req <= 1'b1;
      reg_write <= 1'b1;
      reg_addr <= 16'h0012 + 16'(4 * (i % 4));
      reg_wdata <= value;
      repeat (i % 4) @(negedge cfg_clk);
      reg_req <= 1'b0;
      repeat (12) @(negedge cfg_clk);
      access(0, 16'h0012 + 16'(4 * (i % 4)), 0, result);
      if (result === value) begin
        model_write(16'h0012 + 16'(4 * (i % 4)), value);
      end else if (result !== expected_read(16'h0012 + 16'(4 * (i % 4)))) begin
        fail($sformatf("withdrawn write of LOCK %0d read back %h", i % 4, result));
      end
    end
    check_all_registers("withdrawn requests");

    // A cfg reset at any point of an access: no ack in reset, and the next access gets its own data
    for (int i = 0; i < 48; i++) begin
      logic [31:0] value;
      bit          done;
      bit          switched;
      int          channel;
      channel = i % 4;
      value = $urandom;
      memory_latency_max = i % 3 == 0 ? 300 : 40;
      @(negedge cfg_clk);
      reg_req <= 1'b1;
      reg_write <= 1'b1;
      if (i % 3 == 0) begin
        index = random_coefficient_index(i % 2, channel);
      end else begin
        index = 16'h0011 + 16'(4 * channel);
      end
      reg_addr <= index;
      reg_wdata <= value;

      // Reset the cfg domain somewhere in the access, and drop the request once the port has closed
      done = 0;
      switched = 0;
      fork
        begin
          repeat ($urandom_range(7)) @(negedge cfg_clk);
          #($urandom_range(9999) * 0.001);
          cfg_rst_n = 1'b0;
          repeat (1 + $urandom_range(3)) @(negedge cfg_clk);
          #($urandom_range(9999) * 0.001);
          cfg_rst_n = 1'b1;
        end
        begin
          do begin
            @(negedge cfg_clk);
            done = done | reg_ack;
          end while (!done && cfg_port_open);
          if (done) begin
            @(negedge cfg_clk);
          end
          if (i % 2 == 0 || done) begin
            reg_req <= 1'b0;
          end else begin
            switched = 1;
            reg_write <= 1'b0;
            reg_addr <= 16'h0012 + 16'(4 * ((channel + 1) % 4));
          end
        end
      join

      // A host outside the reset keeps reg_req and asks for another register
      if (switched) begin
        int waited;
        waited = 0;
        do begin
          @(negedge cfg_clk);
          waited++;
        end while (!reg_ack && waited < 400);
        if (reg_rdata !== expected_read(16'h0012 + 16'(4 * ((channel + 1) % 4)))) begin
          fail($sformatf("request held across a cfg reset read %h", reg_rdata));
        end
        @(negedge cfg_clk);
        reg_req <= 1'b0;
      end
      wait (cfg_port_open);

      // Read another register at once, then learn whether the write was carried out
      check_read(16'h0012 + 16'(4 * ((channel + 1) % 4)));
      memory_latency_max = 40;
      if (i % 3 != 0) begin
        access(0, index, 0, result);
        if (result === 32'(value[15:0])) begin
          model_write(index, value);
        end else if (result !== expected_read(index) || done) begin
          fail($sformatf("after cfg reset, index %h read %h", index, result));
        end
      end else begin
        check_read(index);
      end
    end
    check_all_registers("cfg resets");

    // A one-cycle cfg reset around the start of a request, with the host holding reg_req across it
    for (int i = 0; i < 36; i++) begin
      int  channel;
      int  waited;
      bit  done;
      bit  switched;
      channel = i % 4;
      index = random_coefficient_index(i % 2, (channel + 1) % 4);
      done = 0;
      switched = 0;
      @(negedge cfg_clk);
      fork
        begin
          #(30.0 - 0.8 * i);
          cfg_rst_n = 1'b0;
          #6.0;
          cfg_rst_n = 1'b1;
        end
        begin
          repeat (3) @(negedge cfg_clk);
          reg_req <= 1'b1;
          reg_write <= 1'b1;
          reg_addr <= 16'h0011 + 16'(4 * channel);
          reg_wdata <= 32'(16'h1234 + 16'(i));
          waited = 0;
          do begin
            @(negedge cfg_clk);
            waited++;
            if (reg_ack) begin
              done = 1;
            end else if (!cfg_port_open) begin
              switched = 1;
              reg_write <= 1'b0;
              reg_addr <= index;
            end
          end while (!done && !switched && waited < 400);
        end
      join

      // The aborted write may or may not be carried out, and the slower read must get its own data
      if (switched) begin
        waited = 0;
        do begin
          @(negedge cfg_clk);
          waited++;
        end while (!reg_ack && waited < 400);
        if (reg_rdata !== expected_read(index)) begin
          fail($sformatf("request held across a short cfg reset read %h", reg_rdata));
        end
      end
      @(negedge cfg_clk);
      reg_req <= 1'b0;
      access(0, 16'h0011 + 16'(4 * channel), 0, result);
      if (result === 32'(16'h1234 + 16'(i))) begin
        model_write(16'h0011 + 16'(4 * channel), result);
      end else if (done) begin
        fail($sformatf("acknowledged write of STEP %0d read back %h", channel, result));
      end
    end
    check_all_registers("short cfg resets");

    // A core reset with an access pending: the access is carried out after the sweep
    for (int i = 0; i < 4; i++) begin
      logic [31:0] value;
      realtime     release_time;
      value = $urandom;
      core_rst_n = 1'b0;
      reset_model();
      repeat (3) @(negedge cfg_clk);
      reg_req <= 1'b1;
      reg_write <= 1'b1;
      reg_addr <= 16'h0012 + 16'(4 * i);
      reg_wdata <= value;
      repeat (6) @(posedge cfg_clk);
      #($urandom_range(9999) * 0.001);
      core_rst_n = 1'b1;
      release_time = $realtime;
      access(1, 16'h0012 + 16'(4 * i), value, result);
      if ($realtime - release_time < 128 * 2 * CORE_HALF) begin
        fail($sformatf("access pending over a core reset acknowledged %0.1f ns after release, within the sweep",
                       $realtime - release_time));
      end
      model_write(16'h0012 + 16'(4 * i), value);
      check_all_registers($sformatf("core reset %0d", i));
    end

    // A core reset in the middle of a coefficient access
    memory_latency_max = 200;
    index = random_coefficient_index(0, 1);
    fork
      access(0, index, 0, result);
      begin
        wait (mem_req);
        repeat (20) @(posedge core_clk);
        core_rst_n = 1'b0;
        repeat (30) @(posedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    reset_model();
    memory_latency_max = 40;
    if (result !== expected_read(index)) begin
      fail($sformatf("coefficient read across a core reset gave %h, expected %h", result, expected_read(index)));
    end
    check_all_registers("core reset during a coefficient access");

    if (accesses < 200) begin
      fail($sformatf("too few accesses: %0d", accesses));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
