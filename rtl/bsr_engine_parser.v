// ============================================================================
// bsr_engine_parser.v
// Bit-pointer loop: window, leading zeros, element length
// ============================================================================

module bsr_engine_parser (
    input  wire         clk,

    input  wire         start,
    input  wire [127:0] slot0_data,
    input  wire [127:0] slot1_data,
    input  wire [4:0]   slot0_line,
    input  wire [4:0]   slot1_line,
    input  wire [1:0]   slot_valid,
    input  wire [4:0]   stop_line,
    input  wire [11:0]  limit_bits,

    input  wire [2:0]   kind,
    input  wire [5:0]   width,
    input  wire         advance,
    output wire         stall,
    output wire [7:0]   window_top,
    output reg  [11:0]  pointer,

    output wire [15:0]  d_value,
    output wire         d_first_bit,
    output wire         d_limit,
    output wire [31:0]  d_code,
    output wire [31:0]  d_code_right,
    output reg  [5:0]   d_length
);

    localparam [2:0] K_U     = 3'd0;
    localparam [2:0] K_UE    = 3'd1;
    localparam [2:0] K_SE    = 3'd2;
    localparam [2:0] K_ALIGN = 3'd3;

    // ------------------------------------------------------------------------
    // Line readiness
    // ------------------------------------------------------------------------

    // A line at or past stop_line lies beyond the NAL unit or the parse
    // window. It is never fetched and never stalls the loop; an element that
    // reaches into it fails the limit check in stage D instead.
    wire [4:0] line_now   = pointer[11:7];
    wire [4:0] line_next  = pointer[11:7] + 5'd1;
    wire       holds_now  = line_now[0]  ? (slot_valid[1] & (slot1_line == line_now))
                                         : (slot_valid[0] & (slot0_line == line_now));
    wire       holds_next = line_next[0] ? (slot_valid[1] & (slot1_line == line_next))
                                         : (slot_valid[0] & (slot0_line == line_next));
    wire       ready_now  = holds_now  | (line_now  >= stop_line) | pointer[11];
    wire       ready_next = holds_next | (line_next >= stop_line) | pointer[11];

    // Only a window that starts at bit 97 or later of its line reaches into
    // the next line.
    wire       need_next  = pointer[6] & pointer[5] & (|pointer[4:0]);

    assign stall = ~ready_now | (need_next & ~ready_next);

    // ------------------------------------------------------------------------
    // Window at the bit pointer
    // ------------------------------------------------------------------------

    wire [255:0] ring       = {slot1_data, slot0_data};
    wire [511:0] ring_twice = {ring, ring};
    wire [39:0]  bytes_le   = ring_twice[{1'b0, pointer[7:3], 3'b000} +: 40];

    // The last bit of the fifth byte never falls inside a 32-bit window.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [39:0]  bytes_be   = {bytes_le[7:0], bytes_le[15:8], bytes_le[23:16], bytes_le[31:24], bytes_le[39:32]};
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [31:0]  window;

    always @* begin
        case (pointer[2:0])
            3'd0    : window = bytes_be[39:8];
            3'd1    : window = bytes_be[38:7];
            3'd2    : window = bytes_be[37:6];
            3'd3    : window = bytes_be[36:5];
            3'd4    : window = bytes_be[35:4];
            3'd5    : window = bytes_be[34:3];
            3'd6    : window = bytes_be[33:2];
            default : window = bytes_be[32:1];
        endcase
    end

    assign window_top = window[31:24];

    // ------------------------------------------------------------------------
    // Leading zeros of an Exp-Golomb code, as a tree over four nibbles
    // ------------------------------------------------------------------------

    wire [3:0] nibble_zero;
    wire [7:0] nibble_count;
    genvar nibble;
    generate
        for (nibble = 0; nibble < 4; nibble = nibble + 1) begin : g_nibble
            wire [3:0] bits = window[31 - 4*nibble -: 4];
            assign nibble_zero[nibble] = ~|bits;
            assign nibble_count[2*nibble +: 2] = bits[3] ? 2'd0 :
                                                 bits[2] ? 2'd1 :
                                                 bits[1] ? 2'd2 : 2'd3;
        end
    endgenerate

    wire [3:0] leading_zeros = ~nibble_zero[0] ? {2'd0, nibble_count[1:0]} :
                               ~nibble_zero[1] ? {2'd1, nibble_count[3:2]} :
                               ~nibble_zero[2] ? {2'd2, nibble_count[5:4]} :
                                                 {2'd3, nibble_count[7:6]};
    wire       code_over     = &nibble_zero;

    // ------------------------------------------------------------------------
    // Element length and pointer
    // ------------------------------------------------------------------------

    wire       exp_golomb = (kind == K_UE) | (kind == K_SE);
    reg  [5:0] length;

    always @* begin
        case (kind)
            K_U     : length = width;
            K_UE    : length = {1'b0, leading_zeros, 1'b1};
            K_SE    : length = {1'b0, leading_zeros, 1'b1};
            K_ALIGN : length = 6'd8 - {3'd0, pointer[2:0]};
            default : length = 6'd0;
        endcase
    end

    wire [11:0] pointer_next = pointer + {6'd0, length};

    always @(posedge clk) begin
        if (start) begin
            pointer <= 12'd0;
        end else if (advance) begin
            pointer <= pointer_next;
        end
    end

    // ------------------------------------------------------------------------
    // Stage D: code bits and value of the element just read
    // ------------------------------------------------------------------------

    reg  [31:0] d_window;
    reg  [11:0] d_end;
    reg         d_exp_golomb;
    reg         d_over;

    always @(posedge clk) begin
        if (advance) begin
            d_window     <= window;
            d_length     <= length;
            d_end        <= pointer_next;
            d_exp_golomb <= exp_golomb;
            d_over       <= exp_golomb & code_over;
        end
    end

    assign d_code_right = d_window >> (6'd32 - d_length);
    assign d_code       = d_window & ~(32'hFFFF_FFFF >> d_length);
    assign d_value      = d_exp_golomb ? d_code_right[15:0] - 16'd1 : d_code_right[15:0];
    assign d_first_bit  = d_window[31];
    assign d_limit      = d_over | (d_end > limit_bits);

endmodule
