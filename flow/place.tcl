# ============================================================================
# place.tcl
# Timing-driven placement, design repair and legalization
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/repair_limits.tcl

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

# ----------------------------------------------------------------------------
# Engine guides
# ----------------------------------------------------------------------------

# Global placement diverges with the floorplan's engine regions as fences
# (GPL-0305), and the regions' overflow never falls. Started from them
# without constraints (run v2-1), the engines drifted out of their regions
# and into each other, each spread over 140 to 200 um of the band. Held
# fixed where they overlapped, they made global placement diverge too (run
# v2-2), and spread by rank in x and in y they piled up so that
# legalization had not ended after 10 minutes (run v2-3). The regions are
# therefore read and removed, each engine's registers and own logic are
# laid out over their region in the order of the initial placement and
# legalized there alone, and they stay fixed while global placement places
# the rest around them.
set guides {}
foreach region [$block getRegions] {
    if {![string match engine_* [$region getName]]} {
        continue
    }
    set members {}
    foreach group [$region getGroups] {
        lappend members {*}[$group getInsts]
        odb::dbGroup_destroy $group
    }
    set box [lindex [$region getBoundaries] 0]
    lappend guides [list [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $members]
    odb::dbRegion_destroy $region
}

# The group is cut into strips of equal cell count by initial x, and each
# strip is filled row by row in order of initial y at the group's own
# density, so the cells start nearly legal and in their initial order
proc seed_guide {guide row_height} {
    lassign $guide name box members
    lassign $box bx0 by0 bx1 by1
    set rows [expr {int(($by1 - $by0) / $row_height)}]
    set strips [expr {max(1, int(($bx1 - $bx0) / 2000))}]
    set strip_width [expr {($bx1 - $bx0) / $strips}]

    set cells {}
    set total 0
    foreach inst $members {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        lappend cells [list $inst $x $y $width]
        incr total $width
    }
    set stretch [expr {0.98 * $strips * $rows * $strip_width / $total}]

    set cells [lsort -integer -index 1 $cells]
    set count [llength $cells]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last  [expr {($strip + 1) * $count / $strips - 1}]
        set x0 [expr {$bx0 + $strip * $strip_width}]
        set row 0
        set used 0.0
        foreach cell [lsort -integer -index 2 [lrange $cells $first $last]] {
            lassign $cell inst x y width
            set step [expr {$width * $stretch}]
            if {$used + $width > $strip_width && $row < $rows - 1} {
                incr row
                set used 0.0
            }
            $inst setLocation [expr {round($x0 + $used)}] [expr {round($by0 + $row * $row_height)}]
            $inst setPlacementStatus PLACED
            set used [expr {$used + $step}]
        }
    }
    puts [format "Guide %s: %d cells in %d strips of %d rows" $name $count $strips $rows]
}

log_step "global placement"
if {[llength $guides]} {
    global_placement -skip_nesterov_place -density 0.60 -pad_left 1 -pad_right 1

    # Legalization takes only placed cells, so the rest wait unplaced
    set waiting {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend waiting $inst [$inst getLocation]
            $inst setPlacementStatus NONE
        }
    }
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    foreach guide $guides {
        seed_guide $guide $row_height
    }
    detailed_placement
    foreach guide $guides {
        foreach inst [lindex $guide 2] {
            $inst setPlacementStatus FIRM
        }
    }
    foreach {inst location} $waiting {
        if {[$inst getPlacementStatus] eq "NONE"} {
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
        }
    }

    global_placement -skip_initial_place -timing_driven -density 0.60 -pad_left 1 -pad_right 1
    foreach guide $guides {
        foreach inst [lindex $guide 2] {
            $inst setPlacementStatus PLACED
        }
    }
} else {
    global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# A bsr_sync's first stage (sync_meta) takes the other clock's signal and
# drives only its second stage (q). The placer pulls the first stage towards
# the signal's source in the other domain: in run 10 the egress copy of the
# core reset stood 90.9 um from its second stage, on a clk_egress leaf 88 um
# away, and its clock pin broke the 60 ps clock slew limit at TT. Each first
# stage therefore goes beside its second stage, in the capturing domain, so
# that the pair shares a leaf and the wire between the stages, which the
# metastable state must cross, is short. Legalization below places both.
proc synchronizer_pairs {block} {
    set seconds {}
    foreach inst [$block getInsts] {
        if {[regexp {^(.*_sync)\.q(.*)\$_} [$inst getName] -> base bits]} {
            dict set seconds $base,$bits $inst
        }
    }
    set pairs {}
    foreach inst [$block getInsts] {
        if {![regexp {^(.*_sync)\.sync_meta(.*)\$_} [$inst getName] -> base bits]} {
            continue
        }
        if {![dict exists $seconds $base,$bits]} {
            utl::error FLW 21 "synchronizer first stage [$inst getName] has no second stage $base.q$bits"
        }
        lappend pairs [list $inst [dict get $seconds $base,$bits]]
    }
    if {![llength $pairs]} {
        utl::error FLW 22 "no synchronizer first stage found"
    }
    return $pairs
}

proc pair_distance {pair dbu} {
    lassign $pair first second
    set a [$first getBBox]
    set b [$second getBBox]
    return [expr {(abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double($dbu)}]
}

log_step "synchronizer pairs"
set sync_pairs [synchronizer_pairs $block]
set sync_report {}
foreach pair $sync_pairs {
    lassign $pair first second
    set before [pair_distance $pair $dbu]
    lassign [$second getLocation] x y
    $first setLocation [expr {$x + [[$second getMaster] getWidth]}] $y
    lappend sync_report [list [$first getName] [$second getName] $before]
}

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
set_repair_fanout_limit
repair_design
set_case_analysis 0 [get_ports scan_en]

log_step "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

log_step "reports"
set file [open $stage_dir/reports/4_place_synchronizers.txt w]
puts $file [format "%-58s %-52s %12s %12s" "first stage" "second stage" "global (um)" "legal (um)"]
foreach entry $sync_report pair $sync_pairs {
    lassign $entry first second before
    puts $file [format "%-58s %-52s %12.1f %12.1f" $first $second $before [pair_distance $pair $dbu]]
}
close $file
estimate_parasitics -placement
write_stage_report 4_place
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
    > $stage_dir/reports/4_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $stage_dir/reports/4_place_electrical.txt

write_db $stage_dir/4_place.odb
write_verilog $stage_dir/4_place.v
log_step done
