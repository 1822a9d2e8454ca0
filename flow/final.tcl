# ============================================================================
# final.tcl
# Fill, final netlist and DEF for streaming
# ============================================================================

source [file dirname [info script]]/common.tcl

read_stage 6_3_eco 0

log_step "fill"
# Each threshold voltage has its own fill, so that every gap takes the
# flavour of its neighbours
set fill_masters {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

log_step "write"
write_db      $stage_dir/6_final.odb
write_def     $stage_dir/6_final.def
write_verilog $stage_dir/6_final.v
write_verilog -include_pwr_gnd $stage_dir/6_final_pg.v
write_stage_report 6_final
log_step done
