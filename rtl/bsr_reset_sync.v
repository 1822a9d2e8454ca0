// ============================================================================
// bsr_reset_sync.v
// Reset synchronizer, asynchronous assert and synchronous release
// ============================================================================

module bsr_reset_sync (
    input  clk,
    input  rst_n_in,
    output rst_n_out
);

    // Register names are matched by the constraints and the crossing list
    reg reset_meta;
    reg reset_out;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            reset_meta <= 1'b0;
            reset_out  <= 1'b0;
        end else begin
            reset_meta <= 1'b1;
            reset_out  <= reset_meta;
        end
    end

    assign rst_n_out = reset_out;

endmodule
