# ============================================================================
# scan_hold.tcl
# Hold repair of the shift paths in scan_shift mode
# ============================================================================

source [file dirname [info script]]/common.tcl

read_stage 5_2_repair

# Shift paths run from QN to the next SI, with no logic between, and the
# lockup latches hold across the tree boundary. Only their hold is repaired
# here; the functional mode was repaired in the stage before.
set ::clock_tree_built 1
read_constraints $::env(SCAN_SDC)

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement

log_step "hold repair"
repair_timing -hold -hold_margin 15 -verbose

log_step "detailed placement"
detailed_placement
check_placement -verbose

log_step "reports"
estimate_parasitics -placement
write_stage_report 5_3_scan_hold
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
    > $stage_dir/reports/5_3_scan_hold_paths.txt

write_db $stage_dir/5_3_scan_hold.odb
log_step done
