# ============================================================================
# final.tcl
# Fill, final netlist and DEF for streaming
# ============================================================================

source [file dirname [info script]]/common.tcl

read_stage 6_5_eco_swaps 0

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

# global_connect passes over held (dont_touch) cells, and the buffers
# between the reset ports and their synchronizers are held since the
# shift-mode hold stage: run 11's first final database left their 26 supply
# pins on no net. Their hold is lifted for the connection and set again.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}

# Every supply pin must stand on a net of its own kind
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    utl::error FLW 80 "[llength $open] supply pins on no net of their kind: [lrange $open 0 9]"
}
puts "Supply pins: every one on its net; [llength $held] held cells connected"
check_placement -verbose

log_step "write"
write_db      $stage_dir/6_final.odb
write_def     $stage_dir/6_final.def
write_verilog $stage_dir/6_final.v
write_verilog -include_pwr_gnd $stage_dir/6_final_pg.v
write_stage_report 6_final
log_step done
