// ============================================================================
// egress_waits_for_ready.v
// Egress stage that waits for m_axis_tready to offer a beat
// ============================================================================

module bsr_egress (
    input              clk,
    input              egress_rst,
    input              core_reset,

    input              rd_valid,
    input      [149:0] rd_data,
    output             rd_take,

    output reg [127:0] m_axis_tdata,
    output reg [15:0]  m_axis_tkeep,
    output reg         m_axis_tlast,
    output reg [3:0]   m_axis_tid,
    output reg         m_axis_tuser,
    output             m_axis_tvalid,
    input              m_axis_tready
);

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------

    reg       output_valid;
    reg       packet_open;
    reg [3:0] open_tid;
    reg       abort_pending;

    wire read_reset = egress_rst | core_reset;

    // The core reset reaches this domain only through its two-flop copy, so
    // a beat already offered can still go out in the two or three cycles
    // before the copy asserts.
    assign m_axis_tvalid = output_valid & !egress_rst & !core_reset;

    wire output_free = m_axis_tready;
    wire transfer    = m_axis_tvalid & m_axis_tready;

    assign rd_take = rd_valid & output_free & !read_reset & !abort_pending;

    always @(posedge clk) begin
        if (read_reset) begin
            output_valid <= 1'b0;
        end else if (output_free) begin
            output_valid <= abort_pending | rd_valid;
        end
    end

    // Data lanes
    always @(posedge clk) begin
        if (output_free && (abort_pending || rd_take)) begin
            m_axis_tdata <= abort_pending ? 128'd0 : rd_data[127:0];
        end
    end

    // Control fields are reset so that none is unknown before the first beat
    always @(posedge clk) begin
        if (egress_rst) begin
            m_axis_tkeep <= 16'd0;
            m_axis_tlast <= 1'b0;
            m_axis_tid   <= 4'd0;
            m_axis_tuser <= 1'b0;
        end else if (output_free && (abort_pending || rd_take)) begin
            if (abort_pending) begin
                m_axis_tkeep <= 16'd0;
                m_axis_tlast <= 1'b1;
                m_axis_tid   <= open_tid;
                m_axis_tuser <= 1'b1;
            end else begin
                m_axis_tkeep <= rd_data[143:128];
                m_axis_tlast <= rd_data[144];
                m_axis_tid   <= rd_data[148:145];
                m_axis_tuser <= rd_data[149];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Abort terminator
    // ------------------------------------------------------------------------

    // A core reset with a packet open on the link leaves one beat to close
    // it, sent first after the reset. The link reset clears the receiver, so
    // an egress reset cancels it.
    always @(posedge clk) begin
        if (egress_rst) begin
            packet_open   <= 1'b0;
            abort_pending <= 1'b0;
        end else begin
            if (transfer) begin
                packet_open <= !m_axis_tlast;
                open_tid    <= m_axis_tid;
            end
            if (core_reset && packet_open) begin
                abort_pending <= 1'b1;
            end else if (!read_reset && output_free) begin
                abort_pending <= 1'b0;
            end
        end
    end

endmodule
