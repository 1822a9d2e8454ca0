// ============================================================================
// bsr_mover_tb.v
// Unit testbench of the payload mover and its latency
// ============================================================================

`timescale 1ns / 1ps

// BSR_MOVER_BANKS builds the bench around the rebanked payload buffers and
// their macro models in place of the one-cycle buffer model. BSR_MOVER_POOLED
// builds it around the pooled banks of the derivative.
`ifdef BSR_MOVER_POOLED
module bsr_mover_pooled_tb;
`elsif BSR_MOVER_BANKS
module bsr_mover_banks_tb;
`else
module bsr_mover_tb;
`endif

    localparam NE        = 4;
    localparam MAX_WORDS = 16384;
    localparam MAX_LINES = 16384;

    // ------------------------------------------------------------------------
    // Clock, reset and cycle count
    // ------------------------------------------------------------------------

    reg     clk = 1'b0;
    reg     rst = 1'b1;
    reg     egress_reset = 1'b0;
    integer cycle = 0;
    integer seed  = 7;

    always #5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Device under test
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

    wire         move_rd_req;
    wire [2:0]   move_rd_source;
    wire [7:0]   move_rd_line;
    wire [127:0] move_rd_data;

    reg          wr_req = 1'b0;
    reg  [2:0]   wr_source;
    reg  [7:0]   wr_line;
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
    reg  [5:0]   tpl_wr_addr;
    reg  [255:0] tpl_wr_data;
    wire         tpl_wr_grant;
    wire         tpl_rd_grant;
    wire [255:0] tpl_rd_data;

    wire         fifo_wr_valid;
    wire [149:0] fifo_wr_data;
    reg          fifo_full = 1'b0;
    wire [12:0]  event_mover;

`ifdef BSR_MOVER_POOLED
    localparam POOLED = 1;
`else
    localparam POOLED = 0;
`endif

    wire [2:0]   move_rd_pair;
    wire         move_rd_grant;

    bsr_mover #(
        .NUM_ENGINES  (NE),
        .POOLED_BANKS (POOLED)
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
        .move_rd_req            (move_rd_req),
        .move_rd_source         (move_rd_source),
        .move_rd_line           (move_rd_line),
        .move_rd_pair           (move_rd_pair),
        .move_rd_grant          (move_rd_grant),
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
    // Buffer, queue and engine models
    // ------------------------------------------------------------------------

    reg [127:0] buffer_line [0:2047];
    reg [45:0]  descriptor  [0:31];
    reg [7:0]   header_byte [0:NE*64-1];
    reg [7:0]   template_byte [0:2047];

    integer mux_engine;
    integer mux_byte;

    always @(*) begin
        for (mux_engine = 0; mux_engine < NE; mux_engine = mux_engine + 1) begin
            for (mux_byte = 0; mux_byte < 16; mux_byte = mux_byte + 1) begin
                header_line_data[128*mux_engine + 8*mux_byte +: 8] =
                    header_byte[64*mux_engine + 16*header_line_select[2*mux_engine +: 2] + mux_byte];
            end
        end
    end

`ifdef BSR_MOVER_POOLED
    // The write comes first on its bank pair
    wire        model_write_made = wr_req;
`else
    // The write is made unless the mover reads another line of that buffer
    wire        model_write_made = wr_req && !(move_rd_req && move_rd_source == wr_source && move_rd_line != wr_line);
`endif
    wire        write_made;
    reg [127:0] model_rd_data;

    always @(posedge clk) begin
        if (move_rd_req) begin
            if (wr_req && move_rd_source == wr_source && move_rd_line == wr_line) begin
                model_rd_data <= wr_data;
            end else begin
                model_rd_data <= buffer_line[{move_rd_source, move_rd_line}];
            end
        end
        if (write_made) begin
            buffer_line[{wr_source, wr_line}] <= wr_data;
        end
        queue_rd_data <= descriptor[queue_rd_addr];
        if (!queue_rd_req) begin
            queue_rd_data <= 46'bx;
        end
    end

`ifndef BSR_MOVER_BANKS
    assign write_made    = model_write_made;
    assign move_rd_data  = model_rd_data;
    assign move_rd_grant = 1'b1;
