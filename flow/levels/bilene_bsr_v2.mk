# ============================================================================
# bilene_bsr_v2.mk
# Synthesis settings of the payload-rate derivative
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export VERILOG_DEFINES = -D BSR_V2
