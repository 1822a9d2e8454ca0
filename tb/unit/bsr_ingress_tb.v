// ============================================================================
// bsr_ingress_tb.v
// Unit testbench of the ingress stage
// ============================================================================

`timescale 1ns/1ps

module bsr_ingress_tb;

    // ========================================================================
    // Sizes and settings
    // ========================================================================

    localparam integer PACKETS      = 500;
    localparam integer MAX_BEATS    = 60000;
    localparam integer MAX_NALS     = 2048;
    localparam integer MAX_BYTES    = 1200000;
    localparam integer SOURCE_LINES = 16384;
    localparam integer MAX_COMMANDS = 1024;
    localparam integer JUNK_BEATS   = 3;
    localparam integer OVERSIZE     = 66000;
    localparam integer LARGEST      = 65537;
    localparam integer STREAM_BYTES = 32000;
    localparam integer ERROR_LIMIT  = 10;

    integer seed;

    // ========================================================================
    // Block under test
    // ========================================================================

    reg          clk;
    reg          rst;

    reg  [127:0] s_axis_tdata;
    reg  [15:0]  s_axis_tkeep;
    reg          s_axis_tlast;
    reg  [3:0]   s_axis_tid;
    reg          s_axis_tvalid;
    wire         s_axis_tready;

    wire         cfg_cmd_valid;
    wire [127:0] cfg_cmd_data;
    wire         cfg_cmd_malformed;
    reg          cfg_cmd_ready;
    reg          hold;

    wire [23:0]  src_session;
    wire [23:0]  src_slot;
    wire [7:0]   src_active;
    wire [31:0]  src_picture;

    wire         wr_req;
    wire [2:0]   wr_source;
    wire [7:0]   wr_line;
    wire [127:0] wr_data;
    wire         wr_grant;
    wire [71:0]  wr_pointer;
    reg  [71:0]  free_pointer;

    wire [7:0]   nal_open;
    wire [15:0]  nal_open_entry;
    wire         queue_wr_req;
    wire [4:0]   queue_wr_addr;
    wire [45:0]  queue_wr_data;
    wire         queue_wr_grant;
    wire [23:0]  queue_tail;
    reg  [23:0]  queue_retire;
    wire [15:0]  nal_accepted;

    wire         event_tid_drop;
    wire         event_reset_discard;
    wire         event_length_error;

    bsr_ingress u_ingress (
        .clk                 (clk),
        .rst                 (rst),
        .s_axis_tdata        (s_axis_tdata),
        .s_axis_tkeep        (s_axis_tkeep),
        .s_axis_tlast        (s_axis_tlast),
        .s_axis_tid          (s_axis_tid),
        .s_axis_tvalid       (s_axis_tvalid),
        .s_axis_tready       (s_axis_tready),
        .cfg_cmd_valid       (cfg_cmd_valid),
        .cfg_cmd_data        (cfg_cmd_data),
        .cfg_cmd_malformed   (cfg_cmd_malformed),
        .cfg_cmd_ready       (cfg_cmd_ready),
        .hold                (hold),
        .src_session         (src_session),
        .src_slot            (src_slot),
        .src_active          (src_active),
        .src_picture         (src_picture),
        .wr_req              (wr_req),
        .wr_source           (wr_source),
        .wr_line             (wr_line),
        .wr_data             (wr_data),
        .wr_grant            (wr_grant),
        .wr_pointer          (wr_pointer),
        .free_pointer        (free_pointer),
        .nal_open            (nal_open),
        .nal_open_entry      (nal_open_entry),
        .queue_wr_req        (queue_wr_req),
        .queue_wr_addr       (queue_wr_addr),
        .queue_wr_data       (queue_wr_data),
        .queue_wr_grant      (queue_wr_grant),
        .queue_tail          (queue_tail),
        .queue_retire        (queue_retire),
        .nal_accepted        (nal_accepted),
        .event_tid_drop      (event_tid_drop),
        .event_reset_discard (event_reset_discard),
        .event_length_error  (event_length_error)
    );

    initial clk = 1'b0;
    always #0.5 clk = ~clk;

    // Sources 0 to 3 form session 0 and 4 to 7 session 1, slot = index in
    // the session. Source 7 has no slot.
    assign src_session = {3'd1, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0};
    assign src_slot    = {3'd3, 3'd2, 3'd1, 3'd0, 3'd3, 3'd2, 3'd1, 3'd0};
    assign src_active  = 8'h7F;

    // ========================================================================
    // Stimulus and expected results
    // ========================================================================

    reg  [127:0] beat_data [0:MAX_BEATS-1];
    reg  [15:0]  beat_keep [0:MAX_BEATS-1];
    reg          beat_last [0:MAX_BEATS-1];
    reg  [3:0]   beat_tid  [0:MAX_BEATS-1];
    integer      beat_count;
    integer      stream_first_beat;

    reg  [7:0]   packet_bytes [0:MAX_BYTES-1];
    reg  [7:0]   rbsp_bytes   [0:MAX_BYTES-1];

    integer      nal_count;
    reg  [2:0]   nal_source    [0:MAX_NALS-1];
    reg  [15:0]  nal_header    [0:MAX_NALS-1];
    reg  [15:0]  nal_length    [0:MAX_NALS-1];
    reg          nal_error     [0:MAX_NALS-1];
    reg  [3:0]   nal_picture   [0:MAX_NALS-1];
    reg  [7:0]   nal_start     [0:MAX_NALS-1];
    integer      nal_line_end  [0:MAX_NALS-1];
    reg          nal_started   [0:MAX_NALS-1];
    reg  [1:0]   nal_entry     [0:MAX_NALS-1];

    integer      source_nal    [0:8*MAX_NALS-1];
    integer      source_nals   [0:7];
    reg  [127:0] source_line   [0:8*SOURCE_LINES-1];
    integer      source_lines  [0:7];

    reg  [127:0] command_data      [0:MAX_COMMANDS-1];
    reg          command_malformed [0:MAX_COMMANDS-1];
    integer      command_nals      [0:MAX_COMMANDS-1];
    integer      command_count;

    integer      expected_drops;
    integer      expected_length_errors;

    reg  [3:0]   model_source_picture  [0:7];
    reg  [3:0]   model_session_picture [0:1];

    integer      errors;

    // ------------------------------------------------------------------------
    // Packet builders
    // ------------------------------------------------------------------------

    function [7:0] payload_byte;
        input integer roll;
        begin
            if (roll % 100 < 35)
                payload_byte = 8'h00;
            else if (roll % 100 < 50)
                payload_byte = 8'h03;
            else
                payload_byte = roll[15:8];
        end
    endfunction

    // Spread count bytes of packet_bytes over beats with null lanes
    task emit_beats;
        input integer count;
        input [3:0]   tid;
        input integer sparse;
        input integer allow_empty;
        integer used;
        integer lane;
        reg [15:0] keep;
        reg [127:0] data;
        begin
            used = 0;
            while (used < count || used == 0 && count == 0) begin
                keep = 16'd0;
                data = {4{$random(seed)}};
                if (allow_empty && ($random(seed) & 31) == 0 && used < count) begin
                    keep = 16'd0;
                end else begin
                    for (lane = 0; lane < 16; lane = lane + 1) begin
                        if (used < count && (!sparse || ($random(seed) & 3) != 0)) begin
                            keep[lane] = 1'b1;
                            data[8*lane +: 8] = packet_bytes[used];
                            used = used + 1;
                        end
                    end
                end
                beat_data[beat_count] = data;
                beat_keep[beat_count] = keep;
                beat_tid[beat_count]  = tid;
                beat_last[beat_count] = (used >= count);
                beat_count = beat_count + 1;
                if (count == 0)
                    used = 1;
            end
        end
    endtask

    task add_nal;
        input [2:0]   source;
        input integer count;
        input integer sparse;
        input integer plain;
        integer index;
        integer rbsp;
        integer lines;
        integer line;
        integer lane;
        integer base;
        reg [4:0] nal_type;
        reg [127:0] line_value;
        begin
            for (index = 0; index < count; index = index + 1) begin
                if (index == 0)
                    packet_bytes[index] = $random(seed) & 8'h7F;
                else if (index == 1) begin
                    nal_type = $random(seed);
                    packet_bytes[index] = (($random(seed) & 3) == 0) ? {5'd19, 3'd1} : {nal_type, 3'd1};
                end
                else if (plain)
                    packet_bytes[index] = 8'h40 | ($random(seed) & 8'h3F);
                else
                    packet_bytes[index] = payload_byte($random(seed));
            end
            emit_beats(count, {1'b0, source}, sparse, 1);

            // Emulation-prevention removal over the payload
            rbsp = 0;
            for (index = 2; index < count; index = index + 1) begin
                if (!(packet_bytes[index] == 8'h03 && index >= 4 &&
                      packet_bytes[index - 1] == 8'h00 && packet_bytes[index - 2] == 8'h00)) begin
                    if (rbsp < 65535)
                        rbsp_bytes[rbsp] = packet_bytes[index];
                    rbsp = rbsp + 1;
                end
            end

            nal_source[nal_count]  = source;
            nal_header[nal_count]  = {(count > 0) ? packet_bytes[0] : 8'h00, (count > 1) ? packet_bytes[1] : 8'h00};
            nal_length[nal_count]  = (rbsp > 65535) ? 16'hFFFF : rbsp;
            nal_error[nal_count]   = (count < 2) || (rbsp > 65535);
            nal_start[nal_count]   = source_lines[source];
            nal_started[nal_count] = 1'b0;
            if (nal_error[nal_count])
                expected_length_errors = expected_length_errors + 1;

            // Picture count rule
            if (count >= 2 && packet_bytes[1][7:3] == 5'd19 && src_active[source]) begin
                if (src_slot[3*source +: 3] == 3'd0)
                    model_session_picture[source / 4] = model_session_picture[source / 4] + 4'd1;
                model_source_picture[source] = model_session_picture[source / 4];
            end
            nal_picture[nal_count] = model_source_picture[source];

            lines = (nal_length[nal_count] + 15) / 16;
            base  = 0;
            for (line = 0; line < lines; line = line + 1) begin
                line_value = 128'd0;
                for (lane = 0; lane < 16; lane = lane + 1) begin
                    if (base < nal_length[nal_count])
                        line_value[8*lane +: 8] = rbsp_bytes[base];
                    base = base + 1;
                end
                source_line[SOURCE_LINES*source + source_lines[source]] = line_value;
                source_lines[source] = source_lines[source] + 1;
            end
            nal_line_end[nal_count] = source_lines[source];

            source_nal[MAX_NALS*source + source_nals[source]] = nal_count;
            source_nals[source] = source_nals[source] + 1;
            nal_count = nal_count + 1;
        end
    endtask

    task add_config;
        input integer beats;
        integer index;
        reg [127:0] data;
        reg [15:0] keep;
        begin
            for (index = 0; index < beats; index = index + 1) begin
                data = {$random(seed), $random(seed), $random(seed), $random(seed)};
                keep = (($random(seed) & 7) == 0) ? (16'hFFFF ^ (16'd1 << ($random(seed) & 15))) : 16'hFFFF;
                beat_data[beat_count] = data;
                beat_keep[beat_count] = keep;
                beat_tid[beat_count]  = 4'd15;
                beat_last[beat_count] = (index == beats - 1);
                beat_count = beat_count + 1;
                command_data[command_count]      = data;
                command_malformed[command_count] = (keep != 16'hFFFF);
                command_nals[command_count]      = nal_count;
                command_count = command_count + 1;
            end
        end
    endtask

    task add_drop;
        input integer beats;
        integer index;
        reg [3:0] tid;
        begin
            tid = 4'd8 + (($random(seed) & 32'h7fffffff) % 7);
            for (index = 0; index < beats; index = index + 1) begin
                beat_data[beat_count] = {4{$random(seed)}};
                beat_keep[beat_count] = $random(seed);
                beat_tid[beat_count]  = (index == 0) ? tid : $random(seed);
                beat_last[beat_count] = (index == beats - 1);
                beat_count = beat_count + 1;
            end
            expected_drops = expected_drops + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Stream
    // ------------------------------------------------------------------------

    integer packet;
    integer roll;
    integer size;
    integer source_index;

    initial begin
        seed = 7;
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);

        beat_count             = 0;
        nal_count              = 0;
        command_count          = 0;
        expected_drops         = 0;
        expected_length_errors = 0;
        errors                 = 0;
        for (source_index = 0; source_index < 8; source_index = source_index + 1) begin
            source_nals[source_index]          = 0;
            source_lines[source_index]         = 0;
            model_source_picture[source_index] = 4'd0;
        end
        model_session_picture[0] = 4'd0;
        model_session_picture[1] = 4'd0;

        // Tail of a packet cut by the reset, then a NAL unit of TID 2
        for (packet = 0; packet < JUNK_BEATS; packet = packet + 1) begin
            beat_data[beat_count] = {4{$random(seed)}};
            beat_keep[beat_count] = 16'hFFFF;
            beat_tid[beat_count]  = 4'd2;
            beat_last[beat_count] = (packet == JUNK_BEATS - 1);
            beat_count = beat_count + 1;
        end

        for (packet = 0; packet < PACKETS; packet = packet + 1) begin
            roll = ($random(seed) & 32'h7fffffff) % 100;
            if (roll < 8) begin
                add_config(1 + ($random(seed) & 1) + ($random(seed) & 1));
            end else if (roll < 14) begin
                add_drop(1 + ($random(seed) & 1) + ($random(seed) & 1));
            end else begin
                roll = ($random(seed) & 32'h7fffffff) % 100;
                if (roll < 5)
                    size = roll & 1;
                else if (roll < 10)
                    size = 2;
                else if (roll < 80)
                    size = 3 + ($random(seed) & 32'h7fffffff) % 120;
                else if (roll < 95)
                    size = 120 + ($random(seed) & 32'h7fffffff) % 600;
                else
                    size = 700 + ($random(seed) & 32'h7fffffff) % 5000;
                add_nal($random(seed) & 7, size, ($random(seed) & 1), 0);
            end
            if (packet == PACKETS / 2) begin
                add_nal(3'd5, OVERSIZE, 0, 0);
                add_nal(3'd4, LARGEST, 0, 1);
            end
        end

        // Full-rate stream for the throughput figure
        stream_first_beat = beat_count;
        add_nal(3'd6, STREAM_BYTES, 0, 1);
    end

    // ========================================================================
    // Drivers
    // ========================================================================

    integer      beat_index;
    integer      cycle;
    integer      valid_percent;
    integer      grant_percent;
    integer      queue_percent;
    integer      free_percent;
    integer      ready_percent;
    integer      hold_percent;
    reg          wr_roll;
    reg          queue_roll;

    assign wr_grant       = wr_req & wr_roll;
    assign queue_wr_grant = queue_wr_req & queue_roll;

    initial begin
        rst            = 1'b1;
        s_axis_tvalid  = 1'b1;
        s_axis_tdata   = 128'd0;
        s_axis_tkeep   = 16'hFFFF;
        s_axis_tlast   = 1'b0;
        s_axis_tid     = 4'd0;
        free_pointer   = 72'd0;
        queue_retire   = 24'd0;
        cfg_cmd_ready  = 1'b0;
        hold           = 1'b0;
        wr_roll        = 1'b0;
        queue_roll     = 1'b0;
        beat_index     = 0;
        cycle          = 0;
        valid_percent  = 70;
        grant_percent  = 75;
        queue_percent  = 70;
        free_percent   = 60;
        ready_percent  = 60;
        hold_percent   = 0;
        repeat (8) @(posedge clk);
        rst <= 1'b0;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Stream slave side
    always @(posedge clk) begin
        if (!rst && (!s_axis_tvalid || s_axis_tready)) begin
            if (beat_index < beat_count && ($random(seed) & 32'h7fffffff) % 100 < valid_percent) begin
                s_axis_tvalid <= 1'b1;
                s_axis_tdata  <= beat_data[beat_index];
                s_axis_tkeep  <= beat_keep[beat_index];
                s_axis_tlast  <= beat_last[beat_index];
                s_axis_tid    <= beat_tid[beat_index];
                beat_index    <= beat_index + 1;
            end else begin
                s_axis_tvalid <= 1'b0;
            end
        end
        if (rst)
            s_axis_tvalid <= 1'b0;
    end

    // Grants, ready and hold
    always @(posedge clk) begin
        wr_roll       <= ($random(seed) & 32'h7fffffff) % 100 < grant_percent;
        queue_roll    <= ($random(seed) & 32'h7fffffff) % 100 < queue_percent;
        cfg_cmd_ready <= ($random(seed) & 32'h7fffffff) % 100 < ready_percent;
        if (hold)
            hold <= ($random(seed) & 7) != 0;
        else
            hold <= ($random(seed) & 32'h7fffffff) % 1000 < hold_percent;
    end

    // Line release, as the mover would
    reg          entry_written  [0:31];
    reg          entry_complete [0:31];
    integer      entry_nal      [0:31];
    integer      lines_seen     [0:7];
    integer      release_source;
    reg  [8:0]   free_value;
    reg  [8:0]   written_value;
    reg  [2:0]   retire_value;
    reg  [4:0]   retire_entry;

    always @(posedge clk) begin
        for (release_source = 0; release_source < 8; release_source = release_source + 1) begin
            free_value    = free_pointer[9*release_source +: 9];
            written_value = wr_pointer[9*release_source +: 9];
            if (free_value != written_value && ($random(seed) & 32'h7fffffff) % 100 < free_percent)
                free_pointer[9*release_source +: 9] <= free_value + 9'd1;
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    integer      start_pointer [0:7];
    integer      end_pointer   [0:7];
    integer      command_index;
    integer      drops_seen;
    integer      discards_seen;
    integer      length_errors_seen;
    integer      nal;
    integer      index;
    reg  [7:0]   open_before;
    reg  [15:0]  open_entry_before;
    reg  [23:0]  tail_before;
    reg  [15:0]  accepted_before;
    reg          hold_before;
    reg  [45:0]  descriptor;
    reg  [2:0]   queue_source;
    reg  [1:0]   queue_entry;
    reg  [8:0]   used_lines;
    reg  [2:0]   used_entries;
    integer      stream_start;
    integer      stream_end;

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= ERROR_LIMIT)
                $display("ERROR cycle %0d: %0s", cycle, message);
        end
    endtask

    initial begin
        for (index = 0; index < 8; index = index + 1) begin
            start_pointer[index] = 0;
            end_pointer[index]   = 0;
            lines_seen[index]    = 0;
        end
        for (index = 0; index < 32; index = index + 1) begin
            entry_written[index]  = 1'b0;
            entry_complete[index] = 1'b0;
            entry_nal[index]      = 0;
        end
        command_index      = 0;
        drops_seen         = 0;
        discards_seen      = 0;
        length_errors_seen = 0;
        open_before        = 8'd0;
        open_entry_before  = 16'd0;
        tail_before        = 24'd0;
        accepted_before    = 16'd0;
        hold_before        = 1'b0;
        stream_start       = 0;
        stream_end         = 0;
    end

    always @(posedge clk) begin
        // Reset gates ready at once
        if (rst && s_axis_tready)
            fail("s_axis_tready high in reset");

        // Events
        if (event_tid_drop)
            drops_seen = drops_seen + 1;
        if (event_reset_discard)
            discards_seen = discards_seen + 1;
        if (event_length_error)
            length_errors_seen = length_errors_seen + 1;

        // Throughput window
        if (s_axis_tvalid && s_axis_tready) begin
            if (beat_index - 1 == stream_first_beat)
                stream_start = cycle;
            if (beat_index == beat_count)
                stream_end = cycle;
        end

        // Publication order
        for (index = 0; index < 8; index = index + 1) begin
            if (tail_before[3*index +: 3] != queue_tail[3*index +: 3]) begin
                retire_entry = {index[2:0], tail_before[3*index +: 2]};
                if (!entry_written[retire_entry])
                    fail("tail moved before the descriptor was written");
                if (entry_complete[retire_entry] && lines_seen[index] < nal_line_end[entry_nal[retire_entry]])
                    fail("complete descriptor published before its lines");
            end
            if (open_before[index] && !nal_open[index]) begin
                retire_entry = {index[2:0], open_entry_before[2*index +: 2]};
                if (!entry_complete[retire_entry])
                    fail("open flag fell before the end descriptor");
                if (lines_seen[index] < nal_line_end[entry_nal[retire_entry]])
                    fail("open flag fell before the last line");
            end
            used_lines   = wr_pointer[9*index +: 9] - free_pointer[9*index +: 9];
            used_entries = queue_tail[3*index +: 3] - queue_retire[3*index +: 3];
            if (used_lines > 9'd256 || used_entries > 3'd4)
                fail("buffer or queue overfilled");

            // Descriptor retire, as the mover would
            retire_value = queue_retire[3*index +: 3];
            retire_entry = {index[2:0], retire_value[1:0]};
            if (retire_value != queue_tail[3*index +: 3] && entry_complete[retire_entry] &&
                !(nal_open[index] && nal_open_entry[2*index +: 2] == retire_value[1:0]) &&
                ($random(seed) & 3) == 0) begin
                queue_retire[3*index +: 3] <= retire_value + 3'd1;
                entry_written[retire_entry]  = 1'b0;
                entry_complete[retire_entry] = 1'b0;
            end
        end

        // Lines
        if (wr_req && wr_grant) begin
            if (wr_line != lines_seen[wr_source][7:0])
                fail("line address out of order");
            if (wr_data != source_line[SOURCE_LINES*wr_source + lines_seen[wr_source]])
                fail("line data differs");
            lines_seen[wr_source] = lines_seen[wr_source] + 1;
        end

        // Descriptors
        if (queue_wr_req && queue_wr_grant) begin
            descriptor   = queue_wr_data;
            queue_source = queue_wr_addr[4:2];
            queue_entry  = queue_wr_addr[1:0];
            if (!descriptor[1]) begin
                nal = source_nal[MAX_NALS*queue_source + start_pointer[queue_source]];
                start_pointer[queue_source] = start_pointer[queue_source] + 1;
                nal_started[nal] = 1'b1;
                nal_entry[nal]   = queue_entry;
            end else if (end_pointer[queue_source] < start_pointer[queue_source]) begin
                nal = source_nal[MAX_NALS*queue_source + end_pointer[queue_source]];
                end_pointer[queue_source] = end_pointer[queue_source] + 1;
                if (queue_entry != nal_entry[nal])
                    fail("end descriptor entry differs");
            end else begin
                nal = source_nal[MAX_NALS*queue_source + start_pointer[queue_source]];
                start_pointer[queue_source] = start_pointer[queue_source] + 1;
                end_pointer[queue_source]   = end_pointer[queue_source] + 1;
            end
            if (queue_entry != (nal_count_of_source(queue_source, nal) & 3))
                fail("descriptor entry out of order");
            if (descriptor[45:38] != nal_start[nal] || descriptor[21:6] != nal_header[nal] ||
                descriptor[5:2] != nal_picture[nal])
                fail("descriptor start line, header or picture differs");
            if (descriptor[1] && (descriptor[37:22] != nal_length[nal] || descriptor[0] != nal_error[nal]))
                fail("descriptor length or error differs");
            if (!descriptor[1] && (descriptor[37:22] != 16'd0 || descriptor[0]))
                fail("start descriptor not empty");
            entry_written[queue_wr_addr]  = 1'b1;
            entry_complete[queue_wr_addr] = descriptor[1];
            entry_nal[queue_wr_addr]      = nal;
        end

        // Configuration beats, in order and after every earlier NAL unit
        if (cfg_cmd_valid && cfg_cmd_ready) begin
            if (command_index >= command_count)
                fail("unexpected configuration beat");
            else begin
                if (cfg_cmd_data != command_data[command_index] ||
                    cfg_cmd_malformed != command_malformed[command_index])
                    fail("configuration beat differs");
                if (nal_accepted != command_nals[command_index])
                    fail("configuration beat overtook a NAL unit");
            end
            command_index = command_index + 1;
        end

        // No NAL unit starts while configuration holds
        if (hold_before && nal_accepted != accepted_before)
            fail("NAL unit accepted during hold");

        open_before       = nal_open;
        open_entry_before = nal_open_entry;
        tail_before       = queue_tail;
        accepted_before   = nal_accepted;
        hold_before       = hold;
    end

    function integer nal_count_of_source;
        input [2:0]   source;
        input integer target_nal;
        integer position;
        begin
            nal_count_of_source = 0;
            for (position = 0; position < source_nals[source]; position = position + 1) begin
                if (source_nal[MAX_NALS*source + position] == target_nal)
                    nal_count_of_source = position;
            end
        end
    endfunction

    // ========================================================================
    // Phases and result
    // ========================================================================

    integer      total_lines;
    integer      beats_per_cycle_milli;

    initial begin
        @(negedge rst);
        repeat (3000) @(posedge clk);
        hold_percent = 20;
        repeat (6000) @(posedge clk);
        hold_percent = 0;
        free_percent = 15;
        repeat (6000) @(posedge clk);
        free_percent = 60;

        // Full rate for the stream at the end
        wait (beat_index >= stream_first_beat - 1);
        valid_percent = 100;
        grant_percent = 100;
        queue_percent = 100;
        free_percent  = 100;
        ready_percent = 100;

        wait (beat_index == beat_count && !s_axis_tvalid);
        repeat (200) @(posedge clk);

        total_lines = 0;
        for (index = 0; index < 8; index = index + 1) begin
            total_lines = total_lines + source_lines[index];
            if (lines_seen[index] != source_lines[index])
                fail("line count differs");
            if (end_pointer[index] != source_nals[index] || start_pointer[index] != source_nals[index])
                fail("descriptor count differs");
            if (src_picture[4*index +: 4] != model_source_picture[index])
                fail("source picture count differs");
        end
        if (command_index != command_count)
            fail("configuration beat count differs");
        if (nal_accepted != nal_count[15:0])
            fail("accepted count differs");
        if (drops_seen != expected_drops)
            fail("dropped packet count differs");
        if (discards_seen != JUNK_BEATS)
            fail("discarded beat count differs");
        if (length_errors_seen != expected_length_errors)
            fail("length error count differs");

        beats_per_cycle_milli = (1000 * (beat_count - stream_first_beat - 1)) / (stream_end - stream_start);
        $display("ingress: %0d NAL units, %0d lines, %0d commands, %0d drops, %0d length errors",
                 nal_count, total_lines, command_count, expected_drops, expected_length_errors);
        $display("FIGURE ingress_beats_per_cycle %0d.%03d", beats_per_cycle_milli / 1000, beats_per_cycle_milli % 1000);
        if (beats_per_cycle_milli < 990)
            fail("stream below one beat per cycle");

        if (errors == 0)
            $display("PASS bsr_ingress_tb");
        else
            $display("FAIL bsr_ingress_tb (%0d errors)", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL bsr_ingress_tb (timeout)");
        $finish;
    end

endmodule
