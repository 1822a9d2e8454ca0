// ============================================================================
// bsr_mover_packer.v
// Mover stage P5, output packer and FIFO write register
// ============================================================================

module bsr_mover_packer (
    input              clk,
    input              rst,

    input              lane_valid,
    input      [199:0] lane_data,
    input      [4:0]   lane_count,
    input              lane_last,
    input              lane_abort,
    input      [3:0]   lane_tid,

    output             hold,

    output reg         fifo_wr_valid,
    output     [149:0] fifo_wr_data,
    input              fifo_full,

    output reg         emitted
);

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg [191:0] residue;
    reg [4:0]   residue_count;
    reg [3:0]   residue_tid;
    reg         residue_abort;
    reg         closing;

    reg [127:0] word_data;
    reg [15:0]  word_keep;
    reg         word_last;
    reg         word_abort;
    reg [3:0]   word_tid;

    assign fifo_wr_data = {word_abort, word_tid, word_last, word_keep, word_data};

    // The residue empties before new bytes are taken once it holds a full
    // beat or the end of a NAL unit, which bounds it at 24 bytes.
    wire write_stall = fifo_wr_valid & fifo_full;
    wire drain       = (residue_count >= 5'd16) | closing;

    assign hold = write_stall | drain;

    // ------------------------------------------------------------------------
    // Merge of residue and lane
    // ------------------------------------------------------------------------

    // A drain cycle is a merge with an empty lane, so one path serves both
    wire       accept  = lane_valid & !drain;
    wire [4:0] count   = accept ? lane_count : 5'd0;
    wire       ending  = accept ? lane_last : closing;
    wire       abort   = accept ? lane_abort : residue_abort;

    reg [319:0] shifted;
    reg [319:0] merged;
    integer     p;

    always @(*) begin
        shifted = {120'd0, lane_data} << {residue_count[3:0], 3'd0};
        for (p = 0; p < 40; p = p + 1) begin
            if (p < 24 && p < residue_count) begin
                merged[8*p +: 8] = residue[8*p +: 8];
            end else begin
                merged[8*p +: 8] = shifted[8*p +: 8];
            end
        end
    end

    wire [5:0] total      = {1'b0, residue_count} + {1'b0, count};
    wire [4:0] total_over = total[4:0] - 5'd16;
    wire       over       = (total > 6'd16) || (total == 6'd16 && !ending);
    wire       produce    = over || (ending && total != 6'd0);
    wire       word_end   = !over && ending;

    // The last word of an aborted NAL unit becomes the abort beat, and its
    // bytes are dropped
    wire       word_cut   = word_end && abort;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            fifo_wr_valid <= 1'b0;
            residue_count <= 5'd0;
            closing       <= 1'b0;
            emitted       <= 1'b0;
        end else begin
            emitted <= fifo_wr_valid & !fifo_full & word_last & !word_abort & (word_tid != 4'd15);
            if (!write_stall) begin
                fifo_wr_valid <= produce;
                closing       <= over & ending;
                if (over) begin
                    residue_count <= total_over;
                end else if (!ending) begin
                    residue_count <= total[4:0];
                end else begin
                    residue_count <= 5'd0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!write_stall) begin
            residue <= produce ? merged[319:128] : merged[191:0];
            if (accept) begin
                residue_tid   <= lane_tid;
                residue_abort <= lane_abort;
            end
            if (produce) begin
                word_data  <= merged[127:0];
                word_keep  <= word_cut ? 16'h0000 : (over ? 16'hFFFF : ~(16'hFFFF << total[4:0]));
                word_last  <= word_end;
                word_abort <= word_cut;
                word_tid   <= accept ? lane_tid : residue_tid;
            end
        end
    end

endmodule
