// ============================================================================
// bsr_mover_release.v
// Buffer line release, descriptor retire and discards
// ============================================================================

module bsr_mover_release #(
    parameter ENTRY_BITS         = 2,
    parameter SHARED_DESCRIPTORS = 0
) (
    input                         clk,
    input                         rst,

    input      [71:0]             wr_pointer,
    input      [7:0]              nal_open,
    input      [8*ENTRY_BITS-1:0] nal_open_entry,

    input                         discard_valid,
    input      [2:0]              discard_source,
    input      [ENTRY_BITS-1:0]   discard_entry,

    input                         move_release_valid,
    input      [2:0]              move_release_source,
    input      [8:0]              move_release_pointer,
    input                         move_retire_valid,
    input      [2:0]              move_retire_source,
    input      [8:0]              move_retire_pointer,

    output                        discard_queue_req,
    output     [ENTRY_BITS+2:0]   discard_queue_addr,
    input                         discard_queue_grant,
    input                         discard_queue_return,
    /* verilator lint_off UNUSEDSIGNAL */
    // Only the length and complete fields of a descriptor are needed here
    input      [45:0]             queue_rd_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input      [8*ENTRY_BITS+7:0] queue_head,

    output     [71:0]             free_pointer,
    output     [71:0]             head_start,
    output     [23:0]             queue_retire,
    output reg [15:0]             nal_retired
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
    integer   source;
    integer   candidate_source;
    integer   index;

    // Head entry of each source. Release 1.1 counts four entries per source,
    // and shared entries take the head from the pool.
    wire [8*ENTRY_BITS-1:0] head_entry;
    wire [7:0]              head_held;
    wire [39:0]             head_key;

    genvar h;
    generate
        for (h = 0; h < 8; h = h + 1) begin : g_head
            wire [2:0]            number = h;
            wire [ENTRY_BITS+2:0] key    = {number, head_entry[ENTRY_BITS*h +: ENTRY_BITS]};

            if (SHARED_DESCRIPTORS) begin : g_shared
                assign head_entry[ENTRY_BITS*h +: ENTRY_BITS] = queue_head[(ENTRY_BITS+1)*h +: ENTRY_BITS];
                assign head_held[h]                           = queue_head[(ENTRY_BITS+1)*h + ENTRY_BITS];
            end else begin : g_fixed
                assign head_entry[ENTRY_BITS*h +: ENTRY_BITS] = retired[h][1:0];
                assign head_held[h]                           = 1'b1;
            end
            assign head_key[5*h +: 5] = key[4:0];
        end
    endgenerate

    // Discard marks are kept per queue address, {source, entry} of release
    // 1.1 and the entry alone when entries are shared.
    always @(*) begin
        for (source = 0; source < 8; source = source + 1) begin
            head_pending[source] = head_held[source] &&
                                   pending[head_key[5*source + 2 +: 3]][head_key[5*source +: 2]];
            head_open[source]    = nal_open[source] &&
                                   (nal_open_entry[ENTRY_BITS*source +: ENTRY_BITS] == head_entry[ENTRY_BITS*source +: ENTRY_BITS]);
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
        for (candidate_source = 7; candidate_source >= 0; candidate_source = candidate_source - 1) begin
            if (candidate[candidate_source]) begin
                pick = candidate_source[2:0];
            end
        end
    end

    reg       busy;
    reg [2:0] busy_source;

    assign discard_queue_req  = !busy && (candidate != 8'd0);
    assign discard_queue_addr = {pick, head_entry[ENTRY_BITS*pick +: ENTRY_BITS]};

    // Lines are counted modulo 512 like the pointers, so only nine bits matter
    wire [12:0] final_length = queue_rd_data[34:22];
    wire [8:0]  final_lines  = final_length[12:4] + {8'd0, final_length[3:0] != 4'd0};
    wire        final_ready  = discard_queue_return && queue_rd_data[1];

    wire        discard_retire_valid   = busy && final_ready;
    wire [8:0]  discard_retire_pointer = start_line[busy_source] + final_lines;

    wire [ENTRY_BITS+2:0] discard_full_key = {discard_source, discard_entry};
    wire [4:0]            discard_key      = discard_full_key[4:0];
    wire [4:0]            busy_key         = head_key[5*busy_source +: 5];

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
            for (index = 0; index < 8; index = index + 1) begin
                free_line[index]  <= 9'd0;
                start_line[index] <= 9'd0;
                retired[index]    <= 3'd0;
                pending[index]    <= 4'd0;
            end
            nal_retired <= 16'd0;
        end else begin
            for (index = 0; index < 8; index = index + 1) begin
                if (move_retire_valid && move_retire_source == index[2:0]) begin
                    free_line[index]  <= move_retire_pointer;
                    start_line[index] <= move_retire_pointer;
                    retired[index]    <= retired[index] + 3'd1;
                end else if (discard_retire_valid && busy_source == index[2:0]) begin
                    free_line[index]  <= discard_retire_pointer;
                    start_line[index] <= discard_retire_pointer;
                    retired[index]    <= retired[index] + 3'd1;
                end else if (move_release_valid && move_release_source == index[2:0]) begin
                    free_line[index] <= move_release_pointer;
                end else if (head_pending[index] && head_open[index]) begin
                    free_line[index] <= wr_pointer[9*index +: 9];
                end

                if (discard_valid && discard_key[4:2] == index[2:0]) begin
                    pending[index][discard_key[1:0]] <= 1'b1;
                end
                if (discard_retire_valid && busy_key[4:2] == index[2:0]) begin
                    pending[index][busy_key[1:0]] <= 1'b0;
                end
            end
            nal_retired <= nal_retired + {15'd0, move_retire_valid} + {15'd0, discard_retire_valid};
        end
    end

endmodule
