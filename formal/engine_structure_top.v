// ============================================================================
// engine_structure_top.v
// Derivative engine with parse invariants for the structure proof
// ============================================================================

module engine_structure_top (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // Dispatcher
    input  wire         assign_valid,
    input  wire [2:0]   assign_source,
    input  wire [4:0]   assign_entry,
    input  wire [45:0]  assign_descriptor,
    output wire         engine_idle,

    // Ingress progress
    input  wire [71:0]  wr_pointer,
    input  wire [71:0]  free_pointer,
    input  wire [7:0]   nal_open,
    input  wire [39:0]  nal_open_entry,
    input  wire         queue_wr_req,
    input  wire [7:0]   queue_wr_addr,
    input  wire [45:0]  queue_wr_data,
    input  wire         queue_wr_grant,

    // Header and map ports
    output wire         header_rd_req,
    output wire [2:0]   header_rd_source,
    output wire [7:0]   header_rd_line,
    input  wire         header_rd_grant,
    input  wire         header_rd_valid,
    input  wire [127:0] header_rd_data,
    output wire         map_rd_req,
    output wire [5:0]   map_rd_addr,
    input  wire         map_rd_grant,
    input  wire [27:0]  map_rd_data,

    // Configuration
    input  wire [31:0]  pass_types,
    input  wire [23:0]  src_alf_base,
    input  wire [31:0]  src_alf_count,
    input  wire [23:0]  src_session,
    input  wire [23:0]  src_slot,
    input  wire [7:0]   src_active,
    input  wire [47:0]  ses_pps_id,
    input  wire [31:0]  ses_subpic_len_m1,

    // Source context
    input  wire [129:0] context_read_data,
    output wire         context_write_req,
    output wire [2:0]   context_write_source,
    output wire [129:0] context_write_data,
    input  wire         context_write_grant,

    // Item
    output wire         item_valid,
    output wire [2:0]   item_source,
    output wire [4:0]   item_entry,
    output wire [2:0]   item_session,
    output wire [2:0]   item_slot,
    output wire [3:0]   item_picture,
    output wire [2:0]   item_kind,
    output wire         item_irap,
    output wire [31:0]  item_signature,
    output wire [45:0]  item_descriptor,
    output wire [6:0]   item_header_bytes,
    output wire [6:0]   item_payload_offset,
    output wire [3:0]   item_drop_reason,
    input  wire [1:0]   header_line_select,
    output wire [127:0] header_line_data,
    output wire [511:0] header_buffer_data,
    input  wire         item_release
);

    // The script sets ENTRY_BITS to 5, the derivative's value, before
    // elaboration, so that the gate copy can be made from bsr_engine itself.
    bsr_engine u_engine (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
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
        .queue_wr_grant       (queue_wr_grant),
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
        .header_buffer_data   (header_buffer_data),
        .item_release         (item_release)
    );

    // ------------------------------------------------------------------------
    // Parse invariants
    // ------------------------------------------------------------------------

    localparam [3:0] ST_PARSE = 4'd6;

    // The script connects the probes after flattening and requires
    // parse_invariant to be 1 in both copies, so that the induction can use
    // it. In PARSE, structure_q holds the structure of the running parse.
    (* keep *) wire [3:0] probe_state;
    (* keep *) wire [2:0] probe_structure;
    (* keep *) wire [2:0] probe_structure_q;
    (* keep *) wire       probe_active;
    (* keep *) wire       probe_valid;

    (* keep *) wire parse_invariant = (~probe_active | (probe_state == ST_PARSE)) &
                                      (~probe_valid | probe_active) &
                                      ((probe_state != ST_PARSE) | (probe_structure_q == probe_structure));

endmodule
