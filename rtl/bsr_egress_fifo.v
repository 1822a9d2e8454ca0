// ============================================================================
// bsr_egress_fifo.v
// Egress clock-crossing FIFO, 64 x 192 bits
// ============================================================================

module bsr_egress_fifo (
    input          clk_core,
    input          rst,
    input          clk_egress,
    input          egress_rst,

    // Core side
    input          wr_valid,
    input  [149:0] wr_data,
    output         full,
    output         egress_reset,

    // Egress side
    output         rd_valid,
    output [149:0] rd_data,
    input          rd_take,
    output         core_reset
);

    // ------------------------------------------------------------------------
    // Reset handshake
    // ------------------------------------------------------------------------

    // The copies are not reset themselves: both clocks run through reset, so
    // they settle within two cycles of the 32-cycle minimum.
    bsr_sync #(
        .WIDTH (1)
    ) u_egress_reset_sync (
        .clk (clk_core),
        .rst (1'b0),
        .d   (egress_rst),
        .q   (egress_reset)
    );

    bsr_sync #(
        .WIDTH (1)
    ) u_core_reset_sync (
        .clk (clk_egress),
        .rst (1'b0),
        .d   (rst),
        .q   (core_reset)
    );

    wire write_reset = rst | egress_reset;
    wire read_reset  = egress_rst | core_reset;

    // ------------------------------------------------------------------------
    // Write side, clk_core
    // ------------------------------------------------------------------------

    reg  [6:0] write_binary;
    reg  [6:0] write_gray;
    reg  [6:0] read_gray;
    wire [6:0] read_gray_sync;

    bsr_sync #(
        .WIDTH (7)
    ) u_read_pointer_sync (
        .clk (clk_core),
        .rst (write_reset),
        .d   (read_gray),
        .q   (read_gray_sync)
    );

    // Full is registered from the pointer after this cycle's write, because
    // it stalls the mover's read issue. The read pointer copy only moves
    // towards free space, so a stale one can only hold full a cycle longer.
    reg        full_flag;
    wire       write_enable = wr_valid & !full_flag & !write_reset;
    wire [6:0] write_next   = write_binary + 7'd1;
    wire [6:0] write_gray_next = write_enable ? (write_next ^ {1'b0, write_next[6:1]}) : write_gray;

    assign full = full_flag;

    always @(posedge clk_core) begin
        if (write_reset) begin
            full_flag <= 1'b0;
        end else begin
            full_flag <= (write_gray_next == {~read_gray_sync[6:5], read_gray_sync[4:0]});
        end
    end

    always @(posedge clk_core) begin
        if (write_reset) begin
            write_binary <= 7'd0;
            write_gray   <= 7'd0;
        end else if (write_enable) begin
            write_binary <= write_next;
            write_gray   <= write_next ^ {1'b0, write_next[6:1]};
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    wire [191:0] write_word = {42'd0, wr_data};
    wire [191:0] read_word;
    wire         read_enable;
    wire [5:0]   read_address;

    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : g_slice
            bsr_regfile_64x64 u_ram (
                .wclk  (clk_core),
                .we    (write_enable),
                .waddr (write_binary[5:0]),
                .wdata (write_word[64*g +: 64]),
                .rclk  (clk_egress),
                .re    (read_enable),
                .raddr (read_address),
                .rdata (read_word[64*g +: 64])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read side, clk_egress
    // ------------------------------------------------------------------------

    // Reads run ahead of the committed pointer. A word that the output stage
    // cannot take is read again, so m_axis_tready never reaches the macro.
    reg  [6:0] read_binary;
    reg  [6:0] fetch_binary;
    reg        fetched;
    reg  [6:0] fetched_binary;
    wire [6:0] write_gray_sync;

    bsr_sync #(
        .WIDTH (7)
    ) u_write_pointer_sync (
        .clk (clk_egress),
        .rst (read_reset),
        .d   (write_gray),
        .q   (write_gray_sync)
    );

    reg [6:0] write_binary_sync;
    integer   i;

    always @(*) begin
        write_binary_sync[6] = write_gray_sync[6];
        for (i = 5; i >= 0; i = i - 1) begin
            write_binary_sync[i] = write_binary_sync[i+1] ^ write_gray_sync[i];
        end
    end

    assign read_enable  = (fetch_binary != write_binary_sync) && !read_reset;
    assign read_address = fetch_binary[5:0];
    assign rd_valid     = fetched && (fetched_binary == read_binary);
    assign rd_data      = read_word[149:0];

    wire       miss      = rd_valid && !rd_take;
    wire [6:0] read_next = read_binary + 7'd1;

    always @(posedge clk_egress) begin
        if (read_reset) begin
            read_binary  <= 7'd0;
            read_gray    <= 7'd0;
            fetch_binary <= 7'd0;
            fetched      <= 1'b0;
        end else begin
            fetched <= read_enable;
            if (rd_take) begin
                read_binary <= read_next;
                read_gray   <= read_next ^ {1'b0, read_next[6:1]};
            end
            if (miss) begin
                fetch_binary <= read_binary;
            end else if (read_enable) begin
                fetch_binary <= fetch_binary + 7'd1;
            end
        end
    end

    always @(posedge clk_egress) begin
        fetched_binary <= fetch_binary;
    end

    // ------------------------------------------------------------------------
    // Unused macro bits
    // ------------------------------------------------------------------------

    /* verilator lint_off UNUSEDSIGNAL */
    wire [41:0] read_spare = read_word[191:150];
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
