// ============================================================================
// icg_sampled_enable.v
// Clock gate cell with its latch, for RTL proofs
// ============================================================================

// The latch is modelled by a register of the global formal clock that takes
// the enable in every step with CLK low, which is the value that the real
// latch holds at the next rising edge. A transparent latch would give
// clk2fflogic a combinational loop from each gated register back to its own
// enable.
module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_held;

    always @($global_clock) begin
        if (!CLK)
            enable_held <= ENA | SE;
    end

    assign GCLK = CLK & enable_held;

endmodule
