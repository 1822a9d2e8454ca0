# ============================================================================
# synth_keep.tcl
# Registers kept through synthesis
# ============================================================================

# Synthesis drops registers that it proves constant and merges equal ones,
# and the comparison with the RTL then finds them without a partner
yosys proc
yosys setattr -set keep 1 {t:$dff} {t:$sdff} {t:$dffe} {t:$sdffe} {t:$sdffce} {t:$adff} {t:$adffe} {t:$aldff} {t:$dffsr}