`endif

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------

    reg [149:0] expected_word [0:MAX_WORDS-1];
    integer     expected_count = 0;
    reg [7:0]   stream [0:70000];
    integer     stream_map [0:70000];
    reg [7:0]   escaped [0:90000];

    // Emulation prevention over every byte after the two header bytes
    task reference_nal;
        input integer length;
        input integer tid;
        input integer raw;
        input integer base_word;
        integer k;
        integer zeros;
        integer out;
        integer keep;
        reg [149:0] word;
        begin
            out   = 0;
            zeros = 0;
            for (k = 0; k < length; k = k + 1) begin
                if (!raw && k >= 2 && zeros >= 2 && stream[k] <= 8'd3) begin
                    escaped[out] = 8'h03;
                    out          = out + 1;
                    zeros        = 0;
                end
                stream_map[k] = out;
                escaped[out]  = stream[k];
                out           = out + 1;
                zeros         = (stream[k] == 8'd0 && k >= 2) ? zeros + 1 : 0;
            end
            if (!raw && length > 2 && stream[length-1] == 8'd0) begin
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
                expected_word[base_word + k/16] = word;
            end
            expected_count = base_word + (out + 15) / 16;
        end
    endtask

    // ------------------------------------------------------------------------
    // Line records for the latency figure
    // ------------------------------------------------------------------------

    integer read_count = 0;
    integer record_count = 0;
    reg [11:0] record_line [0:MAX_LINES-1];
    integer record_beat [0:MAX_LINES-1];
    integer record_rotation [0:MAX_LINES-1];
    integer record_measured [0:MAX_LINES-1];
    integer read_cycle [0:MAX_LINES-1];
    integer write_cycle [0:MAX_WORDS-1];
    reg     stall_at [0:262143];
    reg     full_at [0:262143];
    integer errors = 0;
    integer written = 0;
    integer residue_seen = 0;
    integer lane;
    reg [149:0] kept_mask;

    always @(posedge clk) begin
        if (!rst) begin
            stall_at[cycle] <= dut.u_packer.drain;
            if (dut.lane_valid && !dut.hold) begin
                residue_seen = residue_seen | (1 << dut.u_packer.residue_count);
            end
            full_at[cycle]  <= fifo_wr_valid & fifo_full;

            if (move_rd_req) begin
                if (read_count >= record_count || record_line[read_count] != {1'b0, move_rd_source, move_rd_line}) begin
                    $display("ERROR read %0d of source %0d line %0d not expected", read_count, move_rd_source, move_rd_line);
                    errors = errors + 1;
                end
                read_cycle[read_count] = cycle;
                read_count = read_count + 1;
            end

            // Lanes whose tkeep bit is 0 are not compared
            if (fifo_wr_valid && !fifo_full) begin
                for (lane = 0; lane < 16; lane = lane + 1) begin
                    kept_mask[8*lane +: 8] = {8{fifo_wr_data[128 + lane]}};
                end
                kept_mask[149:128] = {22{1'b1}};
                if (written >= expected_count || (fifo_wr_data & kept_mask) !== expected_word[written]) begin
                    $display("ERROR word %0d: got %h expected %h", written, fifo_wr_data, expected_word[written]);
                    errors = errors + 1;
                end
                write_cycle[written] = cycle;
                written = written + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ingress model for NAL units that arrive during the move
    // ------------------------------------------------------------------------

    reg [7:0] open_byte [0:16383];
    integer   open_source = 0;
    integer   open_entry = 0;
    integer   open_lines = 0;
    integer   open_written = 0;
    integer   open_length = 0;
    integer   open_rate = 100;
    integer   open_active = 0;
    integer   open_close = 0;
    integer   open_error = 0;
    integer   open_byte_index;

    function [8:0] pointer_of;
        input [71:0] vector;
        input integer index;
        begin
            pointer_of = vector[9*index +: 9];
        end
    endfunction

    always @(posedge clk) begin
        if (write_made) begin
            wr_pointer[9*wr_source +: 9] <= wr_pointer[9*wr_source +: 9] + 9'd1;
            open_written = open_written + 1;
            wr_req <= 1'b0;
        end
        if (open_close == 2) begin
            nal_open[open_source] <= 1'b0;
            open_close = 0;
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
            && pointer_of(wr_pointer, open_source) + (write_made ? 9'd1 : 9'd0) - pointer_of(free_pointer, open_source) < 9'd256
            && ($unsigned($random(seed)) % 100) < open_rate) begin
            wr_req    <= 1'b1;
            wr_source <= open_source;
            wr_line   <= pointer_of(wr_pointer, open_source) + (write_made ? 9'd1 : 9'd0);
            for (open_byte_index = 0; open_byte_index < 16; open_byte_index = open_byte_index + 1) begin
                wr_data[8*open_byte_index +: 8] <= open_byte[16*open_written + open_byte_index];
            end
        end
    end

`ifdef BSR_MOVER_BANKS
    // ========================================================================
    // Rebanked payload buffers
    // ========================================================================

    // Lines of a complete NAL unit are written through the buffers' write
    // port before its command. The mover is not shown these writes, because
    // in the block a write always moves the write pointer, which the bench
    // sets only at the command.
    reg          fill_req = 1'b0;
    reg  [2:0]   fill_source;
    reg  [7:0]   fill_line;
    reg  [127:0] fill_data;
    wire         bank_wr_req    = wr_req | fill_req;
    wire [2:0]   bank_wr_source = fill_req ? fill_source : wr_source;
    wire [7:0]   bank_wr_line   = fill_req ? fill_line   : wr_line;
    wire [127:0] bank_wr_data   = fill_req ? fill_data   : wr_data;
    wire         bank_wr_grant;

