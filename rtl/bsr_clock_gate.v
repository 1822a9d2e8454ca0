// ============================================================================
// bsr_clock_gate.v
// Integrated clock gate with scan enable
// ============================================================================

module bsr_clock_gate (
    input  clk,
    input  enable,
    input  scan_enable,
    output gated_clk
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_enable),
        .GCLK (gated_clk)
    );

endmodule
