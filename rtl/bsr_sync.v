// ============================================================================
// bsr_sync.v
// Two-flop synchronizer with synchronous reset
// ============================================================================

module bsr_sync #(
    parameter WIDTH = 1
) (
    input              clk,
    input              rst,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    // Register names are matched by the constraints and the crossing list
    reg [WIDTH-1:0] sync_meta;
    reg [WIDTH-1:0] sync_out;

    always @(posedge clk) begin
        if (rst) begin
            sync_meta <= {WIDTH{1'b0}};
            sync_out  <= {WIDTH{1'b0}};
        end else begin
            sync_meta <= d;
            sync_out  <= sync_meta;
        end
    end

    assign q = sync_out;

endmodule
