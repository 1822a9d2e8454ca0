// ============================================================================
// bsr_mover_align.v
// Mover stage P2, rotator and header merge
// ============================================================================

module bsr_mover_align (
    input              clk,
    input              rst,
    input              hold,

    input              in_valid,
    input      [127:0] in_data,
    input      [3:0]   in_start,
    input      [4:0]   in_count,
    input              in_first,
    input              in_prefix,
    input              in_last,
    input              in_abort,
    input              in_raw,
    input      [3:0]   in_tid,
    input      [15:0]  in_nal_header,

    output reg         chunk_valid,
    output reg [127:0] chunk_data,
    output reg [4:0]   chunk_count,
    output reg         chunk_first,
    output reg         chunk_last,
    output reg         chunk_abort,
    output reg         chunk_raw,
    output reg [3:0]   chunk_tid
);

    // ------------------------------------------------------------------------
    // Residue of the current NAL unit
    // ------------------------------------------------------------------------

    reg [127:0] residue;
    reg [3:0]   residue_count;
    reg         first_pending;

    wire [3:0]   base_count = in_first ? (in_prefix ? 4'd2 : 4'd0) : residue_count;
    // A first slot keeps at most the two header bytes, so only they need a mux
    wire [127:0] base_bytes = {residue[127:16], in_first ? {in_nal_header[7:0], in_nal_header[15:8]} : residue[15:0]};

    // ------------------------------------------------------------------------
    // Rotator
    // ------------------------------------------------------------------------

    // Byte in_start of the line lands at position base_count
    wire [3:0] rotation = base_count - in_start;

    wire [127:0] rotate_8 = rotation[3] ? {in_data[63:0], in_data[127:64]}    : in_data;
    wire [127:0] rotate_4 = rotation[2] ? {rotate_8[95:0], rotate_8[127:96]}  : rotate_8;
    wire [127:0] rotate_2 = rotation[1] ? {rotate_4[111:0], rotate_4[127:112]} : rotate_4;
    wire [127:0] rotated  = rotation[0] ? {rotate_2[119:0], rotate_2[127:120]} : rotate_2;

    // ------------------------------------------------------------------------
    // Merge with the residue
    // ------------------------------------------------------------------------

    reg [127:0] merged;
    integer     p;

    always @(*) begin
        for (p = 0; p < 16; p = p + 1) begin
            merged[8*p +: 8] = (p < base_count) ? base_bytes[8*p +: 8] : rotated[8*p +: 8];
        end
    end

    wire [4:0] total      = {1'b0, base_count} + in_count;
    wire       total_full = (total >= 5'd16);
    wire       emit       = in_last | total_full;

    // ------------------------------------------------------------------------
    // Stage registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            chunk_valid   <= 1'b0;
            residue_count <= 4'd0;
            first_pending <= 1'b0;
        end else if (!hold) begin
            chunk_valid <= in_valid & emit;
            if (in_valid) begin
                residue_count <= total_full ? total[3:0] : (in_last ? 4'd0 : total[3:0]);
                first_pending <= (in_first | first_pending) & !emit;
            end
        end
    end

    always @(posedge clk) begin
        if (!hold && in_valid) begin
            residue     <= total_full ? rotated : merged;
            chunk_data  <= merged;
            chunk_count <= total_full ? 5'd16 : total;
            chunk_first <= in_first | first_pending;
            chunk_last  <= in_last & (total <= 5'd16);
            chunk_abort <= in_abort;
            chunk_raw   <= in_raw;
            chunk_tid   <= in_tid;
        end
    end

endmodule
