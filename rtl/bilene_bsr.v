// ============================================================================
// bilene_bsr.v
// Bilene-BSR subpicture merge rewriter, top level
// ============================================================================

`default_nettype none

// BSR_V2 selects the payload-rate derivative, bilene_bsr_v2
module bilene_bsr #(
`ifdef BSR_V2
    parameter NUM_ENGINES = 3
`else
    parameter NUM_ENGINES = 2
`endif
) (
    input  wire         clk_core,
    input  wire         clk_egress,
    input  wire         rst_core_n,
    input  wire         rst_egress_n,

    input  wire [127:0] s_axis_tdata,
    input  wire [15:0]  s_axis_tkeep,
    input  wire         s_axis_tlast,
    input  wire [3:0]   s_axis_tid,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    output wire [127:0] m_axis_tdata,
    output wire [15:0]  m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire [3:0]   m_axis_tid,
    output wire         m_axis_tuser,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,

    input  wire         scan_en,
    // scan_in has no load until the chains are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    localparam E = NUM_ENGINES;

    // Derivative features
`ifdef BSR_V2
    localparam POOLED_BANKS       = 1;
    localparam SHARED_DESCRIPTORS = 1;
    localparam COMMAND_QUEUE      = 1;
`else
    localparam POOLED_BANKS       = 0;
    localparam SHARED_DESCRIPTORS = 0;
    localparam COMMAND_QUEUE      = 0;
`endif

    // Descriptor entry index, and queue keys of {source, entry}
    localparam N = SHARED_DESCRIPTORS ? 5 : 2;
    localparam K = N + 3;

    assign scan_out = 16'd0;

    // ========================================================================
    // Resets
    // ========================================================================

    wire core_reset_n;
    wire egress_reset_n;

    bsr_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .rst_n_out (core_reset_n)
    );

    bsr_reset_sync u_egress_reset_sync (
        .clk       (clk_egress),
        .rst_n_in  (rst_egress_n),
        .rst_n_out (egress_reset_n)
    );

    wire rst        = ~core_reset_n;
    wire egress_rst = ~egress_reset_n;

    // ========================================================================
    // Nets between units
    // ========================================================================

    // Configuration commands
    wire         cfg_cmd_valid;
    wire [127:0] cfg_cmd_data;
    wire         cfg_cmd_malformed;
    wire         cfg_cmd_ready;
    wire         hold;

    // Registers
    wire [31:0]  pass_types;
    wire [19:0]  watchdog_limit;
    wire [23:0]  src_alf_base;
    wire [31:0]  src_alf_count;
    wire [23:0]  src_session;
    wire [23:0]  src_slot;
    wire [7:0]   src_active;
    wire [7:0]   ses_enable;
    wire [23:0]  ses_slot_count_m1;
    wire [47:0]  ses_pps_id;
    wire [31:0]  ses_subpic_len_m1;
    wire [71:0]  ses_vps_bytes;
    wire [71:0]  ses_sps_bytes;
    wire [71:0]  ses_pps_bytes;
    wire [7:0]   src_error;
    wire [31:0]  src_picture;

    // Payload buffer writes
    wire         wr_req;
    wire [2:0]   wr_source;
    wire [7:0]   wr_line;
    wire [127:0] wr_data;
    wire         wr_grant;
    wire [71:0]  wr_pointer;
    wire [71:0]  free_pointer;

    // Descriptors
    wire [7:0]     nal_open;
    wire [8*N-1:0] nal_open_entry;
    wire           queue_wr_req;
    wire [K-1:0]   queue_wr_addr;
    wire [45:0]    queue_wr_data;
    wire           queue_wr_grant;
    wire [8*N+7:0] queue_tail;
    wire [23:0]    queue_retire;
    wire           queue_rd_req;
    wire [K-1:0]   queue_rd_addr;
    wire [45:0]    queue_rd_data;
    wire           pool_valid;
    wire [N-1:0]   pool_entry;
    wire           pool_take;
    wire [2:0]     pool_source;
    wire [8*N-1:0] queue_next;
    wire [7:0]     queue_next_valid;
    wire [8*N+7:0] queue_head;
    wire [32*N-1:0] queue_link;
    wire [15:0]    nal_accepted;
    wire [15:0]    nal_retired;
    wire [5:0]     nal_assigned;
    wire           dispatch_idle;

    // Payload reads
    wire         move_rd_req;
    wire [2:0]   move_rd_source;
    wire [7:0]   move_rd_line;
    wire [2:0]   move_rd_pair;
    wire         move_rd_grant;
    wire [127:0] move_rd_data;

    // Engines
    wire [E-1:0]     engine_idle;
    wire [E-1:0]     assign_valid;
    wire [2:0]       assign_source;
    wire [N-1:0]     assign_entry;
    wire [45:0]      assign_descriptor;
    wire [E-1:0]     header_rd_req;
    wire [3*E-1:0]   header_rd_source;
    wire [8*E-1:0]   header_rd_line;
    wire [E-1:0]     header_rd_grant;
    wire [E-1:0]     header_rd_valid;
    wire [127:0]     header_rd_data;
    wire [E-1:0]     map_rd_req;
    wire [6*E-1:0]   map_rd_addr;
    wire [E-1:0]     map_rd_grant;
    wire [27:0]      map_rd_data;
    wire [129:0]     context_read_data;
    wire [E-1:0]     context_write_req;
    wire [3*E-1:0]   context_write_source;
    wire [130*E-1:0] context_write_data;
    wire [E-1:0]     context_write_grant;

    // Items and headers
    wire [E-1:0]     item_valid;
    wire [3*E-1:0]   item_source;
    wire [N*E-1:0]   item_entry;
    wire [3*E-1:0]   item_session;
    wire [3*E-1:0]   item_slot;
    wire [4*E-1:0]   item_picture;
    wire [3*E-1:0]   item_kind;
    wire [E-1:0]     item_irap;
    wire [32*E-1:0]  item_signature;
    wire [46*E-1:0]  item_descriptor;
    wire [7*E-1:0]   item_header_bytes;
    wire [7*E-1:0]   item_payload_offset;
    wire [4*E-1:0]   item_drop_reason;
    wire [E-1:0]     item_release;
    wire [E-1:0]     item_waiting;
    wire [E-1:0]     header_done;
    wire [2*E-1:0]   header_line_select;
    wire [128*E-1:0] header_line_data;
    wire [512*E-1:0] header_buffer_data;

    // Sequencer state
    wire [15:0]  awaited_state;
    wire [23:0]  awaited_slot;
    wire [31:0]  awaited_picture;

    // Mover commands
    wire         command_valid;
    wire         command_ready;
    wire [1:0]   command_kind;
    wire [3:0]   command_tid;
    wire [2:0]   command_engine;
    wire [2:0]   command_source;
    wire [N-1:0] command_entry;
    wire [45:0]  command_descriptor;
    wire [6:0]   command_header_bytes;
    wire [6:0]   command_payload_offset;
    wire [16:0]  command_template;
    wire [127:0] command_readback;

    // Readback and template store
    wire         rb_valid;
    wire [127:0] rb_data;
    wire         rb_ready;
    wire         tpl_wr_req;
    wire [5:0]   tpl_wr_addr;
    wire [255:0] tpl_wr_data;
    wire         tpl_wr_grant;
    wire         tpl_rd_req;
    wire [5:0]   tpl_rd_addr;
    wire         tpl_rd_grant;
    wire [255:0] tpl_rd_data;

    // Egress FIFO
    wire         fifo_wr_valid;
    wire [149:0] fifo_wr_data;
    wire         fifo_full;
    wire         egress_reset;
    wire         fifo_rd_valid;
    wire [149:0] fifo_rd_data;
    wire         fifo_rd_take;
    wire         core_reset;

    // Counter events
    wire         event_tid_drop;
    wire         event_reset_discard;
    wire         event_length_error;
    wire [12:0]  event_ingress = {1'b0, event_length_error, 8'd0, event_reset_discard, 1'b0, event_tid_drop};
    wire [12:0]  event_sequencer;
    wire [12:0]  event_mover;

    // ========================================================================
    // Front units
    // ========================================================================

    bsr_ingress #(
        .ENTRY_BITS         (N),
        .SHARED_DESCRIPTORS (SHARED_DESCRIPTORS)
    ) u_ingress (
        .clk                 (clk_core),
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
        .pool_valid          (pool_valid),
        .pool_entry          (pool_entry),
        .pool_take           (pool_take),
        .pool_source         (pool_source),
        .nal_accepted        (nal_accepted),
        .event_tid_drop      (event_tid_drop),
        .event_reset_discard (event_reset_discard),
        .event_length_error  (event_length_error)
    );

    // The instance keeps its name in both levels, so that the flow and the
    // release netlist find the buffers where they were
`ifdef BSR_V2
    bsr_payload_banks #(
        .NUM_ENGINES (E)
    ) u_buffers (
        .clk              (clk_core),
        .rst              (rst),
        .scan_en          (scan_en),
        .wr_req           (wr_req),
        .wr_source        (wr_source),
        .wr_line          (wr_line),
        .wr_data          (wr_data),
        .wr_grant         (wr_grant),
        .move_rd_req      (move_rd_req),
        .move_rd_source   (move_rd_source),
        .move_rd_line     (move_rd_line),
        .move_rd_pair     (move_rd_pair),
        .move_rd_grant    (move_rd_grant),
        .move_rd_data     (move_rd_data),
        .header_rd_req    (header_rd_req),
        .header_rd_source (header_rd_source),
        .header_rd_line   (header_rd_line),
        .header_rd_grant  (header_rd_grant),
        .header_rd_valid  (header_rd_valid),
        .header_rd_data   (header_rd_data)
    );
