# ============================================================================
# place.tcl
# Timing-driven placement, design repair and legalization
# ============================================================================

source [file dirname [info script]]/common.tcl

read_stage 3_pdn
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Entry checks
# ============================================================================

log_step "entry checks"
set failures {}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
if {[regexp -line {^Warning: There (is|are) \d+ .*$} $setup_log]} {
    lappend failures "check_setup reports unconstrained or unclocked logic"
}

# ----------------------------------------------------------------------------
# Macros legal and apart
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend failures "macro [$inst getName] is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] leaves the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
        puts "FAIL $failure"
    }
    utl::error FLW 20 "[llength $failures] entry checks failed"
}

# ============================================================================
# Placement
# ============================================================================

set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Ties and ports
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind for the whole block
foreach {pattern port} {TIEHI* H TIELO* L} {
    set masters {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match $pattern $master] && $master ni $masters} {
            lappend masters $master
        }
    }
    foreach master $masters {
        set library [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
        repair_tie_fanout -separation 0 $library/$master/$port
    }
}

# Synthesis buffers are taken out, so that the timing-driven placer buffers
# from the placement itself. Left in, its rebuffering pass took three times
# as long, for a worse slack.
remove_buffers
buffer_ports

# ----------------------------------------------------------------------------
# Global placement and repair
# ----------------------------------------------------------------------------

log_step "global placement"
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Chains follow the global placement, and legalization takes in the
# lockup latches
log_step "scan stitch"
source [file dirname [info script]]/scan.tcl
set chain_report [scan_stitch]
set file [open $stage_dir/reports/4_place_scan.txt w]
puts $file [join $chain_report \n]
close $file

# repair_design leaves nets under case analysis alone, so scan_en, which
# drives every clock gate's SE pin, is released while the design is repaired
log_step "design repair"
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

log_step "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

log_step "reports"
estimate_parasitics -placement
write_stage_report 4_place
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
    > $stage_dir/reports/4_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $stage_dir/reports/4_place_electrical.txt

write_db $stage_dir/4_place.odb
write_verilog $stage_dir/4_place.v
log_step done
