# ============================================================================
# clock_report.tcl
# Skew and insertion delay at port registers and macros
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl

# One corner a session, as sign-off times them
set corner [lindex $::env(CORNERS) 0]
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$stage_dir/6_final.odb"}]
read_liberty_views
read_db $database
set ::clock_tree_built 1
read_constraints

set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# ============================================================================
# Sinks
# ============================================================================

proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

# Registers that capture from an input port or launch to an output port
set port_cells {}
# Resets and scan ports have no budget against the tree, so they are left out
set budgeted_inputs  [get_ports {s_axis_t* m_axis_tready}]
set budgeted_outputs [get_ports {s_axis_tready m_axis_t*} -filter "direction == output"]
foreach end [find_timing_paths -from $budgeted_inputs -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 1e30] {
    lappend port_cells [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
}
foreach end [find_timing_paths -to $budgeted_outputs -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 1e30] {
    lappend port_cells [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
}
set port_cells [lsort -unique $port_cells]

# ============================================================================
# Figures
# ============================================================================

set lines {}
set failures 0
lappend lines [format "%-11s %-8s %-15s %6s %9s %9s %9s %9s" clock corner group sinks min_ps mean_ps max_ps skew_ps]
foreach clock {clk_core clk_egress} {
    set registers {}
    set ports {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match fake* [get_property $cell ref_name]]} {
            continue
        }
        set value [arrival $pin]
        if {$value ne ""} {
            lappend registers $value
            if {[lsearch -exact -sorted $port_cells [get_full_name $cell]] >= 0} {
                lappend ports $value
            }
        }
    }

    # The egress FIFO's slices read on clk_egress and write on clk_core
    foreach cell [get_cells -filter "ref_name =~ fake*"] {
        foreach pin_name [expr {$clock eq "clk_egress" ? {rclk} : {clk wclk}}] {
            set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
            if {[llength $pin]} {
                set value [arrival $pin]
                if {$value eq ""} {
                    puts "no arrival at [get_full_name $pin]"
                    incr failures
                } else {
                    lappend macros $value
                }
            }
        }
    }
    foreach {group values} [list registers $registers port_registers $ports macros $macros] {
        if {![llength $values]} {
            lappend lines [format "%-11s %-8s %-15s %6d %9s %9s %9s %9s" $clock $corner $group 0 - - - -]
            incr failures
            continue
        }
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend lines [format "%-11s %-8s %-15s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner $group \
                           [llength $values] $low $mean $high [expr {$high - $low}]]
    }
}

# ============================================================================
# Clock pin slew
# ============================================================================

# Sign-off holds every clock pin to 60 ps at TT, so the tree stage prints
# the worst pins at its own corner too
set slews {}
set clock_pins [concat [all_registers -clock_pins] [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == CLK"]]
foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew ne ""} {
        lappend slews [list $slew [get_full_name $pin]]
    }
}
set slews [lsort -real -decreasing -index 0 $slews]
set slew_limit 60.0
set over 0
foreach entry $slews {
    if {[lindex $entry 0] > $slew_limit} {
        incr over
    }
}
lappend lines ""
lappend lines [format "clock pin slew at %s: %d pins, worst %.1f ps, %d over %.0f ps" $corner \
                   [llength $slews] [lindex $slews 0 0] $over $slew_limit]
foreach entry [lrange $slews 0 4] {
    lappend lines [format "  %7.1f ps  %s" {*}$entry]
}

set text [join $lines \n]
puts $text
file mkdir $stage_dir/reports
set report_name clock_report_$corner.txt
if {[file tail $database] ne "6_final.odb"} {
    set report_name [file rootname [file tail $database]]_clock_$corner.txt
}
set file [open $stage_dir/reports/$report_name w]
puts $file $text
close $file
if {$failures} {
    puts "CLOCK REPORT FAIL: $failures groups without sinks"
    exit 1
}
if {[info exists ::env(CLOCK_SLEW_TARGET)] && $::env(CLOCK_SLEW_TARGET) ne "" &&
    [lindex $slews 0 0] > $::env(CLOCK_SLEW_TARGET)} {
    puts [format "CLOCK REPORT FAIL: worst clock pin slew %.1f ps over the target of %s ps" \
              [lindex $slews 0 0] $::env(CLOCK_SLEW_TARGET)]
    exit 1
}
puts "CLOCK REPORT DONE"
