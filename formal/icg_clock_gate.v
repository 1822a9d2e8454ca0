// ============================================================================
// icg_clock_gate.v
// Clock gate cell as a gated clock, for netlist proofs
// ============================================================================

// The Liberty view has no function for the gate's latch, so the netlist
// proof takes the cell as the AND of the clock with the enables. Both
// netlists map their gates alike, so each gated clock is compared as a
// function of its enables.
module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    assign GCLK = CLK & (ENA | SE);

endmodule
