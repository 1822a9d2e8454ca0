# ============================================================================
# config.mk
# Synthesis settings for OpenROAD-flow-scripts
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR   ?= $(PROJECT_DIR)/build

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME      = bilene_bsr
export DESIGN_NICKNAME  = bilene_bsr
export PLATFORM         = asap7
export PLATFORM_DIR     = $(BUILD_DIR)/platform/asap7

export VERILOG_FILES    = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE         = $(PROJECT_DIR)/flow/synth.sdc

# ----------------------------------------------------------------------------
# Macros, from the platform copy
# ----------------------------------------------------------------------------

MACROS = fakeram_256x64 fakeram7_64x256 fakeram7_64x28 fakeram_32x46 fakeregfile_64x64

export ADDITIONAL_LEFS  = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY  = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Map at the slow corner. LVT comes first, so flops and clock buffers are LVT.
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT SLVT

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The stock adder map and the coarse ABC pass gave slow adders at this size.
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export SYNTH_SCRIPT     = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_keep.tcl

# The syntax sequencer's element tables are case ROMs of 512 x 51 bits.
# They have no write port and map to logic, so the RAM guard is raised past them.
export SYNTH_MEMORY_MAX_BITS = 32768


export SKIP_REPORT_METRICS = 1
