// ============================================================================
// bsr_mover_release.v
// Buffer line release, descriptor retire and discards
// ============================================================================

module bsr_mover_release (
    input             clk,
    input             rst,

    input      [71:0] wr_pointer,
    input      [7:0]  nal_open,
    input      [15:0] nal_open_entry,

    input             discard_valid,
    input      [2:0]  discard_source,
    input      [1:0]  discard_entry,

    input             move_release_valid,
    input      [2:0]  move_release_source,
    input      [8:0]  move_release_pointer,
    input             move_retire_valid,
    input      [2:0]  move_retire_source,
    input      [8:0]  move_retire_pointer,

    output            discard_queue_req,
    output     [4:0]  discard_queue_addr,
    input             discard_queue_grant,
    input             discard_queue_return,
    /* verilator lint_off UNUSEDSIGNAL */
    // Only the length and complete fields of a descriptor are needed here
    input      [45:0] queue_rd_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output     [71:0] free_pointer,
    output     [71:0] head_start,
    output     [23:0] queue_retire,
    output reg [15:0] nal_retired
);

    // ------------------------------------------------------------------------
    // Per-source state
    // ------------------------------------------------------------------------

    reg [8:0] free_line [0:7];
    reg [8:0] start_line [0:7];
    reg [2:0] retired [0:7];
    reg [3:0] pending [0:7];

    reg [7:0] head_pending;
    reg [7:0] head_open;
    integer   s;

    always @(*) begin
        for (s = 0; s < 8; s = s + 1) begin
            head_pending[s] = pending[s][retired[s][1:0]];
            head_open[s]    = nal_open[s] && (nal_open_entry[2*s +: 2] == retired[s][1:0]);
        end
    end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_port
            assign free_pointer[9*g +: 9] = free_line[g];
            assign head_start[9*g +: 9]   = start_line[g];
            assign queue_retire[3*g +: 3] = retired[g];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Discard of closed NAL units
    // ------------------------------------------------------------------------

    wire [7:0] candidate = head_pending & ~head_open;

    reg [2:0] pick;
    always @(*) begin
        pick = 3'd0;
        for (s = 7; s >= 0; s = s - 1) begin
            if (candidate[s]) begin
                pick = s[2:0];
            end
        end
    end

    reg       busy;
    reg [2:0] busy_source;

    assign discard_queue_req  = !busy && (candidate != 8'd0);
    assign discard_queue_addr = {pick, retired[pick][1:0]};

    // Lines are counted modulo 512 like the pointers, so only nine bits matter
    wire [12:0] final_length = queue_rd_data[34:22];
    wire [8:0]  final_lines  = final_length[12:4] + {8'd0, final_length[3:0] != 4'd0};
    wire        final_ready  = discard_queue_return && queue_rd_data[1];

    wire        discard_retire_valid   = busy && final_ready;
    wire [8:0]  discard_retire_pointer = start_line[busy_source] + final_lines;

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else if (!busy) begin
            busy <= discard_queue_req && discard_queue_grant;
        end else if (discard_queue_return) begin
            busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!busy) begin
            busy_source <= pick;
        end
    end

    // ------------------------------------------------------------------------
    // Pointer updates
    // ------------------------------------------------------------------------

    // Only the head NAL unit of a source moves its pointers, and a head is
    // either moved or discarded, so the writers below never meet on a source.
    always @(posedge clk) begin
        if (rst) begin
            for (s = 0; s < 8; s = s + 1) begin
                free_line[s]  <= 9'd0;
                start_line[s] <= 9'd0;
                retired[s]    <= 3'd0;
                pending[s]    <= 4'd0;
            end
            nal_retired <= 16'd0;
        end else begin
            for (s = 0; s < 8; s = s + 1) begin
                if (move_retire_valid && move_retire_source == s[2:0]) begin
                    free_line[s]  <= move_retire_pointer;
                    start_line[s] <= move_retire_pointer;
                    retired[s]    <= retired[s] + 3'd1;
                end else if (discard_retire_valid && busy_source == s[2:0]) begin
                    free_line[s]  <= discard_retire_pointer;
                    start_line[s] <= discard_retire_pointer;
                    retired[s]    <= retired[s] + 3'd1;
                end else if (move_release_valid && move_release_source == s[2:0]) begin
                    free_line[s] <= move_release_pointer;
                end else if (head_pending[s] && head_open[s]) begin
                    free_line[s] <= wr_pointer[9*s +: 9];
                end

                if (discard_valid && discard_source == s[2:0]) begin
                    pending[s][discard_entry] <= 1'b1;
                end
                if (discard_retire_valid && busy_source == s[2:0]) begin
                    pending[s][retired[s][1:0]] <= 1'b0;
                end
            end
            nal_retired <= nal_retired + {15'd0, move_retire_valid} + {15'd0, discard_retire_valid};
        end
    end

endmodule
