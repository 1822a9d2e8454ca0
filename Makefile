# ============================================================================
# Makefile
# Build, flow and checks of Bilene-BSR
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

NUM_CORES   ?= 8
FLOW_HOME   ?= /opt/orfs/flow
export NUM_CORES FLOW_HOME

DESIGN      := bilene_bsr
BUILD       := build
KIT_COPY    := $(abspath $(BUILD))/platform/asap7
ORFS_WORK   := $(abspath $(BUILD))/orfs
SYNTH_DIR   := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
STAGES      := $(abspath $(BUILD))/$(DESIGN)

RTL         := $(sort $(wildcard rtl/*.v))
FLOW_TCL    := flow/common.tcl flow/image.tcl

NETLIST     := $(SYNTH_DIR)/1_2_yosys.v
FLOORPLAN   := $(STAGES)/2_floorplan.odb
PDN         := $(STAGES)/3_pdn.odb
PLACED      := $(STAGES)/4_place.odb
CTS         := $(STAGES)/5_1_cts.odb
REPAIRED    := $(STAGES)/5_2_repair.odb
SCAN_HOLD   := $(STAGES)/5_3_scan_hold.odb
GLOBAL      := $(STAGES)/6_1_grt.odb
ROUTED      := $(STAGES)/6_2_route.odb
ECO         := $(STAGES)/6_3_eco.odb
FINAL       := $(STAGES)/6_final.odb
GDS         := $(STAGES)/6_final.gds

# The platform sets DONT_USE_CELLS itself, so the whole list is given here.
# DFFHQx4 has no scan twin.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

OPENROAD     = openroad -no_init -exit -threads $(NUM_CORES)
STAGE_ENV    = PLATFORM_DIR=$(KIT_COPY) STAGE_DIR=$(STAGES) NETLIST=$(NETLIST) \
               FUNC_SDC=$(abspath constraints/func.sdc) SCAN_SDC=$(abspath constraints/scan_shift.sdc)

.PHONY: all platform synth floorplan pdn place cts repair scan-hold grt route eco final gds \
        check ci ci-flow clean \
        check-withdrawn check-withdrawn-bad check-floorplan check-floorplan-bad \
        early bumps tb-unit tb-xcheck signoff-quick

all: gds

# ----------------------------------------------------------------------------
# Platform copy
# ----------------------------------------------------------------------------

KIT_STAMP   := $(KIT_COPY).made

platform: $(KIT_STAMP)

# The copy keeps the kit's file times, so a stamp of its own marks it done
$(KIT_STAMP): flow/make_platform.sh
	flow/make_platform.sh $(KIT_COPY)
	touch $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(KIT_STAMP) $(RTL) flow/config.mk flow/synth.sdc
	mkdir -p $(STAGES)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	    WORK_HOME=$(ORFS_WORK) BUILD_DIR=$(abspath $(BUILD)) \
	    DONT_USE_CELLS='$(DONT_USE)' synth 2>&1 | tee $(STAGES)/logs/1_synth.log
	touch $@

# ----------------------------------------------------------------------------
# Physical stages
# ----------------------------------------------------------------------------

floorplan: $(FLOORPLAN)
pdn: $(PDN)
place: $(PLACED)

# Each stage reads the previous database, writes its own with a report under
# reports/, and leaves a picture under images/
define run_stage
	mkdir -p $(STAGES)/logs
	$(STAGE_ENV) $(OPENROAD) flow/$(2).tcl 2>&1 | tee $(STAGES)/logs/$(1).log
	$(STAGE_ENV) IMAGE_STAGE=$(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl \
	    > $(STAGES)/logs/$(1)_image.log 2>&1
endef

$(FLOORPLAN): $(NETLIST) flow/floorplan.tcl flow/scan.tcl flow/tapcell.tcl $(FLOW_TCL) constraints/func.sdc
	$(call run_stage,2_floorplan,floorplan)

$(PDN): $(FLOORPLAN) flow/pdn.tcl $(FLOW_TCL)
	$(call run_stage,3_pdn,pdn)

$(PLACED): $(PDN) flow/place.tcl flow/scan.tcl $(FLOW_TCL) constraints/func.sdc
	$(call run_stage,4_place,place)

cts: $(CTS)
repair: $(REPAIRED)
scan-hold: $(SCAN_HOLD)
grt: $(GLOBAL)
route: $(ROUTED)
eco: $(ECO)
final: $(FINAL)
gds: $(GDS)

$(CTS): $(PLACED) flow/cts.tcl $(FLOW_TCL) constraints/func.sdc
	$(call run_stage,5_1_cts,cts)

$(REPAIRED): $(CTS) flow/repair.tcl $(FLOW_TCL) constraints/func.sdc
	$(call run_stage,5_2_repair,repair)

$(SCAN_HOLD): $(REPAIRED) flow/scan_hold.tcl $(FLOW_TCL) constraints/scan_shift.sdc
	$(call run_stage,5_3_scan_hold,scan_hold)

$(GLOBAL): $(SCAN_HOLD) flow/global_route.tcl $(FLOW_TCL) constraints/func.sdc
	$(call run_stage,6_1_grt,global_route)

$(ROUTED): $(GLOBAL) flow/detail_route.tcl $(FLOW_TCL) constraints/func.sdc
	$(call run_stage,6_2_route,detail_route)

$(ECO): $(ROUTED) flow/eco.tcl $(FLOW_TCL) constraints/func.sdc
	$(call run_stage,6_3_eco,eco)

$(FINAL): $(ECO) flow/final.tcl $(FLOW_TCL)
	$(call run_stage,6_final,final)

$(GDS): $(FINAL) flow/stream_gds.sh
	flow/stream_gds.sh $(KIT_COPY) $(STAGES) 2>&1 | tee $(STAGES)/logs/6_gds.log

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

check: check-withdrawn check-floorplan

check-withdrawn: $(NETLIST) $(PLACED)
	scripts/check_withdrawn.sh $(NETLIST) $(PLACED)

check-withdrawn-bad:
	scripts/expect_failure.sh "fakeram_256x128" \
	    scripts/check_withdrawn.sh tests/cases/withdrawn_macro.v

check-floorplan: $(PLACED)
	$(STAGE_ENV) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(STAGES)/logs/check_floorplan.log

check-floorplan-bad: $(PLACED)
	$(STAGE_ENV) $(OPENROAD) tests/cases/floorplan_misplaced.tcl
	scripts/expect_failure.sh "FAIL pins" \
	    env $(STAGE_ENV) CHECK_DATABASE=$(STAGES)/bad/4_place.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Sign-off entry points
# ----------------------------------------------------------------------------

early: $(PLACED)
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) --early $(PLACED) \
	    --out $(BUILD)/signoff/$(DESIGN).placed

signoff-quick: platform
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) --only lock,design,bench

bumps: $(PDN)
	$(STAGE_ENV) BUMPS_FILE=signoff/$(DESIGN).bumps.toml $(OPENROAD) scripts/bump_sources.tcl

# ----------------------------------------------------------------------------
# Benches, written with the testbench
# ----------------------------------------------------------------------------

tb-unit:
	scripts/run_unit_benches.sh

tb-xcheck:
	scripts/run_xcheck.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci-flow: place check-withdrawn check-withdrawn-bad early check-floorplan check-floorplan-bad

ci: signoff-quick tb-unit tb-xcheck ci-flow

clean:
	rm -rf $(BUILD)/platform $(KIT_STAMP) $(BUILD)/orfs $(BUILD)/$(DESIGN) $(BUILD)/signoff/$(DESIGN).placed
