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
set_flow_dont_use
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reset removal target
# ----------------------------------------------------------------------------

# Each reset port's removal check in shift mode counts from the register
# nearest its clock's mean arrival (the shift budget of the SDC), while the
# reset synchronizer sits on a leaf of its own. Run 10 read the removal of
# rst_core_n at FF as +21.2 ps here and -11.8 ps at sign-off, for two
# reasons: from placement estimates to extraction the reference register's
# arrival fell from 250.6 to 227.5 ps and the synchronizer's leaf only from
# 277.6 to 269.0 ps, and the func repair at global route, which keeps no hold
# check on the resets, took out one of the four hold buffers. The repair
# therefore counts the reset ports 25 ps earlier than the SDC, and every
# buffer between a reset port and its synchronizer is held from here on.
proc set_reset_removal_target {extra_ps} {
    set_input_delay {*}[at_mean_arrival clk_core]   -min [expr {-$extra_ps}] [get_ports rst_core_n]
    set_input_delay {*}[at_mean_arrival clk_egress] -min [expr {-$extra_ps}] [get_ports rst_egress_n]
}

proc reset_input_buffers {block} {
    set buffers {}
    foreach port {rst_core_n rst_egress_n} {
        set nets [list [[$block findBTerm $port] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]] && [lsearch -exact $buffers $inst] < 0} {
                    lappend buffers $inst
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
    }
    return $buffers
}

log_step "hold repair"
set_reset_removal_target 25
repair_timing -hold -hold_margin 15 -verbose
set_reset_removal_target 0

set held {}
foreach inst [reset_input_buffers [ord::get_db_block]] {
    $inst setDoNotTouch 1
    lappend held "[$inst getName] [[$inst getMaster] getName]"
}
if {![llength $held]} {
    utl::error FLW 60 "no buffer between the reset ports and their synchronizers to hold"
}
puts "Reset input buffers held: [llength $held]"
puts [join $held \n]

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
