# ============================================================================
# repair.tcl
# Setup and hold repair on the built trees
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/repair_limits.tcl

read_stage 5_1_cts

# Port budgets count from the tree's mean arrival once it is built
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal M2-M7 -clock M4-M7
set_flow_dont_use
estimate_parasitics -placement

# ============================================================================
# Design repair
# ============================================================================

log_step "design repair"
unset_case_analysis [get_ports scan_en]
# Routed wires come out longer than the estimates: run 5's extracted slew
# passed 0.32 ns on 15 repeater inputs that these stages had left just under
# the limit, so the repair aims 20% under it
set_repair_fanout_limit
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Timing repair, SS and FF together
# ============================================================================

log_step "setup repair"
allow_scan_flop_sizing
# Run 8 lost 20 ps of core slack from this stage to the extracted route
# (+10.9 ps here, -9.5 ps routed), and run v2-7 26 ps (+18.8 ps here, -7.1
# ps extracted), so each level has its own margin
set_ready_repair_target 40
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -verbose
reset_ready_repair_target

log_step "hold repair"
repair_timing -hold -hold_margin 15 -allow_setup_violations -verbose

log_step "detailed placement"
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

log_step "reports"
estimate_parasitics -placement
write_stage_report 5_2_repair
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
    > $stage_dir/reports/5_2_repair_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
    >> $stage_dir/reports/5_2_repair_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $stage_dir/reports/5_2_repair_electrical.txt

write_db $stage_dir/5_2_repair.odb
log_step done
