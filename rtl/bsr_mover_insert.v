// ============================================================================
// bsr_mover_insert.v
// Mover stage P4, emulation-prevention byte insertion
// ============================================================================

module bsr_mover_insert (
    input              clk,
    input              rst,
    input              hold,

    input              mark_valid,
    input      [127:0] mark_data,
    input      [15:0]  mark_insert,
    input      [4:0]   mark_count,
    input              mark_final,
    input              mark_last,
    input              mark_abort,
    input      [3:0]   mark_tid,

    output reg         lane_valid,
    output reg [199:0] lane_data,
    output reg [4:0]   lane_count,
    output reg         lane_last,
    output reg         lane_abort,
    output reg [3:0]   lane_tid
);

    // ------------------------------------------------------------------------
    // Shift of each byte
    // ------------------------------------------------------------------------

    // Insertions are at least two bytes apart, so a byte moves by at most 8.
    // The running count is a four-level prefix tree, not a ripple of adders.
    reg [63:0] shift;
    reg [63:0] level;
    reg [63:0] level_next;
    reg [3:0]  inserted;
    integer    index;
    integer    span;

    always @(*) begin
        for (index = 0; index < 16; index = index + 1) begin
            level[4*index +: 4] = {3'd0, mark_insert[index]};
        end
        for (span = 1; span < 16; span = span * 2) begin
            for (index = 0; index < 16; index = index + 1) begin
                if (index >= span) begin
                    level_next[4*index +: 4] = level[4*index +: 4] + level[4*(index-span) +: 4];
                end else begin
                    level_next[4*index +: 4] = level[4*index +: 4];
                end
            end
            level = level_next;
        end
        shift    = level;
        inserted = level[63:60];
    end

    // ------------------------------------------------------------------------
    // Expansion network
    // ------------------------------------------------------------------------

    // Shifts grow by at most one per byte, so moving the largest step first
    // keeps every byte on its own position at every stage.
    reg [23:0]  occupied;
    reg [191:0] bytes;
    reg [95:0]  remaining;
    reg [23:0]  occupied_next;
    reg [191:0] bytes_next;
    reg [95:0]  remaining_next;
    reg [199:0] lane;
    integer     byte_index;
    integer     stage;
    integer     p;
    integer     step;

    always @(*) begin
        occupied  = 24'd0;
        bytes     = 192'd0;
        remaining = 96'd0;
        for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin
            occupied[byte_index]         = (byte_index < mark_count);
            bytes[8*byte_index +: 8]     = mark_data[8*byte_index +: 8];
            remaining[4*byte_index +: 4] = shift[4*byte_index +: 4];
        end

        for (stage = 3; stage >= 0; stage = stage - 1) begin
            step = 1 << stage;
            for (p = 0; p < 24; p = p + 1) begin
                if (p >= step && occupied[p-step] && remaining[4*(p-step) + stage]) begin
                    occupied_next[p]         = 1'b1;
                    bytes_next[8*p +: 8]     = bytes[8*(p-step) +: 8];
                    remaining_next[4*p +: 4] = remaining[4*(p-step) +: 4];
                end else begin
                    occupied_next[p]         = occupied[p] & !remaining[4*p + stage];
                    bytes_next[8*p +: 8]     = bytes[8*p +: 8];
                    remaining_next[4*p +: 4] = remaining[4*p +: 4];
                end
            end
            occupied  = occupied_next;
            bytes     = bytes_next;
            remaining = remaining_next;
        end

        // Every gap below the new length is an inserted 0x03
        for (p = 0; p < 24; p = p + 1) begin
            lane[8*p +: 8] = occupied[p] ? bytes[8*p +: 8] : 8'h03;
        end
        lane[199:192] = 8'h03;
    end

    // ------------------------------------------------------------------------
    // Stage registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            lane_valid <= 1'b0;
        end else if (!hold) begin
            lane_valid <= mark_valid;
        end
    end

    always @(posedge clk) begin
        if (!hold && mark_valid) begin
            lane_data  <= lane;
            lane_count <= mark_count + {1'b0, inserted} + {4'd0, mark_final};
            lane_last  <= mark_last;
            lane_abort <= mark_abort;
            lane_tid   <= mark_tid;
        end
    end

endmodule
