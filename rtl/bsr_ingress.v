// ============================================================================
// bsr_ingress.v
// Ingress stream slave, emulation-prevention removal and line packing
// ============================================================================

`default_nettype none

module bsr_ingress #(
    parameter ENTRY_BITS         = 2,
    parameter SHARED_DESCRIPTORS = 0
) (
    input  wire                    clk,
    input  wire                    rst,

    input  wire [127:0]            s_axis_tdata,
    input  wire [15:0]             s_axis_tkeep,
    input  wire                    s_axis_tlast,
    input  wire [3:0]              s_axis_tid,
    input  wire                    s_axis_tvalid,
    output wire                    s_axis_tready,

    output wire                    cfg_cmd_valid,
    output wire [127:0]            cfg_cmd_data,
    output wire                    cfg_cmd_malformed,
    input  wire                    cfg_cmd_ready,
    input  wire                    hold,

    input  wire [23:0]             src_session,
    input  wire [23:0]             src_slot,
    input  wire [7:0]              src_active,
    output wire [31:0]             src_picture,

    output reg                     wr_req,
    output reg  [2:0]              wr_source,
    output wire [7:0]              wr_line,
    output reg  [127:0]            wr_data,
    input  wire                    wr_grant,
    output wire [71:0]             wr_pointer,
    input  wire [71:0]             free_pointer,

    output wire [7:0]              nal_open,
    output wire [8*ENTRY_BITS-1:0] nal_open_entry,
    output wire                    queue_wr_req,
    output wire [ENTRY_BITS+2:0]   queue_wr_addr,
    output reg  [45:0]             queue_wr_data,
    input  wire                    queue_wr_grant,
    output wire [8*ENTRY_BITS+7:0] queue_tail,
    input  wire [23:0]             queue_retire,
    input  wire                    pool_valid,
    input  wire [ENTRY_BITS-1:0]   pool_entry,
    output wire                    pool_take,
    output wire [2:0]              pool_source,
    output reg  [15:0]             nal_accepted,

    output wire                    event_tid_drop,
    output wire                    event_reset_discard,
    output wire                    event_length_error
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam [1:0] KIND_NAL    = 2'd0;
    localparam [1:0] KIND_CONFIG = 2'd1;
    localparam [1:0] KIND_DROP   = 2'd2;

    localparam [4:0] NUT_PH      = 5'd19;

    // Zero-run transfer function of one lane: {constant, value}. A constant
    // function sets the run to value, the others add value and saturate at 2.
    localparam [2:0] RUN_KEEP    = 3'b000;
    localparam [2:0] RUN_COUNT   = 3'b001;
    localparam [2:0] RUN_CLEAR   = 3'b100;

    // ------------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------------

    function [1:0] saturate_run;
        input [2:0] sum;
        begin
            saturate_run = (sum > 3'd2) ? 2'd2 : sum[1:0];
        end
    endfunction

    // Apply first_fn, then second_fn
    function [2:0] compose_run;
        input [2:0] first_fn;
        input [2:0] second_fn;
        begin
            if (second_fn[2])
                compose_run = second_fn;
            else
                compose_run = {first_fn[2], saturate_run({1'b0, first_fn[1:0]} + {1'b0, second_fn[1:0]})};
        end
    endfunction

    function [1:0] apply_run;
        input [2:0] run_fn;
        input [1:0] run;
        begin
            if (run_fn[2])
                apply_run = run_fn[1:0];
            else
                apply_run = saturate_run({1'b0, run} + {1'b0, run_fn[1:0]});
        end
    endfunction

    // ========================================================================
    // West edge registers
    // ========================================================================

    reg  [127:0] edge_data;
    reg  [15:0]  edge_keep;
    reg          edge_last;
    reg  [3:0]   edge_tid;
    reg          edge_valid;
    reg          ready_q;

    always @(posedge clk) begin
        edge_data <= s_axis_tdata;
        edge_keep <= s_axis_tkeep;
        edge_last <= s_axis_tlast;
        edge_tid  <= s_axis_tid;
    end

    always @(posedge clk) begin
        if (rst)
            edge_valid <= 1'b0;
        else
            edge_valid <= s_axis_tvalid & ready_q;
    end

    // The registered ready is cut by the reset synchronizer output, so it
    // falls in the cycle in which rst_core_n is asserted.
    assign s_axis_tready = ready_q & ~rst;

    // ========================================================================
    // Skid buffer
    // ========================================================================

    reg  [148:0] skid_entry0;
    reg  [148:0] skid_entry1;
    reg  [1:0]   skid_count;

    wire [148:0] edge_beat = {edge_tid, edge_last, edge_keep, edge_data};
    wire [148:0] offer_beat = (skid_count != 2'd0) ? skid_entry0 : edge_beat;
    wire         offer_valid = (skid_count != 2'd0) | edge_valid;

    wire [127:0] offer_data = offer_beat[127:0];
    wire [15:0]  offer_keep = offer_beat[143:128];
    wire         offer_last = offer_beat[144];
    wire [3:0]   offer_tid  = offer_beat[148:145];

    wire         take;
    wire         skid_pop  = take & (skid_count != 2'd0);
    wire         skid_push = edge_valid & ~(take & (skid_count == 2'd0));
    wire [1:0]   skid_left = skid_count - {1'b0, skid_pop};
    wire [1:0]   skid_next = skid_left + {1'b0, skid_push};

    always @(posedge clk) begin
        if (skid_pop & (skid_count == 2'd2))
            skid_entry0 <= skid_entry1;
        else if (skid_push & (skid_left == 2'd0))
            skid_entry0 <= edge_beat;

        if (skid_push & (skid_left == 2'd1))
            skid_entry1 <= edge_beat;
    end

    // Ready assumes that a beat arrives at every edge while it is high, so
    // s_axis_tvalid never reaches it and two entries are always enough.
    always @(posedge clk) begin
        if (rst) begin
            skid_count <= 2'd0;
            ready_q    <= 1'b0;
        end else begin
            skid_count <= skid_next;
            ready_q    <= ({1'b0, skid_next} + {2'b00, ready_q}) <= 3'd1;
        end
    end

    // ========================================================================
    // Stage 1: packet decode and emulation-prevention detection
    // ========================================================================

    wire         advance;

    reg          in_packet;
    reg  [1:0]   packet_kind;
    reg  [2:0]   packet_source;
    reg  [1:0]   header_count;
    reg  [1:0]   zero_run;
    reg          discarding;

    // Packet class
    wire         offer_first  = ~in_packet;
    wire [1:0]   tid_kind     = (offer_tid[3] == 1'b0) ? KIND_NAL :
                                (offer_tid == 4'd15)   ? KIND_CONFIG : KIND_DROP;
    wire [1:0]   offer_kind   = offer_first ? tid_kind : packet_kind;
    wire [2:0]   offer_source = offer_first ? offer_tid[2:0] : packet_source;
    wire         offer_drop   = discarding | (offer_kind == KIND_DROP);

    assign take = offer_valid & (offer_drop | advance);

    assign event_reset_discard = take & discarding;
    assign event_tid_drop      = take & ~discarding & offer_first & (tid_kind == KIND_DROP);

    // Header lanes
    wire [1:0]   header_before = offer_first ? 2'd0 : header_count;
    reg  [31:0]  kept_scan;
    reg  [2:0]   kept_sum;
    reg  [31:0]  kept_below;
    reg  [15:0]  header0_lane;
    reg  [15:0]  header1_lane;

    // Kept lanes below each lane, saturated at 2, Kogge-Stone
    always @(*) begin : header_lanes
        integer i;
        integer j;

        for (i = 0; i < 16; i = i + 1)
            kept_scan[2*i +: 2] = {1'b0, offer_keep[i]};

        for (j = 1; j < 16; j = j * 2) begin
            for (i = 15; i >= 0; i = i - 1) begin
                if (i >= j) begin
                    kept_sum            = {1'b0, kept_scan[2*i +: 2]} + {1'b0, kept_scan[2*(i-j) +: 2]};
                    kept_scan[2*i +: 2] = (kept_sum > 3'd2) ? 2'd2 : kept_sum[1:0];
                end
            end
        end

        kept_below[1:0] = 2'd0;
        for (i = 1; i < 16; i = i + 1)
            kept_below[2*i +: 2] = kept_scan[2*(i-1) +: 2];

        for (i = 0; i < 16; i = i + 1) begin
            header0_lane[i] = offer_keep[i] & (header_before == 2'd0) & (kept_below[2*i +: 2] == 2'd0);
            header1_lane[i] = offer_keep[i] & (((header_before == 2'd0) & (kept_below[2*i +: 2] == 2'd1)) |
                                               ((header_before == 2'd1) & (kept_below[2*i +: 2] == 2'd0)));
        end
    end

    wire [15:0]  header_lane = header0_lane | header1_lane;
    wire [2:0]   header_sum  = {1'b0, header_before} + {1'b0, kept_scan[31:30]};
    wire [1:0]   header_after = (header_sum > 3'd2) ? 2'd2 : header_sum[1:0];

    reg  [7:0]   header_byte0;
    reg  [7:0]   header_byte1;

    always @(*) begin : header_bytes
        integer i;

        header_byte0 = 8'd0;
        header_byte1 = 8'd0;
        for (i = 0; i < 16; i = i + 1) begin
            header_byte0 = header_byte0 | (offer_data[8*i +: 8] & {8{header0_lane[i]}});
            header_byte1 = header_byte1 | (offer_data[8*i +: 8] & {8{header1_lane[i]}});
        end
    end

    // Zero-run prefix over the lanes, Kogge-Stone
    reg  [47:0]  run_fn;
    reg  [47:0]  run_scan;
    reg  [15:0]  removable;

    wire [1:0]   run_before = offer_first ? 2'd0 : zero_run;

    always @(*) begin : zero_run_scan
        integer i;
        integer j;

        for (i = 0; i < 16; i = i + 1) begin
            if (!offer_keep[i])
                run_fn[3*i +: 3] = RUN_KEEP;
            else if (header_lane[i] || offer_data[8*i +: 8] != 8'h00)
                run_fn[3*i +: 3] = RUN_CLEAR;
            else
                run_fn[3*i +: 3] = RUN_COUNT;
        end

        run_scan = run_fn;
        for (j = 1; j < 16; j = j * 2) begin
            for (i = 15; i >= 0; i = i - 1) begin
                if (i >= j)
                    run_scan[3*i +: 3] = compose_run(run_scan[3*(i-j) +: 3], run_scan[3*i +: 3]);
            end
        end

        removable[0] = offer_keep[0] & ~header_lane[0] & (offer_data[7:0] == 8'h03) & (run_before == 2'd2);
        for (i = 1; i < 16; i = i + 1) begin
            removable[i] = offer_keep[i] & ~header_lane[i] & (offer_data[8*i +: 8] == 8'h03) &
                           (apply_run(run_scan[3*(i-1) +: 3], run_before) == 2'd2);
        end
    end

    wire [1:0]   run_after = apply_run(run_scan[45 +: 3], run_before);
    wire         offer_config = (offer_kind == KIND_CONFIG);
    wire [15:0]  offer_retained = offer_config ? 16'hFFFF : (offer_keep & ~header_lane & ~removable);

    // Packet state
    always @(posedge clk) begin
        if (rst) begin
            in_packet     <= 1'b0;
            packet_kind   <= KIND_NAL;
            packet_source <= 3'd0;
            header_count  <= 2'd0;
            zero_run      <= 2'd0;
            discarding    <= 1'b1;
        end else if (take) begin
            in_packet     <= ~offer_last;
            packet_kind   <= offer_kind;
            packet_source <= offer_source;
            header_count  <= header_after;
            zero_run      <= run_after;
            if (offer_last)
                discarding <= 1'b0;
        end
    end

    // Stage 1 registers
    reg          s1_valid;
    reg          s1_config;
    reg          s1_malformed;
    reg          s1_first;
    reg          s1_last;
    reg  [2:0]   s1_source;
    reg  [127:0] s1_data;
    reg  [15:0]  s1_retained;
    reg  [15:0]  s1_header;
    reg  [1:0]   s1_header_present;

    always @(posedge clk) begin
        if (rst)
            s1_valid <= 1'b0;
        else if (advance)
            s1_valid <= take & ~offer_drop;
    end

    always @(posedge clk) begin
        if (advance) begin
            s1_config         <= offer_config;
            s1_malformed      <= ~&offer_keep;
            s1_first          <= offer_first;
            s1_last           <= offer_last;
            s1_source         <= offer_source;
            s1_data           <= offer_data;
            s1_retained       <= offer_retained;
            s1_header         <= {header_byte0, header_byte1};
            s1_header_present <= {|header0_lane, |header1_lane};
        end
    end

    // ========================================================================
    // Stage 2: byte compaction
    // ========================================================================

    // Removed lanes below each lane, Kogge-Stone over inclusive counts
    reg  [79:0]  removed_scan;
    reg  [63:0]  gap;

    always @(*) begin : gap_scan
        integer i;
        integer j;

        for (i = 0; i < 16; i = i + 1)
            removed_scan[5*i +: 5] = {4'd0, ~s1_retained[i]};

        for (j = 1; j < 16; j = j * 2) begin
            for (i = 15; i >= 0; i = i - 1) begin
                if (i >= j)
                    removed_scan[5*i +: 5] = removed_scan[5*i +: 5] + removed_scan[5*(i-j) +: 5];
            end
        end

        gap[3:0] = 4'd0;
        for (i = 1; i < 16; i = i + 1)
            gap[4*i +: 4] = removed_scan[5*(i-1) +: 4];
    end

    wire [4:0]   s1_count = 5'd16 - removed_scan[75 +: 5];

    // Each kept byte moves down by its gap, one bit of the gap per level,
    // lowest bit first, which keeps the bytes in order without collisions.
    reg  [127:0] compact_data;
    reg  [15:0]  compact_valid;
    reg  [63:0]  compact_gap;
    reg  [127:0] level_data;
    reg  [15:0]  level_valid;
    reg  [63:0]  level_gap;
    reg          from_above;

    always @(*) begin : compaction
        integer i;
        integer level;

        compact_data  = s1_data;
        compact_valid = s1_retained;
        compact_gap   = gap;
        for (level = 0; level < 4; level = level + 1) begin
            level_data  = compact_data;
            level_valid = compact_valid;
            level_gap   = compact_gap;
            for (i = 0; i < 16; i = i + 1) begin
                if (i + (1 << level) < 16)
                    from_above = compact_valid[i + (1 << level)] & compact_gap[4*(i + (1 << level)) + level];
                else
                    from_above = 1'b0;

                if (from_above) begin
                    level_data[8*i +: 8] = compact_data[8*(i + (1 << level)) +: 8];
                    level_gap[4*i +: 4]  = compact_gap[4*(i + (1 << level)) +: 4];
                    level_valid[i]       = 1'b1;
                end else begin
                    level_valid[i]       = compact_valid[i] & ~compact_gap[4*i + level];
                end
            end
            compact_data  = level_data;
            compact_valid = level_valid;
            compact_gap   = level_gap;
        end
    end

    // Stage 2 registers
    reg          s2_valid;
    reg          s2_config;
    reg          s2_malformed;
    reg          s2_first;
    reg          s2_last;
    reg  [2:0]   s2_source;
    reg  [127:0] s2_data;
    reg  [4:0]   s2_count;
    reg  [15:0]  s2_header;
    reg  [1:0]   s2_header_present;

    always @(posedge clk) begin
        if (rst)
            s2_valid <= 1'b0;
        else if (advance)
            s2_valid <= s1_valid;
    end

    always @(posedge clk) begin
        if (advance) begin
            s2_config         <= s1_config;
            s2_malformed      <= s1_malformed;
            s2_first          <= s1_first;
            s2_last           <= s1_last;
            s2_source         <= s1_source;
            s2_data           <= compact_data;
            s2_count          <= s1_count;
            s2_header         <= s1_header;
            s2_header_present <= s1_header_present;
        end
    end

    // ========================================================================
    // Stage 3: line packing, descriptors and picture counts
    // ========================================================================

    reg  [127:0] residue;
    reg  [3:0]   residue_count;
    reg          flush_pending;

    reg  [2:0]   nal_source;
    reg  [15:0]  nal_header;
    reg          nal_started;
    reg  [ENTRY_BITS-1:0] nal_entry;
    reg  [7:0]   nal_start_line;
    reg  [15:0]  nal_length;
    reg          nal_length_high;
    reg          nal_over;
    reg  [3:0]   nal_picture;

    reg  [8:0]   wr_line_full;
    reg  [8:0]   line_written [0:7];
    reg  [ENTRY_BITS:0]   tail [0:7];
    reg  [7:0]   open_flag;
    reg  [ENTRY_BITS-1:0] open_entry [0:7];
    reg  [3:0]   source_picture [0:7];
    reg  [3:0]   session_picture [0:7];

    reg          desc_valid;
    reg          desc_written;
    reg          desc_new;
    reg          desc_end;
    reg  [2:0]   desc_source;
    reg  [ENTRY_BITS-1:0] desc_entry;

    // Source of the beat or flush
    wire         nal_beat     = s2_valid & ~s2_config;
    wire [2:0]   target       = (s2_first & ~flush_pending) ? s2_source : nal_source;

    // Next line of the target source, counting a line still in the write register
    wire [8:0]   line_after_pending = wr_line_full + 9'd1;
    wire [8:0]   target_line  = (wr_req & (wr_source == target)) ? line_after_pending : line_written[target];
    wire [8:0]   target_free  = free_pointer[9*target +: 9];
    wire [8:0]   target_lines = target_line - target_free;
    wire         buffer_full  = (target_lines == 9'h100);
    wire         line_free    = ~wr_req | wr_grant;

    // Header assembly
    wire [15:0]  header_base  = s2_first ? 16'd0 : nal_header;
    wire [15:0]  header_now   = {s2_header_present[1] ? s2_header[15:8] : header_base[15:8],
                                 s2_header_present[0] ? s2_header[7:0]  : header_base[7:0]};
    wire         start_event  = nal_beat & s2_header_present[0];
    wire         end_event    = nal_beat & s2_last;
    wire         started      = ~s2_first & nal_started;

    // Payload length, clamped so that a NAL unit never writes past 65,535
    // bytes. The clamp is decided from a registered flag for the last 16
    // bytes below the limit, which keeps the length adder off the stall path.
    // A clamped length reads 65,535 like a unit of exactly that size, so the
    // clamp is also kept in nal_over until the end of the packet.
    wire [15:0]  length_base  = s2_first ? 16'd0 : nal_length;
    wire [15:0]  length_sum   = length_base + {11'd0, s2_count};
    wire [4:0]   length_room  = {1'b0, ~nal_length[3:0]};
    wire         length_clamp = ~s2_first & nal_length_high & (s2_count > length_room);
    wire         length_over  = length_clamp | (~s2_first & nal_over);
    wire [4:0]   payload_count = length_clamp ? length_room : s2_count;
    wire [15:0]  length_now   = length_clamp ? 16'hFFFF : length_sum;
    wire         length_error = end_event & (~(started | start_event) | length_over);

    // Packer
    wire [4:0]   pack_total   = {1'b0, residue_count} + payload_count;
    wire         pack_full    = pack_total[4];
    wire [3:0]   pack_spill   = pack_total[3:0];

    reg  [127:0] rotated;
    reg  [127:0] merged;
    reg  [127:0] pack_line;
    reg  [127:0] flush_line;

    // Byte rotation by the residue count, one level per count bit
    always @(*) begin : packer
        integer i;
        integer j;

        rotated = s2_data;
        for (j = 0; j < 4; j = j + 1) begin
            if (residue_count[j])
                rotated = (rotated << (8 << j)) | (rotated >> (128 - (8 << j)));
        end

        for (i = 0; i < 16; i = i + 1) begin
            merged[8*i +: 8]  = (i < residue_count) ? residue[8*i +: 8] : rotated[8*i +: 8];
            pack_line[8*i +: 8]  = (pack_full || i < pack_total) ? merged[8*i +: 8] : 8'h00;
            flush_line[8*i +: 8] = (i < residue_count) ? residue[8*i +: 8] : 8'h00;
        end
    end

    wire         line_needed  = pack_full | (s2_last & (pack_total != 5'd0));
    wire         flush_needed = s2_last & pack_full & (pack_spill != 4'd0);

    // Descriptor needs
    wire         need_desc    = start_event | end_event;
    wire         need_entry   = need_desc & ~started;
    wire         lines_done   = ~flush_pending & (~wr_req | wr_grant);
    wire         desc_publish = desc_valid & (desc_written | queue_wr_grant) & (~desc_end | lines_done);
    wire         desc_free    = ~desc_valid | desc_publish;

    wire                  entries_full;
    wire [ENTRY_BITS-1:0] entry_fresh;
    wire [ENTRY_BITS-1:0] entry_now = started ? nal_entry : entry_fresh;

    generate
        if (SHARED_DESCRIPTORS) begin : g_shared
            // Any source takes the entry that the pool offers
            assign entries_full = ~pool_valid;
            assign entry_fresh  = pool_entry;
        end else begin : g_fixed
            // Entries in use per source come straight from registers, so that
            // only the publication of this cycle is added late.
            wire       publish_same = desc_publish & desc_new & (desc_source == target);
            wire [2:0] target_used  = tail[target] - queue_retire[3*target +: 3];
            assign entries_full = (target_used == 3'd4) | ((target_used == 3'd3) & publish_same);
            assign entry_fresh  = tail[target][1:0] + {1'b0, publish_same};
        end
    endgenerate

    // Picture count of the source at the start of its NAL unit
    wire [2:0]   target_session = src_session[3*target +: 3];
    wire [3:0]   session_count  = session_picture[target_session];
    wire         picture_header = (header_now[7:3] == NUT_PH) & src_active[target];
    wire         picture_slot0  = (src_slot[3*target +: 3] == 3'd0);
    wire [3:0]   session_count_next = session_count + {3'd0, picture_slot0};
    wire [3:0]   picture_now    = (start_event & picture_header) ? session_count_next :
                                  (started ? nal_picture : source_picture[target]);

    wire [7:0]   start_line_now = started ? nal_start_line : target_line[7:0];

    // Stage 3 acceptance
    wire         config_ok = cfg_cmd_ready;
    wire         nal_ok    = (~line_needed | (line_free & ~buffer_full)) &
                             (~need_desc | desc_free) &
                             (~need_entry | ~entries_full);
    wire         stage_open  = ~flush_pending & ~hold;
    wire         s3_accept   = s2_valid & stage_open & (s2_config ? config_ok : nal_ok);
    wire         nal_accept  = s3_accept & ~s2_config;
    wire         flush_accept = flush_pending & line_free & ~buffer_full;

    assign advance = ~s2_valid | s3_accept;

    assign cfg_cmd_valid     = s2_valid & s2_config & stage_open;
    assign cfg_cmd_data      = s2_data;
    assign cfg_cmd_malformed = s2_malformed;

    // Packer and NAL unit state
    always @(posedge clk) begin
        if (rst) begin
            residue_count <= 4'd0;
            flush_pending <= 1'b0;
            nal_started   <= 1'b0;
        end else if (flush_accept) begin
            residue_count <= 4'd0;
            flush_pending <= 1'b0;
        end else if (nal_accept) begin
            if (s2_last)
                residue_count <= flush_needed ? pack_spill : 4'd0;
            else
                residue_count <= pack_spill;
            flush_pending <= flush_needed;
            nal_started   <= (started | start_event) & ~s2_last;
        end
    end

    always @(posedge clk) begin
        if (nal_accept) begin
            residue         <= pack_full ? rotated : merged;
            nal_source      <= target;
            nal_header      <= header_now;
            nal_length      <= length_now;
            nal_length_high <= (length_now[15:4] == 12'hFFF);
            nal_over        <= length_over;
            nal_picture     <= picture_now;
            nal_start_line  <= start_line_now;
            if (need_entry)
                nal_entry   <= entry_now;
        end
    end

    // Line write register
    always @(posedge clk) begin
        if (rst)
            wr_req <= 1'b0;
        else if (flush_accept | (nal_accept & line_needed))
            wr_req <= 1'b1;
        else if (wr_grant)
            wr_req <= 1'b0;
    end

    always @(posedge clk) begin
        if (flush_accept | (nal_accept & line_needed)) begin
            wr_source    <= target;
            wr_line_full <= target_line;
            wr_data      <= flush_accept ? flush_line : pack_line;
        end
    end

    assign wr_line = wr_line_full[7:0];

    // Descriptor write register
    always @(posedge clk) begin
        if (rst) begin
            desc_valid   <= 1'b0;
            desc_written <= 1'b0;
        end else if (nal_accept & need_desc) begin
            desc_valid   <= 1'b1;
            desc_written <= 1'b0;
        end else begin
            if (desc_publish)
                desc_valid <= 1'b0;
            if (queue_wr_grant)
                desc_written <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (nal_accept & need_desc) begin
            desc_new      <= ~started;
            desc_end      <= s2_last;
            desc_source   <= target;
            desc_entry    <= entry_now;
            queue_wr_data <= {start_line_now, s2_last ? length_now : 16'd0, header_now, picture_now,
                              s2_last, length_error};
        end
    end

    assign queue_wr_req  = desc_valid & ~desc_written;
    assign queue_wr_addr = {desc_source, desc_entry};

    assign pool_take     = nal_accept & need_entry;
    assign pool_source   = target;

    // Per-source pointers, queue state and picture counts
    always @(posedge clk) begin : source_state
        integer i;

        if (rst) begin
            for (i = 0; i < 8; i = i + 1) begin
                line_written[i]    <= 9'd0;
                tail[i]            <= {(ENTRY_BITS+1){1'b0}};
                open_flag[i]       <= 1'b0;
                open_entry[i]      <= {ENTRY_BITS{1'b0}};
                source_picture[i]  <= 4'd0;
                session_picture[i] <= 4'd0;
            end
            nal_accepted <= 16'd0;
        end else begin
            if (wr_req & wr_grant)
                line_written[wr_source] <= line_after_pending;

            if (desc_publish) begin
                if (desc_new)
                    tail[desc_source] <= tail[desc_source] + {{ENTRY_BITS{1'b0}}, 1'b1};
                if (!desc_end) begin
                    open_flag[desc_source]  <= 1'b1;
                    open_entry[desc_source] <= desc_entry;
                end else begin
                    open_flag[desc_source]  <= 1'b0;
                end
            end

            if (nal_accept & start_event & picture_header) begin
                source_picture[target] <= session_count_next;
                if (picture_slot0)
                    session_picture[target_session] <= session_count_next;
            end

            if (nal_accept & need_entry)
                nal_accepted <= nal_accepted + 16'd1;
        end
    end

    assign event_length_error = nal_accept & length_error;

    // ------------------------------------------------------------------------
    // Output vectors
    // ------------------------------------------------------------------------

    genvar source;
    generate
        for (source = 0; source < 8; source = source + 1) begin : g_source
            assign wr_pointer[9*source +: 9]     = line_written[source];
            assign queue_tail[(ENTRY_BITS+1)*source +: ENTRY_BITS+1] = tail[source];
            assign nal_open[source]              = open_flag[source];
            assign nal_open_entry[ENTRY_BITS*source +: ENTRY_BITS] = open_entry[source];
            assign src_picture[4*source +: 4]    = source_picture[source];
        end
    endgenerate

endmodule

`default_nettype wire
