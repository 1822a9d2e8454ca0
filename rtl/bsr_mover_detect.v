// ============================================================================
// bsr_mover_detect.v
// Mover stage P3, emulation-prevention detection
// ============================================================================

module bsr_mover_detect (
    input              clk,
    input              rst,
    input              hold,

    input              chunk_valid,
    input      [127:0] chunk_data,
    input      [4:0]   chunk_count,
    input              chunk_first,
    input              chunk_last,
    input              chunk_abort,
    input              chunk_raw,
    input      [3:0]   chunk_tid,

    output reg         mark_valid,
    output reg [127:0] mark_data,
    output reg [15:0]  mark_insert,
    output reg [4:0]   mark_count,
    output reg         mark_final,
    output reg         mark_last,
    output reg         mark_abort,
    output reg [3:0]   mark_tid
);

    // Zero count carried from the previous chunk of the NAL unit (0, 1 or 2)
    reg [1:0] history;

    // ------------------------------------------------------------------------
    // Byte classes
    // ------------------------------------------------------------------------

    reg [15:0] zero;
    reg [15:0] low_value;
    reg [16:0] breaker;
    integer    index;
    integer    position;
    integer    lane;

    always @(*) begin
        for (index = 0; index < 16; index = index + 1) begin
            zero[index]    = (index < chunk_count) && !chunk_raw && !(chunk_first && index < 2) && (chunk_data[8*index +: 8] == 8'd0);
            low_value[index]   = (index < chunk_count) && !chunk_raw && !(chunk_first && index < 2) && (chunk_data[8*index +: 8] != 8'd0)
                         && (chunk_data[8*index +: 8] <= 8'd3);
            breaker[index] = !zero[index];
        end
        breaker[16] = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Zero-run state before each position
    // ------------------------------------------------------------------------

    // The state before a byte depends only on the zero run that ends there:
    // its parity, and whether it reaches back into the previous chunk. Two
    // one-bit scans give both, so no three-state chain runs across the chunk.
    reg [16:0] seen;
    reg [16:0] break_before;
    reg [16:0] last_parity;
    reg [33:0] state;
    reg [4:0]  run;

    always @(*) begin
        break_before = {breaker[15:0], 1'b0};
        seen[0]        = 1'b0;
        last_parity[0] = 1'b0;
        for (position = 1; position <= 16; position = position + 1) begin
            seen[position]        = seen[position-1] | breaker[position-1];
            last_parity[position] = breaker[position-1] ? !position[0] : last_parity[position-1];
        end

        for (position = 0; position <= 16; position = position + 1) begin
            run = {3'd0, history} + position[4:0];
            if (!seen[position]) begin
                state[2*position +: 2] = (run == 5'd0) ? 2'd0 : (run[0] ? 2'd1 : 2'd2);
            end else if (break_before[position]) begin
                state[2*position +: 2] = 2'd0;
            end else begin
                state[2*position +: 2] = (position[0] ^ last_parity[position]) ? 2'd2 : 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Insertion points
    // ------------------------------------------------------------------------

    reg [15:0] insert;
    reg        final_insert;
    reg [1:0]  history_next;

    always @(*) begin
        for (lane = 0; lane < 16; lane = lane + 1) begin
            insert[lane] = (zero[lane] | low_value[lane]) && (state[2*lane +: 2] == 2'd2);
        end
        history_next = state[2*chunk_count +: 2];
        final_insert = chunk_last && (chunk_count != 5'd0) && zero[chunk_count[3:0] - 4'd1];
    end

    // ------------------------------------------------------------------------
    // Stage registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            mark_valid <= 1'b0;
            history    <= 2'd0;
        end else if (!hold) begin
            mark_valid <= chunk_valid;
            if (chunk_valid) begin
                history <= chunk_last ? 2'd0 : history_next;
            end
        end
    end

    always @(posedge clk) begin
        if (!hold && chunk_valid) begin
            mark_data   <= chunk_data;
            mark_insert <= insert;
            mark_count  <= chunk_count;
            mark_final  <= final_insert;
            mark_last   <= chunk_last;
            mark_abort  <= chunk_abort;
            mark_tid    <= chunk_tid;
        end
    end

endmodule
