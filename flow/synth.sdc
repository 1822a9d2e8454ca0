# ============================================================================
# synth.sdc
# Clocks for synthesis alone
# ============================================================================

# Synthesis needs only the periods. The stages read each mode's own
# constraints, so editing those does not start a new synthesis.
create_clock -name clk_core   -period 1111 [get_ports clk_core]
create_clock -name clk_egress -period 1000 [get_ports clk_egress]
