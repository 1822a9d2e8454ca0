// ============================================================================
// fakeram7_64x28.v
// Simulation model of the 64 x 28 single-port macro
// ============================================================================

module fakeram7_64x28 (
    input             clk,
    input             ce_in,
    input             we_in,
    input      [5:0]  addr_in,
    input      [27:0] wd_in,
    output reg [27:0] rd_out
);

    reg [27:0] mem [0:63];

    // A write leaves rd_out unchanged, as does a cycle without ce_in
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end else if (ce_in) begin
            rd_out <= mem[addr_in];
        end
    end

endmodule
