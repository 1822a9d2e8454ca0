# ============================================================================
# place.tcl
# Timing-driven placement, design repair and legalization
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/repair_limits.tcl

# CI (PLACE_STOP=global) stops at a legal placement of the floorplan, with
# no grid, no timing-driven mode and no design repair, because its checks
# read the chains, synchronizer pairs, engines, pins and taps but neither
# timing nor the grid. The derivative then places in 4.6 minutes, not 29.
set place_stop [expr {[info exists ::env(PLACE_STOP)] ? $::env(PLACE_STOP) : "full"}]
if {$place_stop ni {full global}} {
    utl::error FLW 23 "PLACE_STOP is $place_stop, not full or global"
}
read_stage [expr {$place_stop eq "global" ? "2_floorplan" : "3_pdn"}]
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
set_flow_dont_use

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

# Each of the floorplan's engine regions fences its engine's group through a
# first global placement. The placer charges every placement blockage of the
# core to every region, wherever the blockage lies, so the eight channel
# mouths (4,619 um2) left each region (2,924 um2) with no free area and a
# negative target density, and its overflow could not fall. The mouths are
# therefore lifted for the fenced pass. The engines are then held where it
# left them, the regions go, the mouths come back, and the timing-driven
# pass places the rest around the engines.
proc engine_guides {block} {
    set guides {}
    foreach region [$block getRegions] {
        if {![string match engine_* [$region getName]]} {
            continue
        }
        set names {}
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                lappend names [$inst getName]
            }
        }
        set box [lindex [$region getBoundaries] 0]
        lappend guides [list [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $names]
    }
    return $guides
}

proc guide_report {block guides dbu} {
    foreach guide $guides {
        lassign $guide name box names
        lassign $box x0 y0 x1 y1
        set count 0
        set sum_x 0.0
        set sum_y 0.0
        set inside 0
        foreach inst_name $names {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                continue
            }
            set cell [$inst getBBox]
            set x [expr {([$cell xMin] + [$cell xMax]) / 2.0}]
            set y [expr {([$cell yMin] + [$cell yMax]) / 2.0}]
            incr count
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                incr inside
            }
        }
        puts [format "Guide %s: %d cells centred at (%.1f, %.1f) um, %.1f %% inside %.1f to %.1f um" \
                  $name $count [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] \
                  [expr {100.0 * $inside / $count}] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
    }
}

# The placer counts a fixed cell over every row and site that it touches, so
# an engine cell held off the row grid counts at about twice its area, and
# the second pass's overflow stalled at 0.137. Each held cell is therefore
# moved to the nearest row and site first.
proc hold_guides {block guides} {
    set core   [$block getCoreArea]
    set site   [[lindex [$block getRows] 0] getSite]
    set width  [$site getWidth]
    set height [$site getHeight]
    foreach guide $guides {
        foreach inst_name [lindex $guide 2] {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                continue
            }
            set master [$inst getMaster]
            lassign [$inst getLocation] x y
            set x [expr {[$core xMin] + $width * round(double($x - [$core xMin]) / $width)}]
            set y [expr {[$core yMin] + $height * round(double($y - [$core yMin]) / $height)}]
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
        }
    }
}

proc release_guides {block guides} {
    foreach guide $guides {
        foreach inst_name [lindex $guide 2] {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL"} {
                $inst setPlacementStatus PLACED
            }
        }
    }
}

set timing_driven [expr {$place_stop eq "global" ? "" : "-timing_driven"}]

