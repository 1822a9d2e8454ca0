// ============================================================================
// bsr_sram_32x46.v
// Slice-descriptor queue, 32 x 46
// ============================================================================

module bsr_sram_32x46 (
    input         clk,
    input         ce,
    input         we,
    input  [4:0]  addr,
    input  [45:0] wdata,
    output [45:0] rdata
);

    fakeram_32x46 u_ram (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
