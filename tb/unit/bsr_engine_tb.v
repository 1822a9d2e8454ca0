// ============================================================================
// bsr_engine_tb.v
// Unit testbench of the rewrite engine and source context
// ============================================================================

`timescale 1ns / 1ps

module bsr_engine_tb;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    localparam integer RECORDS = 1024;

    reg [31:0]  config_words [0:16];
    reg [27:0]  map_entries  [0:63];
    reg [127:0] buffer_lines [0:2047];
    reg [643:0] records      [0:RECORDS-1];

    initial begin
        $readmemh("tests/cases/engine/config.hex", config_words);
        $readmemh("tests/cases/engine/map.hex", map_entries);
        $readmemh("tests/cases/engine/lines.hex", buffer_lines);
        $readmemh("tests/cases/engine/nal.hex", records);
    end

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg          assign_valid = 1'b0;
    reg  [2:0]   assign_source = 3'd0;
    reg  [1:0]   assign_entry = 2'd0;
    reg  [45:0]  assign_descriptor = 46'd0;
    wire         engine_idle;

    reg  [71:0]  wr_pointer = 72'd0;
    reg  [71:0]  free_pointer = 72'd0;
    reg  [7:0]   nal_open = 8'd0;
    reg  [15:0]  nal_open_entry = 16'd0;
    reg          queue_wr_req = 1'b0;
    reg  [4:0]   queue_wr_addr = 5'd0;
    reg  [45:0]  queue_wr_data = 46'd0;

    wire         header_rd_req;
    wire [2:0]   header_rd_source;
    wire [7:0]   header_rd_line;
    wire         header_rd_grant;
    reg          header_rd_valid = 1'b0;
    reg  [127:0] header_rd_data = 128'd0;

    wire         map_rd_req;
    wire [5:0]   map_rd_addr;
    wire         map_rd_grant;
    reg  [27:0]  map_rd_data = 28'd0;

    reg  [31:0]  pass_types;
    reg  [23:0]  src_alf_base;
    reg  [31:0]  src_alf_count;
    reg  [23:0]  src_session;
    reg  [23:0]  src_slot;
    reg  [7:0]   src_active;
    reg  [47:0]  ses_pps_id;
    reg  [31:0]  ses_subpic_len_m1;

    wire [129:0] context_read_data;
    wire         context_write_req;
    wire [2:0]   context_write_source;
    wire [129:0] context_write_data;
    wire         context_write_grant;
    wire [7:0]   src_error;

    wire         item_valid;
    wire [2:0]   item_source;
    wire [1:0]   item_entry;
    wire [2:0]   item_session;
    wire [2:0]   item_slot;
    wire [3:0]   item_picture;
    wire [2:0]   item_kind;
    wire         item_irap;
    wire [31:0]  item_signature;
    wire [45:0]  item_descriptor;
    wire [6:0]   item_header_bytes;
    wire [6:0]   item_payload_offset;
    wire [3:0]   item_drop_reason;
    reg  [1:0]   header_line_select = 2'd0;
    wire [127:0] header_line_data;
    reg          item_release = 1'b0;

    bsr_engine u_engine (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (1'b0),
        .assign_valid         (assign_valid),
        .assign_source        (assign_source),
        .assign_entry         (assign_entry),
        .assign_descriptor    (assign_descriptor),
        .engine_idle          (engine_idle),
        .wr_pointer           (wr_pointer),
        .free_pointer         (free_pointer),
        .nal_open             (nal_open),
        .nal_open_entry       (nal_open_entry),
        .queue_wr_req         (queue_wr_req),
        .queue_wr_addr        (queue_wr_addr),
        .queue_wr_data        (queue_wr_data),
        .queue_wr_grant       (queue_wr_req),
        .header_rd_req        (header_rd_req),
        .header_rd_source     (header_rd_source),
        .header_rd_line       (header_rd_line),
        .header_rd_grant      (header_rd_grant),
        .header_rd_valid      (header_rd_valid),
        .header_rd_data       (header_rd_data),
        .map_rd_req           (map_rd_req),
        .map_rd_addr          (map_rd_addr),
        .map_rd_grant         (map_rd_grant),
        .map_rd_data          (map_rd_data),
        .pass_types           (pass_types),
        .src_alf_base         (src_alf_base),
        .src_alf_count        (src_alf_count),
        .src_session          (src_session),
        .src_slot             (src_slot),
        .src_active           (src_active),
        .ses_pps_id           (ses_pps_id),
        .ses_subpic_len_m1    (ses_subpic_len_m1),
        .context_read_data    (context_read_data),
        .context_write_req    (context_write_req),
        .context_write_source (context_write_source),
        .context_write_data   (context_write_data),
        .context_write_grant  (context_write_grant),
        .item_valid           (item_valid),
        .item_source          (item_source),
        .item_entry           (item_entry),
        .item_session         (item_session),
        .item_slot            (item_slot),
        .item_picture         (item_picture),
        .item_kind            (item_kind),
        .item_irap            (item_irap),
        .item_signature       (item_signature),
        .item_descriptor      (item_descriptor),
        .item_header_bytes    (item_header_bytes),
        .item_payload_offset  (item_payload_offset),
        .item_drop_reason     (item_drop_reason),
        .header_line_select   (header_line_select),
        .header_line_data     (header_line_data),
        .item_release         (item_release)
    );

    bsr_context #(.NUM_ENGINES(1)) u_context (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .read_source  (assign_source),
        .read_data    (context_read_data),
        .write_req    (context_write_req),
        .write_source (context_write_source),
        .write_data   (context_write_data),
        .write_grant  (context_write_grant),
        .src_error    (src_error)
    );

    // ------------------------------------------------------------------------
    // Configuration from the vectors
    // ------------------------------------------------------------------------

    integer index;

    initial begin
        #0.1;
        pass_types = config_words[0];
        for (index = 0; index < 8; index = index + 1) begin
            src_alf_base[3*index +: 3]      = config_words[1 + index][2:0];
            src_alf_count[4*index +: 4]     = config_words[1 + index][6:3];
            src_session[3*index +: 3]       = config_words[1 + index][9:7];
            src_slot[3*index +: 3]          = config_words[1 + index][12:10];
            src_active[index]               = config_words[1 + index][13];
            ses_pps_id[6*index +: 6]        = config_words[9 + index][5:0];
            ses_subpic_len_m1[4*index +: 4] = config_words[9 + index][9:6];
        end
    end

    // ------------------------------------------------------------------------
    // Header read port and map port
    // ------------------------------------------------------------------------

    // Grants are withheld at random, as when other engines or the mover win.
    reg header_chance = 1'b0;
    reg map_chance    = 1'b0;
    reg [8:0] written_lines = 9'd0;
    reg [8:0] current_start = 9'd0;
    integer errors = 0;

    assign header_rd_grant = header_rd_req & header_chance;
    assign map_rd_grant    = map_rd_req & map_chance;

    always @(posedge clk) begin
        header_chance   <= ($random % 4) != 0;
        map_chance      <= ($random % 3) == 0;
        header_rd_valid <= header_rd_grant;
        if (header_rd_grant) begin
            header_rd_data <= buffer_lines[{header_rd_source, header_rd_line}];
            if (((header_rd_line - current_start[7:0]) & 8'hFF) >= written_lines) begin
                $display("ERROR: line %0d of source %0d read before it was written", header_rd_line,
                         header_rd_source);
                errors = errors + 1;
            end
        end
        if (map_rd_grant) begin
            map_rd_data <= map_entries[map_rd_addr];
        end
    end

    // ------------------------------------------------------------------------
    // Parse rate
    // ------------------------------------------------------------------------

    integer parse_cycles  = 0;
    integer stall_cycles  = 0;
    integer nal_cycles    = 0;
    integer nal_stalls    = 0;

    always @(posedge clk) begin
        if (u_engine.advance) begin
            nal_cycles = nal_cycles + 1;
        end
        if (u_engine.u_sequencer.active && u_engine.stall) begin
            nal_stalls = nal_stalls + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus and checks
    // ------------------------------------------------------------------------

    reg  [643:0] record;
    reg  [45:0]  descriptor;
    reg  [45:0]  final_descriptor;
    reg  [2:0]   source;
    reg  [1:0]   entry;
    reg          late;
    reg  [2:0]   expect_kind;
    reg  [3:0]   expect_reason;
    reg          expect_irap;
    reg  [31:0]  expect_signature;
    reg  [6:0]   expect_bytes;
    reg  [6:0]   expect_offset;
    reg  [9:0]   expect_elements;
    reg  [511:0] expect_header;
    reg  [511:0] header_seen;
    reg  [8:0]   line_count;
    reg  [8:0]   start9;
    integer      count_nal;
    integer      elements_total;
    integer      byte_index;
    integer      gap;
    integer      wait_cycles;

    task check;
        input [255:0] name;
        input [63:0]  seen;
        input [63:0]  expected;
        begin
            if (seen !== expected) begin
                $display("ERROR: NAL %0d %0s is %0h, expected %0h", count_nal, name, seen, expected);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        elements_total = 0;
        repeat (40) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        count_nal = 0;
        record = records[0];
        while (record !== {644{1'b1}} && count_nal < RECORDS) begin
            source           = record[627:625];
            entry            = record[624:623];
            descriptor       = record[622:577];
            late             = record[576];
            expect_kind      = record[575:573];
            expect_reason    = record[572:569];
            expect_irap      = record[568];
            expect_signature = record[567:536];
            expect_bytes     = record[535:529];
            expect_offset    = record[528:522];
            expect_elements  = record[521:512];
            expect_header    = record[511:0];

            // Buffer pointers of the NAL unit's source: the start line gets
            // its ninth bit from the free pointer, a few lines behind it.
            start9 = {1'b0, descriptor[45:38]};
            line_count = 9'd0;
            final_descriptor = descriptor;
            if (late) begin
                final_descriptor = record[622:577] | 46'd2;
            end
            gap = $random & 3;
            current_start <= start9;
            free_pointer[9*source +: 9] <= start9 - gap[8:0];
            while (!engine_idle) @(posedge clk);

            // Complete NAL units have every line written; the others get
            // their lines while the engine works, and the end descriptor
            // after them.
            if (late) begin
                wr_pointer[9*source +: 9] <= start9;
                written_lines <= 9'd0;
                nal_open[source] <= 1'b1;
                nal_open_entry[2*source +: 2] <= entry;
            end else begin
                wr_pointer[9*source +: 9] <= start9 + 9'd40;
                written_lines <= 9'd40;
            end
            assign_valid      <= 1'b1;
            assign_source     <= source;
            assign_entry      <= entry;
            assign_descriptor <= descriptor;
            @(posedge clk);
            assign_valid <= 1'b0;
            nal_cycles = 0;
            nal_stalls = 0;

            if (late) begin
                line_count = 9'd0;
                while (line_count < lines_of(record[643:628])) begin
                    repeat (1 + ($random & 7)) @(posedge clk);
                    line_count = line_count + 9'd1;
                    wr_pointer[9*source +: 9] <= start9 + line_count;
                    written_lines <= line_count;
                end
                @(posedge clk);
                queue_wr_req  <= 1'b1;
                queue_wr_addr <= {source, entry};
                queue_wr_data <= {descriptor[45:38], 16'd0, descriptor[21:0]} | 46'd2 |
                                 ({30'd0, record_length(record)} << 22);
                @(posedge clk);
                queue_wr_req <= 1'b0;
                @(posedge clk);
                nal_open[source] <= 1'b0;
            end

            wait_cycles = 0;
            while (!item_valid && wait_cycles < 5000) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!item_valid) begin
                $display("ERROR: NAL %0d gave no item", count_nal);
                errors = errors + 1;
            end

            check("kind", item_kind, expect_kind);
            check("drop reason", item_drop_reason, expect_reason);
            check("source", item_source, source);
            check("entry", item_entry, entry);
            check("session", item_session, config_words[1 + source][9:7]);
            check("slot", item_slot, config_words[1 + source][12:10]);
            check("picture", item_picture, descriptor[5:2]);
            if (expect_kind >= 3'd1 && expect_kind <= 3'd4) begin
                check("header bytes", item_header_bytes, expect_bytes);
                check("payload offset", item_payload_offset, expect_offset);
                for (index = 0; index < 4; index = index + 1) begin
                    header_line_select = index[1:0];
                    #0.01;
                    header_seen[128*index +: 128] = header_line_data;
                end
                for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin
                    if (byte_index < expect_bytes &&
                        header_seen[8*byte_index +: 8] !== expect_header[8*byte_index +: 8]) begin
                        $display("ERROR: NAL %0d header byte %0d is %h, expected %h", count_nal, byte_index,
                                 header_seen[8*byte_index +: 8], expect_header[8*byte_index +: 8]);
                        errors = errors + 1;
                    end
                end
            end
            if (expect_kind == 3'd1 || expect_kind == 3'd2) begin
                check("irap", item_irap, expect_irap);
                check("signature", item_signature, expect_signature);
            end
            if (late) begin
                check("descriptor", item_descriptor, {final_descriptor[45:38], 16'd0, final_descriptor[21:0]} |
                                                     ({30'd0, record_length(record)} << 22));
            end

            // Elements per parse cycle with the needed lines present
            if (expect_elements != 10'd0 && expect_reason == 4'd0) begin
                if (nal_cycles != expect_elements) begin
                    $display("NOTE: NAL %0d took %0d parse cycles for %0d elements", count_nal, nal_cycles,
                             expect_elements);
                end
                parse_cycles   = parse_cycles + nal_cycles;
                stall_cycles   = stall_cycles + nal_stalls;
                elements_total = elements_total + expect_elements;
            end

            @(posedge clk);
            item_release <= 1'b1;
            @(posedge clk);
            item_release <= 1'b0;
            repeat ($random & 3) @(posedge clk);

            count_nal = count_nal + 1;
            record = records[count_nal];
        end

        if (src_error !== 8'd0) begin
            $display("ERROR: source error flags %b at the end, expected all clear", src_error);
            errors = errors + 1;
        end

        $display("%0d NAL units, %0d elements in %0d parse cycles, %0d cycles waiting for lines",
                 count_nal, elements_total, parse_cycles, stall_cycles);
        $display("FIGURE engine_elements_per_cycle %0.3f", elements_total * 1.0 / parse_cycles);
        if (errors == 0 && count_nal > 0 && parse_cycles == elements_total) begin
            $display("PASS bsr_engine_tb");
        end else begin
            $display("FAIL bsr_engine_tb (%0d errors)", errors);
        end
        $finish;
    end

    function [15:0] record_length;
        input [643:0] value;
        begin
            record_length = value[643:628];
        end
    endfunction

    function [8:0] lines_of;
        input [15:0] length;
        begin
            lines_of = length[12:4] + {8'd0, |length[3:0]};
        end
    endfunction

    initial begin
        #2000000;
        $display("FAIL bsr_engine_tb (timeout)");
        $finish;
    end

endmodule