log_step "global placement"
set guides {}
if {$engine_guides} {
    set guides [engine_guides $block]
}
if {[llength $guides]} {
    set mouths {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend mouths [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]]
        odb::dbBlockage_destroy $blockage
    }
    global_placement -density 0.60 -pad_left 1 -pad_right 1
    guide_report $block $guides $dbu

    hold_guides $block $guides
    foreach region [$block getRegions] {
        if {[string match engine_* [$region getName]]} {
            foreach group [$region getGroups] {
                odb::dbGroup_destroy $group
            }
            odb::dbRegion_destroy $region
        }
    }
    foreach mouth $mouths {
        lassign $mouth x0 y0 x1 y1 soft density
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        if {$soft} {
            $blockage setSoft
        }
        $blockage setMaxDensity $density
    }

    # The fenced pass leaves about 8,900 cells in the channels, between the
    # banks and under the restored blockages. Each goes to its mouth's band
    # edge, so that the second pass starts with the channels clear.
    set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach mouth $mouths {
            lassign $mouth x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                if {$y0 < $core_middle} {
                    $inst setLocation $x $y1
                } else {
                    $inst setLocation $x [expr {$y0 - [[$inst getMaster] getHeight]}]
                }
                incr moved
                break
            }
        }
    }
    puts "Channel mouths: $moved cells moved to the band"

    # The second pass fills each bin to the target density around the held
    # engines, which the placer charges at the target density too. On run
    # v2-11 that put as much other logic into the engines' columns of the band
    # as into the mover's (about 1,250 um2 per 30 um column), so the engines'
    # columns ended 64% full after placement and 68% after the repairs,
    # against 46 to 49% east of them, and 80% of the detailed route's markers
    # lay there. A partial blockage over each engine region, at the level's
    # engine_band_density (percent of its sites left to the placer), leaves
    # the other logic less room there during this pass; it goes before
    # legalization, which does not read it.
    set band_blockages {}
    if {[info exists engine_band_density]} {
        foreach guide $guides {
            lassign [lindex $guide 1] x0 y0 x1 y1
            set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
            $blockage setMaxDensity $engine_band_density
            lappend band_blockages $blockage
        }
    }
    global_placement -skip_initial_place {*}$timing_driven -density 0.60 -pad_left 1 -pad_right 1
    foreach blockage $band_blockages {
        odb::dbBlockage_destroy $blockage
    }
    release_guides $block $guides
} else {
    global_placement {*}$timing_driven -density 0.60 -pad_left 1 -pad_right 1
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

# The SDC bounds the lockup latches' paths into clk_egress only once the
# latches exist, so it is read again after the stitch
read_constraints

# repair_design leaves nets under case analysis alone, so scan_en, which
# drives every clock gate's SE pin, is released while the design is repaired
if {$place_stop eq "full"} {
    log_step "design repair"
    estimate_parasitics -placement
    unset_case_analysis [get_ports scan_en]
    set_repair_fanout_limit
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}

log_step "detailed placement"
detailed_placement

# Design repair sizes nothing for timing. Its fanout trees of BUFx2, each
# driving up to 64 loads, cost 135 to 185 ps a stage on the worst paths of
# the frozen outline's first placement, against 40 to 50 ps for the larger
# buffers of the provisional outline's, so the placement's slack followed the
# sizes that repair happened to pick. Setup is therefore repaired here on
# placement estimates where the level asks for it.
if {$place_setup_repair && $place_stop eq "full"} {
    log_step "setup repair"
    estimate_parasitics -placement
    allow_scan_flop_sizing
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
    detailed_placement
}
optimize_mirroring
check_placement -verbose
if {[llength $guides]} {
    guide_report $block $guides $dbu
}

log_step "reports"
set file [open $stage_dir/reports/4_place_synchronizers.txt w]
puts $file [format "%-58s %-52s %12s %12s" "first stage" "second stage" "global (um)" "legal (um)"]
foreach entry $sync_report pair $sync_pairs {
    lassign $entry first second before
    puts $file [format "%-58s %-52s %12.1f %12.1f" $first $second $before [pair_distance $pair $dbu]]
}
close $file
if {$place_stop eq "full"} {
    estimate_parasitics -placement
    write_stage_report 4_place
    report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
        > $stage_dir/reports/4_place_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $stage_dir/reports/4_place_electrical.txt
}

write_db $stage_dir/4_place.odb
write_verilog $stage_dir/4_place.v
log_step done
