// ============================================================================
// withdrawn_macro.v
// Netlist holding the withdrawn 256x128 macro
// ============================================================================

module withdrawn_macro (
    input          clk,
    input          ce,
    input          we,
    input  [7:0]   addr,
    input  [127:0] wdata,
    output [127:0] rdata
);

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
