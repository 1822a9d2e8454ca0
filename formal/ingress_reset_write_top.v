// ============================================================================
// ingress_reset_write_top.v
// Ingress behind the core reset synchronizer, as at the top
// ============================================================================

module ingress_reset_write_top (
    input  wire         clk,
    input  wire         rst_n,

    // Stream in
    input  wire [127:0] s_axis_tdata,
    input  wire [15:0]  s_axis_tkeep,
    input  wire         s_axis_tlast,
    input  wire [3:0]   s_axis_tid,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    // Configuration and source state
    output wire         cfg_cmd_valid,
    output wire [127:0] cfg_cmd_data,
    output wire         cfg_cmd_malformed,
    input  wire         cfg_cmd_ready,
    input  wire         hold,
    input  wire [23:0]  src_session,
    input  wire [23:0]  src_slot,
    input  wire [7:0]   src_active,
    output wire [31:0]  src_picture,

    // Buffer writes and descriptor queue
    output wire         wr_req,
    output wire [2:0]   wr_source,
    output wire [7:0]   wr_line,
    output wire [127:0] wr_data,
    input  wire         wr_grant,
    output wire [71:0]  wr_pointer,
    input  wire [71:0]  free_pointer,
    output wire [7:0]   nal_open,
    output wire [15:0]  nal_open_entry,
    output wire         queue_wr_req,
    output wire [4:0]   queue_wr_addr,
    output wire [45:0]  queue_wr_data,
    input  wire         queue_wr_grant,
    output wire [23:0]  queue_tail,
    input  wire [23:0]  queue_retire,
    output wire [15:0]  nal_accepted,

    // Events
    output wire         event_tid_drop,
    output wire         event_reset_discard,
    output wire         event_length_error
);

    wire core_reset_n;

    // INGRESS_RESET_DIRECT drives rst straight from the port, so that a
    // reset can last a single edge. It is the bad case of the proof.
`ifdef INGRESS_RESET_DIRECT
    assign core_reset_n = rst_n;
`else
    bsr_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (core_reset_n)
    );
`endif

    bsr_ingress u_ingress (
        .clk                 (clk),
        .rst                 (~core_reset_n),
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

endmodule
