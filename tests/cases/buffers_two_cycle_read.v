// ============================================================================
// buffers_two_cycle_read.v
// Payload buffers with a registered mover read port
// ============================================================================

`default_nettype none

module bsr_payload_buffers #(
    parameter NUM_ENGINES = 4
) (
    input  wire                       clk,
    input  wire                       rst,
    input  wire                       scan_en,

    input  wire                       wr_req,
    input  wire [2:0]                 wr_source,
    input  wire [7:0]                 wr_line,
    input  wire [127:0]               wr_data,
    output wire                       wr_grant,

    input  wire                       move_rd_req,
    input  wire [2:0]                 move_rd_source,
    input  wire [7:0]                 move_rd_line,
    output wire [127:0]               move_rd_data,

    input  wire [NUM_ENGINES-1:0]     header_rd_req,
    input  wire [3*NUM_ENGINES-1:0]   header_rd_source,
    input  wire [8*NUM_ENGINES-1:0]   header_rd_line,
    output reg  [NUM_ENGINES-1:0]     header_rd_grant,
    output reg  [NUM_ENGINES-1:0]     header_rd_valid,
    output wire [127:0]               header_rd_data
);

    localparam        E           = NUM_ENGINES;
    localparam [31:0] LAST_INDEX  = NUM_ENGINES - 1;
    localparam [2:0]  LAST_ENGINE = LAST_INDEX[2:0];

    // ------------------------------------------------------------------------
    // Mover read and forwarding
    // ------------------------------------------------------------------------

    wire move_forward = move_rd_req & wr_req & (move_rd_source == wr_source) & (move_rd_line == wr_line);
    wire move_read    = move_rd_req & ~move_forward;

    // ------------------------------------------------------------------------
    // Header port, round robin among the requesting engines
    // ------------------------------------------------------------------------

    // The winner is chosen without looking at the mover's request, which
    // comes late in the cycle. A winner whose buffer the mover reads in the
    // same cycle loses its turn and retries.
    reg  [2:0]   header_turn;
    reg  [2:0]   header_winner;
    reg          header_found;
    reg  [2:0]   header_source;
    reg  [7:0]   header_line;
    reg  [E-1:0] header_candidate;

    always @(*) begin : header_arbiter
        integer i;

        header_found  = 1'b0;
        header_winner = 3'd0;
        for (i = E - 1; i >= 0; i = i - 1) begin
            if (header_rd_req[i]) begin
                header_found  = 1'b1;
                header_winner = i[2:0];
            end
        end
        for (i = E - 1; i >= 0; i = i - 1) begin
            if (header_rd_req[i] && i[2:0] >= header_turn)
                header_winner = i[2:0];
        end

        header_candidate = {E{1'b0}};
        header_source    = 3'd0;
        header_line      = 8'd0;
        for (i = 0; i < E; i = i + 1) begin
            if (header_found && header_winner == i[2:0]) begin
                header_candidate[i] = 1'b1;
                header_source       = header_rd_source[3*i +: 3];
                header_line         = header_rd_line[8*i +: 8];
            end
        end
    end

    wire header_blocked = move_rd_req & (header_source == move_rd_source);
    wire header_read    = header_found & ~header_blocked;

    always @(*) begin
        header_rd_grant = header_candidate & {E{~header_blocked}};
    end

    always @(posedge clk) begin
        if (rst) begin
            header_turn     <= 3'd0;
            header_rd_valid <= {E{1'b0}};
        end else begin
            if (header_read)
                header_turn <= (header_winner == LAST_ENGINE) ? 3'd0 : header_winner + 3'd1;
            header_rd_valid <= header_rd_grant;
        end
    end

    // ------------------------------------------------------------------------
    // Ingress write, last in priority
    // ------------------------------------------------------------------------

    wire write_blocked = (move_read & (move_rd_source == wr_source)) |
                         (header_read & (header_source == wr_source));

    assign wr_grant = wr_req & ~write_blocked;

    // ========================================================================
    // Buffers
    // ========================================================================

    wire [1023:0] bank_data;

    genvar buffer;
    generate
        for (buffer = 0; buffer < 8; buffer = buffer + 1) begin : g_buffer
            wire       mover_access  = move_read & (move_rd_source == buffer);
            wire       header_access = header_read & (header_source == buffer);
            wire       write_access  = wr_grant & (wr_source == buffer);
            wire       access        = mover_access | header_access | write_access;
            wire [7:0] address       = mover_access  ? move_rd_line :
                                       header_access ? header_line  : wr_line;
            wire       bank_clk;

            bsr_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (access | rst),
                .scan_enable (scan_en),
                .gated_clk   (bank_clk)
            );

            bsr_sram_256x64 u_bank0 (
                .clk   (bank_clk),
                .ce    (access),
                .we    (write_access),
                .addr  (address),
                .wdata (wr_data[63:0]),
                .rdata (bank_data[128*buffer +: 64])
            );

            bsr_sram_256x64 u_bank1 (
                .clk   (bank_clk),
                .ce    (access),
                .we    (write_access),
                .addr  (address),
                .wdata (wr_data[127:64]),
                .rdata (bank_data[128*buffer + 64 +: 64])
            );
        end
    endgenerate

    // ========================================================================
    // Read multiplexers
    // ========================================================================

    reg  [2:0]   move_select;
    reg          move_forwarded;
    reg  [127:0] forward_data;
    reg  [2:0]   header_select;

    always @(posedge clk) begin
        forward_data <= wr_data;
        if (move_rd_req) begin
            move_select    <= move_rd_source;
            move_forwarded <= move_forward;
        end
        if (header_read)
            header_select <= header_source;
    end

    // Mover read data registered once more, so it comes two cycles after the request
    reg [127:0] move_rd_late;

    always @(posedge clk) begin
        move_rd_late <= move_forwarded ? forward_data : bank_data[128*move_select +: 128];
    end

    assign move_rd_data   = move_rd_late;
    assign header_rd_data = bank_data[128*header_select +: 128];

endmodule

`default_nettype wire
