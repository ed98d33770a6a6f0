// Trellis decoder unit testbench

module trellis_decoder_tb;

  localparam int LATENCY = 5;
  localparam int MAX_STEPS = 1 << 16;
  string case_dir = "tests/cases/unit_trellis/";

  logic clk = 1'b0;
  logic rst = 1'b1;
  real  period_ns = 0.8888;

  logic        step_valid;
  logic [1:0]  step_chan;
  logic [3:0]  step_phase;
  logic [3:0]  step_order;
  logic        step_crossing;
  logic [10:0] step_symbol;
  logic        step_fresh;
  logic        step_emit;
  logic        step_seg_mark;
  logic        step_field_mark;
  logic [11:0] step_y;

  logic        early_valid;
  logic [1:0]  early_chan;
  logic [10:0] early_symbol;
  logic [3:0]  early_level;
  logic        final_valid;
  logic [1:0]  final_chan;
  logic [1:0]  final_symbol;
  logic        final_seg_sync;
  logic        final_field_sync;

  logic        path_metric_ren;
  logic [5:0]  path_metric_raddr;
  logic [63:0] path_metric_rdata;
  logic        path_metric_wen;
  logic [5:0]  path_metric_waddr;
  logic [63:0] path_metric_wdata;
  logic [63:0] path_metric_wmask;
  logic        trellis_surv_ren;
  logic [6:0]  trellis_surv_raddr;
  logic [63:0] trellis_surv_rdata;
  logic        trellis_surv_wen;
  logic [6:0]  trellis_surv_waddr;
  logic [63:0] trellis_surv_wdata;
  logic [63:0] trellis_surv_wmask;

  logic [47:0] steps [MAX_STEPS];
  logic [23:0] expected [MAX_STEPS];
  logic [31:0] count [1];

  int   step_count;
  int   issued;
  int   checked;
  int   errors;
  int   early_seen;
  int   final_seen;
  longint cycle = 0;
  longint issue_cycle;
  int   issue_index;
  logic [1:0] issue_chan;

  trellis_decoder dut (
    .clk(clk),
    .rst(rst),
    .step_valid(step_valid),
    .step_chan(step_chan),
    .step_phase(step_phase),
    .step_order(step_order),
    .step_crossing(step_crossing),
    .step_format(1'b0),
    .step_symbol(step_symbol),
    .step_fresh(step_fresh),
    .step_emit(step_emit),
    .step_seg_mark(step_seg_mark),
    .step_field_mark(step_field_mark),
    .step_y(step_y),
    .early_valid(early_valid),
    .early_chan(early_chan),
    .early_symbol(early_symbol),
    .early_level(early_level),
    .final_valid(final_valid),
    .final_chan(final_chan),
    .final_symbol(final_symbol),
    .final_seg_sync(final_seg_sync),
    .final_field_sync(final_field_sync),
    .path_metric_ren(path_metric_ren),
    .path_metric_raddr(path_metric_raddr),
    .path_metric_rdata(path_metric_rdata),
    .path_metric_wen(path_metric_wen),
    .path_metric_waddr(path_metric_waddr),
    .path_metric_wdata(path_metric_wdata),
    .path_metric_wmask(path_metric_wmask),
    .trellis_surv_ren(trellis_surv_ren),
    .trellis_surv_raddr(trellis_surv_raddr),
    .trellis_surv_rdata(trellis_surv_rdata),
    .trellis_surv_wen(trellis_surv_wen),
    .trellis_surv_waddr(trellis_surv_waddr),
    .trellis_surv_wdata(trellis_surv_wdata),
    .trellis_surv_wmask(trellis_surv_wmask)
  );

  sram_64x64 u_path_metric (
    .clk(clk),
    .test_mode(1'b0),
    .ren(path_metric_ren),
    .raddr(path_metric_raddr),
    .rdata(path_metric_rdata),
    .wen(path_metric_wen),
    .waddr(path_metric_waddr),
    .wdata(path_metric_wdata),
    .wmask(path_metric_wmask)
  );

  sram_128x64 u_trellis_surv (
    .clk(clk),
    .test_mode(1'b0),
    .ren(trellis_surv_ren),
    .raddr(trellis_surv_raddr),
    .rdata(trellis_surv_rdata),
    .wen(trellis_surv_wen),
    .waddr(trellis_surv_waddr),
    .wdata(trellis_surv_wdata),
    .wmask(trellis_surv_wmask)
  );

  // Run the clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("trellis_decoder_tb: clock period %0.4f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report a mismatch
  task automatic fail(input string what, input int index, input logic [31:0] got, input logic [31:0] want);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL step %0d cycle %0d: %s is %h, expected %h", index, cycle, what, got, want);
    end
  endtask

  // Drive the steps, with random payload between them
  initial begin
    logic [47:0] word;
    int gap;

    issue_cycle = -100;
    issue_index = -1;
    issue_chan = '0;
    errors = 0;
    checked = 0;
    early_seen = 0;
    final_seen = 0;
    step_valid = 1'b0;
    void'($value$plusargs("case=%s", case_dir));
    $readmemh({case_dir, "count.mem"}, count);
    $readmemh({case_dir, "steps.mem"}, steps);
    $readmemh({case_dir, "expect.mem"}, expected);
    step_count = int'(count[0]);
    if (step_count <= 0 || step_count > MAX_STEPS) begin
      $display("BENCH FAIL no steps in %s", case_dir);
      $finish;
    end
    $display("trellis_decoder_tb: %0d steps", step_count);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    for (issued = 0; issued < step_count; issued++) begin
      word = steps[issued];
      gap = int'(word[44:38]);
      while (cycle - issue_cycle < longint'(gap)) begin
        step_valid = 1'b0;
        {step_chan, step_phase, step_order, step_crossing, step_symbol} = 22'($urandom);
        {step_fresh, step_emit, step_seg_mark, step_field_mark, step_y} = 16'($urandom);
        @(negedge clk);
      end
      step_valid = 1'b1;
      {step_chan, step_phase, step_order, step_crossing, step_symbol} = word[37:16];
      {step_fresh, step_emit, step_seg_mark, step_field_mark, step_y} = word[15:0];
      issue_cycle = cycle;
      issue_index = issued;
      issue_chan = word[37:36];
      @(negedge clk);
      if (issued % 2000 == 1999) begin
        $display("trellis_decoder_tb: %0d steps issued, %0d errors", issued + 1, errors);
      end
    end
    step_valid = 1'b0;
    repeat (LATENCY + 8) @(negedge clk);

    $display("trellis_decoder_tb: %0d steps checked, %0d early and %0d final decisions",
                 checked, early_seen, final_seen);
    if (errors == 0 && checked == step_count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, %0d of %0d steps checked", errors, checked, step_count);
    end
    $finish;
  end

  // Check the decisions and the memory port cycles of the step in flight
  always @(negedge clk) begin
    if (!rst) begin
      longint age;
      logic [23:0] want;

      age = cycle - issue_cycle;
      want = (issue_index >= 0) ? expected[issue_index] : 24'd0;

      if (age == longint'(LATENCY)) begin
        checked++;
        if (early_valid !== want[20]) begin
          fail("early_valid", issue_index, 32'(early_valid), 32'(want[20]));
        end else if (early_valid) begin
          early_seen++;
          if ({early_chan, early_symbol, early_level} !== {issue_chan, want[19:5]}) begin
            fail("early chan, symbol, level", issue_index,
                             32'({early_chan, early_symbol, early_level}), 32'({issue_chan, want[19:5]}));
          end
        end
        if (final_valid !== want[4]) begin
          fail("final_valid", issue_index, 32'(final_valid), 32'(want[4]));
        end else if (final_valid) begin
          final_seen++;
          if ({final_chan, final_seg_sync, final_field_sync, final_symbol} !== {issue_chan, want[3:0]}) begin
            fail("final chan, marks, symbol", issue_index,
                             32'({final_chan, final_seg_sync, final_field_sync, final_symbol}),
                             32'({issue_chan, want[3:0]}));
          end
        end
      end else if (early_valid !== 1'b0 || final_valid !== 1'b0) begin
        fail("a valid out of turn", issue_index, 32'({early_valid, final_valid}), 32'd0);
      end

      if (path_metric_ren !== (age == 1)) begin
        fail("path_metric_ren", issue_index, 32'(path_metric_ren), 32'(age == 1));
      end
      if (trellis_surv_ren !== (age == 1 || age == 2)) begin
        fail("trellis_surv_ren", issue_index, 32'(trellis_surv_ren), 32'(age == 1 || age == 2));
      end
      if (trellis_surv_wen !== (age == 5 || age == 6)) begin
        fail("trellis_surv_wen", issue_index, 32'(trellis_surv_wen), 32'(age == 5 || age == 6));
      end
      if (path_metric_wen !== (age == 6)) begin
        fail("path_metric_wen", issue_index, 32'(path_metric_wen), 32'(age == 6));
      end
    end
  end

  // Stop a hung run
  initial begin
    #(2.0e7);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
