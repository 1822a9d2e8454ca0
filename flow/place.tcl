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
# (GPL-0305), and the regions' overflow never falls. They are read and
# removed instead, and each engine's registers and own logic start the
# placement in their region: the initial placement of the whole block is
# taken, each engine's middle 90% is scaled into its region, and the
# placement goes on from there without constraints. This start does not
# hold the engines (run v2-1), and no way tried so far does: engines held
# fixed where they overlap make global placement diverge (run v2-2), and
# laid out over their regions they are not legalized in 10 minutes (runs
# v2-3 and v2-4).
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

proc percentile {values fraction} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc seed_guide {guide} {
    lassign $guide name box members
    lassign $box bx0 by0 bx1 by1
    set xs {}
    set ys {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x0 [percentile $xs 0.05]
    set x1 [expr {max($x0 + 1, [percentile $xs 0.95])}]
    set y0 [percentile $ys 0.05]
    set y1 [expr {max($y0 + 1, [percentile $ys 0.95])}]
    foreach inst $members x $xs y $ys {
        set u [expr {min(1.0, max(0.0, double($x - $x0) / ($x1 - $x0)))}]
        set v [expr {min(1.0, max(0.0, double($y - $y0) / ($y1 - $y0)))}]
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {round($bx0 + $u * ($bx1 - $bx0 - $width))}] \
                          [expr {round($by0 + $v * ($by1 - $by0 - $height))}]
        $inst setPlacementStatus PLACED
    }
    puts [format "Guide %s: %d cells seeded" $name [llength $members]]
}

log_step "global placement"
if {[llength $guides]} {
    global_placement -skip_nesterov_place -density 0.60 -pad_left 1 -pad_right 1
    foreach guide $guides {
        seed_guide $guide
    }
    global_placement -skip_initial_place -timing_driven -density 0.60 -pad_left 1 -pad_right 1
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
