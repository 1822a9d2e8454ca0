# ============================================================================
# Makefile
# Build, flow and checks of Bilene-BSR
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

NUM_CORES   ?= 8
FLOW_HOME   ?= /opt/orfs/flow
export NUM_CORES FLOW_HOME

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# bilene_bsr is release 1.1 and bilene_bsr_v2 the payload-rate derivative,
# both with the top module bilene_bsr. The release keeps its own paths, and
# every other level builds, reports and signs off under build/LEVEL/.
LEVELS      := bilene_bsr bilene_bsr_v2
LEVEL       ?= bilene_bsr
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is $(LEVEL), not one of $(LEVELS))
endif

DESIGN      := bilene_bsr
BUILD       := build
KIT_COPY    := $(abspath $(BUILD))/platform/asap7
STAGES      := $(abspath $(BUILD))/$(LEVEL)

ifeq ($(LEVEL),bilene_bsr)
SYNTH_CONFIG := flow/config.mk
ORFS_WORK   := $(abspath $(BUILD))/orfs
SIGNOFF_OUT := $(BUILD)/signoff/$(LEVEL)
QUICK_ARGS  :=
else
SYNTH_CONFIG := flow/levels/$(LEVEL).mk
ORFS_WORK   := $(STAGES)/orfs
SIGNOFF_OUT := $(BUILD)/$(LEVEL)/signoff/$(LEVEL)
QUICK_ARGS  := --out $(SIGNOFF_OUT).quick
endif
SYNTH_DIR   := $(ORFS_WORK)/results/asap7/$(DESIGN)/base

SIGNOFF_TOML := signoff/$(LEVEL).toml
BUMPS_TOML  := signoff/$(LEVEL).bumps.toml

