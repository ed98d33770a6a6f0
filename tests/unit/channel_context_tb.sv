// Channel context unit testbench

module channel_context_tb;

  localparam int BROADCAST = 0;
  localparam int REFERENCE = 1;
  localparam int FIELD_SEGMENTS = 313;
  localparam int CURSOR_DELAY = 24;
  localparam int OUTPUT_DELAY = 188;
  localparam int CROSSING_END = 180;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic             issue_valid = 1'b0;
  logic [1:0]       issue_chan = '0;
  logic [3:0][11:0] head_a = '0;
  logic [3:0][11:0] head_b = '0;
  logic [3:0][3:0]  ctrl;
  logic [3:0][15:0] step = {4{16'h1010}};
  logic [3:0][31:0] lock_thresholds = {4{32'h0600_0400}};

  logic       back_load;
  logic       save_odd;
  logic       save_even;
  logic       slice;
  logic       finish;
  logic       settle;
  logic [3:0] status_framed;
  logic [3:0] status_format;
  logic [3:0] status_slip;

  logic        step_valid;
  logic [1:0]  step_chan;
  logic [3:0]  step_phase;
  logic [3:0]  step_order;
  logic        step_crossing;
  logic        step_format;
  logic [10:0] step_symbol;
  logic        step_fresh;
  logic        step_emit;
  logic        step_seg_mark;
  logic        step_field_mark;

  channel_context dut (
    .clk(clk),
    .rst(rst),
    .flush(1'b0),
    .issue_valid(issue_valid),
    .issue_chan(issue_chan),
    .issue_frozen(1'b0),
    .head_a(head_a),
    .head_b(head_b),
    .ctrl(ctrl),
    .step(step),
    .lock_thresholds(lock_thresholds),
    .issue_word(),
    .pass_chan(),
    .pass_symbol(),
    .pass_sample_even(),
    .pass_sample_odd(),
    .pass_saved_odd(),
    .pass_saved_even(),
    .pass_error_ff(),
    .pass_error_fb(),
    .back_load(back_load),
    .save_odd(save_odd),
    .save_even(save_even),
    .slice(slice),
    .finish(finish),
    .settle(settle),
    .ff_datum(40'd0),
    .last_decision(4'd1),
    .tail_chan(),
    .tail_word(),
    .boundary_odd(),
    .boundary_even(),
    .boundary_decision(),
    .tail_known(),
    .tail_level(),
    .tail_train(),
    .tail_locked(),
    .tail_frozen(),
    .tail_mu_ff(),
    .tail_mu_fb(),
    .y(12'd0),
    .decision_error(12'd0),
    .scaled_ff(12'd0),
    .scaled_fb(12'd0),
    .status_framed(status_framed),
    .status_locked(),
    .status_metric(),
    .status_format(status_format),
    .status_slip(status_slip),
    .step_valid(step_valid),
    .step_chan(step_chan),
    .step_phase(step_phase),
    .step_order(step_order),
    .step_crossing(step_crossing),
    .step_format(step_format),
    .step_symbol(step_symbol),
    .step_fresh(step_fresh),
    .step_emit(step_emit),
    .step_seg_mark(step_seg_mark),
    .step_field_mark(step_field_mark),
    .step_y()
  );

  pass_control u_pass_control (
    .clk(clk),
    .rst(rst),
    .issue_valid(issue_valid),
    .issue_frozen(1'b0),
    .pass_error_ff(12'd0),
    .pass_error_fb(12'd0),
    .address_valid(),
    .address_j(),
    .address_frozen(),
    .odd_capture(),
    .first(),
    .back_load(back_load),
    .save_odd(save_odd),
    .save_even(save_even),
    .boundary_odd(),
    .boundary_even(),
    .slice(slice),
    .finish(finish),
    .settle(settle),
    .error_ff(),
    .error_fb()
  );

  always #0.4444 clk = !clk;

  // Transmitted stream of each channel, for symbol n of the pass
  int tx_format [4];
  int tx_next_format [4];
  int tx_segment [4];
  int tx_symbol [4];

  // Receiver state that the specification gives, for symbol s = n - 24 of the pass
  bit framed [4];
  int format_in_use [4];
  int format_pending [4];
  int format_before [4];
  int slip_pulses [4];
  int segment [4];
  int segment_symbol [4];
  bit in_first_field [4];
  bit emitting [4];
  bit [11:0] stepped [4];
  int passes [4];

  typedef struct packed {
    logic [1:0]  chan;
    logic [3:0]  phase;
    logic [3:0]  order;
    logic        crossing;
    logic        format;
    logic [10:0] symbol;
    logic        fresh;
    logic        emit;
    logic        seg_mark;
    logic        field_mark;
  } step_t;

  step_t expected [$];

  int errors = 0;
  int checked = 0;
  int emitted [4];
  int crossings [4];
  int bypasses [4];
  int field_marks [4];
  int reframes [4];
  int phase_seen [4][3];

  function automatic int segment_length(input int form);
    return (form == REFERENCE) ? 836 : 832;
  endfunction

  function automatic void advance(input int form, inout int seg, inout int sym);
    sym++;
    if (sym == segment_length(form)) begin
      sym = 0;
      seg = (seg + 1) % FIELD_SEGMENTS;
    end
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL %s", message);
    end
  endtask

  // Work out the pass of channel c: its marks, and the step that the context must request
  task automatic next_pass(input int c, output logic mark);
    int g;
    int i;
    int q;
    int phase;

    // Switch the transmitter's format at a field start
    if (tx_segment[c] == 0 && tx_symbol[c] == 0) begin
      tx_format[c] = tx_next_format[c];
    end
    mark = (tx_segment[c] == 0) && (tx_symbol[c] == 0);

    // A framed channel's mark must fall 24 symbols before a segment end, or it slips
    if (mark) begin
      int advanced_segment;
      int advanced_symbol;
      bit slip;
      advanced_segment = segment[c];
      advanced_symbol = segment_symbol[c];
      advance(format_in_use[c], advanced_segment, advanced_symbol);
      slip = framed[c] && !(advanced_segment != 0
          && advanced_symbol == segment_length(format_in_use[c]) - CURSOR_DELAY);
      if (!framed[c] || slip) begin
        if (slip) begin
          reframes[c]++;
        end
        format_in_use[c] = int'(ctrl[c][3]);
        format_before[c] = format_in_use[c];
        stepped[c] = '0;
        in_first_field[c] = 0;
        emitting[c] = 0;
      end
      format_pending[c] = int'(ctrl[c][3]);
      framed[c] = 1;
      segment[c] = FIELD_SEGMENTS - 1;
      segment_symbol[c] = segment_length(format_in_use[c]) - CURSOR_DELAY;
    end else begin
      advance(format_in_use[c], segment[c], segment_symbol[c]);
      if (framed[c] && segment[c] == 0 && segment_symbol[c] == 0) begin
        format_before[c] = format_in_use[c];
        format_in_use[c] = format_pending[c];
      end
    end

    if (framed[c] && segment[c] == 0 && segment_symbol[c] == 0) begin
      in_first_field[c] = 1;
    end

    // Queue the step of a data symbol
    if (framed[c] && segment[c] != 0 && segment_symbol[c] >= 4) begin
      step_t item;
      g = segment[c] - 1;
      i = segment_symbol[c] - 4;
      q = (segment_length(format_in_use[c]) - 4) * g + i;
      phase = (i + 4 * (g % 3)) % 12;
      if (in_first_field[c] && q == OUTPUT_DELAY) begin
        emitting[c] = 1;
      end
      item.chan = 2'(c);
      item.phase = 4'(phase);
      item.order = 4'(q % 12);
      item.crossing = ((g == 0 ? format_before[c] : format_in_use[c]) == BROADCAST) && (i < CROSSING_END);
      item.format = 1'(format_in_use[c]);
      item.symbol = 11'(2024 + passes[c]);
      item.fresh = !stepped[c][phase];
      item.emit = emitting[c];
      item.seg_mark = (i == OUTPUT_DELAY);
      item.field_mark = (i == OUTPUT_DELAY) && (g == 0);
      stepped[c][phase] = 1'b1;
      expected.push_back(item);
      if (emitting[c]) begin
        emitted[c]++;
        crossings[c] += int'(item.crossing);
        bypasses[c] += int'(item.crossing && q % 12 >= 8);
        field_marks[c] += int'(item.field_mark);
        if (i == 0) begin
          phase_seen[c][g % 3]++;
        end
      end
    end

    passes[c]++;
    advance(tx_format[c], tx_segment[c], tx_symbol[c]);
  endtask

  // Compare every requested step with the next expected one
  always @(posedge clk) begin
    if (!rst && step_valid) begin
      step_t got;
      got = {step_chan, step_phase, step_order, step_crossing, step_format, step_symbol, step_fresh,
             step_emit, step_seg_mark, step_field_mark};
      if (expected.size() == 0) begin
        fail($sformatf("unexpected step %h", got));
      end else begin
        if (got !== expected[0]) begin
          fail($sformatf("step %0d: {chan, phase, order, crossing, format, symbol, fresh, emit, marks} %h, expected %h",
                         checked, got, expected[0]));
        end
        void'(expected.pop_front());
        checked++;
      end
    end
  end

  // Count the slips that the context reports
  always @(posedge clk) begin
    if (!rst) begin
      for (int c = 0; c < 4; c++) begin
        slip_pulses[c] += int'(status_slip[c]);
      end
    end
  end

  // Run the channels round-robin, one pass every 24 to 27 cycles, changing CTRL.format on the way
  initial begin
    int total;
    int pass_count;
    logic mark;

    for (int c = 0; c < 4; c++) begin
      framed[c] = 0;
      format_in_use[c] = BROADCAST;
      passes[c] = 0;
      emitted[c] = 0;
      crossings[c] = 0;
      bypasses[c] = 0;
      field_marks[c] = 0;
      reframes[c] = 0;
      slip_pulses[c] = 0;
      for (int k = 0; k < 3; k++) begin
        phase_seen[c][k] = 0;
      end
      tx_segment[c] = FIELD_SEGMENTS - 2;
      tx_symbol[c] = 100 + 200 * c;
    end

    // Channel 0 broadcast with a field that restarts mid-segment, 1 reference, 2 broadcast then
    // reference, 3 reference with a format write that is taken back before the next mark
    tx_format = '{BROADCAST, REFERENCE, BROADCAST, REFERENCE};
    tx_next_format = tx_format;
    ctrl[0] = 4'h6;
    ctrl[1] = 4'hE;
    ctrl[2] = 4'h6;
    ctrl[3] = 4'hE;

    pass_count = int'(1.25 * FIELD_SEGMENTS * 836);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    total = 0;
    for (int n = 0; n < pass_count; n++) begin
      // Change the formats part way into the first framed field
      if (n == FIELD_SEGMENTS * 420) begin
        ctrl[2] = 4'hE;
        tx_next_format[2] = REFERENCE;
        ctrl[3] = 4'h6;
        $display("channel_context_tb: pass %0d, CTRL.format of channels 2 and 3 changed", n);
      end
      if (n == FIELD_SEGMENTS * 430) begin
        ctrl[3] = 4'hE;
        $display("channel_context_tb: pass %0d, CTRL.format of channel 3 taken back", n);
      end
      if (n == FIELD_SEGMENTS * 600 + 417) begin
        tx_segment[0] = 0;
        tx_symbol[0] = 0;
        $display("channel_context_tb: pass %0d, channel 0 field restarted mid-segment", n);
      end
      for (int c = 0; c < 4; c++) begin
        if (status_format[c] !== 1'(format_in_use[c]) || status_framed[c] !== framed[c]) begin
          fail($sformatf("channel %0d STATUS format %0d framed %0d, expected %0d %0d", c, status_format[c],
                         status_framed[c], format_in_use[c], framed[c]));
        end
        next_pass(c, mark);
        head_a[c] <= {mark, 1'b0, 10'($urandom)};
        head_b[c] <= {2'b00, 10'($urandom)};
        issue_chan <= 2'(c);
        issue_valid <= 1'b1;
        @(posedge clk);
        issue_valid <= 1'b0;
        head_a[c] <= '0;
        repeat (23 + $urandom_range(3)) @(posedge clk);
        total++;
      end
      if (n % 50000 == 49999) begin
        $display("channel_context_tb: %0d passes a channel, %0d steps checked, %0d errors", n + 1, checked, errors);
      end
    end
    repeat (40) @(posedge clk);

    for (int c = 0; c < 4; c++) begin
      $display("channel_context_tb: channel %0d, %0d outputs, %0d crossing, %0d bypassed, %0d field marks,",
               c, emitted[c], crossings[c], bypasses[c], field_marks[c]);
      $display("channel_context_tb:   %0d slipped, segment orders seen %0d %0d %0d, format %0d",
               reframes[c], phase_seen[c][0], phase_seen[c][1], phase_seen[c][2], format_in_use[c]);
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d steps never requested", expected.size()));
    end
    for (int c = 0; c < 4; c++) begin
      if (slip_pulses[c] != reframes[c]) begin
        fail($sformatf("channel %0d reported %0d slips, expected %0d", c, slip_pulses[c], reframes[c]));
      end
    end
    if (reframes[0] != 1 || reframes[2] != 0 || reframes[3] != 0 || field_marks[0] < 2 || field_marks[1] < 2
        || format_in_use[2] != REFERENCE) begin
      fail("the run missed a slip, a format change or a field sync");
    end
    $display("channel_context_tb: %0d passes, %0d steps checked", total, checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
