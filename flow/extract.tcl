# ============================================================================
# extract.tcl
# Extraction and timing report of a routed database
# ============================================================================

source [file dirname [info script]]/common.tcl

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and writes no database
set stage $::env(EXTRACT_STAGE)
read_stage $stage
set ::clock_tree_built 1
read_constraints

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$stage.spef

# The kit has one set of extraction rules, so both corners read one SPEF
foreach corner {ss ff} {
    read_spef -corner $corner $stage_dir/$stage.spef
}
write_stage_report ${stage}_extracted
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
    > $stage_dir/reports/${stage}_extracted_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
    >> $stage_dir/reports/${stage}_extracted_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $stage_dir/reports/${stage}_extracted_electrical.txt