RTL         := $(sort $(wildcard rtl/*.v))
LEVEL_TCL   := flow/levels/$(LEVEL).tcl
FLOW_TCL    := flow/common.tcl flow/image.tcl $(LEVEL_TCL)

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
MARKERS     := $(STAGES)/6_4_eco_markers.odb
SWAPS       := $(STAGES)/6_5_eco_swaps.odb
ROUTED_SPEF := $(STAGES)/6_5_eco_swaps.spef
FINAL       := $(STAGES)/6_final.odb
GDS         := $(STAGES)/6_final.gds

# `place` builds, and the placement checks read, the full placement stage.
# With PLACE_STOP=global they use the legal placement that CI stops at
# instead (flow/place.tcl), which is kept in build/LEVEL/ci/ so that no
# later stage reads it.
PLACE_STOP  ?= full
ifeq ($(PLACE_STOP),full)
PLACE_DIR   := $(STAGES)
else ifeq ($(PLACE_STOP),global)
PLACE_DIR   := $(STAGES)/ci
else
$(error PLACE_STOP is $(PLACE_STOP), not full or global)
endif
PLACE_DB    := $(PLACE_DIR)/4_place.odb
SCAN_NETLIST ?= $(PLACE_DIR)/4_place.v

# The platform sets DONT_USE_CELLS itself, so the whole list is given here.
# DFFHQx4 has no scan twin.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

OPENROAD     = openroad -no_init -exit -threads $(NUM_CORES)
stage_env    = LEVEL=$(LEVEL) PLATFORM_DIR=$(KIT_COPY) STAGE_DIR=$(1) NETLIST=$(NETLIST) \
               FUNC_SDC=$(abspath constraints/func.sdc) SCAN_SDC=$(abspath constraints/scan_shift.sdc)
STAGE_ENV    = $(call stage_env,$(STAGES))
PLACE_ENV    = $(call stage_env,$(PLACE_DIR))

.PHONY: all platform synth floorplan pdn place cts repair scan-hold grt route eco markers swaps final gds views \
        check ci ci-flow ci-sim clean \
        check-withdrawn check-withdrawn-bad check-floorplan check-floorplan-bad check-scan check-scan-bad \
        check-wires check-wires-bad check-views check-views-bad formal-fifo formal-fifo-bad \
        early bumps tb-unit tb-xcheck tb-bad-egress workload-probe workload-probe-bad \
        signoff signoff-quick signoff-mutants signoff-coverage

all: gds views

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

# The kit names the netlist and its SDC as two targets of one recipe, so a
# call of synth ran Yosys twice for the same netlist, one run after the
# other or both at once. The netlist is made in a call of its own, which
# leaves the SDC newer than its source, and synth then only adds the
# database. The kit remakes its synthesis only for a newer RTL or Liberty
# file, so a change of settings or scripts clears its results first.
ORFS_SYNTH = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(SYNTH_CONFIG)) \
             WORK_HOME=$(ORFS_WORK) BUILD_DIR=$(abspath $(BUILD)) DONT_USE_CELLS='$(DONT_USE)'

$(NETLIST): $(KIT_STAMP) $(RTL) flow/config.mk $(SYNTH_CONFIG) flow/synth.sdc flow/synth.tcl flow/synth_keep.tcl
	mkdir -p $(STAGES)/logs
	rm -f $(SYNTH_DIR)/1_1_yosys_canonicalize.rtlil $(NETLIST)
	{ $(ORFS_SYNTH) $(NETLIST) && $(ORFS_SYNTH) synth; } 2>&1 | tee $(STAGES)/logs/1_synth.log
	touch $@

# ----------------------------------------------------------------------------
# Physical stages
# ----------------------------------------------------------------------------

floorplan: $(FLOORPLAN)
pdn: $(PDN)
place: $(PLACE_DB)

# Each stage reads the previous database, writes its own with a report under
# reports/, and leaves a picture under images/
define run_stage
	mkdir -p $(STAGES)/logs
	$(3) $(STAGE_ENV) $(OPENROAD) flow/$(2).tcl 2>&1 | tee $(STAGES)/logs/$(1).log
	$(STAGE_ENV) IMAGE_STAGE=$(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl \
	    > $(STAGES)/logs/$(1)_image.log 2>&1
endef

$(FLOORPLAN): $(NETLIST) flow/floorplan.tcl flow/scan.tcl flow/tapcell.tcl $(FLOW_TCL) constraints/func.sdc
	$(call run_stage,2_floorplan,floorplan)

$(PDN): $(FLOORPLAN) flow/pdn.tcl $(FLOW_TCL)
	$(call run_stage,3_pdn,pdn)

$(PLACED): $(PDN) flow/place.tcl flow/repair_limits.tcl flow/scan.tcl $(FLOW_TCL) constraints/func.sdc
	$(call run_stage,4_place,place)

# CI's placement starts from the floorplan and draws no picture
$(STAGES)/ci/4_place.odb: $(FLOORPLAN) flow/place.tcl flow/repair_limits.tcl flow/scan.tcl $(FLOW_TCL) constraints/func.sdc
	mkdir -p $(STAGES)/ci/logs
	ln -sf ../2_floorplan.odb $(STAGES)/ci/
	$(call stage_env,$(STAGES)/ci) PLACE_STOP=global $(OPENROAD) flow/place.tcl 2>&1 | tee $(STAGES)/ci/logs/4_place.log

# Congestion map of the placement, from a global route that is not kept
.PHONY: place-congestion
place-congestion: $(PLACED)
	$(STAGE_ENV) IMAGE_STAGE=4_place IMAGE_CONGESTION=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl \
	    > $(STAGES)/logs/4_place_congestion.log 2>&1

# Setup misses by unit and the payload bank paths
.PHONY: path-report
path-report: $(PLACED)
	$(STAGE_ENV) $(OPENROAD) scripts/path_report.tcl > $(STAGES)/logs/4_place_path_report.log 2>&1

# Standard-cell fill of the band between the SRAM rows, by 30 um column, on
# the global-route database
.PHONY: band-density
band-density: $(GLOBAL)
	$(STAGE_ENV) CHECK_DATABASE=$(GLOBAL) $(OPENROAD) scripts/band_density.tcl 2>&1 \
	    | tee $(STAGES)/reports/6_1_grt_band.txt

cts: $(CTS)
repair: $(REPAIRED)
scan-hold: $(SCAN_HOLD)
grt: $(GLOBAL)
route: $(ROUTED)
eco: $(ECO)
markers: $(MARKERS)
swaps: $(SWAPS)
final: $(FINAL)
gds: $(GDS)

# The trees' skew and clock pin slew at TT, the corner of sign-off's 60 ps
# slew limit. Run v2-7's worst pin rose from 108.5 ps on the trees' estimates
# to 117.6 ps at sign-off, so the derivative's trees are held to 50 ps.
# Release 1.1 keeps its report without a target.
CLOCK_SLEW_TARGET ?= $(if $(filter bilene_bsr_v2,$(LEVEL)),50)
$(CTS): $(PLACED) flow/cts.tcl scripts/clock_report.tcl $(FLOW_TCL) constraints/func.sdc
	$(call run_stage,5_1_cts,cts)
	$(STAGE_ENV) CORNERS=tt CHECK_DATABASE=$(CTS) CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET) \
	    $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(STAGES)/logs/5_1_cts_clock_tt.log

# The slew target must stop a tree that misses it
.PHONY: clock-slew-bad
clock-slew-bad: $(CTS)
	mkdir -p $(STAGES)/bad
	scripts/expect_failure.sh "CLOCK REPORT FAIL: worst clock pin slew" \
	    env $(STAGE_ENV) STAGE_DIR=$(STAGES)/bad CORNERS=tt CHECK_DATABASE=$(CTS) CLOCK_SLEW_TARGET=1 \
	    $(OPENROAD) scripts/clock_report.tcl

$(REPAIRED): $(CTS) flow/repair.tcl flow/repair_limits.tcl $(FLOW_TCL) constraints/func.sdc
	$(call run_stage,5_2_repair,repair)

$(SCAN_HOLD): $(REPAIRED) flow/scan_hold.tcl $(FLOW_TCL) constraints/scan_shift.sdc
	$(call run_stage,5_3_scan_hold,scan_hold)

$(GLOBAL): $(SCAN_HOLD) flow/global_route.tcl flow/levels/$(LEVEL)_route.tcl flow/repair_limits.tcl $(FLOW_TCL) \
           constraints/func.sdc
	$(call run_stage,6_1_grt,global_route)

# glibc's allocator held run v2-7's router at 40 GB between its passes and
# took it to a peak of 47.5 GB, so the route uses jemalloc where the machine
# has it. The library is set on the route's command line alone, because a
# target's exported variables reach every stage that make builds for it.
JEMALLOC := $(firstword $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2))
$(ROUTED): $(GLOBAL) flow/detail_route.tcl $(FLOW_TCL) constraints/func.sdc
	$(call run_stage,6_2_route,detail_route,$(if $(JEMALLOC),LD_PRELOAD=$(JEMALLOC)))

# Shift-mode hold of a routed stage on its extraction, one corner per
# session: $(1) is the stage, and the reports feed the stage after it
define shift_hold
	for corner in ff tt; do \
	    $(STAGE_ENV) SHIFT_STAGE=$(1) CORNERS=$$corner $(OPENROAD) flow/eco_shift.tcl \
	        > $(STAGES)/logs/$(1)_shift_hold_$$corner.log 2>&1 || exit 1; \
	    grep '^ECO shift' $(STAGES)/logs/$(1)_shift_hold_$$corner.log; \
	done
endef

# Extraction runs in sessions of its own, before and after the ECO
$(ECO): $(ROUTED) flow/eco.tcl flow/eco_timing.tcl flow/eco_shift.tcl flow/eco_wires.tcl flow/eco_reroute.tcl flow/extract.tcl \
        $(FLOW_TCL) constraints/func.sdc constraints/scan_shift.sdc
	$(STAGE_ENV) EXTRACT_STAGE=6_2_route $(OPENROAD) flow/extract.tcl 2>&1 | tee $(STAGES)/logs/6_2_extract.log
	$(call shift_hold,6_2_route)
	$(call run_stage,6_3_eco,eco)
	$(STAGE_ENV) EXTRACT_STAGE=6_3_eco $(OPENROAD) flow/extract.tcl 2>&1 | tee $(STAGES)/logs/6_3_extract.log

$(MARKERS): $(ECO) flow/eco_markers.tcl flow/eco_wires.tcl flow/eco_reroute.tcl flow/extract.tcl $(FLOW_TCL) constraints/func.sdc
	$(call run_stage,6_4_eco_markers,eco_markers)
	$(STAGE_ENV) EXTRACT_STAGE=6_4_eco_markers $(OPENROAD) flow/extract.tcl 2>&1 | tee $(STAGES)/logs/6_4_extract.log

# Threshold-voltage swaps on the extraction of the rerouted database, which
# keep every wire; the stage's own extraction judges the result
$(SWAPS): $(MARKERS) flow/eco_swaps.tcl flow/eco_timing.tcl flow/eco_shift.tcl flow/extract.tcl $(FLOW_TCL) \
         constraints/func.sdc constraints/scan_shift.sdc
	$(call shift_hold,6_4_eco_markers)
	$(call run_stage,6_5_eco_swaps,eco_swaps)
	$(STAGE_ENV) EXTRACT_STAGE=6_5_eco_swaps $(OPENROAD) flow/extract.tcl 2>&1 | tee $(STAGES)/logs/6_5_extract.log
	$(call shift_hold,6_5_eco_swaps)

$(FINAL): $(SWAPS) flow/final.tcl $(FLOW_TCL)
	$(call run_stage,6_final,final)

$(GDS): $(FINAL) flow/stream_gds.sh
	flow/stream_gds.sh $(KIT_COPY) $(STAGES) 2>&1 | tee $(STAGES)/logs/6_gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# A setup and a hold model for each corner and mode, one session each with
# the two modes side by side, the abstract with the slow func session, and
# copies of the layout, netlist, parasitics and constraints. VIEWS may be
# pointed elsewhere, and every view check follows it.
VIEWS ?= $(STAGES)/views
VIEW_ENV = $(STAGE_ENV) VIEWS_DIR=$(abspath $(VIEWS))
views: $(GDS) flow/views.tcl
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	for corner in ss tt ff; do \
	    for mode in func scan; do \
	        $(VIEW_ENV) CORNERS=$$corner VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl \
	            > $(VIEWS)/logs/views_$${mode}_$$corner.log 2>&1 & \
	    done; \
	    wait; \
	    for mode in func scan; do \
	        grep -q "^STEP done" $(VIEWS)/logs/views_$${mode}_$$corner.log || \
	            { tail -n 20 $(VIEWS)/logs/views_$${mode}_$$corner.log; exit 1; }; \
	        test -s $(VIEWS)/$(DESIGN)_$${mode}_$$corner.lib || exit 1; \
	        test -s $(VIEWS)/$(DESIGN)_$${mode}_$${corner}_hold.lib || exit 1; \
	    done; \
	done
	test -s $(VIEWS)/$(DESIGN).lef
	rm -rf $(VIEWS)/work
	cp $(GDS) $(STAGES)/6_final.v $(ROUTED_SPEF) constraints/func.sdc constraints/scan_shift.sdc $(VIEWS)/

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

check: check-withdrawn check-floorplan

check-withdrawn: $(NETLIST) $(PLACE_DB)
	scripts/check_withdrawn.sh $(NETLIST) $(PLACE_DB)

check-withdrawn-bad:
	scripts/expect_failure.sh "fakeram_256x128" \
	    scripts/check_withdrawn.sh tests/cases/withdrawn_macro.v

# The layout and database cases are written at test time. A truncated copy
# of the layout must fail as unreadable.
WITHDRAWN_CASES := $(BUILD)/withdrawn_cases
.PHONY: check-withdrawn-gds-bad
check-withdrawn-gds-bad:
	mkdir -p $(WITHDRAWN_CASES)
	$(or $(PYTHON_EXE),python3) tests/cases/withdrawn_macro_gds.py $(WITHDRAWN_CASES)/withdrawn_macro.gds
	scripts/expect_failure.sh "1 references to fakeram_256x128" \
	    scripts/check_withdrawn.sh $(WITHDRAWN_CASES)/withdrawn_macro.gds
	head -c 100 $(WITHDRAWN_CASES)/withdrawn_macro.gds > $(WITHDRAWN_CASES)/truncated.gds
	scripts/expect_failure.sh "could not be read" \
	    scripts/check_withdrawn.sh $(WITHDRAWN_CASES)/truncated.gds

.PHONY: check-withdrawn-odb-bad
check-withdrawn-odb-bad:
	mkdir -p $(WITHDRAWN_CASES)
	WITHDRAWN_ODB=$(abspath $(WITHDRAWN_CASES))/withdrawn_macro.odb $(OPENROAD) tests/cases/withdrawn_macro_odb.tcl
	scripts/expect_failure.sh "2 references to fakeram_256x128" \
	    scripts/check_withdrawn.sh $(WITHDRAWN_CASES)/withdrawn_macro.odb

# SCAN_PARTS splits the shift simulation into that many sessions
SCAN_PARTS ?= 1
check-scan: $(PLACE_DB)
	SCAN_WORK=$(PLACE_DIR)/scansim SCAN_PARTS=$(SCAN_PARTS) scripts/scan_shift.sh $(SCAN_NETLIST)

check-scan-bad:
	scripts/scan_shift.sh tests/cases/scan/scan_stitched.v
	scripts/expect_failure.sh "TRACE FAIL chain 5 cut at" scripts/scan_shift.sh tests/cases/scan/chain_cut.v
	scripts/expect_failure.sh "TRACE FAIL 15 complete chains, 16 expected" scripts/scan_shift.sh tests/cases/scan/chain_cut.v
	scripts/expect_failure.sh "TRACE FAIL chain 6 starts at scan_in[7]" scripts/scan_shift.sh tests/cases/scan/outputs_swapped.v
	scripts/expect_failure.sh "SHIFT FAIL chain 9:" scripts/scan_shift.sh tests/cases/scan/se_tied_low.v
	scripts/expect_failure.sh "SHIFT FAIL chain 0:" scripts/scan_shift.sh tests/cases/scan/clock_inverted.v
	scripts/expect_failure.sh "ends on a synchronizer first stage" scripts/scan_shift.sh tests/cases/scan/sync_on_chain.v
	scripts/expect_failure.sh "holds a reset synchronizer flop" scripts/scan_shift.sh tests/cases/scan/reset_sync_on_chain.v
	scripts/expect_failure.sh "TRACE FAIL chains differ by 2 flops" scripts/scan_shift.sh tests/cases/scan/unbalanced.v
	scripts/expect_failure.sh "has no flop" scripts/scan_shift.sh tests/cases/scan/empty_chain.v
	scripts/expect_failure.sh "without a lockup latch" scripts/scan_shift.sh tests/cases/scan/lockup_missing.v

check-wires: $(FINAL)
	$(STAGE_ENV) CHECK_DATABASE=$(FINAL) $(OPENROAD) scripts/check_wires.tcl

check-wires-bad: $(ECO)
	$(STAGE_ENV) $(OPENROAD) tests/cases/route_unwired.tcl
	scripts/expect_failure.sh "signal nets without a wire: m_axis_tvalid" \
	    env $(STAGE_ENV) CHECK_DATABASE=$(STAGES)/bad/6_3_eco_unwired.odb \
	    $(OPENROAD) scripts/check_wires.tcl

check-floorplan: $(PLACE_DB)
	$(PLACE_ENV) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(PLACE_DIR)/logs/check_floorplan.log

check-floorplan-bad: $(PLACE_DB)
	$(PLACE_ENV) $(OPENROAD) tests/cases/floorplan_misplaced.tcl
	scripts/expect_failure.sh "FAIL pins" \
	    env $(PLACE_ENV) CHECK_DATABASE=$(PLACE_DIR)/bad/4_place.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl
	$(PLACE_ENV) $(OPENROAD) tests/cases/floorplan_wire_m8.tcl
	scripts/expect_failure.sh "FAIL routing_layers: signal shapes above M7: s_axis_tvalid" \
	    env $(PLACE_ENV) CHECK_DATABASE=$(PLACE_DIR)/bad/4_place_wire_m8.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl
	$(PLACE_ENV) $(OPENROAD) tests/cases/floorplan_sync_apart.tcl
	scripts/expect_failure.sh "FAIL synchronizers: u_egress_fifo.u_core_reset_sync.sync_meta" \
	    env $(PLACE_ENV) CHECK_DATABASE=$(PLACE_DIR)/bad/4_place_sync_apart.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl
	scripts/expect_failure.sh "lies under no pad of the plan" \
	    env $(PLACE_ENV) BUMPS_FILE=tests/cases/bumps_old_outline.toml \
	    $(OPENROAD) scripts/check_floorplan.tcl

# A level that spreads its engines along the band also fails with engine
# 0's registers moved into engine 3's slot
.PHONY: check-floorplan-engines-bad
check-floorplan-engines-bad: $(PLACE_DB)
	$(PLACE_ENV) $(OPENROAD) tests/cases/floorplan_engine_moved.tcl
	scripts/expect_failure.sh "FAIL engines: engine 0 registers centred at" \
	    env $(PLACE_ENV) CHECK_DATABASE=$(PLACE_DIR)/bad/4_place_engine_moved.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl

ifneq ($(LEVEL),bilene_bsr)
check-floorplan-bad: check-floorplan-engines-bad
endif

# Port slacks through each corner's and mode's models against the layout's,
# and the FF models timed against the SS layout as the bad case. Both read
# the views that make views wrote last.
check-views:
	status=0; \
	for corner in ss tt ff; do \
	    for mode in func scan; do \
	        $(VIEW_ENV) scripts/check_views.py --corner $$corner --mode $$mode || status=1; \
	    done; \
	done; \
	exit $$status

check-views-bad:
	scripts/expect_failure.sh "VIEWS FAIL func ss" \
	    env $(VIEW_ENV) scripts/check_views.py --corner ss --model $(VIEWS)/$(DESIGN)_func_ff.lib

# The abstract against the final layout and the bump plan, and an abstract
# with one pin moved as the bad case
.PHONY: check-lef check-lef-bad
check-lef:
	$(VIEW_ENV) BUMPS_FILE=$(BUMPS_TOML) $(OPENROAD) scripts/check_lef.tcl

check-lef-bad:
	mkdir -p $(VIEWS)/bad
	tests/cases/lef_moved_pin.py $(VIEWS)/$(DESIGN).lef $(VIEWS)/bad/$(DESIGN)_moved_pin.lef
	scripts/expect_failure.sh "FAIL pins: s_axis_tvalid at" \
	    env $(VIEW_ENV) BUMPS_FILE=$(BUMPS_TOML) CHECK_LEF=$(abspath $(VIEWS))/bad/$(DESIGN)_moved_pin.lef \
	    $(OPENROAD) scripts/check_lef.tcl

# The egress FIFO with slice 1's macro read enable tied high must match the
# RTL at every output in every cycle. Tied low, the check must fail.
formal-fifo:
	mkdir -p $(BUILD)/formal
	formal/fifo_read_enable.sh good $(BUILD)/formal

formal-fifo-bad:
	mkdir -p $(BUILD)/formal
	scripts/expect_failure.sh "FORMAL FAIL read enable tied low: 64 unproven" \
	    formal/fifo_read_enable.sh bad $(BUILD)/formal

# The ingress end event taken from s2_last alone must match the RTL at every
# register and output. Taken from nal_beat alone, the check must fail.
.PHONY: formal-ingress formal-ingress-bad
formal-ingress:
	mkdir -p $(BUILD)/formal
	formal/ingress_end_event.sh good $(BUILD)/formal

formal-ingress-bad:
	mkdir -p $(BUILD)/formal
	scripts/expect_failure.sh "FORMAL FAIL end_event from nal_beat alone: 63 unproven" \
	    formal/ingress_end_event.sh bad $(BUILD)/formal

# Ingress that also writes its session count while rst is asserted must match
# the RTL at every output, behind the reset synchronizer. With rst taken
# straight from the port, the check must fail.
.PHONY: formal-ingress-reset formal-ingress-reset-bad
formal-ingress-reset:
	mkdir -p $(BUILD)/formal
	formal/ingress_reset_write.sh good $(BUILD)/formal

formal-ingress-reset-bad:
	mkdir -p $(BUILD)/formal
	scripts/expect_failure.sh "FORMAL FAIL session count written in reset, no synchronizer: an output differs in frame 11" \
	    formal/ingress_reset_write.sh bad $(BUILD)/formal

# The derivative's map arbiter with map_turn[2] read as 1 in engine 0's turn
# compare must match the RTL at every output while one engine at most asks
# for the map, and its engines and dispatcher must never ask twice in one
# cycle. With engines assigned at will, two ask together, and with any set
# of requests the arbiter's winner differs.
.PHONY: formal-map-arbiter formal-map-arbiter-bad
formal-map-arbiter:
	mkdir -p $(BUILD)/formal
	formal/map_requests.sh good $(BUILD)/formal
	formal/map_arbiter.sh good $(BUILD)/formal

formal-map-arbiter-bad:
	mkdir -p $(BUILD)/formal
	scripts/expect_failure.sh "FORMAL FAIL one map request a cycle, engines assigned at will: two engines ask in frame" \
	    formal/map_requests.sh bad $(BUILD)/formal
	scripts/expect_failure.sh "FORMAL FAIL map_turn[2] stuck at 1, any requests: 2 unproven (u_config.map_winner 2)" \
	    formal/map_arbiter.sh bad $(BUILD)/formal

# The derivative's engine with structure_q loaded in every cycle must match
# the RTL at every register and output. Never loaded, the check must fail.
.PHONY: formal-engine-structure formal-engine-structure-bad
formal-engine-structure:
	mkdir -p $(BUILD)/formal
	formal/engine_structure.sh good $(BUILD)/formal

formal-engine-structure-bad:
	mkdir -p $(BUILD)/formal
	scripts/expect_failure.sh "FORMAL FAIL structure_q never loaded: 2 unproven (parse_invariant 1, u_engine.violation 1)" \
	    formal/engine_structure.sh bad $(BUILD)/formal

# Release 1.1's synthesized netlist with the repairs of both levels, rebuilt
# from the commit that carries them with its own RTL and synthesis settings,
# and the proof that the netlist of today's RTL without the derivative's
# define equals it. The bad case inverts the
# driver of m_axis_tvalid and runs the shard that holds the ports.
RELEASE_COMMIT  := 42f084d
RELEASE_BUILD   := $(abspath $(BUILD))/release_1_1
RELEASE_NETLIST := $(RELEASE_BUILD)/orfs/results/asap7/$(DESIGN)/base/1_2_yosys.v

$(RELEASE_NETLIST): $(KIT_STAMP)
	rm -rf $(RELEASE_BUILD)/source
	mkdir -p $(RELEASE_BUILD)/source
	git archive $(RELEASE_COMMIT) rtl flow | tar -x -C $(RELEASE_BUILD)/source
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(RELEASE_BUILD)/source/flow/config.mk \
	    WORK_HOME=$(RELEASE_BUILD)/orfs BUILD_DIR=$(abspath $(BUILD)) \
	    DONT_USE_CELLS='$(DONT_USE)' synth > $(RELEASE_BUILD)/synth.log 2>&1
	touch $@

.PHONY: formal-release formal-release-bad
formal-release: $(RELEASE_NETLIST) $(NETLIST)
	PLATFORM_DIR=$(KIT_COPY) formal/release_netlist.sh $(RELEASE_NETLIST) $(NETLIST) \
	    $(BUILD)/formal/release $(NUM_CORES)

formal-release-bad: $(RELEASE_NETLIST) $(NETLIST)
	mkdir -p $(BUILD)/formal/release_bad
	tests/cases/netlist_tvalid_inverted.py $(NETLIST) $(BUILD)/formal/release_bad/tvalid_inverted.v
	scripts/expect_failure.sh "FORMAL FAIL netlists: at least one shard unproven" \
	    env PLATFORM_DIR=$(KIT_COPY) formal/release_netlist.sh $(RELEASE_NETLIST) \
	    $(BUILD)/formal/release_bad/tvalid_inverted.v $(BUILD)/formal/release_bad 1 last

# The malformed case with the derivative's engine count and traffic of its
# own, for the sign-off variant that measures its coverage and mutants
.PHONY: cases-three-engines
cases-three-engines:
	python3 model/make_cases.py --only malformed_three_engines

# Cells and cell area of each unit, with the unit modules kept and all below
# them flattened. The total is above the flow's flat synthesis, because no
# logic is shared or moved across a unit's ports.
UNIT_SIZES ?= $(BUILD)/unit_sizes

.PHONY: unit-sizes
unit-sizes: platform
	mkdir -p $(UNIT_SIZES)
	PLATFORM_DIR=$(KIT_COPY) UNIT_SIZES_DIR=$(abspath $(UNIT_SIZES)) DONT_USE_CELLS='$(DONT_USE)' \
	    yosys -q -c flow/unit_sizes.tcl -l $(UNIT_SIZES)/unit_sizes.log

# Tables of the integration notes: every signal pin of the final layout, and
# the current through each bump pad from the sign-off's drop analysis. A feed
# point that draws nothing is not in the analysis, which the bad case shows.
.PHONY: pin-table pad-currents pad-currents-bad
pin-table: $(FINAL)
	$(STAGE_ENV) CHECK_DATABASE=$(FINAL) PIN_TABLE=doc/pins.rst $(OPENROAD) scripts/pin_table.tcl

pad-currents:
	scripts/pad_currents.py $(BUMPS_TOML) $(SIGNOFF_OUT)/ir

pad-currents-bad:
	scripts/expect_failure.sh "PADS FAIL a pad draws no current" \
	    scripts/pad_currents.py tests/cases/bumps_off_strap.toml $(SIGNOFF_OUT)/ir

# ----------------------------------------------------------------------------
# Sign-off entry points
# ----------------------------------------------------------------------------

early: $(PLACE_DB)
	signoff run $(SIGNOFF_TOML) -j $(NUM_CORES) --early $(PLACE_DB) \
	    --out $(SIGNOFF_OUT).placed

# The feed points from the die, then the full run and every project script
# on the final layout, one corner a session for the clock figures. Every step runs, and the target fails at the
# end if any of them failed. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: $(GDS)
	status=0; \
	$(MAKE) --no-print-directory bumps || status=1; \
	signoff run $(SIGNOFF_TOML) -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(STAGES)/logs/signoff.log || status=1; \
	scripts/scan_shift.sh $(STAGES)/6_final.v || status=1; \
	scripts/run_xcheck.sh || status=1; \
	scripts/check_withdrawn.sh $(NETLIST) $(STAGES)/6_final.v $(PLACED) $(FINAL) $(GDS) || status=1; \
	$(STAGE_ENV) CHECK_DATABASE=$(FINAL) $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) --no-print-directory check-wires check-wires-bad || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory check-views-bad || status=1; \
	$(MAKE) --no-print-directory check-lef check-lef-bad || status=1; \
	$(MAKE) --no-print-directory pad-currents pad-currents-bad || status=1; \
	$(MAKE) --no-print-directory formal-fifo formal-ingress formal-ingress-reset || status=1; \
	$(MAKE) --no-print-directory clock-slew-bad || status=1; \
	$(MAKE) --no-print-directory formal-map-arbiter formal-engine-structure || status=1; \
	for corner in ss tt ff; do \
	    $(STAGE_ENV) CORNERS=$$corner CHECK_DATABASE=$(FINAL) SPEF=$(ROUTED_SPEF) \
	        $(OPENROAD) scripts/clock_report.tcl || status=1; \
	done; \
	scripts/run_unit_benches.sh || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: at least one step failed"; fi; \
	exit $$status

signoff-quick: platform
	signoff run $(SIGNOFF_TOML) -j $(NUM_CORES) --only lock,design,bench $(QUICK_ARGS)

signoff-mutants: platform
	signoff run $(SIGNOFF_TOML) -j $(NUM_CORES) --only mutants --out $(SIGNOFF_OUT).mutants

signoff-coverage: platform
	signoff run $(SIGNOFF_TOML) -j $(NUM_CORES) --only coverage --out $(SIGNOFF_OUT).coverage

bumps: $(PDN)
	$(STAGE_ENV) BUMPS_FILE=$(BUMPS_TOML) $(OPENROAD) scripts/bump_sources.tcl

# ----------------------------------------------------------------------------
# Benches, written with the testbench
# ----------------------------------------------------------------------------

include model/model.mk

tb-unit:
	scripts/run_unit_benches.sh

# The egress stage with its m_axis_tready fault built in must fail the
# long-stall run
# Bad cases are patches of one RTL file each, applied to a copy at test time
BENCH_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
              -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 \
              --top-module bilene_bsr_tb -o bench -Itb -Irtl -I. sim/*.v tb/bilene_bsr_tb.v \
              $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

tb-bad-egress:
	copy=$$(scripts/patched_rtl.sh tests/cases/egress_waits_for_ready.patch $(BUILD)/bad_egress) && \
	    $(BENCH_BUILD) --Mdir $(BUILD)/bad_egress $(filter-out rtl/bsr_egress.v,$(RTL)) $$copy
	scripts/expect_failure.sh "m_axis_tvalid is 0 after" sh -c \
	    '$(BUILD)/bad_egress/bench +test=egress_stall +stall_first=0 +stall_after=500 +stall_cycles=80000 +stall_count=2 +ready_percent=70 +seed=5 +period_ns=1.111 | tee /dev/stderr | grep -q "^BENCH PASS$$"'

# Each check of the egress port through a core reset fails on its own bad
# egress stage in the core reset run, with the first failing line that
# tests/cases/resets/bad_cases.txt gives
RESETS_BAD := $(BUILD)/resets_bad
RESETS_RUN := +test=core_reset +case=resets +reset3=5,0,0 +reset4=7,0,0,1 +seed=8 +period_ns=1.111

.PHONY: tb-resets-bad
tb-resets-bad:
	while IFS=: read -r name line; do \
	    copy=$$(scripts/patched_rtl.sh tests/cases/resets/$$name.patch $(RESETS_BAD)) || exit 1; \
	    $(BENCH_BUILD) --Mdir $(RESETS_BAD)/$$name/obj $(filter-out rtl/bsr_egress.v,$(RTL)) $$copy \
	        > $(RESETS_BAD)/$$name/build.log 2>&1 || { echo "build of $$name failed"; exit 1; }; \
	    scripts/expect_failure.sh "$$line" sh -c \
	        "$(RESETS_BAD)/$$name/obj/bench $(RESETS_RUN) | tee /dev/stderr | grep -q '^BENCH PASS$$'" || exit 1; \
	done < tests/cases/resets/bad_cases.txt

# Cases beyond the twelve sign-off runs, on the bench of LEVEL
MORE_BENCH   := $(BUILD)/$(LEVEL)/more_bench
MORE_DEFINES := $(if $(filter bilene_bsr_v2,$(LEVEL)),-DBSR_V2)

.PHONY: tb-more
tb-more:
	mkdir -p $(MORE_BENCH)
	$(BENCH_BUILD) $(MORE_DEFINES) --Mdir $(MORE_BENCH) $(RTL) > $(MORE_BENCH)/build.log 2>&1 || \
	    { tail -n 20 $(MORE_BENCH)/build.log; exit 1; }
	scripts/run_more.sh $(MORE_BENCH)/bench tests/cases/more_runs.txt tests/cases/more_misses.txt

tb-xcheck:
	scripts/run_xcheck.sh

# The mover bench on the rebanked buffers must fail with a mover read that
# takes two cycles and with banks that hold 128 lines
MOVER_BANKS_BAD := $(BUILD)/mover_banks_bad
UNIT_CELLS      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
.PHONY: tb-mover-banks-bad
tb-mover-banks-bad:
	mkdir -p $(MOVER_BANKS_BAD)
	iverilog -g2012 -s bsr_mover_banks_tb -o $(MOVER_BANKS_BAD)/two_cycle_read.vvp \
	    $(filter-out rtl/bsr_payload_buffers.v,$(RTL)) \
	    $$(scripts/patched_rtl.sh tests/cases/buffers_two_cycle_read.patch $(MOVER_BANKS_BAD)) \
	    sim/*.v tb/unit/bsr_mover_banks_tb.v $(UNIT_CELLS) > $(MOVER_BANKS_BAD)/two_cycle_read.log 2>&1
	scripts/expect_failure.sh "ERROR buffer read latency 2 cycles, 1 expected" sh -c \
	    'vvp -n $(MOVER_BANKS_BAD)/two_cycle_read.vvp | tee /dev/stderr | grep -q "^PASS"'
	iverilog -g2012 -s bsr_mover_banks_tb -o $(MOVER_BANKS_BAD)/half_banks.vvp \
	    $(filter-out rtl/bsr_sram_256x64.v,$(RTL)) \
	    $$(scripts/patched_rtl.sh tests/cases/sram_256x64_half.patch $(MOVER_BANKS_BAD)) \
	    sim/*.v tb/unit/bsr_mover_banks_tb.v $(UNIT_CELLS) > $(MOVER_BANKS_BAD)/half_banks.log 2>&1
	scripts/expect_failure.sh "ERROR 1024 lines held, 2048 expected" sh -c \
	    'vvp -n $(MOVER_BANKS_BAD)/half_banks.vvp | tee /dev/stderr | grep -q "^PASS"'

# The pooled bank bench must fail when the mover's read skips the write
# queue, and when the mover's read comes before the ingress write on a pair
BANKS_BAD := $(BUILD)/banks_bad

.PHONY: tb-banks-bad
tb-banks-bad:
	mkdir -p $(BANKS_BAD)
	iverilog -g2012 -s bsr_payload_banks_tb -o $(BANKS_BAD)/queue_unsearched.vvp \
	    $(filter-out rtl/bsr_payload_banks.v,$(RTL)) \
	    $$(scripts/patched_rtl.sh tests/cases/banks_queue_unsearched.patch $(BANKS_BAD)) \
	    sim/*.v tb/unit/bsr_payload_banks_tb.v $(UNIT_CELLS) > $(BANKS_BAD)/queue_unsearched.log 2>&1
	scripts/expect_failure.sh "queued line of source 0: mover grant 0" sh -c \
	    'vvp -n $(BANKS_BAD)/queue_unsearched.vvp | tee /dev/stderr | grep -q "^PASS"'
	iverilog -g2012 -s bsr_payload_banks_tb -o $(BANKS_BAD)/mover_first.vvp \
	    $(filter-out rtl/bsr_payload_banks.v,$(RTL)) \
	    $$(scripts/patched_rtl.sh tests/cases/banks_mover_first.patch $(BANKS_BAD)) \
	    sim/*.v tb/unit/bsr_payload_banks_tb.v $(UNIT_CELLS) > $(BANKS_BAD)/mover_first.log 2>&1
	scripts/expect_failure.sh "two sources at full rate: ingress held" sh -c \
	    'vvp -n $(BANKS_BAD)/mover_first.vvp | tee /dev/stderr | grep -q "^PASS"'

# The command queue bench must fail with a hand-over that waits for the
# command's end, with queued commands that survive an egress reset, with an
# engine freed before its header copy loads, and with header lines read from
# the engine instead of the copy
COMMAND_QUEUE_BAD := $(BUILD)/command_queue_bad
.PHONY: tb-command-queue-bad
tb-command-queue-bad:
	mkdir -p $(COMMAND_QUEUE_BAD)
	while IFS=: read -r name line; do \
	    copy=$$(scripts/patched_rtl.sh tests/cases/command_queue_$$name.patch $(COMMAND_QUEUE_BAD)) || exit 1; \
	    iverilog -g2012 -s bsr_mover_queue_tb -o $(COMMAND_QUEUE_BAD)/$$name.vvp \
	        $(filter-out rtl/bsr_mover_issue.v,$(RTL)) $$copy sim/*.v tb/unit/bsr_mover_queue_tb.v $(UNIT_CELLS) \
	        > $(COMMAND_QUEUE_BAD)/$$name.log 2>&1 || { echo "build of $$name failed"; exit 1; }; \
	    scripts/expect_failure.sh "$$line" sh -c \
	        "vvp -n $(COMMAND_QUEUE_BAD)/$$name.vvp | tee /dev/stderr | grep -q '^PASS'" || exit 1; \
	done < tests/cases/command_queue_bad_cases.txt

# The descriptor bench must fail when a retire frees the wrong entry of its
# source
DESCRIPTORS_BAD := $(BUILD)/descriptors_bad
.PHONY: tb-descriptors-bad
tb-descriptors-bad:
	mkdir -p $(DESCRIPTORS_BAD)
	iverilog -g2012 -s bsr_descriptors_tb -o $(DESCRIPTORS_BAD)/free_tail.vvp \
	    $(filter-out rtl/bsr_descriptors.v,$(RTL)) \
	    $$(scripts/patched_rtl.sh tests/cases/descriptors_free_tail.patch $(DESCRIPTORS_BAD)) \
	    sim/*.v tb/unit/bsr_descriptors_tb.v $(UNIT_CELLS) > $(DESCRIPTORS_BAD)/free_tail.log 2>&1
	scripts/expect_failure.sh "ERROR entry" sh -c \
	    'vvp -n $(DESCRIPTORS_BAD)/free_tail.vvp | tee /dev/stderr | grep -q "^PASS"'

# Cycle attribution of the workload window, and its check on a dropped row.
# Both runs use one build of the bench.
PROBE       := $(BUILD)/probe
PROBE_BENCH := $(PROBE)/bench

$(PROBE_BENCH): $(KIT_STAMP) $(RTL) $(wildcard sim/*.v) tb/bilene_bsr_tb.v tb/bsr_workload_probe.v \
                scripts/workload_probe.sh
	scripts/workload_probe.sh --build $(PROBE)
	touch $@

workload-probe: $(PROBE_BENCH)
	scripts/workload_probe.sh --run $(PROBE)

workload-probe-bad: $(PROBE_BENCH)
	scripts/expect_failure.sh "WORKLOAD FAIL ingress rows add up to" \
	    scripts/workload_probe.sh --run $(PROBE) +probe_omit=catch_up

# The same on the derivative, whose pooled banks and shared entries add rows
PROBE_V2       := $(BUILD)/probe_v2
PROBE_V2_BENCH := $(PROBE_V2)/bench

$(PROBE_V2_BENCH): $(KIT_STAMP) $(RTL) $(wildcard sim/*.v) tb/bilene_bsr_tb.v tb/bsr_workload_probe.v \
                   scripts/workload_probe.sh
	PROBE_DEFINES=-DBSR_V2 scripts/workload_probe.sh --build $(PROBE_V2)
	touch $@

.PHONY: workload-probe-v2 workload-probe-v2-bad
workload-probe-v2: $(PROBE_V2_BENCH)
	scripts/workload_probe.sh --run $(PROBE_V2)

workload-probe-v2-bad: $(PROBE_V2_BENCH)
	scripts/expect_failure.sh "WORKLOAD FAIL mover_issue rows add up to" \
	    scripts/workload_probe.sh --run $(PROBE_V2) +probe_omit=lost_grant
	scripts/expect_failure.sh "WORKLOAD FAIL ingress rows add up to" \
	    scripts/workload_probe.sh --run $(PROBE_V2) +probe_omit=buffer_full

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each group runs in a make of its own level. The flow groups place with
# PLACE_STOP=global and shift the scan chains in four sessions, since the
# derivative's placement and scan shift set CI's time. A group's make keeps
# its own job slot, so a flow goes from synthesis to placement without
# waiting for a free slot at every stage while the benches hold the others.
# The derivative's flow takes the longest and is listed first. CI_SIM_CORES
# caps the threads of each bench session.
CI_SIM_CORES ?= $(NUM_CORES)
CI_GROUPS    := ci-v2-flow ci-flow ci-v2-sim ci-sim

.PHONY: ci-v2 ci-v2-flow ci-v2-sim
ci: $(CI_GROUPS)
ci-v2: ci-v2-flow ci-v2-sim

ifeq ($(CI_GROUP),)
$(CI_GROUPS): | $(KIT_STAMP)
	$(MAKE) --no-print-directory CI_GROUP=$@ PLACE_STOP=global SCAN_PARTS=4 \
	    LEVEL=$(if $(filter ci-v2-%,$@),bilene_bsr_v2,bilene_bsr) $@
else

# The checks that take longest come first. The CI placement does not read
# the power grid, which waits for the placement and comes last, so that it
# never takes a job slot that the scan shift or the early sign-off needs.
$(PDN): | $(PLACE_DB)

ci-flow: place check-scan early check-withdrawn check-floorplan check-floorplan-bad \
         check-withdrawn-bad check-scan-bad check-withdrawn-gds-bad check-withdrawn-odb-bad pdn

# The benches run at a lower priority than the flow, because the flow sets
# the wall time and synthesis holds a single thread for most of its run.
ci-sim: override NUM_CORES := $(CI_SIM_CORES)
ci-sim: SHELL := nice -n 5 /bin/bash
ci-sim: signoff-mutants formal-fifo formal-fifo-bad signoff-quick signoff-coverage \
        tb-unit tb-more model tb-xcheck tb-bad-egress workload-probe workload-probe-bad
ci-sim: tb-mover-banks-bad tb-banks-bad tb-command-queue-bad tb-descriptors-bad tb-resets-bad formal-ingress formal-ingress-bad formal-ingress-reset formal-ingress-reset-bad

# The derivative's flow through placement with the early sign-off and the
# floorplan, scan and withdrawn-macro checks, and its bench, mutants,
# coverage and workload probe. The bad cases of the checks and the unit
# benches are shared with the release's groups.
ci-v2-flow: place check-scan early check-withdrawn check-floorplan pdn

ci-v2-sim: override NUM_CORES := $(CI_SIM_CORES)
ci-v2-sim: SHELL := nice -n 5 /bin/bash
ci-v2-sim: signoff-quick signoff-mutants signoff-coverage tb-more workload-probe-v2 workload-probe-v2-bad
ci-v2-sim: formal-map-arbiter formal-map-arbiter-bad formal-engine-structure formal-engine-structure-bad
endif

# The scan script takes its cell models from the platform copy when that
# exists, so the bad cases wait for the copy to be complete.
check-scan-bad: $(KIT_STAMP)

clean:
	rm -rf $(BUILD)/platform $(KIT_STAMP) $(ORFS_WORK) $(STAGES) $(SIGNOFF_OUT).placed
