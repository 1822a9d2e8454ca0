# ============================================================================
# final.tcl
# Fill, final netlist and DEF for streaming
# ============================================================================

source [file dirname [info script]]/common.tcl

read_stage 6_3_eco 0

log_step "fill"
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
check_placement -verbose

log_step "write"
write_db      $stage_dir/6_final.odb
write_def     $stage_dir/6_final.def
write_verilog $stage_dir/6_final.v
write_verilog -include_pwr_gnd $stage_dir/6_final_pg.v
write_stage_report 6_final
log_step done
