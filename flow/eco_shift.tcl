# ============================================================================
# eco_shift.tcl
# Hold in scan_shift mode on the extraction of a routed stage, at one corner
# ============================================================================

source [file dirname [info script]]/common.tcl

# The ECO stages judge their changes in func mode, where the chains' shift
# paths and the egress chains' scan outputs keep no hold check. This session
# reads one routed stage with its extraction in scan_shift mode, at the one
# corner that CORNERS names (one corner per session, since with several
# corners loaded the fast corner's arrivals are not its own), and writes for
# the stages after it:
# - "endpoint NAME SLACK" for every shift-mode hold endpoint under the guard
#   margin, the slack in ps;
# - "guard INSTANCE ROLE SLACK" for the cells of those paths, with the
#   least slack of the paths through them, of which a setup step must leave
#   alone those under the reading stage's guard margin: the launching
#   register and the data cells (a faster twin shortens the path), the
#   cells that drive its clock pin (a faster twin launches earlier), and
#   those that drive the endpoint register's clock pin (a slower twin
#   delays its capture);
# - "cell_delay PS", the least delay of the delay cell over its instances
#   in the block at this corner, by which the ECO sizes its delay chains.
set stage   $::env(SHIFT_STAGE)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
if {[llength $corners] != 1} {
    utl::error FLW 91 "ECO shift: CORNERS must name one corner, not '$corners'"
}
set corner $corners
set delay_cell BUFx2_ASAP7_75t_R
set guard_margin 25

read_stage $stage
set ::clock_tree_built 1
read_constraints $::env(SCAN_SDC)
set spef $stage_dir/$stage.spef
if {![file exists $spef]} {
    utl::error FLW 92 "ECO shift: no extraction of $stage ($spef)"
}
read_spef -corner $corner $spef

proc cell_of {pin} {
    set cells [get_cells -quiet -of_objects $pin]
    if {![llength $cells]} {
        return ""
    }
    return [sta::sta_to_db_inst $cells]
}

set lines {}
set guards [dict create]
proc add_guard {name role slack} {
    global guards
    if {![dict exists $guards $name] || $slack < [lindex [dict get $guards $name] 1]} {
        dict set guards $name [list $role $slack]
    }
}
# The cells that drive a register's clock pin
proc clock_drivers {inst role slack} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return
    }
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            add_guard [[$iterm getInst] getName] $role $slack
        }
    }
}

set ends [find_timing_paths -path_delay min -corner $corner -sort_by_slack \
              -group_path_count 100000 -endpoint_path_count 1 -slack_max $guard_margin]
set worst 1e9
foreach end $ends {
    set pins [[$end path] pins]
    set slack [sta::time_sta_ui [$end slack]]
    set worst [expr {min($worst, $slack)}]
    set endpoint [get_full_name [lindex $pins 0]]
    lappend lines [format "endpoint %s %.2f" $endpoint $slack]
    # The path runs from the endpoint back to the launching clock
    foreach pin [lrange $pins 1 end] {
        set inst [cell_of $pin]
        if {$inst eq ""} {
            break
        }
        set master [$inst getMaster]
        if {[$master isBlock]} {
            break
        }
        if {[$master isSequential]} {
            add_guard [$inst getName] launch $slack
            clock_drivers $inst launch_clock $slack
            break
        }
        add_guard [$inst getName] data $slack
    }
    # The drivers of the capturing register's clock pin
    set capture [cell_of [lindex $pins 0]]
    if {$capture ne "" && [[$capture getMaster] isSequential]} {
        clock_drivers $capture capture_clock $slack
    }
}
dict for {name entry} $guards {
    lassign $entry role slack
    lappend lines [format "guard %s %s %.2f" $name $role $slack]
}

# The delay cell's least delay at this corner, in the kit's time unit (ps),
# read from its first 300 instances: the arc from A to Y of each, through
# the delay calculator on the extraction
proc least_delay {master_name corner} {
    set least 1e9
    foreach inst [lrange [get_cells -quiet -filter "ref_name == $master_name" *] 0 299] {
        set name [get_full_name $inst]
        sta::redirect_string_begin
        report_dcalc -from [get_pins $name/A] -to [get_pins $name/Y] -corner $corner -min -digits 4
        set text [sta::redirect_string_end]
        foreach {all value} [regexp -all -inline -line {^\s*Delay\s*=?\s*([-0-9.]+)} $text] {
            set least [expr {min($least, $value)}]
        }
    }
    return $least
}
set cell_delay [least_delay $delay_cell $corner]
if {$cell_delay >= 1e9 || $cell_delay <= 0} {
    utl::error FLW 93 "ECO shift: no delay of $delay_cell read at $corner"
}
lappend lines [format "cell_delay %.2f" $cell_delay]

set file [open $stage_dir/reports/${stage}_shift_hold_$corner.txt w]
puts $file [join $lines \n]
close $file
puts [format "ECO shift %s at %s: hold %.1f ps worst, %d endpoints under %d ps, %d guarded cells" \
          $stage [string toupper $corner] $worst [llength $ends] $guard_margin [dict size $guards]]
