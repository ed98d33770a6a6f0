// Equalizer core unit testbench

module equalizer_tb #(
    parameter int FB_LANES = 16
);

    localparam int MAX_PAIRS = 16384;
    localparam int MAX_OUTPUTS = 8192;
    localparam int MAX_EVENTS = 64;
    localparam int FF_TAPS = 96;
    localparam int FB_TAPS = 24 * FB_LANES;
    localparam int TAPS = FF_TAPS + FB_TAPS;

    localparam logic [3:0] EVENT_CTRL = 4'd1;
    localparam logic [3:0] EVENT_STEP = 4'd2;
    localparam logic [3:0] EVENT_LOCK = 4'd3;
    localparam logic [3:0] EVENT_WRITE = 4'd4;
    localparam logic [3:0] EVENT_REJECTED = 4'd5;
    localparam logic [3:0] EVENT_WAIT_FROZEN = 4'd6;
    localparam logic [3:0] EVENT_FLUSH_POINT = 4'd7;
    localparam logic [3:0] EVENT_FLUSH = 4'd8;
    localparam logic [3:0] EVENT_RESET_POINT = 4'd9;
    localparam logic [3:0] EVENT_CORE_RESET = 4'd10;

    // Cycles for every pass in flight and its final decision to finish
    localparam int DRAIN_CYCLES = 80;

    logic clk = 1'b0;
    logic rst = 1'b1;
    real  period_ns = 0.8888;
    string case_dir = "build/unit_equalizer/cases/single";
    int   throttle = 0;
    int   out_stall = 0;
    int   read_rate = 0;
    longint cycle = 0;
    longint max_cycles = 2000000;

    // Vectors
    logic [21:0] pairs [4 * MAX_PAIRS];
    logic [15:0] passes [4 * MAX_PAIRS];
    logic [3:0]  outputs [4 * MAX_OUTPUTS];
    logic [15:0] coefficients [4 * TAPS];
    logic [31:0] counts [9];
    logic [19:0] status [4];
    logic [55:0] events [MAX_EVENTS];

    // Equalizer ports
    logic [3:0]       pair_valid;
    logic [3:0][11:0] head_a;
    logic [3:0][11:0] head_b;
    logic             pair_pop;
    logic [1:0]       pair_pop_chan;
    logic             flush = 1'b0;
    logic [3:0][3:0]  ctrl;
    logic [3:0][15:0] step;
    logic [3:0][31:0] lock_thresholds;
    logic [3:0]       status_framed;
    logic [3:0]       status_locked;
    logic [3:0]       status_adapting;
    logic [3:0][15:0] status_metric;
    logic [3:0]       status_format;
    logic             mem_req = 1'b0;
    logic             mem_write = 1'b0;
    logic [15:0]      mem_addr = '0;
    logic [15:0]      mem_wdata = '0;
    logic             mem_done;
    logic [15:0]      mem_rdata;
    logic             mem_rejected;
    logic [4:0]       out_space;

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

    logic [8:0]       ren;
    logic [8:0][6:0]  raddr;
    logic [8:0][63:0] rdata;
    logic [8:0]       wen;
    logic [8:0][6:0]  waddr;
    logic [8:0][63:0] wdata;
    logic [8:0][63:0] wmask;

    // Bench state
    int   pair_count [4];
    int   output_count [4];
    int   issued [4] = '{default: 0};
    int   limit [4];
    int   checked [4] = '{default: 0};
    int   emitted [4] = '{default: 0};
    int   fifo_fill = 0;
    int   errors = 0;
    int   event_count;
    int   reads_done = 0;
    logic traffic = 1'b0;
    logic [3:0] available;

    // Clock
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = !clk;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > max_cycles) begin
            $display("BENCH FAIL watchdog at cycle %0d", cycle);
            $finish;
        end
    end

    // Core and memories
    equalizer #(
        .FB_LANES(FB_LANES)
    ) u_equalizer (
        .clk(clk),
        .rst(rst),
        .test_mode(1'b0),
        .pair_valid(pair_valid),
        .head_a(head_a),
        .head_b(head_b),
        .pair_pop(pair_pop),
        .pair_pop_chan(pair_pop_chan),
        .flush(flush),
        .ctrl(ctrl),
        .step(step),
        .lock_thresholds(lock_thresholds),
        .status_framed(status_framed),
        .status_locked(status_locked),
        .status_adapting(status_adapting),
        .status_metric(status_metric),
        .status_format(status_format),
        .mem_req(mem_req),
        .mem_write(mem_write),
        .mem_addr(mem_addr),
        .mem_wdata(mem_wdata),
        .mem_done(mem_done),
        .mem_rdata(mem_rdata),
        .mem_rejected(mem_rejected),
        .out_space(out_space),
        .step_valid(step_valid),
        .step_chan(step_chan),
        .step_phase(step_phase),
        .step_order(step_order),
        .step_crossing(step_crossing),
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
        .ff_coef_ren(ren[0]),
        .ff_coef_raddr(raddr[0]),
        .ff_coef_rdata(rdata[0]),
        .ff_coef_wen(wen[0]),
        .ff_coef_waddr(waddr[0]),
        .ff_coef_wdata(wdata[0]),
        .ff_coef_wmask(wmask[0]),
        .fb_coef0_ren(ren[1]),
        .fb_coef0_raddr(raddr[1]),
        .fb_coef0_rdata(rdata[1]),
        .fb_coef0_wen(wen[1]),
        .fb_coef0_waddr(waddr[1]),
        .fb_coef0_wdata(wdata[1]),
        .fb_coef0_wmask(wmask[1]),
        .fb_coef1_ren(ren[2]),
        .fb_coef1_raddr(raddr[2]),
        .fb_coef1_rdata(rdata[2]),
        .fb_coef1_wen(wen[2]),
        .fb_coef1_waddr(waddr[2]),
        .fb_coef1_wdata(wdata[2]),
        .fb_coef1_wmask(wmask[2]),
        .fb_coef2_ren(ren[3]),
        .fb_coef2_raddr(raddr[3]),
        .fb_coef2_rdata(rdata[3]),
        .fb_coef2_wen(wen[3]),
        .fb_coef2_waddr(waddr[3]),
        .fb_coef2_wdata(wdata[3]),
        .fb_coef2_wmask(wmask[3]),
        .fb_coef3_ren(ren[4]),
        .fb_coef3_raddr(raddr[4]),
        .fb_coef3_rdata(rdata[4]),
        .fb_coef3_wen(wen[4]),
        .fb_coef3_waddr(waddr[4]),
        .fb_coef3_wdata(wdata[4]),
        .fb_coef3_wmask(wmask[4]),
        .sample_hist_ren(ren[5]),
        .sample_hist_raddr(raddr[5]),
        .sample_hist_rdata(rdata[5]),
        .sample_hist_wen(wen[5]),
        .sample_hist_waddr(waddr[5]),
        .sample_hist_wdata(wdata[5]),
        .sample_hist_wmask(wmask[5]),
        .decision_hist_ren(ren[6]),
        .decision_hist_raddr(raddr[6]),
        .decision_hist_rdata(rdata[6]),
        .decision_hist_wen(wen[6]),
        .decision_hist_waddr(waddr[6]),
        .decision_hist_wdata(wdata[6]),
        .decision_hist_wmask(wmask[6])
    );

    for (genvar m = 0; m < 7; m++) begin : g_bank
        sram_128x64 u_bank (
            .clk(clk),
            .test_mode(1'b0),
            .ren(ren[m]),
            .raddr(raddr[m]),
            .rdata(rdata[m]),
            .wen(wen[m]),
            .waddr(waddr[m]),
            .wdata(wdata[m]),
            .wmask(wmask[m])
        );
    end

    trellis_decoder u_trellis (
        .clk(clk),
        .rst(rst),
        .step_valid(step_valid),
        .step_chan(step_chan),
        .step_phase(step_phase),
        .step_order(step_order),
        .step_crossing(step_crossing),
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
        .path_metric_ren(ren[7]),
        .path_metric_raddr(raddr[7][5:0]),
        .path_metric_rdata(rdata[7]),
        .path_metric_wen(wen[7]),
        .path_metric_waddr(waddr[7][5:0]),
        .path_metric_wdata(wdata[7]),
        .path_metric_wmask(wmask[7]),
        .trellis_surv_ren(ren[8]),
        .trellis_surv_raddr(raddr[8]),
        .trellis_surv_rdata(rdata[8]),
        .trellis_surv_wen(wen[8]),
        .trellis_surv_waddr(waddr[8]),
        .trellis_surv_wdata(wdata[8]),
        .trellis_surv_wmask(wmask[8])
    );

    assign raddr[7][6] = 1'b0;
    assign waddr[7][6] = 1'b0;

    sram_64x64 u_path_metric (
        .clk(clk),
        .test_mode(1'b0),
        .ren(ren[7]),
        .raddr(raddr[7][5:0]),
        .rdata(rdata[7]),
        .wen(wen[7]),
        .waddr(waddr[7][5:0]),
        .wdata(wdata[7]),
        .wmask(wmask[7])
    );

    sram_128x64 u_trellis_surv (
        .clk(clk),
        .test_mode(1'b0),
        .ren(ren[8]),
        .raddr(raddr[8]),
        .rdata(rdata[8]),
        .wen(wen[8]),
        .waddr(waddr[8]),
        .wdata(wdata[8]),
        .wmask(wmask[8])
    );

    // Input stage: each channel's pairs in order, held at the next register event
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            pair_valid[c] = traffic && available[c] && (issued[c] < pair_count[c]) && (issued[c] < limit[c]);
            head_a[c] = {pairs[c * MAX_PAIRS + issued[c]][21:20], pairs[c * MAX_PAIRS + issued[c]][19:10]};
            head_b[c] = {2'b00, pairs[c * MAX_PAIRS + issued[c]][9:0]};
        end
    end

    always @(posedge clk) begin
        // A pair stays offered until it is taken
        for (int c = 0; c < 4; c++) begin
            if (pair_pop && (pair_pop_chan == 2'(c))) begin
                available[c] <= (throttle == 0);
            end
            else if (!available[c]) begin
                available[c] <= ($urandom % 100) >= throttle;
            end
        end
        if (pair_pop) begin
            issued[pair_pop_chan] <= issued[pair_pop_chan] + 1;
        end
    end

    // Output stage: a FIFO of 16 that drains at random
    assign out_space = 5'(16 - fifo_fill);

    always @(posedge clk) begin
        if (rst) begin
            fifo_fill <= 0;
        end
        else begin
            fifo_fill <= fifo_fill + (final_valid ? 1 : 0) - (((fifo_fill > 0) && (($urandom % 100) >= out_stall)) ? 1 : 0);
            if (final_valid && (fifo_fill == 16)) begin
                $display("BENCH FAIL output FIFO overflow at cycle %0d", cycle);
                errors++;
            end
        end
    end

    // Compare every pass with the model
    always @(posedge clk) begin
        if (!rst && u_equalizer.finish) begin
            int c;
            logic [15:0] expected;
            c = int'(u_equalizer.tail_chan);
            expected = passes[c * MAX_PAIRS + checked[c]];
            if ({u_equalizer.y, u_equalizer.decision} !== expected) begin
                if (errors < 20) begin
                    $display("BENCH FAIL channel %0d pass %0d: y %0d decision %0d, model y %0d decision %0d",
                             c, checked[c], $signed(u_equalizer.y), $signed(u_equalizer.decision),
                             $signed(expected[15:4]), $signed(expected[3:0]));
                end
                errors++;
            end
            checked[c] <= checked[c] + 1;
        end
    end

    // Compare every final decision with the model
    always @(posedge clk) begin
        if (!rst && final_valid) begin
            int c;
            logic [3:0] expected;
            c = int'(final_chan);
            expected = outputs[c * MAX_OUTPUTS + emitted[c]];
            if ((emitted[c] >= output_count[c]) || ({final_field_sync, final_seg_sync, final_symbol} !== expected)) begin
                if (errors < 20) begin
                    $display("BENCH FAIL channel %0d output %0d: %h, model %h", c, emitted[c],
                             {final_field_sync, final_seg_sync, final_symbol}, expected);
                end
                errors++;
            end
            emitted[c] <= emitted[c] + 1;
        end
    end

    // Register port side
    task automatic mem_access(input logic write, input logic [15:0] index, input logic [15:0] data,
                              output logic [15:0] read_data, output logic rejected);
        @(posedge clk);
        mem_req <= 1'b1;
        mem_write <= write;
        mem_addr <= index;
        mem_wdata <= data;
        do begin
            @(posedge clk);
        end while (!mem_done);
        read_data = mem_rdata;
        rejected = mem_rejected;
        mem_req <= 1'b0;
        @(posedge clk);
    endtask

    function automatic logic [15:0] coefficient_index(input int c, input int tap);
        if (tap < FF_TAPS) begin
            return 16'(16'h1000 + 128 * c + tap);
        end
        return 16'(16'h2000 + 512 * c + tap - FF_TAPS);
    endfunction

    // Wait for a condition, reading coefficients at random meanwhile
    task automatic random_read();
        logic [15:0] data;
        logic        rejected;
        int          c;
        int          tap;
        c = int'($urandom % 4);
        tap = int'($urandom % TAPS);
        mem_access(1'b0, coefficient_index(c, tap), 16'h0000, data, rejected);
        reads_done++;
    endtask

    // A channel runs up to its next event, and stops where it is at a flush or reset
    function automatic int next_limit(input int c, input int from);
        for (int e = from; e < event_count; e++) begin
            if ((events[e][55:52] == EVENT_FLUSH) || (events[e][55:52] == EVENT_CORE_RESET)) begin
                return issued[c];
            end
            if (int'(events[e][51:48]) == c) begin
                return int'(events[e][47:32]);
            end
        end
        return MAX_PAIRS;
    endfunction

    initial begin
        logic [15:0] data;
        logic        rejected;
        int          c;
        int          at;
        int          tap;
        logic [3:0]  kind;
        logic [31:0] value;

        void'($value$plusargs("case=%s", case_dir));
        void'($value$plusargs("throttle=%d", throttle));
        void'($value$plusargs("out_stall=%d", out_stall));
        void'($value$plusargs("read_rate=%d", read_rate));
        $readmemh({case_dir, "/counts.mem"}, counts);
        if (int'(counts[0]) != FB_LANES) begin
            $display("BENCH FAIL case has %0d lanes, bench %0d", counts[0], FB_LANES);
            $finish;
        end
        for (int k = 0; k < 4; k++) begin
            pair_count[k] = int'(counts[1 + k]);
            output_count[k] = int'(counts[5 + k]);
            if (pair_count[k] > 0) begin
                $readmemh({case_dir, $sformatf("/pairs_c%0d.mem", k)}, pairs, k * MAX_PAIRS, k * MAX_PAIRS + pair_count[k] - 1);
                $readmemh({case_dir, $sformatf("/passes_c%0d.mem", k)}, passes, k * MAX_PAIRS, k * MAX_PAIRS + pair_count[k] - 1);
            end
            if (output_count[k] > 0) begin
                $readmemh({case_dir, $sformatf("/outputs_c%0d.mem", k)}, outputs, k * MAX_OUTPUTS, k * MAX_OUTPUTS + output_count[k] - 1);
            end
            $readmemh({case_dir, $sformatf("/coef_c%0d.mem", k)}, coefficients, k * TAPS, k * TAPS + TAPS - 1);
        end
        $readmemh({case_dir, "/status.mem"}, status);
        $readmemh({case_dir, "/events.mem"}, events);
        event_count = 0;
        while (events[event_count][55:52] != 4'd0) begin
            event_count++;
        end
        for (int k = 0; k < 4; k++) begin
            limit[k] = next_limit(k, 0);
            ctrl[k] = 4'h6;
            step[k] = 16'h1010;
            lock_thresholds[k] = 32'h0600_0400;
        end
        $display("equalizer_tb: case %s, %0d lanes, pairs %0d %0d %0d %0d, %0d register events",
                 case_dir, FB_LANES, pair_count[0], pair_count[1], pair_count[2], pair_count[3], event_count);

        // Reset and sweep
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        wait (u_equalizer.sweep_done);
        traffic <= 1'b1;

        // Register events, each when its channel has made the passes before it
        for (int e = 0; e < event_count; e++) begin
            kind = events[e][55:52];
            c = int'(events[e][51:48]);
            at = int'(events[e][47:32]);
            value = events[e][31:0];
            while (issued[c] < at) begin
                if ((read_rate > 0) && (($urandom % 1000) < read_rate)) begin
                    random_read();
                end
                else begin
                    @(posedge clk);
                end
            end
            case (kind)
                EVENT_CTRL: ctrl[c] = value[3:0];
                EVENT_STEP: step[c] = value[15:0];
                EVENT_LOCK: lock_thresholds[c] = value;
                EVENT_WAIT_FROZEN: begin
                    while (status_adapting[c]) begin
                        @(posedge clk);
                    end
                end
                EVENT_FLUSH_POINT, EVENT_RESET_POINT: begin
                end
                EVENT_FLUSH: begin
                    repeat (DRAIN_CYCLES) @(posedge clk);
                    flush <= 1'b1;
                    repeat (16) @(posedge clk);
                    flush <= 1'b0;
                end
                EVENT_CORE_RESET: begin
                    repeat (DRAIN_CYCLES) @(posedge clk);
                    rst <= 1'b1;
                    repeat (8) @(posedge clk);
                    for (int k = 0; k < 4; k++) begin
                        ctrl[k] = 4'h6;
                        step[k] = 16'h1010;
                        lock_thresholds[k] = 32'h0600_0400;
                    end
                    rst <= 1'b0;
                    repeat (2) @(posedge clk);
                    wait (u_equalizer.sweep_done);
                end
                EVENT_WRITE, EVENT_REJECTED: begin
                    tap = int'(value[31:16]);
                    mem_access(1'b1, coefficient_index(c, tap), value[15:0], data, rejected);
                    if (rejected != (kind == EVENT_REJECTED)) begin
                        $display("BENCH FAIL channel %0d write of tap %0d rejected %0d", c, tap, rejected);
                        errors++;
                    end
                    if (!rejected) begin
                        mem_access(1'b0, coefficient_index(c, tap), 16'h0000, data, rejected);
                        if (data !== value[15:0]) begin
                            $display("BENCH FAIL channel %0d tap %0d reads %h after writing %h", c, tap, data, value[15:0]);
                            errors++;
                        end
                    end
                end
                default: begin
                    $display("BENCH FAIL unknown event %h", events[e]);
                    errors++;
                end
            endcase
            $display("equalizer_tb: cycle %0d channel %0d pass %0d event %0d value %h", cycle, c, at, kind, value);
            for (int k = 0; k < 4; k++) begin
                limit[k] = next_limit(k, e + 1);
            end
        end

        // Run the traffic out
        while ((checked[0] < pair_count[0]) || (checked[1] < pair_count[1]) ||
               (checked[2] < pair_count[2]) || (checked[3] < pair_count[3])) begin
            if ((read_rate > 0) && (($urandom % 1000) < read_rate)) begin
                random_read();
            end
            else begin
                @(posedge clk);
            end
        end
        repeat (100) @(posedge clk);
        $display("equalizer_tb: cycle %0d, passes checked %0d %0d %0d %0d, outputs %0d %0d %0d %0d, random reads %0d",
                 cycle, checked[0], checked[1], checked[2], checked[3],
                 emitted[0], emitted[1], emitted[2], emitted[3], reads_done);
        for (int k = 0; k < 4; k++) begin
            if (emitted[k] != output_count[k]) begin
                $display("BENCH FAIL channel %0d gave %0d outputs, model %0d", k, emitted[k], output_count[k]);
                errors++;
            end
        end

        // Read back every coefficient
        for (int k = 0; k < 4; k++) begin
            int mismatches;
            mismatches = 0;
            for (int t = 0; t < TAPS; t++) begin
                mem_access(1'b0, coefficient_index(k, t), 16'h0000, data, rejected);
                if (data !== coefficients[k * TAPS + t]) begin
                    if (mismatches < 8) begin
                        $display("BENCH FAIL channel %0d tap %0d: %0d, model %0d", k, t,
                                 $signed(data), $signed(coefficients[k * TAPS + t]));
                    end
                    mismatches++;
                end
            end
            errors += mismatches;
            $display("equalizer_tb: channel %0d, %0d coefficients read, %0d differ", k, TAPS, mismatches);
            if ({status_metric[k], status_locked[k], status_framed[k]} !== status[k][17:0]) begin
                $display("BENCH FAIL channel %0d status metric %0d locked %0d framed %0d, model %h", k,
                         status_metric[k], status_locked[k], status_framed[k], status[k]);
                errors++;
            end
            if (status_framed[k] && !status_format[k]) begin
                $display("BENCH FAIL channel %0d framed in the broadcast format, the links send the reference one", k);
                errors++;
            end
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
