# ============================================================================
# path_report.tcl
# Setup misses by unit and the payload bank paths at SS
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl

set ::env(CORNERS) ss
set stage    [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "4_place"}]
read_stage $stage
read_constraints
estimate_parasitics -placement

proc unit_of {name} {
    regsub -all {\\} $name {} name
    if {[regexp {^(g_engine\[\d+\]|u_[a-z_]+)} $name -> unit]} {
        return $unit
    }
    return top
}

proc pin_unit {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    set unit [unit_of [get_full_name $cell]]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory] ||
        [string match fake* [get_property $cell ref_name]]} {
        return "$unit macro"
    }
    return $unit
}

set file [open $stage_dir/reports/${stage}_paths_by_unit.txt w]

# ============================================================================
# Misses by unit
# ============================================================================

foreach group {clk_core clk_egress} {
    set misses [dict create]
    foreach path [find_timing_paths -path_group $group -path_delay max -corner ss -sort_by_slack \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set slack [sta::time_sta_ui [$path slack]]
        set key "[pin_unit [get_property $path startpoint]] -> [pin_unit [get_property $path endpoint]]"
        lassign [expr {[dict exists $misses $key] ? [dict get $misses $key] : {0 0.0 0.0}}] count worst total
        dict set misses $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
    }
    set rows {}
    dict for {key value} $misses {
        lappend rows [list $key {*}$value]
    }
    puts $file "$group setup misses by start and end unit, worst first"
    puts $file [format "%-48s %8s %10s %12s" "start -> end" endpoints "WNS (ps)" "TNS (ps)"]
    foreach row [lsort -real -index 2 $rows] {
        puts $file [format "%-48s %8d %10.1f %12.1f" {*}$row]
    }
    puts $file ""
}

# ============================================================================
# Payload bank pins
# ============================================================================

set banks [get_cells * -filter "ref_name == fakeram_256x64"]
foreach {name pattern} {address addr_in* write_enable we_in* data wd_in*} {
    set pins {}
    foreach pin [get_pins -of_objects $banks -filter "direction == input"] {
        if {[string match $pattern [get_property $pin lib_pin_name]]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        continue
    }
    set paths [find_timing_paths -to $pins -path_delay max -corner ss -sort_by_slack \
                   -group_path_count 1000000 -endpoint_path_count 1]
    set failing 0
    foreach path $paths {
        if {[$path slack] < 0} {
            incr failing
        }
    }
    puts $file [format "bank %s pins: %d paths, %d failing, worst %.1f ps" $name [llength $paths] $failing \
                    [sta::time_sta_ui [[lindex $paths 0] slack]]]
}
puts $file ""
close $file

set pins {}
foreach pin [get_pins -of_objects $banks -filter "direction == input"] {
    if {[string match addr_in* [get_property $pin lib_pin_name]]} {
        lappend pins $pin
    }
}
report_checks -to $pins -path_delay max -corner ss -format full_clock_expanded -fields {fanout cap} \
    >> $stage_dir/reports/${stage}_paths_by_unit.txt
