// ============================================================================
// fakeram_32x46.v
// Simulation model of the 32 x 46 single-port macro
// ============================================================================

module fakeram_32x46 (
    input             clk,
    input             ce_in,
    input             we_in,
    input      [4:0]  addr_in,
    input      [45:0] wd_in,
    output reg [45:0] rd_out
);

    reg [45:0] mem [0:31];

    // A write leaves rd_out unchanged, as does a cycle without ce_in
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end else if (ce_in) begin
            rd_out <= mem[addr_in];
        end
    end

endmodule