`else
    bsr_payload_buffers #(
        .NUM_ENGINES (E)
    ) u_buffers (
        .clk              (clk_core),
        .rst              (rst),
        .scan_en          (scan_en),
        .wr_req           (wr_req),
        .wr_source        (wr_source),
        .wr_line          (wr_line),
        .wr_data          (wr_data),
        .wr_grant         (wr_grant),
        .move_rd_req      (move_rd_req),
        .move_rd_source   (move_rd_source),
        .move_rd_line     (move_rd_line),
        .move_rd_data     (move_rd_data),
        .header_rd_req    (header_rd_req),
        .header_rd_source (header_rd_source),
        .header_rd_line   (header_rd_line),
        .header_rd_grant  (header_rd_grant),
        .header_rd_valid  (header_rd_valid),
        .header_rd_data   (header_rd_data)
    );

    assign move_rd_grant = 1'b1;
`endif

    bsr_dispatch #(
        .NUM_ENGINES        (E),
        .ENTRY_BITS         (N),
        .SHARED_DESCRIPTORS (SHARED_DESCRIPTORS)
    ) u_dispatch (
        .clk               (clk_core),
        .rst               (rst),
        .queue_wr_req      (queue_wr_req),
        .queue_wr_addr     (queue_wr_addr),
        .queue_wr_data     (queue_wr_data),
        .queue_wr_grant    (queue_wr_grant),
        .queue_tail        (queue_tail),
        .queue_rd_req      (queue_rd_req),
        .queue_rd_addr     (queue_rd_addr),
        .queue_rd_data     (queue_rd_data),
        .pool_take         (pool_take),
        .pool_entry        (pool_entry),
        .queue_next        (queue_next),
        .queue_next_valid  (queue_next_valid),
        .engine_idle       (engine_idle),
        .assign_valid      (assign_valid),
        .assign_source     (assign_source),
        .assign_entry      (assign_entry),
        .assign_descriptor (assign_descriptor),
        .src_session       (src_session),
        .src_slot          (src_slot),
        .src_active        (src_active),
        .awaited_state     (awaited_state),
        .awaited_slot      (awaited_slot),
        .awaited_picture   (awaited_picture),
        .nal_assigned      (nal_assigned),
        .dispatch_idle     (dispatch_idle)
    );

    // Shared descriptor entries
    generate
        if (SHARED_DESCRIPTORS) begin : g_descriptors
            bsr_descriptors u_descriptors (
                .clk              (clk_core),
                .rst              (rst),
                .pool_valid       (pool_valid),
                .pool_entry       (pool_entry),
                .pool_take        (pool_take),
                .pool_source      (pool_source),
                .advance          (|assign_valid),
                .advance_source   (assign_source),
                .queue_next       (queue_next),
                .queue_next_valid (queue_next_valid),
                .queue_retire     (queue_retire),
                .queue_head       (queue_head),
                .queue_link       (queue_link)
            );
        end else begin : g_no_descriptors
            assign pool_valid       = 1'b0;
            assign pool_entry       = {N{1'b0}};
            assign queue_next       = {8*N{1'b0}};
            assign queue_next_valid = 8'd0;
            assign queue_head       = {8*N+8{1'b0}};
            assign queue_link       = {32*N{1'b0}};
        end
    endgenerate

    bsr_config #(
        .NUM_ENGINES (E)
    ) u_config (
        .clk               (clk_core),
        .rst               (rst),
        .cfg_cmd_valid     (cfg_cmd_valid),
        .cfg_cmd_data      (cfg_cmd_data),
        .cfg_cmd_malformed (cfg_cmd_malformed),
        .cfg_cmd_ready     (cfg_cmd_ready),
        .hold              (hold),
        .nal_accepted      (nal_accepted),
        .nal_retired       (nal_retired),
        .nal_assigned      (nal_assigned),
        .item_waiting      (item_waiting),
        .dispatch_idle     (dispatch_idle),
        .pass_types        (pass_types),
        .watchdog_limit    (watchdog_limit),
        .src_alf_base      (src_alf_base),
        .src_alf_count     (src_alf_count),
        .src_session       (src_session),
        .src_slot          (src_slot),
        .src_active        (src_active),
        .ses_enable        (ses_enable),
        .ses_slot_count_m1 (ses_slot_count_m1),
        .ses_pps_id        (ses_pps_id),
        .ses_subpic_len_m1 (ses_subpic_len_m1),
        .ses_vps_bytes     (ses_vps_bytes),
        .ses_sps_bytes     (ses_sps_bytes),
        .ses_pps_bytes     (ses_pps_bytes),
        .src_error         (src_error),
        .src_picture       (src_picture),
        .awaited_state     (awaited_state),
        .awaited_slot      (awaited_slot),
        .awaited_picture   (awaited_picture),
        .map_rd_req        (map_rd_req),
        .map_rd_addr       (map_rd_addr),
        .map_rd_grant      (map_rd_grant),
        .map_rd_data       (map_rd_data),
        .tpl_wr_req        (tpl_wr_req),
        .tpl_wr_addr       (tpl_wr_addr),
        .tpl_wr_data       (tpl_wr_data),
        .tpl_wr_grant      (tpl_wr_grant),
        .tpl_rd_req        (tpl_rd_req),
        .tpl_rd_addr       (tpl_rd_addr),
        .tpl_rd_grant      (tpl_rd_grant),
        .tpl_rd_data       (tpl_rd_data),
        .rb_valid          (rb_valid),
        .rb_data           (rb_data),
        .rb_ready          (rb_ready),
        .event_ingress     (event_ingress),
        .event_sequencer   (event_sequencer),
        .event_mover       (event_mover)
    );

    // ========================================================================
    // Rewrite engines and source context
    // ========================================================================

    genvar engine;
    generate
        for (engine = 0; engine < E; engine = engine + 1) begin : g_engine
            bsr_engine #(
                .ENTRY_BITS (N)
            ) u_engine (
                .clk                  (clk_core),
                .rst                  (rst),
                .scan_en              (scan_en),
                .assign_valid         (assign_valid[engine]),
                .assign_source        (assign_source),
                .assign_entry         (assign_entry),
                .assign_descriptor    (assign_descriptor),
                .engine_idle          (engine_idle[engine]),
                .wr_pointer           (wr_pointer),
                .free_pointer         (free_pointer),
                .nal_open             (nal_open),
                .nal_open_entry       (nal_open_entry),
                .queue_wr_req         (queue_wr_req),
                .queue_wr_addr        (queue_wr_addr),
                .queue_wr_data        (queue_wr_data),
                .queue_wr_grant       (queue_wr_grant),
                .header_rd_req        (header_rd_req[engine]),
                .header_rd_source     (header_rd_source[3*engine +: 3]),
                .header_rd_line       (header_rd_line[8*engine +: 8]),
                .header_rd_grant      (header_rd_grant[engine]),
                .header_rd_valid      (header_rd_valid[engine]),
                .header_rd_data       (header_rd_data),
                .map_rd_req           (map_rd_req[engine]),
                .map_rd_addr          (map_rd_addr[6*engine +: 6]),
                .map_rd_grant         (map_rd_grant[engine]),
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
                .context_write_req    (context_write_req[engine]),
                .context_write_source (context_write_source[3*engine +: 3]),
                .context_write_data   (context_write_data[130*engine +: 130]),
                .context_write_grant  (context_write_grant[engine]),
                .item_valid           (item_valid[engine]),
                .item_source          (item_source[3*engine +: 3]),
                .item_entry           (item_entry[N*engine +: N]),
                .item_session         (item_session[3*engine +: 3]),
                .item_slot            (item_slot[3*engine +: 3]),
                .item_picture         (item_picture[4*engine +: 4]),
                .item_kind            (item_kind[3*engine +: 3]),
                .item_irap            (item_irap[engine]),
                .item_signature       (item_signature[32*engine +: 32]),
                .item_descriptor      (item_descriptor[46*engine +: 46]),
                .item_header_bytes    (item_header_bytes[7*engine +: 7]),
                .item_payload_offset  (item_payload_offset[7*engine +: 7]),
                .item_drop_reason     (item_drop_reason[4*engine +: 4]),
                .header_line_select   (header_line_select[2*engine +: 2]),
                .header_line_data     (header_line_data[128*engine +: 128]),
                .header_buffer_data   (header_buffer_data[512*engine +: 512]),
                .item_release         (item_release[engine])
            );
        end
    endgenerate

    bsr_context #(
        .NUM_ENGINES (E)
    ) u_context (
        .clk          (clk_core),
        .rst          (rst),
        .scan_en      (scan_en),
        .read_source  (assign_source),
        .read_data    (context_read_data),
        .write_req    (context_write_req),
        .write_source (context_write_source),
        .write_data   (context_write_data),
        .write_grant  (context_write_grant),
        .src_error    (src_error)
    );

    // ========================================================================
    // Back units
    // ========================================================================

    bsr_sequencer #(
        .NUM_ENGINES   (E),
        .COMMAND_QUEUE (COMMAND_QUEUE),
        .ENTRY_BITS    (N)
    ) u_sequencer (
        .clk                    (clk_core),
        .rst                    (rst),
        .item_valid             (item_valid),
        .item_source            (item_source),
        .item_entry             (item_entry),
        .item_session           (item_session),
        .item_slot              (item_slot),
        .item_picture           (item_picture),
        .item_kind              (item_kind),
        .item_irap              (item_irap),
        .item_signature         (item_signature),
        .item_descriptor        (item_descriptor),
        .item_header_bytes      (item_header_bytes),
        .item_payload_offset    (item_payload_offset),
        .item_drop_reason       (item_drop_reason),
        .item_release           (item_release),
        .item_waiting           (item_waiting),
        .ses_enable             (ses_enable),
        .ses_slot_count_m1      (ses_slot_count_m1),
        .ses_vps_bytes          (ses_vps_bytes),
        .ses_sps_bytes          (ses_sps_bytes),
        .ses_pps_bytes          (ses_pps_bytes),
        .watchdog_limit         (watchdog_limit),
        .hold                   (hold),
        .rb_valid               (rb_valid),
        .rb_data                (rb_data),
        .rb_ready               (rb_ready),
        .awaited_state          (awaited_state),
        .awaited_slot           (awaited_slot),
        .awaited_picture        (awaited_picture),
        .command_valid          (command_valid),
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
        .command_ready          (command_ready),
        .header_done            (header_done),
        .fifo_full              (fifo_full),
        .egress_reset           (egress_reset),
        .event_sequencer        (event_sequencer)
    );

    bsr_mover #(
        .NUM_ENGINES        (E),
        .POOLED_BANKS       (POOLED_BANKS),
        .COMMAND_QUEUE      (COMMAND_QUEUE),
        .ENTRY_BITS         (N),
        .SHARED_DESCRIPTORS (SHARED_DESCRIPTORS)
    ) u_mover (
        .clk                    (clk_core),
        .rst                    (rst),
        .command_valid          (command_valid),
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
        .command_ready          (command_ready),
        .header_done            (header_done),
        .header_line_select     (header_line_select),
        .header_line_data       (header_line_data),
        .header_buffer_data     (header_buffer_data),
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
        .queue_head             (queue_head),
        .queue_link             (queue_link),
        .free_pointer           (free_pointer),
        .queue_retire           (queue_retire),
        .nal_retired            (nal_retired),
        .tpl_wr_req             (tpl_wr_req),
        .tpl_wr_addr            (tpl_wr_addr),
        .tpl_wr_data            (tpl_wr_data),
        .tpl_wr_grant           (tpl_wr_grant),
        .tpl_rd_req             (tpl_rd_req),
        .tpl_rd_addr            (tpl_rd_addr),
        .tpl_rd_grant           (tpl_rd_grant),
        .tpl_rd_data            (tpl_rd_data),
        .fifo_wr_valid          (fifo_wr_valid),
        .fifo_wr_data           (fifo_wr_data),
        .fifo_full              (fifo_full),
        .egress_reset           (egress_reset),
        .event_mover            (event_mover)
    );

    bsr_egress_fifo u_egress_fifo (
        .clk_core     (clk_core),
        .rst          (rst),
        .clk_egress   (clk_egress),
        .egress_rst   (egress_rst),
        .wr_valid     (fifo_wr_valid),
        .wr_data      (fifo_wr_data),
        .full         (fifo_full),
        .egress_reset (egress_reset),
        .rd_valid     (fifo_rd_valid),
        .rd_data      (fifo_rd_data),
        .rd_take      (fifo_rd_take),
        .core_reset   (core_reset)
    );

    bsr_egress u_egress (
        .clk           (clk_egress),
        .egress_rst    (egress_rst),
        .core_reset    (core_reset),
        .rd_valid      (fifo_rd_valid),
        .rd_data       (fifo_rd_data),
        .rd_take       (fifo_rd_take),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tid    (m_axis_tid),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready)
    );

endmodule

`default_nettype wire
