// ============================================================================
// bsr_engine.v
// Rewrite engine: fetch, parse control and item report
// ============================================================================

module bsr_engine #(
    parameter ENTRY_BITS = 2
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    scan_en,

    // Dispatcher
    input  wire                    assign_valid,
    input  wire [2:0]              assign_source,
    input  wire [ENTRY_BITS-1:0]   assign_entry,
    input  wire [45:0]             assign_descriptor,
    output wire                    engine_idle,

    // Ingress progress
    input  wire [71:0]             wr_pointer,
    input  wire [71:0]             free_pointer,
    input  wire [7:0]              nal_open,
    input  wire [8*ENTRY_BITS-1:0] nal_open_entry,
    input  wire                    queue_wr_req,
    input  wire [ENTRY_BITS+2:0]   queue_wr_addr,
    input  wire [45:0]             queue_wr_data,
    input  wire                    queue_wr_grant,

    // Header read port
    output reg                     header_rd_req,
    output reg  [2:0]              header_rd_source,
    output wire [7:0]              header_rd_line,
    input  wire                    header_rd_grant,
    input  wire                    header_rd_valid,
    input  wire [127:0]            header_rd_data,

    // Map read port
    output reg                     map_rd_req,
    output wire [5:0]              map_rd_addr,
    input  wire                    map_rd_grant,
    // Entry bits 27:24 (valid, source) are implied by src_active.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [27:0]             map_rd_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // Configuration
    input  wire [31:0]             pass_types,
    input  wire [23:0]             src_alf_base,
    input  wire [31:0]             src_alf_count,
    input  wire [23:0]             src_session,
    input  wire [23:0]             src_slot,
    input  wire [7:0]              src_active,
    input  wire [47:0]             ses_pps_id,
    input  wire [31:0]             ses_subpic_len_m1,

    // Source context
    input  wire [129:0]            context_read_data,
    output reg                     context_write_req,
    output wire [2:0]              context_write_source,
    output wire [129:0]            context_write_data,
    input  wire                    context_write_grant,

    // Item
    output wire                    item_valid,
    output wire [2:0]              item_source,
    output wire [ENTRY_BITS-1:0]   item_entry,
    output wire [2:0]              item_session,
    output wire [2:0]              item_slot,
    output wire [3:0]              item_picture,
    output reg  [2:0]              item_kind,
    output reg                     item_irap,
    output wire [31:0]             item_signature,
    output wire [45:0]             item_descriptor,
    output reg  [6:0]              item_header_bytes,
    output reg  [6:0]              item_payload_offset,
    output reg  [3:0]              item_drop_reason,
    input  wire [1:0]              header_line_select,
    output wire [127:0]            header_line_data,
    output wire [511:0]            header_buffer_data,
    input  wire                    item_release
);

    // ------------------------------------------------------------------------
    // Encodings
    // ------------------------------------------------------------------------

    localparam [3:0] ST_IDLE      = 4'd0;
    localparam [3:0] ST_SETUP     = 4'd1;
    localparam [3:0] ST_MAP_ASK   = 4'd2;
    localparam [3:0] ST_MAP_DATA  = 4'd3;
    localparam [3:0] ST_MAP_JOIN  = 4'd4;
    localparam [3:0] ST_MAP_ALIGN = 4'd5;
    localparam [3:0] ST_PARSE     = 4'd6;
    localparam [3:0] ST_DRAIN     = 4'd7;
    localparam [3:0] ST_FLUSH     = 4'd8;
    localparam [3:0] ST_CONTEXT   = 4'd9;
    localparam [3:0] ST_REPORT    = 4'd10;

    localparam [2:0] STRUCT_SPS   = 3'd0;
    localparam [2:0] STRUCT_PPS   = 3'd1;
    localparam [2:0] STRUCT_PH    = 3'd2;
    localparam [2:0] STRUCT_SLICE = 3'd3;
    localparam [2:0] STRUCT_APS   = 3'd4;

    localparam [1:0] ACT_REPORT   = 2'd0;
    localparam [1:0] ACT_PARSE    = 2'd1;
    localparam [1:0] ACT_MAP      = 2'd2;

    localparam [2:0] KIND_DROPPED    = 3'd0;
    localparam [2:0] KIND_PH_SLOT0   = 3'd1;
    localparam [2:0] KIND_PH_OTHER   = 3'd2;
    localparam [2:0] KIND_ALF_APS    = 3'd3;
    localparam [2:0] KIND_SLICE      = 3'd4;
    localparam [2:0] KIND_PASSED     = 3'd5;
    localparam [2:0] KIND_PH_LOST    = 3'd6;
    localparam [2:0] KIND_SLICE_LOST = 3'd7;

    // A drop reason is the index of the counter that the sequencer bumps.
    // Reason 0 is not counted (an accepted SPS or PPS, or a descriptor error
    // that ingress has counted already).
    localparam [3:0] DROP_NONE      = 4'd0;
    localparam [3:0] DROP_NOT_READY = 4'd3;
    localparam [3:0] DROP_TYPE      = 4'd7;
    localparam [3:0] DROP_VIOLATION = 4'd8;
    localparam [3:0] DROP_HEADER    = 4'd10;

    localparam [4:0] NUT_VPS        = 5'd14;
    localparam [4:0] NUT_SPS        = 5'd15;
    localparam [4:0] NUT_PPS        = 5'd16;
    localparam [4:0] NUT_PREFIX_APS = 5'd17;
    localparam [4:0] NUT_SUFFIX_APS = 5'd18;
    localparam [4:0] NUT_PH         = 5'd19;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    reg  [3:0] state;
    wire       engine_clock;

    // The engine sleeps while idle and while its item waits to be released,
    // except to take the end descriptor of its NAL unit. The gate wakes on
    // any end write to the engine's own queue entry while it reports, which
    // covers every snoop_end that changes a register, because the full
    // match runs through the queue's read data and missed the gate's setup.
    wire snoop_end;
    wire snoop_wake;
    wire clock_enable = rst | assign_valid | item_release | snoop_wake |
                        ((state != ST_IDLE) & (state != ST_REPORT));

    bsr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .scan_enable (scan_en),
        .gated_clk   (engine_clock)
    );

    // ------------------------------------------------------------------------
    // Assignment
    // ------------------------------------------------------------------------

    reg  [2:0]  source;
    reg  [ENTRY_BITS-1:0] entry;
    reg  [45:0] descriptor;
    reg  [2:0]  session;
    reg  [2:0]  slot;
    reg         active;
    reg  [2:0]  alf_base;
    reg  [3:0]  alf_count;
    reg  [5:0]  merged_pps_id;
    reg  [3:0]  subpic_len_m1;
    reg  [8:0]  free_at_assign;
    reg         pass_bit;

    wire [2:0]  session_in = src_session[3*assign_source +: 3];

    always @(posedge engine_clock) begin
        if (state == ST_IDLE && assign_valid) begin
            source         <= assign_source;
            entry          <= assign_entry;
            session        <= session_in;
            slot           <= src_slot[3*assign_source +: 3];
            active         <= src_active[assign_source];
            alf_base       <= src_alf_base[3*assign_source +: 3];
            alf_count      <= src_alf_count[4*assign_source +: 4];
            merged_pps_id  <= ses_pps_id[6*session_in +: 6];
            subpic_len_m1  <= ses_subpic_len_m1[4*session_in +: 4];
            free_at_assign <= free_pointer[9*assign_source +: 9];
            pass_bit       <= pass_types[assign_descriptor[13:9]];
        end
    end

    // The descriptor is completed by the ingress end write, seen here on the
    // queue write port from the assignment cycle on.
    wire [2:0]  snoop_source = (state == ST_IDLE) ? assign_source : source;
    wire [ENTRY_BITS-1:0] snoop_entry = (state == ST_IDLE) ? assign_entry : entry;
    wire [7:0]  snoop_start  = (state == ST_IDLE) ? assign_descriptor[45:38] : descriptor[45:38];
    assign      snoop_end    = queue_wr_req & queue_wr_grant & queue_wr_data[1] &
                               (queue_wr_addr == {snoop_source, snoop_entry}) &
                               (queue_wr_data[45:38] == snoop_start);
    assign      snoop_wake   = queue_wr_req & queue_wr_data[1] & (state == ST_REPORT) &
                               (queue_wr_addr == {source, entry});

    always @(posedge engine_clock) begin
        if (state == ST_IDLE && assign_valid) begin
            descriptor <= snoop_end ? {assign_descriptor[45:38], queue_wr_data[37:0]} : assign_descriptor;
        end else if (state != ST_IDLE && snoop_end) begin
            descriptor[37:22] <= queue_wr_data[37:22];
            descriptor[1:0]   <= queue_wr_data[1:0];
        end
    end

    wire [4:0]  nal_type      = descriptor[13:9];
    wire        length_known  = descriptor[1];
    wire [15:0] rbsp_length   = descriptor[37:22];

    // ------------------------------------------------------------------------
    // Lines written so far
    // ------------------------------------------------------------------------

    // The start line gets its ninth bit from the free pointer, which never
    // passes the start of a NAL unit still held by an engine. That tells a
    // full buffer (256 lines written) from an empty one.
    reg  [8:0] start9;
    reg  [8:0] written;
    reg        closed_seen;
    reg  [4:0] closed_lines;

    wire [7:0] start_offset = descriptor[45:38] - free_at_assign[7:0];
    wire [8:0] written_now  = wr_pointer[9*source +: 9] - start9;
    wire       still_open   = nal_open[source] & (nal_open_entry[ENTRY_BITS*source +: ENTRY_BITS] == entry);

    always @(posedge engine_clock) begin
        if (state == ST_SETUP) begin
            start9       <= free_at_assign + {1'b0, start_offset};
            written      <= 9'd0;
            closed_seen  <= 1'b0;
            closed_lines <= 5'd0;
        end else begin
            written <= written_now;
            if (!closed_seen && !still_open && !length_known) begin
                closed_seen  <= 1'b1;
                closed_lines <= (written_now > 9'd31) ? 5'd31 : written_now[4:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Classification
    // ------------------------------------------------------------------------

    reg  [2:0]  structure;
    wire [129:0] context_copy;
    wire        ready = context_copy[2];
    wire        is_vcl = (nal_type <= 5'd3) | ((nal_type >= 5'd7) & (nal_type <= 5'd10));
    wire        is_pass_class = ((nal_type >= 5'd4) & (nal_type <= 5'd6)) |
                                ((nal_type >= 5'd11) & (nal_type <= 5'd13)) | (nal_type >= 5'd20);

    reg  [1:0]  setup_action;
    reg  [2:0]  setup_structure;
    reg  [2:0]  setup_kind;
    reg  [3:0]  setup_reason;

    always @* begin
        setup_action    = ACT_REPORT;
        setup_structure = STRUCT_APS;
        setup_kind      = KIND_DROPPED;
        setup_reason    = DROP_NONE;
        if (descriptor[0]) begin
            setup_reason = DROP_NONE;
        end else if (nal_type == NUT_SPS) begin
            setup_action    = ACT_PARSE;
            setup_structure = STRUCT_SPS;
        end else if (nal_type == NUT_PPS) begin
            setup_action    = ACT_PARSE;
            setup_structure = STRUCT_PPS;
        end else if (!active) begin
            setup_reason = DROP_NOT_READY;
        end else if (nal_type == NUT_VPS || nal_type == NUT_SUFFIX_APS) begin
            setup_reason = DROP_TYPE;
        end else if (!ready) begin
            setup_reason = DROP_NOT_READY;
            if (nal_type == NUT_PH && slot == 3'd0) begin
                setup_kind = KIND_PH_LOST;
            end else if (is_vcl) begin
                setup_kind = KIND_SLICE_LOST;
            end
        end else if (is_pass_class) begin
            setup_kind   = pass_bit ? KIND_PASSED : KIND_DROPPED;
            setup_reason = pass_bit ? DROP_NONE : DROP_TYPE;
        end else if (nal_type == NUT_PH) begin
            setup_action    = ACT_PARSE;
            setup_structure = STRUCT_PH;
        end else if (nal_type == NUT_PREFIX_APS) begin
            setup_action    = ACT_PARSE;
            setup_structure = STRUCT_APS;
        end else if (is_vcl) begin
            setup_action    = ACT_MAP;
            setup_structure = STRUCT_SLICE;
        end
    end

    // ------------------------------------------------------------------------
    // Substituted codes
    // ------------------------------------------------------------------------

    // ue(v) of the merged PPS ID, left-aligned
    wire [6:0] pps_code_number = {1'b0, merged_pps_id} + 7'd1;
    reg  [5:0] pps_length;

    always @* begin
        casez (pps_code_number)
            7'b1?????? : pps_length = 6'd13;
            7'b01????? : pps_length = 6'd11;
            7'b001???? : pps_length = 6'd9;
            7'b0001??? : pps_length = 6'd7;
            7'b00001?? : pps_length = 6'd5;
            7'b000001? : pps_length = 6'd3;
            default    : pps_length = 6'd1;
        endcase
    end

    reg  [31:0] pps_code;
    reg  [5:0]  pps_code_length;

    // sh_subpic_id and sh_slice_address from the map, joined after the flag bit
    reg  [15:0] map_subpic_id;
    reg  [3:0]  map_address;
    reg  [3:0]  map_address_bits;
    reg  [30:0] insert_joined;
    reg  [4:0]  insert_total;
    reg  [30:0] insert_code;
    reg  [5:0]  insert_length;

    wire [4:0]  subpic_length  = {1'b0, subpic_len_m1} + 5'd1;
    wire [15:0] subpic_masked  = map_subpic_id & ~(16'hFFFF << subpic_length);
    wire [14:0] address_masked = {11'd0, map_address} & ~(15'h7FFF << map_address_bits);

    always @(posedge engine_clock) begin
        if (state == ST_SETUP) begin
            pps_code        <= {25'd0, pps_code_number} << (6'd32 - pps_length);
            pps_code_length <= pps_length;
        end
        if (state == ST_MAP_DATA) begin
            map_subpic_id    <= map_rd_data[23:8];
            map_address      <= map_rd_data[7:4];
            map_address_bits <= map_rd_data[3:0];
        end
        if (state == ST_MAP_JOIN) begin
            insert_joined <= ({15'd0, subpic_masked} << map_address_bits) | {16'd0, address_masked};
            insert_total  <= subpic_length + {1'b0, map_address_bits};
        end
        if (state == ST_MAP_ALIGN) begin
            insert_code   <= insert_joined << (5'd31 - insert_total);
            insert_length <= {1'b0, insert_total} + 6'd1;
        end
    end

    assign map_rd_addr = {session, slot};

    // ------------------------------------------------------------------------
    // Line fetch
    // ------------------------------------------------------------------------

    reg  [4:0]   fetch_line;
    reg  [4:0]   pending_line;
    reg  [4:0]   slot0_line;
    reg  [4:0]   slot1_line;
    reg  [1:0]   slot_valid;
    reg  [127:0] slot0_data;
    reg  [127:0] slot1_data;

    // The byte counts drop bits 2:0, which are 0 once the header is aligned.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0]  pointer;
    wire [9:0]   header_fill;
    /* verilator lint_on UNUSEDSIGNAL */

    wire         window_large = (structure == STRUCT_SPS) | (structure == STRUCT_PPS);
    wire [4:0]   window_lines = window_large ? 5'd16 : 5'd4;
    wire [4:0]   length_lines = (rbsp_length > 16'd496) ? 5'd31 :
                                (rbsp_length[8:4] + {4'd0, |rbsp_length[3:0]});
    wire [4:0]   end_lines    = length_known ? length_lines :
                                closed_seen  ? closed_lines : 5'd31;
    wire [4:0]   stop_line    = (end_lines < window_lines) ? end_lines : window_lines;

    wire [11:0]  window_bits  = window_large ? 12'd2048 : 12'd512;
    wire [11:0]  end_bits     = length_known ? ((rbsp_length > 16'd511) ? 12'd4095 : {rbsp_length[8:0], 3'd0}) :
                                closed_seen  ? {closed_lines, 7'd0} : 12'd4095;
    wire [11:0]  limit_bits   = (end_bits < window_bits) ? end_bits : window_bits;

    wire         fetching     = (state == ST_MAP_ASK) | (state == ST_MAP_DATA) | (state == ST_MAP_JOIN) |
                                (state == ST_MAP_ALIGN) | (state == ST_PARSE);
    wire         fetch_allowed = fetching & (fetch_line < stop_line) &
                                 (fetch_line <= pointer[11:7] + 5'd1) & (written > {4'd0, fetch_line});

    assign header_rd_line = descriptor[45:38] + {3'd0, fetch_line};

    always @(posedge engine_clock) begin
        if (rst || (header_rd_req && header_rd_grant)) begin
            header_rd_req <= 1'b0;
        end else begin
            header_rd_req <= fetch_allowed;
        end
    end

    always @(posedge engine_clock) begin
        if (state == ST_SETUP) begin
            fetch_line       <= 5'd0;
            header_rd_source <= source;
        end else if (header_rd_req && header_rd_grant) begin
            fetch_line   <= fetch_line + 5'd1;
            pending_line <= fetch_line;
        end
    end

    always @(posedge engine_clock) begin
        if (rst || state == ST_SETUP) begin
            slot_valid <= 2'b00;
        end else if (header_rd_valid) begin
            slot_valid[pending_line[0]] <= 1'b1;
            if (pending_line[0]) begin
                slot1_line <= pending_line;
            end else begin
                slot0_line <= pending_line;
            end
        end
    end

    wire slot0_clock;
    wire slot1_clock;

    bsr_clock_gate u_slot0_gate (
        .clk         (engine_clock),
        .enable      (rst | (header_rd_valid & ~pending_line[0])),
        .scan_enable (scan_en),
        .gated_clk   (slot0_clock)
    );

    bsr_clock_gate u_slot1_gate (
        .clk         (engine_clock),
        .enable      (rst | (header_rd_valid & pending_line[0])),
        .scan_enable (scan_en),
        .gated_clk   (slot1_clock)
    );

    always @(posedge slot0_clock) begin
        slot0_data <= header_rd_data;
    end

    always @(posedge slot1_clock) begin
        slot1_data <= header_rd_data;
    end

    // ------------------------------------------------------------------------
    // Parser, sequencer and packer
    // ------------------------------------------------------------------------

    wire        parse_start = ((state == ST_SETUP) & (setup_action == ACT_PARSE)) | (state == ST_MAP_ALIGN);
    wire        advance;
    wire        stall;
    wire [7:0]  window_top;
    wire [2:0]  element_kind;
    wire [5:0]  element_width;
    wire [15:0] d_value;
    wire        d_first_bit;
    wire        d_limit;
    wire [31:0] d_code;
    wire [31:0] d_code_right;
    wire [5:0]  d_length;
    wire        d_emit;
    wire [2:0]  d_sub;
    wire        d_signature;
    wire        finished;
    wire        violation;
    wire        header_error;
    wire        type_drop;
    wire        irap;
    wire        packer_busy;
    wire        overflow;
    wire [31:0] signature;

    bsr_engine_parser u_parser (
        .clk          (engine_clock),
        .start        (parse_start),
        .slot0_data   (slot0_data),
        .slot1_data   (slot1_data),
        .slot0_line   (slot0_line),
        .slot1_line   (slot1_line),
        .slot_valid   (slot_valid),
        .stop_line    (stop_line),
        .limit_bits   (limit_bits),
        .kind         (element_kind),
        .width        (element_width),
        .advance      (advance),
        .stall        (stall),
        .window_top   (window_top),
        .pointer      (pointer),
        .d_value      (d_value),
        .d_first_bit  (d_first_bit),
        .d_limit      (d_limit),
        .d_code       (d_code),
        .d_code_right (d_code_right),
        .d_length     (d_length)
    );

    bsr_syntax_sequencer u_sequencer (
        .clk               (engine_clock),
        .rst               (rst),
        .start             (parse_start),
        .structure         ((state == ST_SETUP) ? setup_structure : structure),
        .nal_irap          ((nal_type >= 5'd7) & (nal_type <= 5'd10)),
        .nal_idr           ((nal_type == 5'd7) | (nal_type == 5'd8)),
        .alf_count         (alf_count),
        .context_load      ((state == ST_IDLE) & assign_valid),
        .context_load_data (context_read_data),
        .context_data      (context_copy),
        .stall             (stall),
        .window_top        (window_top),
        .advance           (advance),
        .kind              (element_kind),
        .width             (element_width),
        .d_value           (d_value),
        .d_first_bit       (d_first_bit),
        .d_limit           (d_limit),
        .d_emit            (d_emit),
        .d_sub             (d_sub),
        .d_signature       (d_signature),
        .finished          (finished),
        .violation         (violation),
        .header_error      (header_error),
        .type_drop         (type_drop),
        .irap              (irap)
    );

    bsr_engine_packer u_packer (
        .clk                (engine_clock),
        .rst                (rst),
        .scan_en            (scan_en),
        .start              (parse_start),
        .emit_enable        (~window_large),
        .flush              (state == ST_FLUSH),
        .d_emit             (d_emit),
        .d_sub              (d_sub),
        .d_signature        (d_signature),
        .d_code             (d_code),
        .d_code_right       (d_code_right),
        .d_length           (d_length),
        .alf_base           (alf_base),
        .pps_code           (pps_code),
        .pps_length         (pps_code_length),
        .insert_code        (insert_code),
        .insert_length      (insert_length),
        .busy               (packer_busy),
        .fill               (header_fill),
        .overflow           (overflow),
        .signature          (signature),
        .header_line_select (header_line_select),
        .header_line_data   (header_line_data),
        .header_buffer_data (header_buffer_data)
    );

    // ------------------------------------------------------------------------
    // Outcome and context write-back
    // ------------------------------------------------------------------------

    wire header_failed = header_error | overflow;
    wire writes_fields = (structure == STRUCT_SPS) | (structure == STRUCT_PPS) | (structure == STRUCT_PH);
    reg  [2:0] state_bits;

    always @* begin
        state_bits = context_copy[2:0];
        if (violation) begin
            state_bits = 3'b001;
        end else if (!header_failed && !type_drop && structure == STRUCT_SPS) begin
            state_bits = {1'b0, 1'b1, context_copy[0]};
        end else if (!header_failed && !type_drop && structure == STRUCT_PPS) begin
            state_bits = {1'b1, context_copy[1], 1'b0};
        end
    end

    assign context_write_source = source;
    assign context_write_data   = {context_copy[129:3], state_bits};

    always @(posedge engine_clock) begin
        if (rst) begin
            context_write_req <= 1'b0;
        end else if (state == ST_FLUSH) begin
            context_write_req <= writes_fields | violation;
        end else if (context_write_grant) begin
            context_write_req <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    always @(posedge engine_clock) begin
        if (rst) begin
            state      <= ST_IDLE;
            map_rd_req <= 1'b0;
        end else begin
            case (state)
                ST_IDLE : begin
                    if (assign_valid) begin
                        state <= ST_SETUP;
                    end
                end
                ST_SETUP : begin
                    structure <= setup_structure;
                    case (setup_action)
                        ACT_PARSE : state <= ST_PARSE;
                        ACT_MAP   : begin
                            state      <= ST_MAP_ASK;
                            map_rd_req <= 1'b1;
                        end
                        default   : state <= ST_REPORT;
                    endcase
                end
                ST_MAP_ASK : begin
                    if (map_rd_grant) begin
                        map_rd_req <= 1'b0;
                        state      <= ST_MAP_DATA;
                    end
                end
                ST_MAP_DATA  : state <= ST_MAP_JOIN;
                ST_MAP_JOIN  : state <= ST_MAP_ALIGN;
                ST_MAP_ALIGN : state <= ST_PARSE;
                ST_PARSE : begin
                    if (finished) begin
                        state <= ST_DRAIN;
                    end
                end
                ST_DRAIN : begin
                    if (!packer_busy) begin
                        state <= ST_FLUSH;
                    end
                end
                ST_FLUSH   : state <= ST_CONTEXT;
                ST_CONTEXT : begin
                    if (!context_write_req || context_write_grant) begin
                        state <= ST_REPORT;
                    end
                end
                ST_REPORT : begin
                    if (item_release) begin
                        state <= ST_IDLE;
                    end
                end
                default : state <= ST_IDLE;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Item
    // ------------------------------------------------------------------------

    // A dropped slot 0 PH or slice still reports its place in the session's
    // order, so the sequencer can skip the picture or the slot at once.
    wire [2:0] lost_kind = (structure == STRUCT_PH && slot == 3'd0) ? KIND_PH_LOST
                         : (structure == STRUCT_SLICE) ? KIND_SLICE_LOST
                         : KIND_DROPPED;

    always @(posedge engine_clock) begin
        if (state == ST_SETUP) begin
            item_kind           <= setup_kind;
            item_drop_reason    <= setup_reason;
            item_irap           <= 1'b0;
            item_header_bytes   <= 7'd0;
            item_payload_offset <= 7'd0;
        end else if (state == ST_FLUSH) begin
            item_irap           <= irap;
            item_header_bytes   <= header_fill[9:3];
            item_payload_offset <= pointer[9:3];
            item_drop_reason    <= DROP_NONE;
            if (descriptor[0]) begin
                item_kind <= KIND_DROPPED;
            end else if (type_drop) begin
                item_kind        <= KIND_DROPPED;
                item_drop_reason <= DROP_TYPE;
            end else if (violation) begin
                item_kind        <= lost_kind;
                item_drop_reason <= DROP_VIOLATION;
            end else if (header_failed) begin
                item_kind        <= lost_kind;
                item_drop_reason <= DROP_HEADER;
            end else begin
                case (structure)
                    STRUCT_PH    : item_kind <= (slot == 3'd0) ? KIND_PH_SLOT0 : KIND_PH_OTHER;
                    STRUCT_SLICE : item_kind <= KIND_SLICE;
                    STRUCT_APS   : item_kind <= KIND_ALF_APS;
                    default      : item_kind <= KIND_DROPPED;
                endcase
            end
        end
    end

    assign engine_idle     = (state == ST_IDLE);
    assign item_valid      = (state == ST_REPORT);
    assign item_source     = source;
    assign item_entry      = entry;
    assign item_session    = session;
    assign item_slot       = slot;
    assign item_picture    = descriptor[5:2];
    assign item_descriptor = descriptor;
    assign item_signature  = signature;

endmodule
