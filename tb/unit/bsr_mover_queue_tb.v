// ============================================================================
// bsr_mover_queue_tb.v
// Mover command queue, hand-over and egress reset
// ============================================================================

`timescale 1ns / 1ps

module bsr_mover_queue_tb;

    localparam NE        = 4;
    localparam MAX_WORDS = 8192;
    localparam MAX_LINES = 8192;
    localparam MAX_UNITS = 256;

    // ------------------------------------------------------------------------
    // Clock, reset and cycle count
    // ------------------------------------------------------------------------

    reg     clk = 1'b0;
    reg     rst = 1'b1;
    reg     egress_reset = 1'b0;
    integer cycle = 0;
    integer seed  = 11;
    integer errors = 0;

    always #5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Device under test, with the derivative's parameters
    // ------------------------------------------------------------------------

    reg          command_valid = 1'b0;
    wire         command_ready;
    reg  [1:0]   command_kind;
    reg  [3:0]   command_tid;
    reg  [2:0]   command_engine;
    reg  [2:0]   command_source;
    reg  [1:0]   command_entry;
    reg  [45:0]  command_descriptor;
    reg  [6:0]   command_header_bytes;
    reg  [6:0]   command_payload_offset;
    reg  [16:0]  command_template;
    reg  [127:0] command_readback;
    wire [NE-1:0]     header_done;
    wire [2*NE-1:0]   header_line_select;
    reg  [128*NE-1:0] header_line_data;
    reg  [512*NE-1:0] header_buffer_data;

    wire         move_rd_req;
    wire [2:0]   move_rd_source;
    wire [7:0]   move_rd_line;
    reg  [127:0] move_rd_data;

    reg          wr_req = 1'b0;
    reg  [2:0]   wr_source = 3'd0;
    reg  [7:0]   wr_line = 8'd0;
    reg  [127:0] wr_data;
    reg  [71:0]  wr_pointer = 72'd0;
    reg  [7:0]   nal_open = 8'd0;
    reg  [15:0]  nal_open_entry = 16'd0;

    wire         queue_rd_req;
    wire [4:0]   queue_rd_addr;
    reg  [45:0]  queue_rd_data;
    wire [71:0]  free_pointer;
    wire [23:0]  queue_retire;
    wire [15:0]  nal_retired;

    reg          tpl_wr_req = 1'b0;
    reg  [5:0]   tpl_wr_addr = 6'd0;
    reg  [255:0] tpl_wr_data;
    wire         tpl_wr_grant;
    wire         tpl_rd_grant;
    wire [255:0] tpl_rd_data;

    wire         fifo_wr_valid;
    wire [149:0] fifo_wr_data;
    reg          fifo_full = 1'b0;
    wire [12:0]  event_mover;

    bsr_mover #(
        .NUM_ENGINES   (NE),
        .COMMAND_QUEUE (1)
    ) dut (
        .clk                    (clk),
        .rst                    (rst),
        .egress_reset           (egress_reset),
        .command_valid          (command_valid),
        .command_ready          (command_ready),
        .command_kind           (command_kind),
        .command_tid            (command_tid),
        .command_engine         (command_engine),
        .command_source         (command_source),
        .command_entry          (command_entry),
        .command_descriptor     (command_descriptor),
        .command_header_bytes   (command_header_bytes),
        .command_payload_offset (command_payload_offset),
        .command_template       (command_template),
        .command_readback       (command_readback),
        .header_done            (header_done),
        .header_line_select     (header_line_select),
        .header_line_data       (header_line_data),
        .header_buffer_data     (header_buffer_data),
        .move_rd_req            (move_rd_req),
        .move_rd_source         (move_rd_source),
        .move_rd_line           (move_rd_line),
        .move_rd_pair           (),
        .move_rd_grant          (1'b1),
        .move_rd_data           (move_rd_data),
        .wr_req                 (wr_req),
        .wr_source              (wr_source),
        .wr_line                (wr_line),
        .wr_pointer             (wr_pointer),
        .nal_open               (nal_open),
        .nal_open_entry         (nal_open_entry),
        .queue_rd_req           (queue_rd_req),
        .queue_rd_addr          (queue_rd_addr),
        .queue_rd_data          (queue_rd_data),
        .queue_head             (16'd0),
        .queue_link             (64'd0),
        .free_pointer           (free_pointer),
        .queue_retire           (queue_retire),
        .nal_retired            (nal_retired),
        .tpl_wr_req             (tpl_wr_req),
        .tpl_wr_addr            (tpl_wr_addr),
        .tpl_wr_data            (tpl_wr_data),
        .tpl_wr_grant           (tpl_wr_grant),
        .tpl_rd_req             (1'b0),
        .tpl_rd_addr            (6'd0),
        .tpl_rd_grant           (tpl_rd_grant),
        .tpl_rd_data            (tpl_rd_data),
        .fifo_wr_valid          (fifo_wr_valid),
        .fifo_wr_data           (fifo_wr_data),
        .fifo_full              (fifo_full),
        .event_mover            (event_mover)
    );

    // ------------------------------------------------------------------------
    // Payload buffers, descriptor queue and header buffers
    // ------------------------------------------------------------------------

    reg [127:0] buffer_line   [0:2047];
    reg [45:0]  descriptor    [0:31];
    reg [7:0]   header_byte   [0:NE*64-1];
    reg [7:0]   template_byte [0:2047];

    integer mux_engine;
    integer mux_byte;

    always @(*) begin
        for (mux_engine = 0; mux_engine < NE; mux_engine = mux_engine + 1) begin
            for (mux_byte = 0; mux_byte < 16; mux_byte = mux_byte + 1) begin
                header_line_data[128*mux_engine + 8*mux_byte +: 8] =
                    header_byte[64*mux_engine + 16*header_line_select[2*mux_engine +: 2] + mux_byte];
            end
            for (mux_byte = 0; mux_byte < 64; mux_byte = mux_byte + 1) begin
                header_buffer_data[512*mux_engine + 8*mux_byte +: 8] = header_byte[64*mux_engine + mux_byte];
            end
        end
    end

    // Mover read first, ingress write last, forwarding on the same line
    wire write_made = wr_req && !(move_rd_req && move_rd_source == wr_source && move_rd_line != wr_line);

    always @(posedge clk) begin
        if (move_rd_req) begin
            if (wr_req && move_rd_source == wr_source && move_rd_line == wr_line) begin
                move_rd_data <= wr_data;
            end else begin
                move_rd_data <= buffer_line[{move_rd_source, move_rd_line}];
            end
        end
        if (write_made) begin
            buffer_line[{wr_source, wr_line}] <= wr_data;
        end
        queue_rd_data <= queue_rd_req ? descriptor[queue_rd_addr] : 46'bx;
    end

    function [8:0] pointer_of;
        input [71:0] vector;
        input integer index;
        begin
            pointer_of = vector[9*index +: 9];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Reference output
    // ------------------------------------------------------------------------

    reg [149:0] expected_word [0:MAX_WORDS-1];
    integer     expected_count = 0;
    reg [7:0]   stream     [0:20000];
    integer     stream_map [0:20000];
    reg [7:0]   escaped    [0:30000];

    // Emulation prevention after the two header bytes, and a final 0x03
    // after a last byte of 0x00
    task reference_unit;
        input integer length;
        input integer tid;
        integer k;
        integer zeros;
        integer out;
        integer keep;
        reg [149:0] word;
        begin
            out   = 0;
            zeros = 0;
            for (k = 0; k < length; k = k + 1) begin
                if (k >= 2 && zeros >= 2 && stream[k] <= 8'd3) begin
                    escaped[out] = 8'h03;
                    out          = out + 1;
                    zeros        = 0;
                end
                stream_map[k] = out;
                escaped[out]  = stream[k];
                out           = out + 1;
                zeros         = (stream[k] == 8'd0 && k >= 2) ? zeros + 1 : 0;
            end
            if (length > 2 && stream[length-1] == 8'd0) begin
                escaped[out] = 8'h03;
                out          = out + 1;
            end
            for (k = 0; k < out; k = k + 16) begin
                word = 150'd0;
                for (keep = 0; keep < 16 && k + keep < out; keep = keep + 1) begin
                    word[8*keep +: 8] = escaped[k + keep];
                    word[128 + keep]  = 1'b1;
                end
                word[144]     = (k + 16 >= out);
                word[148:145] = tid;
                expected_word[expected_count + k/16] = word;
            end
            expected_count = expected_count + (out + 15) / 16;
        end
    endtask

    // ------------------------------------------------------------------------
    // Expected reads and line latency
    // ------------------------------------------------------------------------

    reg [10:0]  record_line  [0:MAX_LINES-1];
    integer     record_beat  [0:MAX_LINES-1];
    integer     record_unit  [0:MAX_LINES-1];
    integer     record_first [0:MAX_LINES-1];
    integer     record_measured [0:MAX_LINES-1];
    integer     record_count = 0;
    integer     read_count = 0;
    integer     read_cycle  [0:MAX_LINES-1];
    integer     write_cycle [0:MAX_WORDS-1];
    reg         stall_at    [0:262143];
    integer     written = 0;
    integer     held_from;
    integer     held_lines;
    reg         cut_window = 1'b0;
    integer     lane;
    reg [149:0] kept_mask;

    integer     unit_first_read [0:MAX_UNITS-1];
    integer     unit_last_read  [0:MAX_UNITS-1];
    integer     unit_sent       [0:MAX_UNITS-1];

    always @(posedge clk) begin
        if (!rst) begin
            stall_at[cycle] <= dut.u_packer.drain;

            // Every read must be the next expected line, and still held
            if (move_rd_req) begin
                if (cut_window) begin
                    $display("ERROR source %0d line %0d read after the egress reset", move_rd_source, move_rd_line);
                    errors = errors + 1;
                end
                if (read_count >= record_count || record_line[read_count] != {move_rd_source, move_rd_line}) begin
                    $display("ERROR read %0d of source %0d line %0d not expected", read_count, move_rd_source,
                             move_rd_line);
                    errors = errors + 1;
                end else begin
                    if (unit_first_read[record_unit[read_count]] < 0) begin
                        unit_first_read[record_unit[read_count]] = cycle;
                    end
                    unit_last_read[record_unit[read_count]] = cycle;
                end
                held_from  = pointer_of(free_pointer, move_rd_source);
                held_lines = (pointer_of(wr_pointer, move_rd_source) - held_from) & 511;
                if (((move_rd_line - held_from) & 255) >= held_lines
                    && !(wr_req && wr_source == move_rd_source && wr_line == move_rd_line)) begin
                    $display("ERROR source %0d line %0d read outside the held lines", move_rd_source, move_rd_line);
                    errors = errors + 1;
                end
                read_cycle[read_count] = cycle;
                read_count = read_count + 1;
            end

            // Lanes whose tkeep bit is 0 are not compared
            if (fifo_wr_valid && !fifo_full) begin
                if (cut_window) begin
                    $display("ERROR word written after the egress reset at cycle %0d", cycle);
                    errors = errors + 1;
                end
                for (lane = 0; lane < 16; lane = lane + 1) begin
                    kept_mask[8*lane +: 8] = {8{fifo_wr_data[128 + lane]}};
                end
                kept_mask[149:128] = {22{1'b1}};
                if (written >= expected_count || (fifo_wr_data & kept_mask) !== expected_word[written]) begin
                    $display("ERROR word %0d at cycle %0d: got %h expected %h", written, cycle, fifo_wr_data,
                             expected_word[written]);
                    errors = errors + 1;
                end
                write_cycle[written] = cycle;
                written = written + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ingress model for a NAL unit that arrives during its move
    // ------------------------------------------------------------------------

    reg [127:0] open_line [0:255];
    integer     open_active = 0;
    integer     open_source = 0;
    integer     open_entry = 0;
    integer     open_lines = 0;
    integer     open_length = 0;
    integer     open_written = 0;
    integer     open_close = 0;
    integer     open_error = 0;
    integer     open_rate = 100;

    always @(posedge clk) begin
        if (write_made) begin
            wr_pointer[9*wr_source +: 9] <= wr_pointer[9*wr_source +: 9] + 9'd1;
            open_written = open_written + 1;
            wr_req <= 1'b0;
        end

        // The end descriptor is written before the open flag falls
        if (open_close == 2) begin
            nal_open[open_source] <= 1'b0;
            open_close  = 0;
            open_active = 0;
        end
        if (open_close == 1) begin
            descriptor[{open_source[2:0], open_entry[1:0]}][37:22] <= open_length;
            descriptor[{open_source[2:0], open_entry[1:0]}][1]     <= 1'b1;
            descriptor[{open_source[2:0], open_entry[1:0]}][0]     <= (open_error != 0);
            open_close = 2;
        end
        if (open_active && open_close == 0 && open_written == open_lines && !(wr_req && !write_made)) begin
            open_close = 1;
        end

        if (open_active && open_written < open_lines && (!wr_req || write_made)
            && ($unsigned($random(seed)) % 100) < open_rate) begin
            wr_req    <= 1'b1;
            wr_source <= open_source;
            wr_line   <= pointer_of(wr_pointer, open_source) + (write_made ? 9'd1 : 9'd0);
            wr_data   <= open_line[open_written];
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer model
    // ------------------------------------------------------------------------

    // A command goes out in the cycle after one in which command_ready was 1,
    // for one cycle, and the mover must take it.
    reg [1:0]   plan_kind       [0:MAX_UNITS-1];
    reg [3:0]   plan_tid        [0:MAX_UNITS-1];
    reg [2:0]   plan_engine     [0:MAX_UNITS-1];
    reg [2:0]   plan_source     [0:MAX_UNITS-1];
    reg [1:0]   plan_entry      [0:MAX_UNITS-1];
    reg [6:0]   plan_header     [0:MAX_UNITS-1];
    reg [6:0]   plan_offset     [0:MAX_UNITS-1];
    reg [16:0]  plan_template   [0:MAX_UNITS-1];
    integer     plan_count = 0;
    integer     sent_count = 0;
    reg         hold_commands = 1'b0;

    always @(posedge clk) begin
        command_valid <= 1'b0;
        if (!rst && command_ready && !hold_commands && sent_count < plan_count) begin
            command_valid          <= 1'b1;
            command_kind           <= plan_kind[sent_count];
            command_tid            <= plan_tid[sent_count];
            command_engine         <= plan_engine[sent_count];
            command_source         <= plan_source[sent_count];
            command_entry          <= plan_entry[sent_count];
            command_descriptor     <= descriptor[{plan_source[sent_count], plan_entry[sent_count]}];
            command_header_bytes   <= plan_header[sent_count];
            command_payload_offset <= plan_offset[sent_count];
            command_template       <= plan_template[sent_count];
            command_readback       <= 128'd0;
            unit_sent[sent_count]  = cycle + 1;
            sent_count = sent_count + 1;
        end
    end

    // Engines stay busy from their command to header_done, which must come
    // in the second cycle after the command
    integer engine_busy [0:NE-1];
    integer engine_unit [0:NE-1];
    integer done_count  [0:NE-1];
    integer done_cycle  [0:MAX_UNITS-1];
    integer nal_count   [0:7];
    integer done_engine;
    integer done_unit;

    always @(posedge clk) begin
        for (done_engine = 0; done_engine < NE; done_engine = done_engine + 1) begin
            if (header_done[done_engine]) begin
                done_unit = engine_unit[done_engine];
                if (!engine_busy[done_engine]) begin
                    $display("ERROR header_done of idle engine %0d", done_engine);
                    errors = errors + 1;
                end else if (done_unit >= sent_count || cycle != unit_sent[done_unit] + 2) begin
                    $display("ERROR unit %0d: header_done %0d cycles after its command, 2 expected", done_unit,
                             cycle - unit_sent[done_unit]);
                    errors = errors + 1;
                end
                done_cycle[done_unit]   = cycle;
                engine_busy[done_engine] = 0;
                done_count[done_engine]  = done_count[done_engine] + 1;
            end
        end
    end

    // A freed engine starts its next NAL unit at once, so its header buffer
    // changes from the cycle of header_done on
    integer scribble_engine;
    integer scribble_byte;

    always @(negedge clk) begin
        for (scribble_engine = 0; scribble_engine < NE; scribble_engine = scribble_engine + 1) begin
            if (header_done[scribble_engine]) begin
                for (scribble_byte = 0; scribble_byte < 64; scribble_byte = scribble_byte + 1) begin
                    header_byte[64*scribble_engine + scribble_byte] = $random(seed);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    integer next_engine = 0;
    integer fixed_engine = -1;

    function [7:0] payload_value;
        input integer zeros;
        begin
            if (zeros && ($unsigned($random(seed)) % 4) != 0) begin
                payload_value = ($unsigned($random(seed)) % 2) ? 8'd0 : 8'd1;
            end else begin
                payload_value = 8'd1 + ($unsigned($random(seed)) % 255);
            end
        end
    endfunction

    // One NAL unit; open 1 has its lines arrive during the move, zeros 1
    // draws payload that needs emulation prevention
    task queue_nal;
        input integer source;
        input integer header_bytes;
        input integer offset;
        input integer length;
        input integer open;
        input integer zeros;
        integer engine;
        integer entry;
        integer lines;
        integer start;
        integer k;
        integer first_word;
        integer unit;
        reg [15:0] nal_header;
        reg [7:0]  value;
        begin
            if (fixed_engine >= 0) begin
                next_engine = fixed_engine;
            end
            while (engine_busy[next_engine]) begin
                @(posedge clk);
            end
            engine      = next_engine;
            next_engine = (next_engine + 1) % NE;
            while (((nal_count[source] - queue_retire[3*source +: 3]) & 7) >= 4) begin
                @(posedge clk);
            end
            while (open && open_active) begin
                @(posedge clk);
            end

            unit  = plan_count;
            entry = nal_count[source] % 4;
            lines = (length + 15) / 16;
            start = pointer_of(wr_pointer, source);
            nal_header = {8'h02, 8'h11 + unit[7:0]};
            while (((pointer_of(free_pointer, source) + 9'd256 - pointer_of(wr_pointer, source)) & 9'h1FF) < lines) begin
                @(posedge clk);
            end

            for (k = 0; k < 16 * lines; k = k + 1) begin
                value = (k < length) ? payload_value(zeros) : 8'd0;
                if (open) begin
                    open_line[k/16][8*(k%16) +: 8] = value;
                end else begin
                    buffer_line[{source[2:0], start[7:0] + k[11:4]}][8*(k%16) +: 8] = value;
                end
                if (k >= offset && k < length) begin
                    stream[2 + header_bytes + k - offset] = value;
                end
            end
            for (k = 0; k < header_bytes; k = k + 1) begin
                header_byte[64*engine + k] = 8'd1 + ($unsigned($random(seed)) % 255);
                stream[2 + k] = header_byte[64*engine + k];
            end
            stream[0] = nal_header[15:8];
            stream[1] = nal_header[7:0];

            first_word = expected_count;
            reference_unit(2 + header_bytes + ((length > offset) ? length - offset : 0), source);

            // An error in the end descriptor turns the last word into the abort beat
            if (open && open_error) begin
                expected_word[expected_count - 1] = {1'b1, source[3:0], 1'b1, 16'h0000, 128'd0};
            end

            unit_first_read[unit] = -1;
            unit_last_read[unit]  = -1;
            for (k = offset / 16; k < lines && length > offset; k = k + 1) begin
                record_line[record_count]  = {source[2:0], start[7:0] + k[7:0]};
                record_beat[record_count]  = first_word
                                             + stream_map[2 + header_bytes
                                                          + ((16*k + 15 < length) ? 16*k + 15 : length - 1) - offset] / 16;
                record_unit[record_count]  = unit;
                record_first[record_count] = (k == offset / 16);
                record_measured[record_count] = !open;
                record_count = record_count + 1;
            end

            if (open) begin
                descriptor[{source[2:0], entry[1:0]}] = {start[7:0], 16'd0, nal_header, 4'd0, 1'b0, 1'b0};
                open_source  = source;
                open_entry   = entry;
                open_lines   = lines;
                open_length  = length;
                open_written = 0;
                open_active  = 1;
                nal_open[source] <= 1'b1;
                nal_open_entry[2*source +: 2] <= entry;
            end else begin
                descriptor[{source[2:0], entry[1:0]}] = {start[7:0], length[15:0], nal_header, 4'd0, 1'b1, 1'b0};
                wr_pointer[9*source +: 9] <= start + lines;
            end

            engine_busy[engine] = 1;
            engine_unit[engine] = unit;
            done_cycle[unit]    = -1;
            nal_count[source]   = nal_count[source] + 1;
            plan_kind[unit]     = 2'd0;
            plan_tid[unit]      = source;
            plan_engine[unit]   = engine;
            plan_source[unit]   = source;
            plan_entry[unit]    = entry;
            plan_header[unit]   = header_bytes;
            plan_offset[unit]   = offset;
            plan_template[unit] = 17'd0;
            @(posedge clk);
            plan_count = plan_count + 1;
        end
    endtask

    task queue_template;
        input integer session;
        input integer offset;
        input integer length;
        integer k;
        integer unit;
        begin
            unit = plan_count;
            for (k = 0; k < length; k = k + 1) begin
                stream[k] = template_byte[256*session + offset + k];
            end
            reference_unit(length, session);
            unit_first_read[unit] = -1;
            unit_last_read[unit]  = -1;
            plan_kind[unit]       = 2'd1;
            plan_tid[unit]        = session;
            plan_engine[unit]     = 3'd0;
            plan_source[unit]     = 3'd0;
            plan_entry[unit]      = 2'd0;
            plan_header[unit]     = 7'd0;
            plan_offset[unit]     = 7'd0;
            plan_template[unit]   = {offset[7:0], length[8:0]};
            plan_count = plan_count + 1;
        end
    endtask

    task wait_idle;
        input integer limit;
        integer waited;
        begin
            waited = 0;
            while ((sent_count < plan_count || written < expected_count || open_active) && waited < limit) begin
                @(posedge clk);
                waited = waited + 1;
            end
            repeat (20) @(posedge clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    integer header_lines;
    integer gap;
    integer handovers;
    integer worst;
    integer worst_boundary;
    integer boundary_lines;
    integer latency;
    integer stalled;
    integer u;
    integer k;
    integer j;
    integer source;
    integer written_at_reset;
    integer reads_at_reset;
    integer first_unit;
    integer retired_before;

    // Units queued in one run of complete NAL units: each one's first line
    // must follow the previous unit's last line after exactly its header
    // lines, so no issue cycle is left idle between them.
    task check_back_to_back;
        input integer first;
        input integer last;
        begin
            for (u = first + 1; u <= last; u = u + 1) begin
                header_lines = (plan_header[u] + 15) / 16;
                gap = unit_first_read[u] - unit_last_read[u-1];
                if (unit_sent[u] >= unit_last_read[u-1]) begin
                    $display("ERROR unit %0d was not queued before the last line of unit %0d", u, u - 1);
                    errors = errors + 1;
                end else if (gap != header_lines + 1) begin
                    $display("ERROR unit %0d: first line %0d cycles after the last line of unit %0d, %0d expected",
                             u, gap, u - 1, header_lines + 1);
                    errors = errors + 1;
                end else begin
                    handovers = handovers + 1;
                end
            end
        end
    endtask

    // A bench that stops making progress fails instead of hanging
    initial begin
        #3000000;
        $display("FAIL %m (timeout)");
        $finish;
    end

    initial begin
        for (k = 0; k < 8; k = k + 1) begin
            nal_count[k] = 0;
        end
        for (k = 0; k < NE; k = k + 1) begin
            engine_busy[k] = 0;
            engine_unit[k] = 0;
            done_count[k]  = 0;
        end
        handovers        = 0;
        written_at_reset = MAX_WORDS;
        reads_at_reset   = MAX_LINES;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);

        // Template store of session 1
        for (k = 0; k < 8; k = k + 1) begin
            for (j = 0; j < 32; j = j + 1) begin
                template_byte[256 + 32*k + j] = 8'd1 + ($unsigned($random(seed)) % 255);
                tpl_wr_data[8*j +: 8] <= template_byte[256 + 32*k + j];
            end
            tpl_wr_addr <= {3'd1, k[2:0]};
            tpl_wr_req  <= 1'b1;
            @(posedge clk);
            while (!tpl_wr_grant) begin
                @(posedge clk);
            end
            tpl_wr_req <= 1'b0;
        end

        // --------------------------------------------------------------------
        // Back-to-back NAL units
        // --------------------------------------------------------------------

        // Every unit ends on a full beat and has no emulation prevention, so
        // its last line is its last slot. Sources repeat, so some units start
        // on the line where the one before them ends.
        first_unit = plan_count;
        for (u = 0; u < 24; u = u + 1) begin
            source = (u / 2) % 8;
            k = (u % 4 == 0) ? 0 : ((u % 4 == 1) ? 10 + u : ((u % 4 == 2) ? 48 : 30));
            j = (u % 3 == 0) ? 0 : ((u % 3 == 1) ? 5 : 21);
            // 2 + header + payload bytes is a multiple of 16
            queue_nal(source, k, j, j + 64 + 16 * (u % 5) + ((16 - ((2 + k + 64) % 16)) % 16), 0, 0);
        end
        wait_idle(20000);
        check_back_to_back(first_unit, plan_count - 1);

        // --------------------------------------------------------------------
        // Two commands queued while one runs
        // --------------------------------------------------------------------

        hold_commands <= 1'b1;
        first_unit = plan_count;
        queue_nal(3, 20, 18, 18 + 2410, 0, 0);
        queue_nal(4, 7, 0, 199, 0, 0);
        queue_nal(4, 30, 32, 32 + 112, 0, 0);
        queue_nal(5, 0, 0, 158, 0, 0);
        hold_commands <= 1'b0;
        while (read_count == 0 || unit_first_read[first_unit] < 0 || read_cycle[read_count-1] < unit_first_read[first_unit] + 20) begin
            @(posedge clk);
        end
        if (sent_count != first_unit + 3) begin
            $display("ERROR %0d commands taken while the first runs, 2 expected", sent_count - first_unit - 1);
            errors = errors + 1;
        end
        wait_idle(20000);
        if (unit_sent[first_unit + 3] <= unit_last_read[first_unit]) begin
            $display("ERROR a third command was taken while two were queued");
            errors = errors + 1;
        end
        check_back_to_back(first_unit, plan_count - 1);

        // --------------------------------------------------------------------
        // Hand-over into templates and from a unit still arriving
        // --------------------------------------------------------------------

        hold_commands <= 1'b1;
        queue_nal(6, 14, 14, 14 + 300, 0, 0);
        queue_template(1, 0, 23);
        queue_template(1, 23, 61);
        queue_nal(6, 9, 9, 9 + 500, 0, 1);
        hold_commands <= 1'b0;
        open_rate = 50;
        queue_nal(7, 5, 5, 5 + 700, 1, 1);
        queue_nal(0, 12, 0, 150, 0, 1);
        queue_nal(7, 0, 0, 333, 1, 0);
        queue_nal(1, 64, 64, 64 + 1000, 0, 1);
        wait_idle(30000);

        // --------------------------------------------------------------------
        // Header copies of one engine
        // --------------------------------------------------------------------

        // Every unit goes through engine 2, which is given its next unit as
        // soon as header_done frees it. The two units queued behind the long
        // one must free the engine while the long one is still moved, and
        // their header bytes must come from the copies.
        fixed_engine = 2;
        first_unit   = plan_count;
        queue_nal(5, 33, 33, 33 + 1800, 0, 0);
        queue_nal(6, 50, 50, 50 + 130, 0, 1);
        queue_nal(7, 64, 64, 64 + 96, 0, 0);
        queue_nal(6, 17, 0, 222, 0, 1);
        queue_nal(0, 1, 1, 1 + 60, 0, 0);
        fixed_engine = -1;
        wait_idle(20000);
        for (u = first_unit + 1; u <= first_unit + 2; u = u + 1) begin
            if (done_cycle[u] < 0 || done_cycle[u] >= unit_last_read[first_unit]) begin
                $display("ERROR unit %0d: engine freed at cycle %0d, not before the unit ahead ends at %0d", u,
                         done_cycle[u], unit_last_read[first_unit]);
                errors = errors + 1;
            end
        end
        check_back_to_back(first_unit, first_unit + 2);

        // --------------------------------------------------------------------
        // Egress reset with two commands queued
        // --------------------------------------------------------------------

        // The unit being moved is cut, and so are the queued ones: their
        // lines and descriptors are released and nothing more of them is
        // written. The unit being moved is still arriving, so the queued
        // ones are still held when the reset ends. The next unit then goes
        // out whole.
        hold_commands <= 1'b1;
        first_unit = plan_count;
        retired_before = nal_retired;
        open_rate = 30;
        queue_nal(2, 16, 16, 16 + 1500, 1, 0);
        queue_nal(3, 40, 40, 40 + 400, 0, 0);
        queue_nal(4, 0, 0, 100, 0, 0);
        hold_commands <= 1'b0;
        while (read_count == 0 || unit_first_read[first_unit] < 0 || read_cycle[read_count-1] < unit_first_read[first_unit] + 40) begin
            @(posedge clk);
        end
        if (sent_count != first_unit + 3) begin
            $display("ERROR %0d commands queued at the egress reset, 2 expected", sent_count - first_unit - 1);
            errors = errors + 1;
        end
        for (u = first_unit; u <= first_unit + 2; u = u + 1) begin
            if (done_cycle[u] < 0) begin
                $display("ERROR unit %0d: queued at the egress reset without header_done", u);
                errors = errors + 1;
            end
        end
        egress_reset <= 1'b1;
        @(posedge clk);
        #1;
        written_at_reset = written;
        reads_at_reset   = read_count;
        expected_count   = written;
        record_count     = read_count;
        cut_window       = 1'b1;
        repeat (31) @(posedge clk);
        egress_reset <= 1'b0;
        if (!open_active) begin
            $display("ERROR the unit being moved closed during the egress reset");
            errors = errors + 1;
        end
        for (k = 0; k < 2000 && nal_retired != retired_before + 3; k = k + 1) begin
            @(posedge clk);
        end
        repeat (10) @(posedge clk);
        if (nal_retired != retired_before + 3) begin
            $display("ERROR %0d of 3 units retired after the egress reset", nal_retired - retired_before);
            errors = errors + 1;
        end
        if (written != written_at_reset || read_count != reads_at_reset) begin
            $display("ERROR %0d words written and %0d lines read after the egress reset", written - written_at_reset,
                     read_count - reads_at_reset);
            errors = errors + 1;
        end
        for (k = 0; k < NE; k = k + 1) begin
            if (engine_busy[k]) begin
                $display("ERROR engine %0d has no header_done after the egress reset", k);
                errors = errors + 1;
            end
        end
        cut_window = 1'b0;
        open_rate  = 100;
        first_unit = plan_count;
        queue_nal(2, 8, 8, 8 + 120, 0, 1);
        queue_nal(3, 0, 0, 90, 0, 1);
        wait_idle(20000);

        // --------------------------------------------------------------------
        // Units whose end descriptor carries the error bit
        // --------------------------------------------------------------------

        open_error = 1;
        for (k = 0; k < 12; k = k + 1) begin
            queue_nal(k % 8, (5 * k) % 19, k, 300 + 37 * k, 1, k % 2);
            queue_nal((k + 3) % 8, k, k, k + 90, 0, 1);
        end
        while (open_active) begin
            @(posedge clk);
        end
        open_error = 0;
        wait_idle(20000);

        // --------------------------------------------------------------------
        // Results
        // --------------------------------------------------------------------

        if (written != expected_count) begin
            $display("ERROR %0d words written, %0d expected", written, expected_count);
            errors = errors + 1;
        end
        if (read_count != record_count) begin
            $display("ERROR %0d lines read, %0d expected", read_count, record_count);
            errors = errors + 1;
        end
        for (k = 0; k < 8; k = k + 1) begin
            if (pointer_of(free_pointer, k) != pointer_of(wr_pointer, k) || queue_retire[3*k +: 3] != nal_count[k][2:0]) begin
                $display("ERROR source %0d not fully released", k);
                errors = errors + 1;
            end
        end
        j = 0;
        for (k = 0; k < NE; k = k + 1) begin
            j = j + done_count[k];
        end
        if (j != plan_count - 2 || nal_retired != plan_count - 2) begin
            $display("ERROR %0d header_done and %0d retired for %0d NAL units", j, nal_retired, plan_count - 2);
            errors = errors + 1;
        end

        // Latency of every line without packer stall, and of the first line
        // of each unit on its own
        worst          = 0;
        worst_boundary = 0;
        boundary_lines = 0;
        for (k = 0; k < read_count && k < record_count; k = k + 1) begin
            // A line of a unit still arriving waits for its length, so only
            // complete units are measured
            if (record_measured[k] && record_beat[k] < written
                && (k >= reads_at_reset || record_beat[k] < written_at_reset)) begin
                latency = write_cycle[record_beat[k]] - read_cycle[k];
                stalled = 0;
                for (j = read_cycle[k]; j <= write_cycle[record_beat[k]]; j = j + 1) begin
                    stalled = stalled | stall_at[j];
                end
                if (!stalled) begin
                    worst = (latency > worst) ? latency : worst;
                    if (record_first[k] && record_unit[k] > 0 && unit_last_read[record_unit[k] - 1] >= 0
                        && unit_first_read[record_unit[k]] - unit_last_read[record_unit[k] - 1]
                           == (plan_header[record_unit[k]] + 15) / 16 + 1) begin
                        worst_boundary = (latency > worst_boundary) ? latency : worst_boundary;
                        boundary_lines = boundary_lines + 1;
                    end
                end
            end
        end

        $display("hand-overs without an idle issue cycle %0d", handovers);
        $display("first lines right behind the previous unit %0d, worst latency %0d cycles", boundary_lines,
                 worst_boundary);
        $display("FIGURE mover_max_latency_cycles %0d", worst);
        $display("FIGURE mover_handover_latency_cycles %0d", worst_boundary);
        if (boundary_lines == 0) begin
            $display("ERROR no first line measured right behind the previous unit");
            errors = errors + 1;
        end
        if (worst > 8 || worst_boundary > 8) begin
            $display("ERROR line latency above 8 cycles");
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("PASS %m");
        end else begin
            $display("FAIL %m (%0d errors)", errors);
        end
        $finish;
    end

endmodule
