// ============================================================================
// bsr_engine_packer.v
// Substitution, bit packer, header buffer and PH signature
// ============================================================================

module bsr_engine_packer (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         start,
    input  wire         emit_enable,
    input  wire         flush,

    input  wire         d_emit,
    input  wire [2:0]   d_sub,
    input  wire         d_signature,
    input  wire [31:0]  d_code,
    input  wire [31:0]  d_code_right,
    input  wire [5:0]   d_length,

    input  wire [2:0]   alf_base,
    input  wire [31:0]  pps_code,
    input  wire [5:0]   pps_length,
    input  wire [30:0]  insert_code,
    input  wire [5:0]   insert_length,

    output wire         busy,
    output reg  [9:0]   fill,
    output reg          overflow,
    output reg  [31:0]  signature,

    input  wire [1:0]   header_line_select,
    output wire [127:0] header_line_data,
    output wire [511:0] header_buffer_data
);

    localparam [2:0] SUB_PPS_ID = 3'd1;
    localparam [2:0] SUB_INSERT = 3'd2;
    localparam [2:0] SUB_DROP   = 3'd3;
    localparam [2:0] SUB_ALF3   = 3'd4;
    localparam [2:0] SUB_ALF5   = 3'd5;
    localparam [2:0] SUB_ALIGN  = 3'd6;

    // ------------------------------------------------------------------------
    // Output code of the element in stage D
    // ------------------------------------------------------------------------

    wire [2:0] alf_id3 = d_code[31:29] + alf_base;
    wire [4:0] alf_id5 = d_code[31:27] + {2'b00, alf_base};

    reg  [31:0] out_code;
    reg  [5:0]  out_length;

    always @* begin
        case (d_sub)
            SUB_PPS_ID : begin
                out_code   = pps_code;
                out_length = pps_length;
            end
            SUB_INSERT : begin
                out_code   = {d_code[31], insert_code};
                out_length = insert_length;
            end
            SUB_DROP   : begin
                out_code   = 32'd0;
                out_length = 6'd0;
            end
            SUB_ALF3   : begin
                out_code   = {alf_id3, 29'd0};
                out_length = 6'd3;
            end
            SUB_ALF5   : begin
                out_code   = {alf_id5, 27'd0};
                out_length = 6'd5;
            end
            SUB_ALIGN  : begin
                out_code   = 32'h8000_0000;
                out_length = 6'd0;
            end
            default    : begin
                out_code   = d_code;
                out_length = d_length;
            end
        endcase
    end

    // The leading 1 of the signature word marks the code length.
    wire [31:0] signature_word = d_code_right | (32'd1 << d_length);

    // ------------------------------------------------------------------------
    // Stage P
    // ------------------------------------------------------------------------

    reg         p_valid;
    reg         p_align;
    reg  [31:0] p_code;
    reg  [5:0]  p_length;
    reg         p_fold;
    reg  [31:0] p_word;

    always @(posedge clk) begin
        if (rst || start) begin
            p_valid <= 1'b0;
            p_fold  <= 1'b0;
        end else begin
            p_valid <= d_emit & emit_enable;
            p_fold  <= d_emit & d_signature;
        end
    end

    always @(posedge clk) begin
        p_align  <= (d_sub == SUB_ALIGN);
        p_code   <= out_code;
        p_length <= out_length;
        p_word   <= signature_word;
    end

    assign busy = p_valid;

    // Trailing bits: a 1, then zeros up to the output byte boundary
    wire [5:0]  pack_length = p_align ? (6'd8 - {3'd0, fill[2:0]}) : p_length;

    reg  [31:0] accumulator;
    wire [63:0] shifted     = {p_code, 32'd0} >> fill[4:0];
    wire [63:0] combined    = {accumulator, 32'd0} | shifted;
    wire        word_done   = ({2'b00, fill[4:0]} + {1'b0, pack_length}) > 7'd31;
    wire [10:0] fill_next   = {1'b0, fill} + {5'd0, pack_length};

    always @(posedge clk) begin
        if (rst || start) begin
            fill        <= 10'd0;
            accumulator <= 32'd0;
            overflow    <= 1'b0;
        end else if (p_valid) begin
            fill        <= fill_next[9:0];
            accumulator <= word_done ? combined[31:0] : combined[63:32];
            if (fill_next > 11'd512) begin
                overflow <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // PH signature: CRC-32 remainder of (signature XOR word)
    // ------------------------------------------------------------------------

    function [31:0] crc_fold;
        input [31:0] value;
        integer      step;
        reg   [31:0] state;
        begin
            state = value;
            for (step = 0; step < 32; step = step + 1) begin
                state = state[31] ? ({state[30:0], 1'b0} ^ 32'h04C1_1DB7) : {state[30:0], 1'b0};
            end
            crc_fold = state;
        end
    endfunction

    always @(posedge clk) begin
        if (rst || start) begin
            signature <= 32'hFFFF_FFFF;
        end else if (p_fold) begin
            signature <= crc_fold(signature ^ p_word);
        end
    end

    // ------------------------------------------------------------------------
    // Header buffer: 16 words, each clocked only when written
    // ------------------------------------------------------------------------

    wire        write_valid = (p_valid & word_done & ~fill[9]) | (flush & (|fill[4:0]) & ~fill[9]);
    wire [31:0] write_data  = p_valid ? combined[63:32] : accumulator;
    wire [3:0]  write_index = fill[8:5];

    wire [511:0] buffer;

    genvar word_index;
    generate
        for (word_index = 0; word_index < 16; word_index = word_index + 1) begin : g_word
            wire       word_clock;
            reg [31:0] word;

            bsr_clock_gate u_gate (
                .clk         (clk),
                .enable      (rst | (write_valid & (write_index == word_index))),
                .scan_enable (scan_en),
                .gated_clk   (word_clock)
            );

            always @(posedge word_clock) begin
                word <= write_data;
            end

            assign buffer[32*word_index +: 32] = word;
        end
    endgenerate

    // Bytes in stream order, first byte in bits 7:0
    wire [511:0] buffer_bytes;

    genvar lane;
    generate
        for (lane = 0; lane < 64; lane = lane + 1) begin : g_lane
            assign buffer_bytes[8*lane +: 8] = buffer[32*(lane/4) + 31 - 8*(lane%4) -: 8];
        end
    endgenerate

    assign header_line_data   = buffer_bytes[128*header_line_select +: 128];
    assign header_buffer_data = buffer_bytes;

endmodule
