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
    localparam integer VALID_WAIT   = 1000;
    localparam integer TAIL_EDGES   = 3;
    localparam integer SWEEP_BEFORE = 3;
    localparam integer SWEEP_PULSE  = 3;
    localparam integer SWEEP_LEAD   = 5;
    localparam integer SWEEP_SETTLE = 400;

    localparam [7:0] CODE_END       = 8'hFF;
    localparam [7:0] CODE_BARRIER   = 8'hFE;
    localparam [7:0] CODE_RESET     = 8'hFD;
    localparam [7:0] CODE_RESET_NOW = 8'hFC;
    localparam [7:0] IDLE_LIMIT     = 8'hFB;

    localparam integer MODE_CHECKED = 0;
    localparam integer MODE_NOW     = 1;
    localparam integer MODE_WINDOW  = 2;
    localparam integer MODE_SWEEP   = 3;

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
    string  case_name;
    string  figure_name;
    real    figure_floor;
    integer seed;
    real    core_period;
    real    egress_phase;
    integer ready_percent;
    integer stall_after;
    integer stall_first;
    integer stall_cycles;
    integer stall_count;
    integer reset_cycles;
    integer hang_cycles;
    integer max_cycles;

    integer window_barrier;
    reg     measure_present;
    reg     figure_present;
    real    window_limit;

    integer point_mode     [0:POINTS-1];
    integer point_mask     [0:POINTS-1];
    integer point_ingress  [0:POINTS-1];
    integer point_egress   [0:POINTS-1];
    integer point_delay    [0:POINTS-1];
    reg     point_given    [0:POINTS-1];
    integer point_override [0:POINTS-1];
    integer point_sweep    [0:POINTS-1];

    // ========================================================================
    // Shared state
    // ========================================================================

    reg [159:0] ingress_words [0:WORDS-1];
    reg [159:0] egress_words  [0:WORDS-1];

    integer ingress_end;
    integer egress_end;
    integer barrier_total;
    integer point_total;
    integer barrier_position [0:BARRIERS-1];
    integer point_position   [0:POINTS-1];
    integer sweep_total;
    integer sweep_burst;

    reg     setup_done = 1'b0;
    reg     checking;
    integer error_count;
    real    core_edge_time;
    real    egress_edge_time;

    integer core_cycle;
    integer ingress_total;
    integer egress_total;
    integer quiet_cycles;
    integer last_ingress_total;
    integer last_egress_total;
    reg     resetting;

    // Reset sequencing, shared by the driver and the reset process
    reg     point_armed;
    integer point_number;
    integer inflight_beats;
    integer egress_base;
    integer points_struck;
    integer points_released;
    reg     power_on_done;
    reg     window_sent;

    // Core reset at egress: the edges up to TAIL_EDGES still transfer, and
    // m_axis_tvalid stays 0 from then until the block's copy releases
    reg     tail_active;
    integer tail_edges;
    integer tail_point;
    integer tail_beats;
    reg     egress_quiet;
    reg     copy_release_known;
    real    copy_release_time;
    integer copy_release_edges;

    // Sweep of core reset points across one egress burst
    reg     sweep_hold;
    integer sweep_edge;
    integer sweep_start;
    integer sweep_struck;
    integer sweep_cut;
    reg     sweep_covered [0:POINTS-1];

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
    integer driver_index;

    // Measured window
    reg     measure_armed;
    reg     measuring;
    real    measure_start;
    real    measure_end;
    integer measure_bytes;
    integer window_waits;
    integer window_gaps;
    integer final_waits;
    integer final_gaps;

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
        real    window;
        real    figure;
        begin
            for (tid = 0; tid < 16 && setup_done; tid = tid + 1)
                if (tid_beats[tid] != 0 || (expected_next[tid] < segment_end))
                    $display("BENCH INFO tid %0d: %0d beats in %0d packets received, next expected word %0d of %0d",
                             tid, tid_beats[tid], tid_packets[tid], expected_next[tid], segment_end);
            $display("BENCH INFO %0d ingress beats, %0d egress beats, %0d aborts, %0d core cycles",
                     ingress_total, egress_total, aborts_seen, core_cycle);
            // Slice bytes per core cycle: the kept bytes of every egress packet
            // on TID 0 to 7 with a VCL NAL unit type (0 to 11) transferred in the
            // window, over the time from the clk_core edge that takes the first
            // ingress beat after the window barrier to the transfer of the last
            // such beat, counted in clk_core periods.
            if (measure_present && measure_end > measure_start) begin
                window = (measure_end - measure_start) / core_period;
                $display("BENCH INFO window of %0.1f core cycles, %0d of them with s_axis_tready low and %0d with s_axis_tvalid low",
                         window, final_waits, final_gaps);
                if (figure_present) begin
                    figure = measure_bytes / window;
                    $display("FIGURE window_start_ns %0.3f", measure_start);
                    $display("FIGURE window_end_ns %0.3f", measure_end);
                    $display("FIGURE %s %0.3f", figure_name, figure);
                    if (figure < figure_floor) begin
                        error_count = error_count + 1;
                        $display("BENCH FAIL %s %0.3f is below +figure_floor=%0.3f", figure_name, figure, figure_floor);
                    end
                end
                if (window_limit > 0.0 && window > window_limit) begin
                    error_count = error_count + 1;
                    $display("BENCH FAIL window of %0.1f core cycles exceeds +window_limit=%0.1f", window, window_limit);
                end
            end
            $display("FIGURE cycles %0d", core_cycle);
            if (error_count == 0) begin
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
        integer count;
        integer point;
        begin
            if (!$value$plusargs("test=%s", test_name))
                test_name = "workload";
            if (!$value$plusargs("case=%s", case_name))
                case_name = test_name;
            if (!$value$plusargs("figure=%s", figure_name))
                figure_name = "payload_bytes_per_cycle";
            if (!$value$plusargs("figure_floor=%f", figure_floor))
                figure_floor = 0.0;
            if (!$value$plusargs("seed=%d", seed))
                seed = 1;
            if (!$value$plusargs("period_ns=%f", core_period))
                core_period = 1.111;
            if (!$value$plusargs("ready_percent=%d", ready_percent))
                ready_percent = 100;
            if (!$value$plusargs("stall_after=%d", stall_after))
                stall_after = 0;
            if (!$value$plusargs("stall_first=%d", stall_first))
                stall_first = stall_after;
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

            if (!$value$plusargs("window_barrier=%d", window_barrier))
                window_barrier = 1;
            if (!$value$plusargs("window_limit=%f", window_limit))
                window_limit = 0.0;
            figure_present  = ($test$plusargs("figure=") || test_name == "workload") ? 1'b1 : 1'b0;
            measure_present = (figure_present || window_limit > 0.0) ? 1'b1 : 1'b0;

            for (point = 0; point < POINTS; point = point + 1) begin
                point_ingress[point] = 0;
                point_egress[point]  = 0;
                point_delay[point]   = 0;
                point_given[point]   = 1'b0;
                point_override[point] = 0;
                point_sweep[point]    = -1;
                name                 = $sformatf("reset%0d=%%s", point);
                if ($value$plusargs(name, text)) begin
                    point_given[point] = 1'b1;
                    // The appended field gives the mask 0 (as in the file) when the
                    // plusarg has three fields, since a short input makes $sscanf
                    // return -1 rather than the count.
                    count = $sscanf({text, ",0"}, "%d,%d,%d,%d", point_ingress[point], point_egress[point],
                                    point_delay[point], point_override[point]);
                    if (count != 4 || point_override[point] < 0 || point_override[point] > 3)
                        report_error($sformatf("+reset%0d=%s is not I,E,D or I,E,D,M with M 1 to 3", point, text));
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
        integer barrier;
        integer burst;
        reg [7:0] code;
        reg [7:0] mask;
        begin
            for (index = 0; index < WORDS; index = index + 1) begin
                ingress_words[index] = END_WORD;
                egress_words[index]  = END_WORD;
            end
            folder = {"tests/cases/", case_name, "/"};
            $readmemh({folder, "ingress.hex"}, ingress_words);
            $readmemh({folder, "egress.hex"}, egress_words);

            // ingress words
            ingress_end   = -1;
            ingress_order = "";
            in_window     = 0;
            points_seen   = 0;
            for (index = 0; index < WORDS && ingress_end < 0; index = index + 1) begin
                code = ingress_words[index][159:152];
                mask = ingress_words[index][7:0];
                if (code == CODE_END) begin
                    ingress_end = index;
                end else if (code == CODE_BARRIER) begin
                    ingress_order = {ingress_order, "B"};
                    in_window     = 0;
                end else if (code == CODE_RESET || code == CODE_RESET_NOW) begin
                    ingress_order = {ingress_order, "R"};
                    if (in_window != 0)
                        report_error($sformatf("ingress word %0d: reset before the barrier that closes a window", index));
                    if (mask[1:0] == 2'b00 || mask[7:4] != 4'd0)
                        report_error($sformatf("ingress word %0d: reset mask %h names no reset", index, mask));
                    if (code == CODE_RESET_NOW && (mask[1:0] != 2'b01 || mask[3:2] != 2'b00))
                        report_error($sformatf("ingress word %0d: a reset inside a packet must be the core reset alone", index));
                    if (mask[3] && !mask[2])
                        report_error($sformatf("ingress word %0d: a sweep point must be a reset window", index));
                    if (points_seen < POINTS) begin
                        point_mask[points_seen] = (point_override[points_seen] != 0) ? point_override[points_seen]
                                                                                     : {30'd0, mask[1:0]};
                        point_mode[points_seen] = (code == CODE_RESET_NOW) ? MODE_NOW
                                                : mask[3] ? MODE_SWEEP
                                                : mask[2] ? MODE_WINDOW : MODE_CHECKED;
                    end
                    in_window   = mask[2];
                    points_seen = points_seen + 1;
                end else if (code > IDLE_LIMIT) begin
                    report_error($sformatf("ingress word %0d: unknown control word %h", index, code));
                end
            end
            if (ingress_end <= 0)
                report_error($sformatf("tests/cases/%s/ingress.hex is missing, empty or has no end word", case_name));
            if (in_window != 0)
                report_error("ingress ends inside a reset window");
            if (points_seen > POINTS)
                report_error($sformatf("more than %0d reset points", POINTS));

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
                report_error($sformatf("tests/cases/%s/egress.hex has no end word", case_name));
            if (ingress_order != egress_order)
                report_error($sformatf("barriers and reset points differ: ingress %s, egress %s",
                                       ingress_order, egress_order));

            if (points_seen != point_total)
                report_error($sformatf("%0d reset words in ingress, %0d reset markers in egress", points_seen, point_total));
            for (index = point_total; index < POINTS; index = index + 1)
                if (point_given[index])
                    report_error($sformatf("+reset%0d given, but the case has %0d reset points", index, point_total));
            if (measure_present && window_barrier > barrier_total)
                report_error($sformatf("+window_barrier=%0d, but the case has %0d barriers", window_barrier, barrier_total));

            // sweep points and their burst, the beats between the barrier
            // that opens each window and its reset marker
            sweep_total = 0;
            sweep_burst = 0;
            for (index = 0; index < point_total && index < POINTS; index = index + 1) begin
                if (point_mode[index] == MODE_SWEEP) begin
                    burst = point_position[index];
                    for (barrier = 0; barrier < barrier_total; barrier = barrier + 1)
                        if (barrier_position[barrier] < point_position[index])
                            burst = point_position[index] - barrier_position[barrier] - 1;
                    if (sweep_total == 0)
                        sweep_burst = burst;
                    else if (burst != sweep_burst)
                        report_error($sformatf("sweep point at reset point %0d has a burst of %0d beats, the first one %0d",
                                               index, burst, sweep_burst));
                    point_sweep[index] = sweep_total;
                    sweep_total        = sweep_total + 1;
                end
            end
            if (sweep_total > 0 && (sweep_burst < 2 || sweep_burst >= POINTS))
                report_error($sformatf("sweep burst of %0d beats", sweep_burst));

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

    function integer segment_received(input integer dummy);
        integer tid;
        begin
            segment_received = abort_pending ? 0 : 1;
            for (tid = 0; tid < 16; tid = tid + 1)
                if (expected_next[tid] < segment_end)
                    segment_received = 0;
        end
    endfunction

    function integer all_received(input integer dummy);
        begin
            all_received = (points_released == point_total) ? segment_received(0) : 0;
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
            egress_edge_time = $realtime;
            clk_egress       = 1'b1;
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
            if (measuring && s_axis_tvalid && !s_axis_tready)
                window_waits = window_waits + 1;
            if (measuring && !s_axis_tvalid)
                window_gaps = window_gaps + 1;
            if (!rst_core_n && s_axis_tready)
                report_error("s_axis_tready is 1 while rst_core_n is asserted");

            if (ingress_total != last_ingress_total || egress_total != last_egress_total)
                quiet_cycles = 0;
            else if (!resetting && stall_left == 0)
                quiet_cycles = quiet_cycles + 1;
            last_ingress_total = ingress_total;
            last_egress_total  = egress_total;

            if (quiet_cycles > hang_cycles) begin
                $display("BENCH INFO driver at ingress word %0d (top byte %h), s_axis_tvalid %b s_axis_tready %b, m_axis_tvalid %b",
                         driver_index, ingress_words[driver_index][159:152], s_axis_tvalid, s_axis_tready, m_axis_tvalid);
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
        reg         expected_abort;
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
                // Outside a core reset, an abort beat ends only a packet whose case expects it
                // (a NAL unit over 65,535 payload bytes, Bilene-BSR Interface, sections 2 and 3)
                expected_abort = (expected_next[tid] < segment_end) && egress_words[expected_next[tid]][149];
                if (m_axis_tuser && !expected_abort)
                    report_error($sformatf("tid %0d: tuser set with no packet cut by a core reset", tid));
                if (!m_axis_tlast && m_axis_tkeep != 16'hFFFF)
                    report_error($sformatf("tid %0d: tkeep %h on a beat that is not the last", tid, m_axis_tkeep));
                if (m_axis_tlast && !(m_axis_tuser && expected_abort)
                        && (m_axis_tkeep == 16'h0000 || ((m_axis_tkeep + 16'h0001) & m_axis_tkeep) != 16'h0000))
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
                    final_waits   = window_waits;
                    final_gaps    = window_gaps;
                end

                tid_beats[tid] = tid_beats[tid] + 1;
                if (m_axis_tlast)
                    tid_packets[tid] = tid_packets[tid] + 1;
                packet_open = !m_axis_tlast;
                open_tid    = tid;
            end
        end
    endtask

    // The packet state when m_axis_tvalid fell decides the abort beat, and
    // beats after it belong to the next segment
    task automatic close_tail;
        begin
            tail_active = 1'b0;
            if (packet_open) begin
                abort_pending = 1'b1;
                abort_tid     = open_tid;
            end
            packet_open  = 1'b0;
            egress_quiet = 1'b1;
            if (tail_point >= 0)
                enter_segment(tail_point + 1);
            if (sweep_edge >= 0)
                sweep_cut = egress_total - egress_base;
        end
    endtask

    always @(posedge clk_egress) begin
        if (checking) begin
            if (!rst_core_n)
                tail_edges = tail_edges + 1;
            if (sweep_edge >= 0)
                sweep_edge = sweep_edge + 1;

            // Beat 0 leaves in a one-cycle pulse of m_axis_tready. While the
            // output stage waits, the FIFO offers the next word in every
            // other cycle only, so beat 1 is taken an odd number of edges
            // after it is loaded, to avoid a gap after it.
            if (sweep_edge == SWEEP_PULSE + 2)
                sweep_start = (m_axis_tvalid ? SWEEP_PULSE + 1 : SWEEP_PULSE + 2) + SWEEP_LEAD;

            // m_axis_tvalid through resets
            if (!rst_egress_n && m_axis_tvalid)
                report_error("m_axis_tvalid is 1 while rst_egress_n is asserted");
            else if (egress_quiet && m_axis_tvalid)
                report_error(!rst_core_n ? $sformatf("m_axis_tvalid is 1 at clk_egress edge %0d after rst_core_n fell", tail_edges)
                                         : "m_axis_tvalid is 1 before the block's copy of the core reset can release");

            if (rst_egress_n && !egress_quiet && (rst_core_n || tail_active)) begin
                if (hold_valid && !m_axis_tvalid) begin
                    if (!tail_active || tail_edges < TAIL_EDGES)
                        report_error("m_axis_tvalid fell before m_axis_tready");
                end else if (hold_valid && hold_word != {m_axis_tuser, m_axis_tlast, m_axis_tid, m_axis_tkeep, m_axis_tdata}) begin
                    report_error("egress beat changed while waiting for m_axis_tready");
                end

                // With the burst waiting in the FIFO, a gap would leave a
                // cycle of the sweep untested.
                if (sweep_start > 0 && sweep_edge >= sweep_start && sweep_edge - sweep_start + 1 < sweep_burst
                        && egress_total - egress_base == sweep_edge - sweep_start + 1
                        && (!tail_active || tail_edges < TAIL_EDGES) && !m_axis_tvalid)
                    report_error($sformatf("sweep point %0d: beat %0d of the burst is not offered at its edge",
                                           point_sweep[point_number], sweep_edge - sweep_start + 1));

                if (m_axis_tvalid && m_axis_tready) begin
                    take_beat();
                    if (tail_active)
                        tail_beats = tail_beats + 1;
                end
                hold_valid <= m_axis_tvalid && !m_axis_tready;
                hold_word  <= {m_axis_tuser, m_axis_tlast, m_axis_tid, m_axis_tkeep, m_axis_tdata};
            end else begin
                hold_valid <= 1'b0;
            end

            if (tail_active && tail_edges == TAIL_EDGES)
                close_tail();

            // The copy releases at the second clk_egress edge after the core
            // side leaves reset, and tvalid can rise one edge later.
            if (egress_quiet && copy_release_known && $realtime > copy_release_time - 0.0005) begin
                copy_release_edges = copy_release_edges + 1;
                if (copy_release_edges == 3) begin
                    egress_quiet       = 1'b0;
                    copy_release_known = 1'b0;
                end
            end
        end

        // back-pressure
        sink_random = next_random(sink_random);
        if (sweep_hold) begin
            m_axis_tready <= sweep_edge == SWEEP_PULSE || (sweep_start > 0 && sweep_edge >= sweep_start - 1);
        end else begin
            if (stall_left == 0 && stall_cycles > 0 && stalls_done < stall_count && egress_total >= next_stall_at) begin
                stall_left    = stall_cycles;
                stalls_done   = stalls_done + 1;
                next_stall_at = next_stall_at + stall_after;
            end
            if (stall_left > 0) begin
                stall_left    = stall_left - 1;
                m_axis_tready <= 1'b0;

                // A source must not wait for tready before it asserts tvalid, and
                // a long stall leaves the egress FIFO with beats to offer.
                if (stall_left == 0 && stall_cycles >= VALID_WAIT && checking && !resetting
                        && !m_axis_tvalid && segment_received(0) == 0)
                    report_error($sformatf("m_axis_tvalid is 0 after %0d cycles of m_axis_tready low with beats still expected",
                                           stall_cycles));
            end else if (ready_force > 0) begin
                ready_force   = ready_force - 1;
                m_axis_tready <= 1'b1;
            end else begin
                m_axis_tready <= (sink_random % 100) < ready_percent;
            end
        end
    end

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic strike_reset(input integer mask, input integer point);
        begin
            resetting = 1'b1;
            if (mask[0])
                rst_core_n = 1'b0;
            if (mask[1])
                rst_egress_n = 1'b0;
            copy_release_known = 1'b0;
            copy_release_edges = 0;
            tail_edges         = 0;

            if (mask == 1) begin
                tail_active = 1'b1;
                tail_point  = point;
                tail_beats  = 0;
            end else begin
                if (point >= 0)
                    enter_segment(point + 1);
                abort_pending = 1'b0;
                packet_open   = 1'b0;
                egress_quiet  = mask[0];
                if (sweep_edge >= 0)
                    sweep_cut = egress_total - egress_base;
            end
            sweep_struck  = egress_total - egress_base;
            points_struck = points_struck + 1;
        end
    endtask

    task automatic release_reset(input real fraction);
        integer cycle;
        begin
            for (cycle = 0; cycle < reset_cycles; cycle = cycle + 1)
                @(posedge clk_core);
            #(clear_offset(fraction));

            // The core side leaves reset at the second clk_core edge after
            // the release at the earliest.
            if (!rst_core_n) begin
                copy_release_time  = core_edge_time + 2.0 * core_period;
                copy_release_known = 1'b1;
            end
            rst_core_n    = 1'b1;
            rst_egress_n  = 1'b1;
            m_axis_tready = 1'b1;
            ready_force   = READY_HOLD;
            sweep_hold    = 1'b0;
            sweep_edge    = -1;
            sweep_start   = 0;
            resetting     = 1'b0;
        end
    endtask

    task automatic apply_reset(input integer mask, input integer point, input real fraction);
        real offset;
        begin
            offset = clear_offset(fraction);
            #(offset);
            strike_reset(mask, point);
            release_reset(offset / core_period);
        end
    endtask

    // Place the reset in the current clk_egress cycle, clear of its edges
    // and at a clk_core phase from which release_reset finds a clear release.
    function real sweep_offset(input integer dummy);
        real    candidate;
        real    phase;
        integer step;
        begin
            sweep_offset = 0.5;
            for (step = 0; step < 70; step = step + 1) begin
                candidate = egress_edge_time + 0.15 + 0.01 * step;
                phase     = candidate - core_edge_time;
                phase     = phase - core_period * $floor(phase / core_period);
                if (candidate > $realtime && phase > 0.06 && phase < 0.75 * core_period) begin
                    sweep_offset = candidate - $realtime;
                    step         = 70;
                end
            end
        end
    endfunction

    // Hold m_axis_tready low until the window's burst waits in the egress
    // FIFO and send its beat 0 alone. Step 0 asserts the reset in the cycle
    // that ends at beat 1's edge, and each step moves it one cycle.
    task automatic sweep_reset(input integer point);
        integer step;
        integer expected;
        begin
            wait (window_sent);
            repeat (SWEEP_SETTLE)
                @(posedge clk_core);
            @(posedge clk_egress);
            #0.05;
            if (!m_axis_tvalid)
                report_error($sformatf("sweep point %0d: no beat offered %0d clk_core cycles after the window's last ingress beat",
                                       point_sweep[point], SWEEP_SETTLE));
            step       = point_sweep[point] - SWEEP_BEFORE;
            sweep_edge = 0;
            while (sweep_start == 0 || sweep_edge < sweep_start + step - 1) begin
                @(posedge clk_egress);
                #0.05;
            end
            #(sweep_offset(0));
            strike_reset(point_mask[point], point);
            release_reset(($realtime - core_edge_time) / core_period);

            expected = (step < 0) ? 1 : (step + 1 < sweep_burst) ? step + 1 : sweep_burst;
            if (sweep_struck != expected)
                report_error($sformatf("sweep point %0d: %0d beats out when the reset was asserted, planned %0d",
                                       point_sweep[point], sweep_struck, expected));
            sweep_covered[sweep_cut] = 1'b1;
            $display("BENCH INFO sweep point %0d of %0d (reset point %0d, mask %0d): step %0d, %0d of %0d beats out, %0d of them after the reset, %s",
                     point_sweep[point], sweep_total, point, point_mask[point], step, sweep_cut, sweep_burst,
                     sweep_cut - sweep_struck,
                     abort_pending ? $sformatf("abort beat of tid %0d expected", abort_tid) : "no abort beat");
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
        checking = 1'b1;
        apply_reset(3, -1, 0.0);
        points_struck = 0;
        power_on_done = 1'b1;

        // reset points
        for (point = 0; point < point_total; point = point + 1) begin
            wait (point_armed && point_number == point);
            if (point_mode[point] == MODE_SWEEP) begin
                sweep_reset(point);
            end else begin
                if (point_mode[point] == MODE_WINDOW)
                    wait (inflight_beats >= point_ingress[point] && egress_total - egress_base >= point_egress[point]);
                if ($realtime != core_edge_time)
                    @(posedge clk_core);
                for (cycle = 0; cycle < point_delay[point]; cycle = cycle + 1)
                    @(posedge clk_core);
                random = next_random(random);
                apply_reset(point_mask[point], point, 0.2 + 0.001 * (random % 450));
            end
            $display("BENCH INFO reset point %0d (mask %0d, %s) released at %0.3f ns, after %0d beats in and %0d out",
                     point, point_mask[point],
                     point_mode[point] == MODE_SWEEP ? "sweep" : point_mode[point] == MODE_WINDOW ? "window"
                         : point_mode[point] == MODE_NOW ? "in a packet" : "checked",
                     $realtime, inflight_beats, egress_total - egress_base);
            point_armed     = 1'b0;
            points_released = points_released + 1;
        end
    end

    task automatic check_sweep;
        integer beat;
        begin
            for (beat = 1; beat <= sweep_burst && sweep_total > 0; beat = beat + 1)
                if (!sweep_covered[beat])
                    report_error($sformatf("no sweep point cut the burst after %0d of its %0d beats", beat, sweep_burst));
        end
    endtask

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

    task automatic send_beat(input [159:0] word);
        integer gap;
        integer taken;
        begin
            taken = 0;
            gap   = {24'd0, word[159:152]};
            if (gap > 0) begin
                drive_idle();
                repeat (gap)
                    @(posedge clk_core);
            end
            drive_word(word, 1'b1);
            while (taken == 0) begin
                @(posedge clk_core);
                if (s_axis_tvalid && s_axis_tready)
                    taken = 1;
            end
            drive_idle();

            ingress_total = ingress_total + 1;
            if (point_armed)
                inflight_beats = inflight_beats + 1;
            if (measure_armed) begin
                measure_armed = 1'b0;
                measuring     = 1'b1;
                measure_start = core_edge_time;
                measure_end   = core_edge_time;
            end
        end
    endtask

    task automatic arm_point(input integer point);
        begin
            inflight_beats = 0;
            egress_base    = egress_total;
            window_sent    = 1'b0;
            sweep_hold     = (point_mode[point] == MODE_SWEEP);
            point_number   = point;
            point_armed    = 1'b1;
        end
    endtask

    initial begin : ingress_driver
        integer   index;
        integer   barrier;
        integer   point;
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
        resetting          = 1'b0;
        point_armed        = 1'b0;
        point_number       = 0;
        inflight_beats     = 0;
        egress_base        = 0;
        points_struck      = 0;
        points_released    = 0;
        power_on_done      = 1'b0;
        window_sent        = 1'b0;
        tail_active        = 1'b0;
        tail_edges         = 0;
        tail_point         = -1;
        tail_beats         = 0;
        egress_quiet       = 1'b0;
        copy_release_known = 1'b0;
        copy_release_time  = 0.0;
        copy_release_edges = 0;
        sweep_hold         = 1'b0;
        sweep_edge         = -1;
        sweep_start        = 0;
        sweep_struck       = 0;
        sweep_cut          = 0;
        sweep_total        = 0;
        sweep_burst        = 0;
        egress_edge_time   = 0.0;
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
        window_waits       = 0;
        window_gaps        = 0;
        final_waits        = 0;
        final_gaps         = 0;
        rst_core_n         = 1'b1;
        rst_egress_n       = 1'b1;
        ingress_beat       = END_WORD;
        ingress_valid      = 1'b0;
        driver_index       = 0;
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
        for (index = 0; index < POINTS; index = index + 1)
            sweep_covered[index] = 1'b0;

        read_options();
        load_case();
        next_stall_at = stall_first;
        enter_segment(0);
        setup_done = 1'b1;

        // first word offered at the power-on release
        wait (power_on_done);

        // replay
        index   = 0;
        barrier = 0;
        point   = 0;
        while (index < ingress_end) begin
            driver_index = index;
            code = ingress_words[index][159:152];
            if (code == CODE_BARRIER) begin
                window_sent = 1'b1;
                while (barrier_clear(barrier) == 0 || point_armed)
                    @(posedge clk_core);
                barrier = barrier + 1;
                if (measure_present && barrier == window_barrier)
                    measure_armed = 1'b1;
            end else if (code == CODE_RESET && (point_mode[point] == MODE_WINDOW || point_mode[point] == MODE_SWEEP)) begin
                arm_point(point);
                point = point + 1;
            end else if (code == CODE_RESET || code == CODE_RESET_NOW) begin
                if (code == CODE_RESET)
                    while (segment_received(0) == 0)
                        @(posedge clk_core);
                arm_point(point);
                point = point + 1;
                wait (points_struck == point);
            end else begin
                send_beat(ingress_words[index]);
            end
            index = index + 1;
        end

        // drain
        driver_index = ingress_end;
        while (all_received(0) == 0)
            @(posedge clk_core);
        repeat (DRAIN_CYCLES)
            @(posedge clk_egress);
        if (measure_present && measure_bytes == 0)
            report_error("measured window holds no slice bytes");
        check_sweep();
        finish_run();
    end

endmodule
