// ============================================================================
// map_requests_top.v
// Dispatcher, engines and configuration unit around the map port
// ============================================================================

module map_requests_top (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    // Dispatcher
    input  wire          queue_wr_req,
    input  wire [7:0]    queue_wr_addr,
    input  wire [45:0]   queue_wr_data,
    input  wire [47:0]   queue_tail,
    input  wire          queue_rd_req,
    input  wire [7:0]    queue_rd_addr,
    input  wire          pool_take,
    input  wire [4:0]    pool_entry,
    input  wire [39:0]   queue_next,
    input  wire [7:0]    queue_next_valid,
    input  wire [15:0]   awaited_state,
    input  wire [23:0]   awaited_slot,
    input  wire [31:0]   awaited_picture,

    // Engines
    input  wire [71:0]   wr_pointer,
    input  wire [71:0]   free_pointer,
    input  wire [7:0]    nal_open,
    input  wire [39:0]   nal_open_entry,
    input  wire [2:0]    header_rd_grant,
    input  wire [2:0]    header_rd_valid,
    input  wire [127:0]  header_rd_data,
    input  wire [129:0]  context_read_data,
    input  wire [2:0]    context_write_grant,
    input  wire [5:0]    header_line_select,
    input  wire [2:0]    item_release,

    // Configuration
    input  wire          cfg_cmd_valid,
    input  wire [127:0]  cfg_cmd_data,
    input  wire          cfg_cmd_malformed,
    input  wire [15:0]   nal_accepted,
    input  wire [15:0]   nal_retired,
    input  wire [2:0]    item_waiting,
    input  wire [7:0]    src_error,
    input  wire [31:0]   src_picture,
    input  wire          tpl_wr_grant,
    input  wire          tpl_rd_grant,
    input  wire [255:0]  tpl_rd_data,
    input  wire          rb_ready,
    input  wire [12:0]   event_ingress,
    input  wire [12:0]   event_sequencer,
    input  wire [12:0]   event_mover,

    output wire          requests_clash
);

    localparam E = 3;
    localparam N = 5;

    wire           queue_wr_grant;
    wire [45:0]    queue_rd_data;
    wire [E-1:0]   engine_idle;
    wire [E-1:0]   assign_valid;
    wire [E-1:0]   engine_assign;
    wire [2:0]     assign_source;
    wire [N-1:0]   assign_entry;
    wire [45:0]    assign_descriptor;
    wire [5:0]     nal_assigned;
    wire           dispatch_idle;

    wire [E-1:0]   map_rd_req;
    wire [6*E-1:0] map_rd_addr;
    wire [E-1:0]   map_rd_grant;
    wire [27:0]    map_rd_data;

    wire [31:0]    pass_types;
    wire [23:0]    src_alf_base;
    wire [31:0]    src_alf_count;
    wire [23:0]    src_session;
    wire [23:0]    src_slot;
    wire [7:0]     src_active;
    wire [47:0]    ses_pps_id;
    wire [31:0]    ses_subpic_len_m1;

    // ------------------------------------------------------------------------
    // Dispatcher
    // ------------------------------------------------------------------------

    bsr_dispatch #(
        .NUM_ENGINES        (E),
        .ENTRY_BITS         (N),
        .SHARED_DESCRIPTORS (1)
    ) u_dispatch (
        .clk               (clk),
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

    // MAP_REQUESTS_FREE_ASSIGN assigns the engines at will, so that two can
    // start in one cycle. It is the bad case.
`ifdef MAP_REQUESTS_FREE_ASSIGN
    (* anyseq *) reg [E-1:0] free_assign;
    assign engine_assign = free_assign;
`else
    assign engine_assign = assign_valid;
`endif

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    bsr_config #(
        .NUM_ENGINES (E)
    ) u_config (
        .clk               (clk),
        .rst               (rst),
        .cfg_cmd_valid     (cfg_cmd_valid),
        .cfg_cmd_data      (cfg_cmd_data),
        .cfg_cmd_malformed (cfg_cmd_malformed),
        .cfg_cmd_ready     (),
        .hold              (),
        .nal_accepted      (nal_accepted),
        .nal_retired       (nal_retired),
        .nal_assigned      (nal_assigned),
        .item_waiting      (item_waiting),
        .dispatch_idle     (dispatch_idle),
        .pass_types        (pass_types),
        .watchdog_limit    (),
        .src_alf_base      (src_alf_base),
        .src_alf_count     (src_alf_count),
        .src_session       (src_session),
        .src_slot          (src_slot),
        .src_active        (src_active),
        .ses_enable        (),
        .ses_slot_count_m1 (),
        .ses_pps_id        (ses_pps_id),
        .ses_subpic_len_m1 (ses_subpic_len_m1),
        .ses_vps_bytes     (),
        .ses_sps_bytes     (),
        .ses_pps_bytes     (),
        .src_error         (src_error),
        .src_picture       (src_picture),
        .awaited_state     (awaited_state),
        .awaited_slot      (awaited_slot),
        .awaited_picture   (awaited_picture),
        .map_rd_req        (map_rd_req),
        .map_rd_addr       (map_rd_addr),
        .map_rd_grant      (map_rd_grant),
        .map_rd_data       (map_rd_data),
        .tpl_wr_req        (),
        .tpl_wr_addr       (),
        .tpl_wr_data       (),
        .tpl_wr_grant      (tpl_wr_grant),
        .tpl_rd_req        (),
        .tpl_rd_addr       (),
        .tpl_rd_grant      (tpl_rd_grant),
        .tpl_rd_data       (tpl_rd_data),
        .rb_valid          (),
        .rb_data           (),
        .rb_ready          (rb_ready),
        .event_ingress     (event_ingress),
        .event_sequencer   (event_sequencer),
        .event_mover       (event_mover)
    );

    // ------------------------------------------------------------------------
    // Engines
    // ------------------------------------------------------------------------

    genvar engine;
    generate
        for (engine = 0; engine < E; engine = engine + 1) begin : g_engine
            bsr_engine #(
                .ENTRY_BITS (N)
            ) u_engine (
                .clk                  (clk),
                .rst                  (rst),
                .scan_en              (scan_en),
                .assign_valid         (engine_assign[engine]),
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
                .header_rd_req        (),
                .header_rd_source     (),
                .header_rd_line       (),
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
                .context_write_req    (),
                .context_write_source (),
                .context_write_data   (),
                .context_write_grant  (context_write_grant[engine]),
                .item_valid           (),
                .item_source          (),
                .item_entry           (),
                .item_session         (),
                .item_slot            (),
                .item_picture         (),
                .item_kind            (),
                .item_irap            (),
                .item_signature       (),
                .item_descriptor      (),
                .item_header_bytes    (),
                .item_payload_offset  (),
                .item_drop_reason     (),
                .header_line_select   (header_line_select[2*engine +: 2]),
                .header_line_data     (),
                .header_buffer_data   (),
                .item_release         (item_release[engine])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Property
    // ------------------------------------------------------------------------

    assign requests_clash = |(map_rd_req & (map_rd_req - 3'd1));

endmodule