`ifdef BSR_MOVER_POOLED
    bsr_payload_banks #(
        .NUM_ENGINES (NE)
    ) u_buffers (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .wr_req           (bank_wr_req),
        .wr_source        (bank_wr_source),
        .wr_line          (bank_wr_line),
        .wr_data          (bank_wr_data),
        .wr_grant         (bank_wr_grant),
        .move_rd_req      (move_rd_req),
        .move_rd_source   (move_rd_source),
        .move_rd_line     (move_rd_line),
        .move_rd_pair     (move_rd_pair),
        .move_rd_grant    (move_rd_grant),
        .move_rd_data     (move_rd_data),
`else
    assign move_rd_grant = 1'b1;

    bsr_payload_buffers #(
        .NUM_ENGINES (NE)
    ) u_buffers (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .wr_req           (bank_wr_req),
        .wr_source        (bank_wr_source),
        .wr_line          (bank_wr_line),
        .wr_data          (bank_wr_data),
        .wr_grant         (bank_wr_grant),
        .move_rd_req      (move_rd_req),
        .move_rd_source   (move_rd_source),
        .move_rd_line     (move_rd_line),
        .move_rd_data     (move_rd_data),
`endif
        .header_rd_req    ({NE{1'b0}}),
        .header_rd_source ({3*NE{1'b0}}),
        .header_rd_line   ({8*NE{1'b0}}),
        .header_rd_grant  (),
        .header_rd_valid  (),
        .header_rd_data   ()
    );

    assign write_made = wr_req && bank_wr_grant;

    task fill_lines;
        input integer source;
        input integer first;
        input integer count;
        integer line;
        begin
            for (line = 0; line < count; line = line + 1) begin
                fill_req    <= 1'b1;
                fill_source <= source;
                fill_line   <= first + line;
                fill_data   <= buffer_line[{source[2:0], first[7:0] + line[7:0]}];
                @(posedge clk);
                while (!bank_wr_grant) begin
                    @(posedge clk);
                end
            end
            fill_req <= 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Read latency and lines held
    // ------------------------------------------------------------------------

    // Every read is checked against the one-cycle model. Its latency is the
    // first cycle after the request at which the banks give the model's data,
    // and a read not answered within 3 cycles has wrong data.
    integer     bank_reads = 0;
    integer     bank_read_cycle    [0:MAX_LINES-1];
    reg [10:0]  bank_read_line     [0:MAX_LINES-1];
    reg [127:0] bank_read_expected [0:MAX_LINES-1];
    integer     bank_read_latency  [0:MAX_LINES-1];
    integer     worst_read = 0;
    integer     late_reads = 0;
    integer     wrong_reads = 0;
    integer     capacity_pass = 0;
    integer     reuse_lines = 0;
    reg         line_filled [0:2047];
    reg [1:0]   line_held   [0:2047];
    integer     buffer_held [0:7];
    integer     probe;
    integer     elapsed;

    initial begin
        for (probe = 0; probe < 2048; probe = probe + 1) begin
            line_filled[probe] = 1'b0;
            line_held[probe]   = 2'b00;
        end
    end

    task buffer_figures;
        integer held_lines;
        integer held_bank0;
        integer held_bank1;
        integer line;
        begin
            held_lines = 0;
            held_bank0 = 0;
            held_bank1 = 0;
            for (line = 0; line < 8; line = line + 1) begin
                buffer_held[line] = 0;
            end
            for (line = 0; line < 2048; line = line + 1) begin
                held_bank0 = held_bank0 + line_held[line][0];
                held_bank1 = held_bank1 + line_held[line][1];
                if (&line_held[line]) begin
                    held_lines = held_lines + 1;
                    buffer_held[line / 256] = buffer_held[line / 256] + 1;
                end
            end
            $display("buffer reads %0d, %0d answered late, %0d with wrong data", bank_reads, late_reads, wrong_reads);
            $display("lines held %0d (bank 0 %0d, bank 1 %0d), per buffer %0d %0d %0d %0d %0d %0d %0d %0d, %0d bytes",
                     held_lines, held_bank0, held_bank1, buffer_held[0], buffer_held[1], buffer_held[2],
                     buffer_held[3], buffer_held[4], buffer_held[5], buffer_held[6], buffer_held[7], 16 * held_lines);
            $display("FIGURE buffer_read_latency_cycles %0d", worst_read);
            $display("FIGURE buffer_capacity_lines %0d", held_lines);
            if (bank_reads != read_count) begin
                $display("ERROR %0d buffer reads, %0d mover reads", bank_reads, read_count);
                errors = errors + 1;
            end
            if (worst_read != 1) begin
                $display("ERROR buffer read latency %0d cycles, 1 expected", worst_read);
                errors = errors + 1;
            end
            if (held_lines != 2048) begin
                $display("ERROR %0d lines held, 2048 expected", held_lines);
                errors = errors + 1;
            end
        end
    endtask

    always @(posedge clk) begin
        if (!rst) begin
            if (wr_req && fill_req) begin
                $display("ERROR ingress write and fill in the same cycle");
                errors = errors + 1;
            end
            if (wr_req && bank_wr_grant !== model_write_made) begin
                $display("ERROR write grant %b, model %b", bank_wr_grant, model_write_made);
                errors = errors + 1;
            end
            if (capacity_pass && fill_req && bank_wr_grant) begin
                line_filled[{fill_source, fill_line}] = 1'b1;
            end

            if (bank_reads > 0 && bank_read_cycle[bank_reads-1] == cycle - 1) begin
                bank_read_expected[bank_reads-1] = model_rd_data;
            end
            for (probe = bank_reads - 4; probe < bank_reads; probe = probe + 1) begin
                if (probe >= 0 && bank_read_latency[probe] == 0 && bank_read_cycle[probe] < cycle) begin
                    elapsed = cycle - bank_read_cycle[probe];
                    if (move_rd_data === bank_read_expected[probe]) begin
                        bank_read_latency[probe] = elapsed;
                        worst_read = (elapsed > worst_read) ? elapsed : worst_read;
                    end else if (elapsed >= 3) begin
                        bank_read_latency[probe] = -1;
                    end
                    if (bank_read_latency[probe] > 1 || bank_read_latency[probe] < 0) begin
                        if (late_reads + wrong_reads < 5 && bank_read_latency[probe] > 1) begin
                            $display("ERROR read of source %0d line %0d at cycle %0d: data after %0d cycles",
                                     bank_read_line[probe][10:8], bank_read_line[probe][7:0], bank_read_cycle[probe],
                                     bank_read_latency[probe]);
                        end else if (late_reads + wrong_reads < 5) begin
                            $display("ERROR read of source %0d line %0d at cycle %0d: wrong data",
                                     bank_read_line[probe][10:8], bank_read_line[probe][7:0], bank_read_cycle[probe]);
                        end
                        late_reads  = late_reads + (bank_read_latency[probe] > 1);
                        wrong_reads = wrong_reads + (bank_read_latency[probe] < 0);
                        errors = errors + 1;
                    end

                    // Lines held, per bank, in the pass that fills every line
                    if (bank_read_latency[probe] == 1 && capacity_pass && line_filled[bank_read_line[probe]]) begin
                        if (^bank_read_expected[probe][63:0] !== 1'bx) begin
                            line_held[bank_read_line[probe]][0] = 1'b1;
                        end
                        if (^bank_read_expected[probe][127:64] !== 1'bx) begin
                            line_held[bank_read_line[probe]][1] = 1'b1;
                        end
                    end
                end
            end

            if (move_rd_req) begin
                bank_read_cycle[bank_reads]   = cycle;
                bank_read_line[bank_reads]    = {move_rd_source, move_rd_line};
                bank_read_latency[bank_reads] = 0;
                bank_reads = bank_reads + 1;
            end
        end
    end
`endif

    // ------------------------------------------------------------------------
    // Command tasks
    // ------------------------------------------------------------------------

    integer nal_count [0:7];
    integer engine_busy [0:NE-1];
    integer next_engine = 0;
    integer next_source = 0;

    integer done_engine;

    always @(posedge clk) begin
        for (done_engine = 0; done_engine < NE; done_engine = done_engine + 1) begin
            if (header_done[done_engine]) begin
                engine_busy[done_engine] = 0;
            end
        end
    end

    // A discard is taken in any cycle, the other kinds when command_ready is 1
    task send_command;
        input integer discard;
        begin
            command_valid <= 1'b1;
            @(posedge clk);
            while (!command_ready && !discard) begin
                @(posedge clk);
            end
            command_valid <= 1'b0;
        end
    endtask

    task wait_queue_room;
        input integer source;
        begin
            while (((nal_count[source] - queue_retire[3*source +: 3]) & 7) >= 4) begin
                @(posedge clk);
            end
        end
    endtask

    function [7:0] payload_value;
        input integer pattern;
        integer pick;
        begin
            pick = $unsigned($random(seed)) % 8;
            case (pattern)
                0:       payload_value = $random(seed);
                1:       payload_value = (pick < 4) ? 8'd0 : ((pick < 7) ? pick - 3 : $random(seed));
                default: payload_value = 8'd0;
            endcase
        end
    endfunction

    // One NAL unit move; open_mode 1 lets the lines arrive during the move
    task move_nal;
        input integer header_bytes;
        input integer offset;
        input integer length;
        input integer pattern;
        input integer open_mode;
        integer source;
        integer engine;
        integer entry;
        integer lines;
        integer start;
        integer k;
        integer first_word;
        integer last_byte;
        reg [15:0] nal_header;
        reg [7:0]  value;
        begin
            source      = next_source;
            next_source = (next_source + 1) % 8;
            engine      = next_engine;
            next_engine = (next_engine + 1) % NE;
            while (engine_busy[engine]) begin
                @(posedge clk);
            end
            wait_queue_room(source);
            while (open_active) begin
                @(posedge clk);
            end

            entry = nal_count[source] % 4;
            lines = (length + 15) / 16;
            start = pointer_of(wr_pointer, source);
            nal_header = {8'h02, 8'h01 + source[7:0]};

            if (!open_mode) begin
                while (((pointer_of(free_pointer, source) + 9'd256 - pointer_of(wr_pointer, source)) & 9'h1FF) < lines) begin
                    @(posedge clk);
                end
            end

            // Payload bytes, into the buffer or the ingress model
            for (k = 0; k < 16 * lines; k = k + 1) begin
                value = (k < length) ? payload_value(pattern) : 8'd0;
`ifdef BSR_MOVER_BANKS
                if (reuse_lines) begin
                    value = buffer_line[{source[2:0], start[7:0] + k[11:4]}][8*(k%16) +: 8];
                end
`endif
                if (open_mode) begin
                    open_byte[k] = value;
                end else begin
                    buffer_line[{source[2:0], start[7:0] + k[11:4]}][8*(k%16) +: 8] = value;
                end
                if (k >= offset && k < length) begin
                    stream[2 + header_bytes + k - offset] = value;
                end
            end
            for (k = 0; k < header_bytes; k = k + 1) begin
                header_byte[64*engine + k] = $random(seed);
                stream[2 + k] = header_byte[64*engine + k];
            end
            stream[0] = nal_header[15:8];
            stream[1] = nal_header[7:0];

            first_word = expected_count;
            last_byte  = 2 + header_bytes + ((length > offset) ? length - offset : 0);
            reference_nal(last_byte, source, 0, first_word);

            // An error in the end descriptor turns the last word into the abort beat
            if (open_mode && open_error) begin
                expected_word[expected_count - 1] = {1'b1, source[3:0], 1'b1, 16'h0000, 128'd0};
            end

            // Expected reads and the beat that carries each line's last byte
            for (k = offset / 16; k < lines && length > offset; k = k + 1) begin
                record_line[record_count]     = {1'b0, source[2:0], start[7:0] + k[7:0]};
                record_beat[record_count]     = first_word
                                                + stream_map[2 + header_bytes + ((16*k + 15 < length) ? 16*k + 15 : length - 1) - offset] / 16;
                record_rotation[record_count] = (2 + header_bytes - offset) & 15;
                record_measured[record_count] = !open_mode;
                record_count = record_count + 1;
            end

            if (open_mode) begin
                descriptor[{source[2:0], entry[1:0]}] = {start[7:0], 16'd0, nal_header, 4'd0, 1'b0, 1'b0};
                open_source  = source;
                open_entry   = entry;
                open_lines   = lines;
                open_length  = length;
                open_written = 0;
                open_active  = 1;
                nal_open[source] <= 1'b1;
                nal_open_entry[2*source +: 2] <= entry;
                while (open_written < (offset + 15) / 16 + 1 && open_written < lines) begin
                    @(posedge clk);
                end
            end else begin
`ifdef BSR_MOVER_BANKS
                if (!reuse_lines) begin
                    fill_lines(source, start, lines);
                end
`endif
                descriptor[{source[2:0], entry[1:0]}] = {start[7:0], length[15:0], nal_header, 4'd0, 1'b1, 1'b0};
                wr_pointer[9*source +: 9] <= start + lines;
            end

            engine_busy[engine]    = 1;
            nal_count[source]      = nal_count[source] + 1;
            command_kind           <= 2'd0;
            command_tid            <= source;
            command_engine         <= engine;
            command_source         <= source;
            command_entry          <= entry;
            command_descriptor     <= descriptor[{source[2:0], entry[1:0]}];
            command_header_bytes   <= header_bytes;
            command_payload_offset <= offset;
            send_command(0);
        end
    endtask

    task move_template;
        input integer session;
        input integer offset;
        input integer length;
        integer k;
        begin
            for (k = 0; k < length; k = k + 1) begin
                stream[k] = template_byte[256*session + offset + k];
            end
            reference_nal(length, session, 0, expected_count);
            command_kind     <= 2'd1;
            command_tid      <= session;
            command_template <= {offset[7:0], length[8:0]};
            send_command(0);
        end
    endtask

    task readback;
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1) begin
                stream[k] = $random(seed);
                command_readback[8*k +: 8] <= stream[k];
            end
            reference_nal(16, 15, 1, expected_count);
            command_kind <= 2'd2;
            send_command(0);
        end
    endtask

    task discard_nal;
        input integer length;
        integer source;
        integer entry;
        integer lines;
        integer start;
        begin
            source      = next_source;
            next_source = (next_source + 1) % 8;
            wait_queue_room(source);
            entry = nal_count[source] % 4;
            lines = (length + 15) / 16;
            start = pointer_of(wr_pointer, source);
            while (((pointer_of(free_pointer, source) + 9'd256 - pointer_of(wr_pointer, source)) & 9'h1FF) < lines) begin
                @(posedge clk);
            end
            descriptor[{source[2:0], entry[1:0]}] = {start[7:0], length[15:0], 16'h0201, 4'd0, 1'b1, 1'b0};
            wr_pointer[9*source +: 9] <= start + lines;
            nal_count[source] = nal_count[source] + 1;
            command_kind   <= 2'd3;
            command_source <= source;
            command_entry  <= entry;
            send_command(1);
        end
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    integer header_bytes;
    integer offset;
    integer round;
    integer k;
    integer session;
    integer latency;
    integer worst;
    integer worst_stall;
    integer worst_full;
    integer stalled;
    integer full;
    integer rotation_seen;
    integer rotations;
    integer residues;
    integer stream_first;
    integer stream_last;
    integer stream_cycles;
    integer j;
`ifdef BSR_MOVER_BANKS
    reg [7:0] fill_first;
`endif

    // A bench that stops making progress fails instead of hanging
    initial begin
        #2000000;
`ifdef BSR_MOVER_BANKS
        buffer_figures;
`endif
        $display("FAIL %m (timeout)");
        $finish;
    end

    initial begin
        for (k = 0; k < 8; k = k + 1) begin
            nal_count[k] = 0;
        end
        for (k = 0; k < NE; k = k + 1) begin
            engine_busy[k] = 0;
        end
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);

        // Templates of sessions 0 and 3
        for (session = 0; session < 8; session = session + 3) begin
            for (k = 0; k < 8; k = k + 1) begin
                for (j = 0; j < 32; j = j + 1) begin
                    template_byte[256*session + 32*k + j] = (j % 5 == 1) ? 8'd0 : $random(seed);
                    tpl_wr_data[8*j +: 8] <= template_byte[256*session + 32*k + j];
                end
                tpl_wr_addr <= {session[2:0], k[2:0]};
                tpl_wr_req  <= 1'b1;
                @(posedge clk);
                while (!tpl_wr_grant) begin
                    @(posedge clk);
                end
                tpl_wr_req <= 1'b0;
            end
        end

        // Every rotation, with header lengths that change the merge point
        for (round = 0; round < 4; round = round + 1) begin
            for (offset = 0; offset < 48; offset = offset + 1 + round) begin
                header_bytes = (round == 0) ? 0 : ((round == 1) ? 64 - offset : (offset * 7 + round) % 33);
                move_nal(header_bytes, offset, offset + 1 + ($unsigned($random(seed)) % 200), round % 2, 0);
            end
        end

        // Templates, readback and short units
        move_template(0, 0, 23);
        move_template(0, 23, 61);
        move_template(3, 84, 172);
        readback;
        move_nal(0, 0, 0, 0, 0);
        move_nal(9, 9, 9, 0, 0);
        move_nal(14, 5, 5, 0, 0);
        readback;
        move_nal(1, 1, 300, 2, 0);
        discard_nal(40);
        move_nal(20, 16, 100, 1, 0);
        discard_nal(0);

        // Emulation prevention stress, then a full FIFO half of the time
        for (k = 0; k < 12; k = k + 1) begin
            move_nal(k, k, 64 + 17 * k, 2 - k % 2, 0);
        end
        repeat (200) @(posedge clk);
        fork
            begin
                for (k = 0; k < 20; k = k + 1) begin
                    move_nal(k % 7, (3 * k) % 16, 50 + 13 * k, k % 3, 0);
                end
            end
            begin
                repeat (1500) begin
                    @(posedge clk);
                    fifo_full <= ($unsigned($random(seed)) % 2);
                end
                fifo_full <= 1'b0;
            end
        join

        // Lines that arrive during the move, one larger than a buffer
        open_rate = 40;
        move_nal(10, 10, 700, 1, 1);
        open_rate = 100;
        stream_first = record_count;
        move_nal(3, 3, 12288, 0, 1);
        stream_last = record_count - 1;
        move_nal(7, 40, 333, 1, 1);

        // Units whose end descriptor carries the error bit, the later ones
        // behind a FIFO that is full half of the time, so that they end
        // before their last line is read
        while (open_active) begin
            @(posedge clk);
        end
        open_error = 1;
        for (k = 0; k < 12; k = k + 1) begin
            move_nal((5 * k) % 19, k, 300 + 37 * k, k % 3, 1);
        end
        fork
            begin
                for (k = 0; k < 12; k = k + 1) begin
                    move_nal((3 * k) % 23, k, 200 + 29 * k, k % 3, 1);
                end
            end
            begin
                repeat (3000) begin
                    @(posedge clk);
                    fifo_full <= ($unsigned($random(seed)) % 2);
                end
                fifo_full <= 1'b0;
            end
        join
        while (open_active) begin
            @(posedge clk);
        end
        open_error = 0;
`ifdef BSR_MOVER_BANKS

        // Every line of every buffer filled, then all moved out
        capacity_pass = 1;
        for (j = 0; j < 8; j = j + 1) begin
            while (pointer_of(free_pointer, j) != pointer_of(wr_pointer, j)) begin
                @(posedge clk);
            end
            fill_first = pointer_of(wr_pointer, j);
            for (k = 0; k < 256; k = k + 1) begin
                buffer_line[{j[2:0], fill_first + k[7:0]}] = {$random(seed), $random(seed), $random(seed), $random(seed)};
            end
            fill_lines(j, fill_first, 256);
        end
        reuse_lines = 1;
        for (j = 0; j < 8; j = j + 1) begin
            move_nal(0, 0, 4096, 0, 0);
        end
        reuse_lines = 0;
        for (k = 0; k < 20000 && written < expected_count; k = k + 1) begin
            @(posedge clk);
        end
`endif
        repeat (300) @(posedge clk);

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

        worst         = 0;
        worst_stall   = 0;
        worst_full    = 0;
        rotation_seen = 0;
        for (k = 0; k < read_count && k < record_count; k = k + 1) begin
            if (record_measured[k] && record_beat[k] < written) begin
                latency = write_cycle[record_beat[k]] - read_cycle[k];
                stalled = 0;
                full    = 0;
                for (j = read_cycle[k]; j <= write_cycle[record_beat[k]]; j = j + 1) begin
                    stalled = stalled | stall_at[j];
                    full    = full | full_at[j];
                end
                if (full) begin
                    worst_full = (latency > worst_full) ? latency : worst_full;
                end else if (stalled) begin
                    worst_stall = (latency > worst_stall) ? latency : worst_stall;
                end else begin
                    worst = (latency > worst) ? latency : worst;
                    rotation_seen = rotation_seen | (1 << record_rotation[k]);
                end
            end
        end

        rotations = 0;
        residues  = 0;
        for (j = 0; j < 16; j = j + 1) begin
            rotations = rotations + ((rotation_seen >> j) & 1);
            residues  = residues + ((residue_seen >> j) & 1);
        end
        $display("lines measured %0d, rotations %0d of 16, packer residues %0d of 16 without contention",
                 read_count, rotations, residues);
        $display("contention: packer stall worst %0d cycles, full FIFO worst %0d cycles", worst_stall, worst_full);
        // Ingress writes a line in every cycle, so forwarding keeps the rate
        stream_cycles = read_cycle[stream_last] - read_cycle[stream_first];
        $display("12 KB unit under ingress: %0d lines read in %0d cycles", stream_last - stream_first + 1, stream_cycles);
        if (16 * (stream_last - stream_first + 1) < 15 * stream_cycles) begin
            $display("ERROR streaming below 15 bytes per cycle");
            errors = errors + 1;
        end
        $display("FIGURE mover_max_latency_cycles %0d", worst);
        if (worst > 8 || rotations != 16) begin
            errors = errors + 1;
        end
`ifdef BSR_MOVER_BANKS
        buffer_figures;
`endif
        if (errors == 0) begin
            $display("PASS %m");
        end else begin
            $display("FAIL %m (%0d errors)", errors);
        end
        $finish;
    end

endmodule
