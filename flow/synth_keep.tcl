# ============================================================================
# synth_keep.tcl
# Registers kept through synthesis
# ============================================================================

yosys proc

# Arrays as registers
# The coarse pass merges an array's words into wider ones and moves the
# registers at its ports into the array, so their RTL names are lost. Where
# SYNTH_MAP_ARRAYS is set, every array with a write port becomes one register
# per word here, as the RTL reads, and is kept below like any other.
if {[info exists ::env(SYNTH_MAP_ARRAYS)] && $::env(SYNTH_MAP_ARRAYS)} {
    yosys memory_collect
    yosys memory_map {t:$mem_v2} {r:WR_PORTS>0} %i
}

# Registers without a reset
# Yosys takes their power-up value as free, so a register that only ever
# loads one constant (slot1_line[0], pps_code_length[0]) becomes that
# constant. Where SYNTH_INIT_ZERO is set, each starts at 0 instead, as the
# comparison with the RTL assumes, and stays a register.
if {[info exists ::env(SYNTH_INIT_ZERO)] && $::env(SYNTH_INIT_ZERO)} {
    yosys setundef -zero -init {t:$dff} {t:$dffe}
}

# Synthesis drops registers that it proves constant and merges equal ones,
# and the comparison with the RTL then finds them without a partner
yosys setattr -set keep 1 {t:$dff} {t:$sdff} {t:$dffe} {t:$sdffe} {t:$sdffce} {t:$adff} {t:$adffe} {t:$aldff} {t:$dffsr}
