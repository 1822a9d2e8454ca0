// ============================================================================
// map_arbiter_top.v
// Configuration unit with at most one map request a cycle
// ============================================================================

module map_arbiter_top (
    input  wire          clk,
    input  wire          rst,

    input  wire          cfg_cmd_valid,
    input  wire [127:0]  cfg_cmd_data,
    input  wire          cfg_cmd_malformed,
    output wire          cfg_cmd_ready,
    output wire          hold,
    input  wire [15:0]   nal_accepted,
    input  wire [15:0]   nal_retired,
    input  wire [5:0]    nal_assigned,
    input  wire [2:0]    item_waiting,
    input  wire          dispatch_idle,

    output wire [31:0]   pass_types,
    output wire [19:0]   watchdog_limit,
    output wire [23:0]   src_alf_base,
    output wire [31:0]   src_alf_count,
    output wire [23:0]   src_session,
    output wire [23:0]   src_slot,
    output wire [7:0]    src_active,
    output wire [7:0]    ses_enable,
    output wire [23:0]   ses_slot_count_m1,
    output wire [47:0]   ses_pps_id,
    output wire [31:0]   ses_subpic_len_m1,
    output wire [71:0]   ses_vps_bytes,
    output wire [71:0]   ses_sps_bytes,
    output wire [71:0]   ses_pps_bytes,

    input  wire [7:0]    src_error,
    input  wire [31:0]   src_picture,
    input  wire [15:0]   awaited_state,
    input  wire [23:0]   awaited_slot,
    input  wire [31:0]   awaited_picture,

    // Map requests
    input  wire          request_valid,
    input  wire [1:0]    request_engine,
    input  wire [2:0]    request_any,
    input  wire [17:0]   map_rd_addr,
    output wire [2:0]    map_rd_grant,
    output wire [27:0]   map_rd_data,

    output wire          tpl_wr_req,
    output wire [5:0]    tpl_wr_addr,
    output wire [255:0]  tpl_wr_data,
    input  wire          tpl_wr_grant,
    output wire          tpl_rd_req,
    output wire [5:0]    tpl_rd_addr,
    input  wire          tpl_rd_grant,
    input  wire [255:0]  tpl_rd_data,

    output wire          rb_valid,
    output wire [127:0]  rb_data,
    input  wire          rb_ready,

    input  wire [12:0]   event_ingress,
    input  wire [12:0]   event_sequencer,
    input  wire [12:0]   event_mover
);

    // One engine at most asks in a cycle, as the request proof shows for
    // the engines and dispatcher of the derivative. MAP_ARBITER_ANY_REQUESTS
    // lets any set of engines ask at once, and is the bad case.
`ifdef MAP_ARBITER_ANY_REQUESTS
    wire [2:0] map_rd_req = request_any;
`else
    wire [2:0] map_rd_req = request_valid ? (3'b001 << request_engine) : 3'b000;
`endif

    // The script sets NUM_ENGINES to 3 in both copies of bsr_config before
    // elaboration.
    bsr_config u_config (
        .clk               (clk),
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

endmodule
