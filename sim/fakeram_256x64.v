// ============================================================================
// fakeram_256x64.v
// Simulation model of the 256 x 64 single-port macro
// ============================================================================

module fakeram_256x64 (
    input             clk,
    input             ce_in,
    input             we_in,
    input      [7:0]  addr_in,
    input      [63:0] wd_in,
    output reg [63:0] rd_out
);

    reg [63:0] mem [0:255];

    // A write leaves rd_out unchanged, as does a cycle without ce_in
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end else if (ce_in) begin
            rd_out <= mem[addr_in];
        end
    end

endmodule
