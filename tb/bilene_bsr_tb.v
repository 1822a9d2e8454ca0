// ============================================================================
// bilene_bsr_tb.v
// Self-checking top-level testbench of Bilene-BSR
// ============================================================================

`timescale 1ns/1ps

module bilene_bsr_tb;

    // ========================================================================
    // Case files and control words
    // ========================================================================

    localparam integer WORDS        = 262144;
    localparam integer BARRIERS     = 4096;
    localparam integer POINTS       = 64;
    localparam integer ERROR_LIMIT  = 10;
    localparam integer DRAIN_CYCLES = 256;
    localparam integer READY_HOLD   = 8;

    localparam [7:0] CODE_END       = 8'hFF;
    localparam [7:0] CODE_BARRIER   = 8'hFE;
    localparam [7:0] CODE_RESET     = 8'hFD;
    localparam [7:0] CODE_RESUME    = 8'hFC;
    localparam [7:0] CODE_MEASURE   = 8'hFB;
    localparam [7:0] CODE_PAUSE     = 8'hF0;
    localparam [7:0] IDLE_LIMIT     = 8'hEF;

    localparam [159:0] NOOP_WORD    = {8'h00, 3'b000, 1'b1, 4'hF, 16'hFFFF, 128'd0};
    localparam [159:0] END_WORD     = {8'hFF, 152'd0};

    // ========================================================================
    // Block under test
    // ========================================================================

    reg          clk_core;
    reg          clk_egress;
    reg          rst_core_n;
    reg          rst_egress_n;

    reg  [127:0] s_axis_tdata;
    reg  [15:0]  s_axis_tkeep;
    reg          s_axis_tlast;
    reg  [3:0]   s_axis_tid;
    reg          s_axis_tvalid;
    wire         s_axis_tready;

    wire [127:0] m_axis_tdata;
    wire [15:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire [3:0]   m_axis_tid;
    wire         m_axis_tuser;
    wire         m_axis_tvalid;
    reg          m_axis_tready;

    reg          scan_en;
    reg  [15:0]  scan_in;
    wire [15:0]  scan_out;

    bilene_bsr dut (
        .clk_core      (clk_core),
        .clk_egress    (clk_egress),
        .rst_core_n    (rst_core_n),
        .rst_egress_n  (rst_egress_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tid    (s_axis_tid),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tid    (m_axis_tid),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Run options
    // ========================================================================

    string  test_name;
    string  figure_name;
    integer seed;
    real    core_period;
    real    egress_phase;
    integer ready_percent;
    integer stall_after;
    integer stall_cycles;
    integer stall_count;
    integer reset_cycles;
    integer hang_cycles;
    integer max_cycles;

    integer point_kind     [0:POINTS-1];
    integer point_ingress  [0:POINTS-1];
    integer point_egress   [0:POINTS-1];
    integer point_delay    [0:POINTS-1];

    // ========================================================================
    // Shared state
    // ========================================================================

    reg [159:0] ingress_words [0:WORDS-1];
    reg [159:0] egress_words  [0:WORDS-1];

    integer ingress_end;
    integer egress_end;
    integer barrier_total;
    integer point_total;
    integer measure_present;
    integer barrier_position [0:BARRIERS-1];
    integer point_position   [0:POINTS-1];
    integer resume_index     [0:POINTS-1];

    reg     setup_done;
    reg     checking;
    integer error_count;
    real    core_edge_time;

    integer core_cycle;
    integer ingress_total;
    integer egress_total;
    integer quiet_cycles;
    integer last_ingress_total;
    integer last_egress_total;
    reg     pausing;
    reg     resetting;

    // Reset sequencing, shared by the driver and the reset process
    reg     point_armed;
    integer point_number;
    integer inflight_beats;
    integer egress_base;
    integer core_strikes;
    integer core_releases;
    integer points_released;

    // Scoreboard
    integer segment_begin;
    integer segment_end;
    integer expected_next [0:15];
    integer tid_beats     [0:15];
    integer tid_packets   [0:15];
    reg     packet_open;
    reg     packet_counted;
    reg [3:0] open_tid;
    reg     abort_pending;
    reg [3:0] abort_tid;
    integer aborts_seen;

    // Egress sink
    reg [31:0] sink_random;
    integer stall_left;
    integer stalls_done;
    integer next_stall_at;
    integer ready_force;
    reg     hold_valid;
    reg [149:0] hold_word;

    // Ingress driver
    reg [159:0] ingress_beat;
    reg     ingress_valid;

    // Measured window
    reg     measure_armed;
    reg     measuring;
    real    measure_start;
    real    measure_end;
    integer measure_bytes;

    // ========================================================================
    // Helpers
    // ========================================================================

    function [31:0] next_random(input [31:0] state);
        reg [31:0] value;
        begin
            value       = state;
            value       = value ^ (value << 13);
            value       = value ^ (value >> 17);
            value       = value ^ (value << 5);
            next_random = value;
        end
    endfunction

    function integer count_keep(input [15:0] keep);
        integer lane;
        begin
            count_keep = 0;
            for (lane = 0; lane < 16; lane = lane + 1)
                count_keep = count_keep + keep[lane];
        end
    endfunction

    function integer find_beat(input [3:0] tid, input integer from, input integer limit);
        integer index;
        begin
            find_beat = limit;
            for (index = from; index < limit && find_beat == limit; index = index + 1)
                if (egress_words[index][159:152] == 8'h00 && egress_words[index][147:144] == tid)
                    find_beat = index;
        end
    endfunction

    function [127:0] lane_mask(input [15:0] keep);
        integer lane;
        begin
            for (lane = 0; lane < 16; lane = lane + 1)
                lane_mask[lane*8 +: 8] = {8{keep[lane]}};
        end
    endfunction

    task automatic report_error(input string message);
        begin
            error_count = error_count + 1;
            $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
            if (error_count >= ERROR_LIMIT)
                finish_run();
        end
    endtask

    task automatic finish_run;
        integer tid;
        begin
            for (tid = 0; tid < 16; tid = tid + 1)
                if (tid_beats[tid] != 0 || (expected_next[tid] < segment_end))
                    $display("BENCH INFO tid %0d: %0d beats in %0d packets received, next expected word %0d of %0d",
                             tid, tid_beats[tid], tid_packets[tid], expected_next[tid], segment_end);
            $display("BENCH INFO %0d ingress beats, %0d egress beats, %0d aborts, %0d core cycles",
                     ingress_total, egress_total, aborts_seen, core_cycle);
            if (error_count == 0) begin
                if (measure_present != 0) begin
                    $display("FIGURE window_start_ns %0.3f", measure_start);
                    $display("FIGURE window_end_ns %0.3f", measure_end);
                    $display("FIGURE %s %0.3f", figure_name,
                             measure_bytes / ((measure_end - measure_start) / core_period));
                end
                $display("FIGURE cycles %0d", core_cycle);
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
            end
            $finish;
        end
    endtask

    // Pick a point between clock edges, at least 60 ps from every edge of
    // either clock, so that a reset edge never races a clock edge.
    function real clear_offset(input real fraction);
        real candidate;
        real distance;
        integer step;
        begin
            clear_offset = fraction * core_period;
            for (step = 0; step < 80; step = step + 1) begin
                candidate = (fraction + 0.01 * step) * core_period;
                if (candidate < 0.93 * core_period) begin
                    distance = $realtime + candidate - egress_phase;
                    distance = distance - 0.5 * $floor(distance / 0.5);
                    if (distance > 0.06 && distance < 0.44) begin
                        clear_offset = candidate;
                        step         = 80;
                    end
                end
            end
        end
    endfunction

    // ========================================================================
    // Options and case files
    // ========================================================================

    task automatic read_options;
        string  text;
        string  name;
        reg [7:0] kind;
        integer count;
        integer point;
        begin
            if (!$value$plusargs("test=%s", test_name))
                test_name = "workload";
            if (!$value$plusargs("figure=%s", figure_name))
                figure_name = "payload_bytes_per_cycle";
            if (!$value$plusargs("seed=%d", seed))
                seed = 1;
            if (!$value$plusargs("period_ns=%f", core_period))
                core_period = 1.111;
            if (!$value$plusargs("ready_percent=%d", ready_percent))
                ready_percent = 100;
            if (!$value$plusargs("stall_after=%d", stall_after))
                stall_after = 0;
            if (!$value$plusargs("stall_cycles=%d", stall_cycles))
                stall_cycles = 0;
            if (!$value$plusargs("stall_count=%d", stall_count))
                stall_count = 1;
            if (!$value$plusargs("reset_cycles=%d", reset_cycles))
                reset_cycles = 32;
            if (!$value$plusargs("hang_cycles=%d", hang_cycles))
                hang_cycles = 20000;
            if (!$value$plusargs("max_cycles=%d", max_cycles))
                max_cycles = 2000000;

            sink_random  = 32'h9E3779B9 ^ seed;
            sink_random  = next_random(next_random(sink_random));
            egress_phase = 0.05 + 0.001 * (sink_random % 900);

            for (point = 0; point < POINTS; point = point + 1) begin
                point_kind[point] = 0;
                name              = $sformatf("reset%0d=%%s", point);
                if ($value$plusargs(name, text)) begin
                    count = $sscanf(text, "%c,%d,%d,%d", kind, point_ingress[point],
                                    point_egress[point], point_delay[point]);
                    if (count != 4 || !(kind == "c" || kind == "e" || kind == "b"))
                        report_error($sformatf("+reset%0d=%s is not K,I,E,D with K one of c, e, b", point, text));
                    else
                        point_kind[point] = kind;
                end
            end
        end
    endtask

    task automatic load_case;
        string  folder;
        string  ingress_order;
        string  egress_order;
        integer index;
        integer in_window;
        integer points_seen;
        reg [7:0] code;
        begin
            for (index = 0; index < WORDS; index = index + 1) begin
                ingress_words[index] = END_WORD;
                egress_words[index]  = END_WORD;
            end
            folder = {"tests/cases/", test_name, "/"};
            $readmemh({folder, "ingress.hex"}, ingress_words);
            $readmemh({folder, "egress.hex"}, egress_words);

            // ingress words
            ingress_end     = -1;
            ingress_order   = "";
            in_window       = 0;
            points_seen     = 0;
            measure_present = 0;
            for (index = 0; index < WORDS && ingress_end < 0; index = index + 1) begin
                code = ingress_words[index][159:152];
                if (code == CODE_END) begin
                    ingress_end = index;
                end else if (code == CODE_BARRIER) begin
                    ingress_order = {ingress_order, "B"};
                    if (in_window != 0)
                        report_error($sformatf("ingress word %0d: barrier between a reset and its resume word", index));
                end else if (code == CODE_RESET) begin
                    ingress_order = {ingress_order, "R"};
                    if (in_window != 0)
                        report_error($sformatf("ingress word %0d: reset point before the previous resume word", index));
                    in_window = 1;
                end else if (code == CODE_RESUME) begin
                    if (in_window == 0)
                        report_error($sformatf("ingress word %0d: resume word without a reset point", index));
                    else
                        resume_index[points_seen] = index;
                    points_seen = points_seen + 1;
                    in_window   = 0;
                end else if (code == CODE_MEASURE) begin
                    measure_present = 1;
                    if (in_window != 0)
                        report_error($sformatf("ingress word %0d: measure word inside a reset window", index));
                end else if (code != CODE_PAUSE && code > IDLE_LIMIT) begin
                    report_error($sformatf("ingress word %0d: unknown control word %h", index, code));
                end
            end
            if (ingress_end <= 0)
                report_error($sformatf("tests/cases/%s/ingress.hex is missing, empty or has no end word", test_name));
            if (in_window != 0)
                report_error("ingress ends inside a reset window");

            // expected egress words
            egress_end    = -1;
            egress_order  = "";
            barrier_total = 0;
            point_total   = 0;
            for (index = 0; index < WORDS && egress_end < 0; index = index + 1) begin
                code = egress_words[index][159:152];
                if (code == CODE_END) begin
                    egress_end = index;
                end else if (code == CODE_BARRIER) begin
                    egress_order                    = {egress_order, "B"};
                    barrier_position[barrier_total] = index;
                    barrier_total                   = barrier_total + 1;
                end else if (code == CODE_RESET) begin
                    egress_order                = {egress_order, "R"};
                    point_position[point_total] = index;
                    point_total                 = point_total + 1;
                end else if (code != 8'h00) begin
                    report_error($sformatf("egress word %0d: unknown control word %h", index, code));
                end
            end
            if (egress_end < 0)
                report_error($sformatf("tests/cases/%s/egress.hex has no end word", test_name));
            if (ingress_order != egress_order)
                report_error($sformatf("barriers and reset points differ: ingress %s, egress %s",
                                       ingress_order, egress_order));

            for (index = 0; index < point_total; index = index + 1)
                if (point_kind[index] == 0)
                    report_error($sformatf("reset point %0d has no +reset%0d=K,I,E,D", index, index));
            for (index = point_total; index < POINTS; index = index + 1)
                if (point_kind[index] != 0)
                    report_error($sformatf("+reset%0d given, but the case has %0d reset points", index, point_total));

            if (error_count != 0)
                finish_run();
        end
    endtask

    // ========================================================================
    // Scoreboard segments
    // ========================================================================

    task automatic enter_segment(input integer number);
        integer tid;
        begin
            segment_begin = (number == 0) ? 0 : point_position[number-1] + 1;
            segment_end   = (number < point_total) ? point_position[number] : egress_end;
            for (tid = 0; tid < 16; tid = tid + 1)
                expected_next[tid] = find_beat(tid[3:0], segment_begin, segment_end);
        end
    endtask

    function integer barrier_clear(input integer number);
        integer tid;
        begin
            barrier_clear = 1;
            if (barrier_position[number] >= segment_begin)
                for (tid = 0; tid < 16; tid = tid + 1)
                    if (expected_next[tid] < barrier_position[number])
                        barrier_clear = 0;
        end
    endfunction

    function integer all_received(input integer dummy);
        integer tid;
        begin
            all_received = (points_released == point_total && !abort_pending) ? 1 : 0;
            for (tid = 0; tid < 16; tid = tid + 1)
                if (expected_next[tid] < segment_end)
                    all_received = 0;
        end
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    initial begin : core_clock
        integer low_ps;
        clk_core       = 1'b0;
        core_edge_time = 0.0;
        wait (setup_done);
        low_ps = $rtoi(core_period * 1000.0 + 0.5) / 2;
        forever begin
            #(low_ps * 0.001);
            core_edge_time = $realtime;
            clk_core       = 1'b1;
            #(core_period - low_ps * 0.001);
            clk_core = 1'b0;
        end
    end

    initial begin : egress_clock
        clk_egress = 1'b0;
        wait (setup_done);
        #(egress_phase);
        forever begin
            clk_egress = 1'b1;
            #0.5;
            clk_egress = 1'b0;
            #0.5;
        end
    end

    // ========================================================================
    // Reset checks, cycle count and watchdog
    // ========================================================================

    always @(posedge clk_core) begin
        if (checking) begin
            core_cycle = core_cycle + 1;
            if (!rst_core_n && s_axis_tready)
                report_error("s_axis_tready is 1 while rst_core_n is asserted");

            if (ingress_total != last_ingress_total || egress_total != last_egress_total)
                quiet_cycles = 0;
            else if (!pausing && !resetting && stall_left == 0)
                quiet_cycles = quiet_cycles + 1;
            last_ingress_total = ingress_total;
            last_egress_total  = egress_total;

            if (quiet_cycles > hang_cycles) begin
                if (point_armed)
                    report_error($sformatf("no progress for %0d cycles, reset point %0d still waits for its trigger",
                                           hang_cycles, point_number));
                else
                    report_error($sformatf("no progress for %0d cycles", hang_cycles));
                finish_run();
            end
            if (core_cycle > max_cycles) begin
                report_error($sformatf("run exceeds %0d core cycles", max_cycles));
                finish_run();
            end
        end
    end

    // ========================================================================
    // Egress sink and scoreboard
    // ========================================================================

    task automatic take_beat;
        reg [159:0] expected;
        reg [3:0]   tid;
        integer     index;
        begin
            tid          = m_axis_tid;
            egress_total = egress_total + 1;

            if (tid >= 4'd8 && tid <= 4'd14)
                report_error($sformatf("beat on unused TID %0d", tid));

            if (abort_pending) begin
                abort_pending = 1'b0;
                packet_open   = 1'b0;
                if (m_axis_tuser && m_axis_tlast && m_axis_tkeep == 16'h0000 && tid == abort_tid)
                    aborts_seen = aborts_seen + 1;
                else
                    report_error($sformatf("first beat after a core reset is tid %0d tuser %b tlast %b tkeep %h, expected the abort beat of tid %0d",
                                           tid, m_axis_tuser, m_axis_tlast, m_axis_tkeep, abort_tid));
            end else begin
                if (m_axis_tuser)
                    report_error($sformatf("tid %0d: tuser set with no packet cut by a core reset", tid));
                if (!m_axis_tlast && m_axis_tkeep != 16'hFFFF)
                    report_error($sformatf("tid %0d: tkeep %h on a beat that is not the last", tid, m_axis_tkeep));
                if (m_axis_tlast && (m_axis_tkeep == 16'h0000 || ((m_axis_tkeep + 16'h0001) & m_axis_tkeep) != 16'h0000))
                    report_error($sformatf("tid %0d: tkeep %h on a last beat is not of the form 0..01..1", tid, m_axis_tkeep));
                if (tid == 4'd15 && !m_axis_tlast)
                    report_error("readback packet longer than one beat");
                if (packet_open && tid != open_tid)
                    report_error($sformatf("tid %0d beat inside an open packet of tid %0d", tid, open_tid));

                index = expected_next[tid];
                if (index >= segment_end) begin
                    report_error($sformatf("tid %0d beat %0d (packet %0d): no beat expected, got tlast %b tkeep %h tdata %h",
                                           tid, tid_beats[tid], tid_packets[tid], m_axis_tlast, m_axis_tkeep, m_axis_tdata));
                end else begin
                    expected = egress_words[index];
                    if (expected[149] != m_axis_tuser || expected[148] != m_axis_tlast
                            || expected[143:128] != m_axis_tkeep
                            || ((expected[127:0] ^ m_axis_tdata) & lane_mask(expected[143:128])) != 128'd0)
                        report_error($sformatf("tid %0d beat %0d (packet %0d, case word %0d): expected tlast %b tkeep %h tdata %h, got tlast %b tkeep %h tdata %h",
                                               tid, tid_beats[tid], tid_packets[tid], index,
                                               expected[148], expected[143:128], expected[127:0],
                                               m_axis_tlast, m_axis_tkeep, m_axis_tdata));
                    expected_next[tid] = find_beat(tid, index + 1, segment_end);
                end

                if (!packet_open)
                    packet_counted = measuring && tid < 4'd8 && m_axis_tdata[15:11] <= 5'd11;
                if (packet_counted) begin
                    measure_bytes = measure_bytes + count_keep(m_axis_tkeep);
                    measure_end   = $realtime;
                end

                tid_beats[tid] = tid_beats[tid] + 1;
                if (m_axis_tlast)
                    tid_packets[tid] = tid_packets[tid] + 1;
                packet_open = !m_axis_tlast;
                open_tid    = tid;
            end
        end
    endtask

    always @(posedge clk_egress) begin
        if (checking) begin
            if ((!rst_core_n || !rst_egress_n) && m_axis_tvalid)
                report_error(!rst_egress_n ? "m_axis_tvalid is 1 while rst_egress_n is asserted"
                                           : "m_axis_tvalid is 1 while rst_core_n is asserted");

            if (rst_core_n && rst_egress_n) begin
                if (hold_valid && !m_axis_tvalid)
                    report_error("m_axis_tvalid fell before m_axis_tready");
                else if (hold_valid && hold_word != {m_axis_tuser, m_axis_tlast, m_axis_tid, m_axis_tkeep, m_axis_tdata})
                    report_error("egress beat changed while waiting for m_axis_tready");
                if (m_axis_tvalid && m_axis_tready)
                    take_beat();
                hold_valid <= m_axis_tvalid && !m_axis_tready;
                hold_word  <= {m_axis_tuser, m_axis_tlast, m_axis_tid, m_axis_tkeep, m_axis_tdata};
            end else begin
                hold_valid <= 1'b0;
            end
        end

        // back-pressure
        sink_random = next_random(sink_random);
        if (stall_left == 0 && stall_cycles > 0 && stalls_done < stall_count && egress_total >= next_stall_at) begin
            stall_left    = stall_cycles;
            stalls_done   = stalls_done + 1;
            next_stall_at = next_stall_at + stall_after;
        end
        if (stall_left > 0) begin
            stall_left    = stall_left - 1;
            m_axis_tready <= 1'b0;
        end else if (ready_force > 0) begin
            ready_force   = ready_force - 1;
            m_axis_tready <= 1'b1;
        end else begin
            m_axis_tready <= (sink_random % 100) < ready_percent;
        end
    end

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic apply_reset(input integer kind, input integer point, input real fraction);
        real    offset;
        integer cycle;
        begin
            offset    = clear_offset(fraction);
            #(offset);
            enter_segment(point + 1);
            resetting = 1'b1;
            if (kind != "e")
                rst_core_n = 1'b0;
            if (kind != "c")
                rst_egress_n = 1'b0;

            if (kind == "c") begin
                if (packet_open) begin
                    abort_pending = 1'b1;
                    abort_tid     = open_tid;
                end
            end else begin
                abort_pending = 1'b0;
            end
            packet_open = 1'b0;
            if (kind != "e")
                core_strikes = core_strikes + 1;

            for (cycle = 0; cycle < reset_cycles; cycle = cycle + 1)
                @(posedge clk_core);
            #(clear_offset(offset / core_period));

            rst_core_n    = 1'b1;
            rst_egress_n  = 1'b1;
            m_axis_tready = 1'b1;
            ready_force   = READY_HOLD;
            resetting     = 1'b0;
            if (kind != "e")
                core_releases = core_releases + 1;
        end
    endtask

    initial begin : reset_control
        reg [31:0] random;
        integer    point;
        integer    cycle;
        wait (setup_done);
        random = next_random(32'h51ED270B ^ seed);

        // power-on
        #0.01;
        rst_core_n   = 1'b0;
        rst_egress_n = 1'b0;
        checking     = 1'b1;
        resetting    = 1'b1;
        core_strikes = 1;
        for (cycle = 0; cycle < reset_cycles; cycle = cycle + 1)
            @(posedge clk_core);
        #(clear_offset(0.3));
        rst_core_n    = 1'b1;
        rst_egress_n  = 1'b1;
        m_axis_tready = 1'b1;
        ready_force   = READY_HOLD;
        resetting     = 1'b0;
        core_releases = 1;

        // reset points
        for (point = 0; point < point_total; point = point + 1) begin
            wait (point_armed && point_number == point);
            wait (inflight_beats >= point_ingress[point] && egress_total - egress_base >= point_egress[point]);
            if ($realtime != core_edge_time)
                @(posedge clk_core);
            for (cycle = 0; cycle < point_delay[point]; cycle = cycle + 1)
                @(posedge clk_core);
            random = next_random(random);
            apply_reset(point_kind[point], point, 0.2 + 0.001 * (random % 450));
            $display("BENCH INFO reset point %0d (%c) released at %0.3f ns, after %0d in-flight beats in and %0d out",
                     point, point_kind[point], $realtime, inflight_beats, egress_total - egress_base);
            point_armed     = 1'b0;
            points_released = points_released + 1;
        end
    end

    // ========================================================================
    // Ingress driver
    // ========================================================================

    // The ports follow the driver's registers on the next clk_core edge, after
    // the block has sampled them. Between edges (a reset release) they change at
    // once, so that the beat is offered in the first cycle.
    always @(posedge clk_core) begin
        s_axis_tvalid <= ingress_valid;
        s_axis_tlast  <= ingress_beat[148];
        s_axis_tid    <= ingress_beat[147:144];
        s_axis_tkeep  <= ingress_beat[143:128];
        s_axis_tdata  <= ingress_beat[127:0];
    end

    task automatic drive_word(input [159:0] word, input reg valid);
        begin
            ingress_beat  = word;
            ingress_valid = valid;
            if ($realtime != core_edge_time) begin
                s_axis_tvalid = valid;
                s_axis_tlast  = word[148];
                s_axis_tid    = word[147:144];
                s_axis_tkeep  = word[143:128];
                s_axis_tdata  = word[127:0];
            end
        end
    endtask

    task automatic drive_idle;
        begin
            drive_word(ingress_beat, 1'b0);
        end
    endtask

    // Returns 0 when the beat is taken, 1 when a core reset cut it.
    task automatic send_beat(input [159:0] word, output integer cut);
        integer strikes;
        integer gap;
        integer taken;
        begin
            strikes = core_strikes;
            cut     = 0;
            taken   = 0;
            gap     = {24'd0, word[159:152]};
            if (gap > 0) begin
                drive_idle();
                while (gap > 0 && cut == 0) begin
                    @(posedge clk_core);
                    gap = gap - 1;
                    if (core_strikes != strikes)
                        cut = 1;
                end
            end
            if (cut == 0) begin
                drive_word(word, 1'b1);
                while (taken == 0 && cut == 0) begin
                    @(posedge clk_core);
                    if (core_strikes != strikes)
                        cut = 1;
                    else if (s_axis_tvalid && s_axis_tready)
                        taken = 1;
                end
            end
            if (taken != 0) begin
                ingress_total = ingress_total + 1;
                if (point_armed)
                    inflight_beats = inflight_beats + 1;
                if (measure_armed) begin
                    measure_armed = 1'b0;
                    measuring     = 1'b1;
                    measure_start = core_edge_time;
                    measure_end   = core_edge_time;
                end
                drive_idle();
            end
        end
    endtask

    // After a core reset the no-op is offered from the instant of release,
    // so that the block sees an access in its first cycle out of reset.
    task automatic recover_core;
        integer cut;
        begin
            wait (core_releases == core_strikes);
            send_beat(NOOP_WORD, cut);
            if (cut != 0)
                report_error("core reset while the no-op was offered");
        end
    endtask

    task automatic pause_cycles(input integer cycles);
        integer strikes;
        integer count;
        begin
            strikes       = core_strikes;
            pausing       = 1'b1;
            drive_idle();
            for (count = 0; count < cycles && core_strikes == strikes; count = count + 1)
                @(posedge clk_core);
            pausing = 1'b0;
        end
    endtask

    initial begin : ingress_driver
        integer   index;
        integer   barrier;
        integer   point;
        integer   cut;
        integer   strikes;
        reg [7:0] code;

        // setup
        setup_done         = 1'b0;
        checking           = 1'b0;
        error_count        = 0;
        core_cycle         = 0;
        ingress_total      = 0;
        egress_total       = 0;
        quiet_cycles       = 0;
        last_ingress_total = 0;
        last_egress_total  = 0;
        pausing            = 1'b0;
        resetting          = 1'b0;
        point_armed        = 1'b0;
        point_number       = 0;
        inflight_beats     = 0;
        egress_base        = 0;
        core_strikes       = 0;
        core_releases      = 0;
        points_released    = 0;
        packet_open        = 1'b0;
        packet_counted     = 1'b0;
        open_tid           = 4'd0;
        abort_pending      = 1'b0;
        abort_tid          = 4'd0;
        aborts_seen        = 0;
        stall_left         = 0;
        stalls_done        = 0;
        ready_force        = 0;
        hold_valid         = 1'b0;
        hold_word          = 150'd0;
        measure_armed      = 1'b0;
        measuring          = 1'b0;
        measure_start      = 0.0;
        measure_end        = 0.0;
        measure_bytes      = 0;
        rst_core_n         = 1'b1;
        rst_egress_n       = 1'b1;
        ingress_beat       = NOOP_WORD;
        ingress_valid      = 1'b0;
        s_axis_tvalid      = 1'b0;
        s_axis_tdata       = 128'd0;
        s_axis_tkeep       = 16'd0;
        s_axis_tlast       = 1'b0;
        s_axis_tid         = 4'd0;
        m_axis_tready      = 1'b0;
        scan_en            = 1'b0;
        scan_in            = 16'd0;
        for (index = 0; index < 16; index = index + 1) begin
            tid_beats[index]   = 0;
            tid_packets[index] = 0;
        end

        read_options();
        load_case();
        next_stall_at = stall_after;
        enter_segment(0);
        setup_done = 1'b1;

        // power-on reset, then the no-op
        #0.005;
        wait (checking);
        recover_core();

        // replay
        index   = 0;
        barrier = 0;
        point   = 0;
        while (index < ingress_end) begin
            code = ingress_words[index][159:152];
            if (code == CODE_BARRIER) begin
                while (barrier_clear(barrier) == 0)
                    @(posedge clk_core);
                barrier = barrier + 1;
                index   = index + 1;
            end else if (code == CODE_MEASURE) begin
                measure_armed = 1'b1;
                index         = index + 1;
            end else if (code == CODE_PAUSE) begin
                strikes = core_strikes;
                pause_cycles(ingress_words[index][31:0]);
                index = index + 1;
                if (core_strikes != strikes) begin
                    recover_core();
                    index = resume_index[point - 1] + 1;
                end
            end else if (code == CODE_RESET) begin
                inflight_beats = 0;
                egress_base    = egress_total;
                point_number   = point;
                point_armed    = 1'b1;
                point          = point + 1;
                index          = index + 1;
            end else if (code == CODE_RESUME) begin
                drive_idle();
                wait (points_released == point);
                if (point_kind[point - 1] != "e")
                    recover_core();
                index = index + 1;
            end else begin
                send_beat(ingress_words[index], cut);
                if (cut != 0) begin
                    recover_core();
                    index = resume_index[point - 1] + 1;
                end else begin
                    index = index + 1;
                end
            end
        end

        // drain
        drive_idle();
        while (all_received(0) == 0)
            @(posedge clk_core);
        repeat (DRAIN_CYCLES)
            @(posedge clk_egress);
        if (measure_present != 0 && measure_bytes == 0)
            report_error("measured window holds no slice bytes");
        finish_run();
    end

endmodule
