// ============================================================================
// bsr_payload_banks.v
// Pooled payload banks, write queue and read multiplexers
// ============================================================================

`default_nettype none

module bsr_payload_banks #(
    parameter NUM_ENGINES = 4,
    parameter QUEUE_DEPTH = 1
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
    input  wire [2:0]                 move_rd_pair,
    output wire                       move_rd_grant,
    output wire [127:0]               move_rd_data,

    input  wire [NUM_ENGINES-1:0]     header_rd_req,
    input  wire [3*NUM_ENGINES-1:0]   header_rd_source,
    input  wire [8*NUM_ENGINES-1:0]   header_rd_line,
    output reg  [NUM_ENGINES-1:0]     header_rd_grant,
    output reg  [NUM_ENGINES-1:0]     header_rd_valid,
    output wire [127:0]               header_rd_data
);

    localparam        E           = NUM_ENGINES;
    localparam        D           = QUEUE_DEPTH;
    localparam [31:0] LAST_INDEX  = NUM_ENGINES - 1;
    localparam [2:0]  LAST_ENGINE = LAST_INDEX[2:0];

    // ========================================================================
    // Write queue
    // ========================================================================

    // Entry 0 is the head. Entries fill from the head, so queue_valid is a
    // thermometer code.
    reg  [D-1:0] queue_valid;
    reg  [2:0]   queue_source [0:D-1];
    reg  [7:0]   queue_line   [0:D-1];
    reg  [2:0]   queue_pair   [0:D-1];
    reg  [127:0] queue_data   [0:D-1];

    // The head owns its pair in every cycle, so it always leaves the queue
    // and a full queue still takes a line.
    wire         head_write = queue_valid[0];
    wire [2:0]   head_pair  = queue_pair[0];
    wire [7:0]   head_row   = {queue_source[0], queue_line[0][7:3]};

    assign wr_grant = wr_req & (~queue_valid[D-1] | head_write);

    wire         queue_push = wr_req & wr_grant;
    wire [2:0]   push_pair  = wr_line[2:0] + wr_source;
    wire [D:0]   valid_wide = {1'b0, queue_valid};

    always @(posedge clk) begin : queue_state
        integer i;

        if (rst) begin
            queue_valid <= {D{1'b0}};
        end else begin
            for (i = 0; i < D; i = i + 1) begin
                queue_valid[i] <= valid_wide[i + 1] | (queue_push & (i == 0 ? 1'b1 : valid_wide[i]));
            end
        end
    end

    always @(posedge clk) begin : queue_entries
        integer i;

        for (i = 0; i < D; i = i + 1) begin
            if (valid_wide[i + 1]) begin
                queue_source[i] <= queue_source[i + 1];
                queue_line[i]   <= queue_line[i + 1];
                queue_pair[i]   <= queue_pair[i + 1];
                queue_data[i]   <= queue_data[i + 1];
            end else if (queue_push & (i == 0 || valid_wide[i])) begin
                queue_source[i] <= wr_source;
                queue_line[i]   <= wr_line;
                queue_pair[i]   <= push_pair;
                queue_data[i]   <= wr_data;
            end
        end
    end

    // ========================================================================
    // Mover read
    // ========================================================================

    // Every term comes from registers, so the grant is settled long before
    // the mover's request, which is ANDed in at the bank pins only.
    reg          move_queued;
    reg  [127:0] move_queue_data;

    always @(*) begin : move_queue_search
        integer i;

        move_queued     = 1'b0;
        move_queue_data = queue_data[0];
        for (i = D - 1; i >= 0; i = i - 1) begin
            if (queue_valid[i] && queue_source[i] == move_rd_source && queue_line[i] == move_rd_line) begin
                move_queued     = 1'b1;
                move_queue_data = queue_data[i];
            end
        end
    end

    wire move_forward = wr_req & (wr_source == move_rd_source) & (wr_line == move_rd_line);
    wire move_bypass  = move_forward | move_queued;
    wire move_banked  = ~move_bypass;

    assign move_rd_grant = move_bypass | ~head_write | (head_pair != move_rd_pair);

    // ========================================================================
    // Header read, winner chosen a cycle ahead
    // ========================================================================

    reg          header_valid;
    reg  [E-1:0] header_engine;
    reg  [2:0]   header_source;
    reg  [7:0]   header_line;
    reg  [2:0]   header_pair;
    reg  [2:0]   header_turn;

    // The winner of this cycle is left out of the next choice, because its
    // request drops once it is granted.
    reg  [E-1:0] choice_candidates;
    reg  [2:0]   choice_winner;
    reg          choice_found;
    reg  [2:0]   choice_source;
    reg  [7:0]   choice_line;

    always @(*) begin : header_choice
        integer i;

        choice_candidates = header_rd_req & ~(header_engine & {E{header_valid}});
        choice_found      = 1'b0;
        choice_winner     = 3'd0;
        for (i = E - 1; i >= 0; i = i - 1) begin
            if (choice_candidates[i]) begin
                choice_found  = 1'b1;
                choice_winner = i[2:0];
            end
        end
        for (i = E - 1; i >= 0; i = i - 1) begin
            if (choice_candidates[i] && i[2:0] >= header_turn)
                choice_winner = i[2:0];
        end

        choice_source = 3'd0;
        choice_line   = 8'd0;
        for (i = 0; i < E; i = i + 1) begin
            if (choice_winner == i[2:0]) begin
                choice_source = header_rd_source[3*i +: 3];
                choice_line   = header_rd_line[8*i +: 8];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            header_valid <= 1'b0;
            header_turn  <= 3'd0;
        end else begin
            header_valid <= choice_found;
            if (choice_found)
                header_turn <= (choice_winner == LAST_ENGINE) ? 3'd0 : choice_winner + 3'd1;
        end
    end

    always @(posedge clk) begin
        header_engine <= {{(E-1){1'b0}}, 1'b1} << choice_winner;
        header_source <= choice_source;
        header_line   <= choice_line;
        header_pair   <= choice_line[2:0] + choice_source;
    end

    reg          header_queued;
    reg  [127:0] header_queue_data;

    always @(*) begin : header_queue_search
        integer i;

        header_queued     = 1'b0;
        header_queue_data = queue_data[0];
        for (i = D - 1; i >= 0; i = i - 1) begin
            if (queue_valid[i] && queue_source[i] == header_source && queue_line[i] == header_line) begin
                header_queued     = 1'b1;
                header_queue_data = queue_data[i];
            end
        end
    end

    // The winner still has to be asking. It loses its turn when the queue
    // head or the mover takes its pair.
    wire header_asking = header_valid & |(header_engine & header_rd_req);
    wire header_banked = header_asking & ~header_queued & (~head_write | (head_pair != header_pair));
    wire header_meets  = move_banked & (move_rd_pair == header_pair);
    wire header_read   = (header_asking & header_queued) | (header_banked & ~(move_rd_req & header_meets));

    always @(*) begin
        header_rd_grant = header_engine & {E{header_read}};
    end

    always @(posedge clk) begin
        if (rst) begin
            header_rd_valid <= {E{1'b0}};
        end else begin
            header_rd_valid <= header_rd_grant;
        end
    end

    // ========================================================================
    // Bank pairs
    // ========================================================================

    wire [7:0]    move_row   = {move_rd_source, move_rd_line[7:3]};
    wire [7:0]    header_row = {header_source, header_line[7:3]};
    wire [1023:0] bank_data;

    genvar pair;
    generate
        for (pair = 0; pair < 8; pair = pair + 1) begin : g_pair
            wire       write_access  = head_write & (head_pair == pair);
            wire       mover_target  = move_banked & (move_rd_pair == pair);
            wire       mover_access  = move_rd_req & mover_target;
            wire       header_target = header_banked & (header_pair == pair);
            wire       access        = write_access | header_target | mover_access;
            wire [7:0] early_address = write_access ? head_row : header_row;
            wire [7:0] address       = mover_access ? move_row : early_address;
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
                .wdata (queue_data[0][63:0]),
                .rdata (bank_data[128*pair +: 64])
            );

            bsr_sram_256x64 u_bank1 (
                .clk   (bank_clk),
                .ce    (access),
                .we    (write_access),
                .addr  (address),
                .wdata (queue_data[0][127:64]),
                .rdata (bank_data[128*pair + 64 +: 64])
            );
        end
    endgenerate

    // ========================================================================
    // Read multiplexers
    // ========================================================================

    reg  [2:0]   move_select;
    reg          move_bypassed;
    reg  [127:0] move_bypass_data;
    reg  [2:0]   header_select;
    reg          header_bypassed;
    reg  [127:0] header_bypass_data;

    always @(posedge clk) begin
        if (move_bypass)
            move_bypass_data <= move_forward ? wr_data : move_queue_data;
        if (move_rd_req) begin
            move_select   <= move_rd_pair;
            move_bypassed <= move_bypass;
        end
        if (header_queued)
            header_bypass_data <= header_queue_data;
        if (header_read) begin
            header_select   <= header_pair;
            header_bypassed <= header_queued;
        end
    end

    assign move_rd_data   = move_bypassed ? move_bypass_data : bank_data[128*move_select +: 128];
    assign header_rd_data = header_bypassed ? header_bypass_data : bank_data[128*header_select +: 128];

endmodule

`default_nettype wire
