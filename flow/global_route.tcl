# ============================================================================
# global_route.tcl
# Global routing, repair on routed parasitics, antennas
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/repair_limits.tcl

read_stage 5_3_scan_hold
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal M2-M7 -clock M4-M7

# Each level's adjustments stand in a file of their own, so that a change
# reruns global route alone
source [file dirname [info script]]/levels/${level}_route.tcl
foreach {layers adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_flow_dont_use

# ============================================================================
# Route
# ============================================================================

log_step "pin access"
pin_access

log_step "global route"
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $stage_dir/reports/6_1_grt_congestion.rpt

# ============================================================================
# Repair on routed parasitics
# ============================================================================

log_step "design repair"
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
# Routed wires come out longer than the estimates: run 5's extracted slew
# passed 0.32 ns on 15 repeater inputs that these stages had left just under
# the limit, so the repair aims 20% under it
set_repair_fanout_limit
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

global_route -start_incremental
detailed_placement
global_route -end_incremental

# Run 8 lost 15 ps of core slack from this stage's repair to the extracted
# route (+5.3 ps here, -9.5 ps routed), and run v2-7 22 ps (+15.1 ps here,
# -7.1 ps extracted), which left setup to its ECO. Each level's setup margin
# covers its own loss. The egress ready path gets its own longer target
# (set_ready_repair_target, flow/common.tcl).
log_step "timing repair"
estimate_parasitics -global_routing
allow_scan_flop_sizing
set_ready_repair_target 40
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -allow_setup_violations -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental

# The incremental route detours some repaired nets (run 5 read +5.8 ps in the
# repair and -30.0 ps after it), so the repair runs once more on the new
# routes, with the same margins
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -allow_setup_violations -verbose
reset_ready_repair_target

global_route -start_incremental
detailed_placement
global_route -end_incremental \
    -congestion_report_file $stage_dir/reports/6_1_grt_congestion_repaired.rpt

# ============================================================================
# Antennas
# ============================================================================

log_step "antennas"
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $stage_dir/reports/6_1_grt_antennas.txt

# ============================================================================
# Reports
# ============================================================================

log_step "reports"
estimate_parasitics -global_routing
write_stage_report 6_1_grt
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
    > $stage_dir/reports/6_1_grt_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
    >> $stage_dir/reports/6_1_grt_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $stage_dir/reports/6_1_grt_electrical.txt

write_guides $stage_dir/6_1_grt.guide
write_db $stage_dir/6_1_grt.odb
log_step done
