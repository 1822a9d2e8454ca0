// ============================================================================
// fifo_read_enable_top.v
// Egress FIFO and output stage as wired at the top
// ============================================================================

module fifo_read_enable_top (
    input          clk_core,
    input          clk_egress,
    input          rst,
    input          egress_rst,

    // Mover and sequencer side
    input          fifo_wr_valid,
    input  [149:0] fifo_wr_data,
    output         fifo_full,
    output         egress_reset,

    // Between the FIFO and the output stage
    output         fifo_rd_valid,
    output         fifo_rd_take,
    output         core_reset,

    // Egress link
    output [127:0] m_axis_tdata,
    output [15:0]  m_axis_tkeep,
    output         m_axis_tlast,
    output [3:0]   m_axis_tid,
    output         m_axis_tuser,
    output         m_axis_tvalid,
    input          m_axis_tready
);

    wire [149:0] fifo_rd_data;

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

    // ------------------------------------------------------------------------
    // Slice 1 read data under the fetch flag
    // ------------------------------------------------------------------------

    // The script connects both probes after flattening. The masked word is
    // compared like any other signal and gives the induction the link
    // between the fetch flag and the slice 1 data register.
    (* keep *) wire        probe_fetched;
    (* keep *) wire [63:0] probe_word;
    (* keep *) wire [63:0] fetched_word = probe_fetched ? probe_word : 64'd0;

endmodule
