# ============================================================================
# bilene_bsr_v2.mk
# Synthesis settings of the payload-rate derivative
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export VERILOG_DEFINES = -D BSR_V2

# Arrays become registers before the coarse pass, which would otherwise merge
# the words of retired, free_line and the descriptor lists (flow/synth_keep.tcl)
export SYNTH_MAP_ARRAYS = 1

# Registers without a reset start at 0, so that one loading a constant stays
# a register (flow/synth_keep.tcl)
export SYNTH_INIT_ZERO = 1

# State registers keep their RTL coding
export SYNTH_ARGS = -noabc -nofsm
