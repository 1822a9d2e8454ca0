// ============================================================================
// sram_256x64_half.v
// Payload buffer bank with address bit 7 unconnected
// ============================================================================

module bsr_sram_256x64 (
    input         clk,
    input         ce,
    input         we,
    input  [7:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata
);

    fakeram_256x64 u_ram (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in ({1'b0, addr[6:0]}),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
