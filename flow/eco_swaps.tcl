# ============================================================================
# eco_swaps.tcl
# Threshold-voltage swaps on the routed database after the marker stage,
# judged on its extracted parasitics; every wire is kept
# ============================================================================

source [file dirname [info script]]/common.tcl

read_stage 6_4_eco_markers
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
source [file dirname [info script]]/eco_timing.tcl

# The ECO stage judges its changes on the parasitics of the route before
# them, and its reroute of the changed nets, with the nets in the halo of
# each changed cell, changes the wires it judged on: on run v2-12 the ECO
# stage left +3.4 ps of setup at SS by its own reading, and the extraction
# of its reroute read -16.9 ps. This stage reads the extraction of the
# rerouted database and mends what is left with threshold-voltage twins
# alone, which share their pins and obstructions, so no wire changes and
# the extraction it reads stays that of the result.
foreach corner {ss ff} {
    read_spef -corner $corner $stage_dir/6_4_eco_markers.spef
}

# The margins of the ECO stage
set swap_margin 3
set hold_margin 5

# Shift-mode hold of the marker stage's extraction at FF and TT, and the
# cells that no setup or electrical step here may touch (eco_shift.tcl)
read_shift_reports 6_4_eco_markers {ff tt} 8

set setup_before [worst max ss]
set hold_before  [worst min ff]
set electrical_before [electrical_misses $stage_dir/reports/6_5_eco_swaps_electrical_entry.txt]
puts [format "ECO swaps entry: setup %.1f ps at SS, hold %.1f ps at FF, %d slew or capacitance misses" \
          $setup_before $hold_before $electrical_before]

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}

set swaps {}
if {$setup_before < $swap_margin} {
    log_step "threshold-voltage swap"
    set swaps [vt_setup_swaps $db $swap_margin]
}
# Capture-clock and launch steps. Where every cell of a missing path is
# already SLVT, the registers and their clocks are what is left that keeps
# the wires: the endpoint register takes its SLVT twin (less setup time),
# or the clock buffer or gate that drives its clock pin takes its next
# slower twin (SL to L, L to R), which delays the clock of every register on
# that leaf; then the launching register takes its SLVT twin (a shorter
# clock-to-output delay), or the cell that drives its clock pin takes its
# next faster twin (R to L, L to SL), which launches every register on that
# leaf earlier. A step is kept
# only if the worst setup at SS does not fall, the shortfall under the
# margin at SS shrinks, and hold at FF stays at least min(0, its value
# before); the hold swaps below then restore the hold margin. On run v2-12
# the misses left after the swaps lie on paths of one engine's sequencer and
# of ingress whose data cells are all SLVT.
proc setup_shortfall {margin} {
    set ends [find_timing_paths -path_delay max -corner ss -sort_by_slack \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    set worst 1e9
    set shortfall 0.0
    set pins {}
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        set shortfall [expr {$shortfall + $margin - $slack}]
        set worst [expr {min($worst, $slack)}]
        lappend pins [get_full_name [lindex [[$end path] pins] 0]]
    }
    return [list $worst $shortfall $pins]
}

# A register's SLVT twin, and the next slower or faster twin of each cell
# that drives its clock pin: {instance master} pairs
proc register_steps {db inst direction} {
    set steps {}
    if {[guarded $inst] || [$inst isDoNotTouch]} {
        return $steps
    }
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin] && [$db findMaster $twin] ne "NULL"} {
        lappend steps [list $inst $twin]
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return $steps
    }
    set ladder [expr {$direction eq "slower" ? {SL L R} : {R L SL}}]
    foreach iterm [[$clock getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set name [[$driver getMaster] getName]
        if {[[$driver getMaster] isBlock] || [guarded $driver] ||
            ![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
            continue
        }
        set index [lsearch -exact $ladder $flavour]
        if {$index + 1 < [llength $ladder]} {
            set to ${base}_ASAP7_75t_[lindex $ladder [expr {$index + 1}]]
            if {[$db findMaster $to] ne "NULL"} {
                lappend steps [list $driver $to]
            }
        }
    }
    return $steps
}

# The capture-side candidates of an endpoint pin
proc capture_steps {db pin_name} {
    set cells [get_cells -quiet -of_objects [get_pins $pin_name]]
    if {![llength $cells]} {
        return {}
    }
    set inst [sta::sta_to_db_inst $cells]
    if {![[$inst getMaster] isSequential]} {
        return {}
    }
    return [register_steps $db $inst slower]
}

# The launch-side candidates of the worst path to an endpoint pin
proc launch_steps {db pin_name} {
    set paths [find_timing_paths -path_delay max -corner ss -to [get_pins $pin_name] -group_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set launch ""
    foreach pin [lrange [[[lindex $paths 0] path] pins] 1 end] {
        set cells [get_cells -quiet -of_objects $pin]
        if {![llength $cells]} {
            break
        }
        set inst [sta::sta_to_db_inst $cells]
        if {[[$inst getMaster] isBlock]} {
            break
        }
        if {[[$inst getMaster] isSequential]} {
            set launch $inst
            break
        }
    }
    if {$launch eq ""} {
        return {}
    }
    return [register_steps $db $launch faster]
}

set capture_changes {}
if {[worst max ss] < $swap_margin} {
    log_step "capture-clock steps"
    set hold_floor [expr {min(0.0, [worst min ff])}]
    for {set round 1} {$round <= 4} {incr round} {
        lassign [setup_shortfall $swap_margin] setup_worst shortfall pins
        set kept 0
        set tried [dict create]
        foreach pin_name $pins {
            foreach step [concat [capture_steps $db $pin_name] [launch_steps $db $pin_name]] {
                lassign $step inst to
                if {[dict exists $tried [$inst getName]]} {
                    continue
                }
                dict set tried [$inst getName] 1
                set from [[$inst getMaster] getName]
                set judge {
                    lassign [setup_shortfall $swap_margin] new_worst new_shortfall
                    expr {$new_worst >= $setup_worst && $new_shortfall < $shortfall - 0.1 &&
                          [worst min ff] >= $hold_floor}
                }
                if {[trial_swap $inst $to $judge]} {
                    lappend capture_changes [format "%-64s %-28s -> %s" [$inst getName] $from $to]
                    set setup_worst $new_worst
                    set shortfall $new_shortfall
                    incr kept
                }
            }
        }
        puts [format "ECO capture round %d: %d steps kept, setup %.1f ps at SS, hold %.1f ps at FF" \
                  $round $kept [worst max ss] [worst min ff]]
        if {$kept == 0} {
            break
        }
    }
}

set hold_swaps {}
if {[worst min ff] < $hold_margin} {
    log_step "hold threshold-voltage swaps"
    set hold_swaps [vt_hold_swaps $db $block $hold_margin]
}

# Slew and capacitance misses that the rerouted wires give: the drivers'
# SLVT twins (electrical_rounds, flow/eco_timing.tcl)
set electrical_changes {}
set electrical_left [electrical_misses $stage_dir/reports/6_5_eco_swaps_electrical_round.txt]
if {$electrical_left > 0} {
    log_step "electrical twins"
    set electrical_changes [electrical_rounds $db $stage_dir/reports/6_5_eco_swaps_electrical_round.txt \
                                $electrical_left slvt_twin "drivers to SLVT"]
}

# Every changed cell must keep its footprint and its pins, so that every
# wire still meets its pins
set changed 0
foreach inst [$block getInsts] {
    set from [dict get $masters [$inst getName]]
    set to [$inst getMaster]
    if {$from eq $to} {
        continue
    }
    incr changed
    set pins_from [lsort [lmap mterm [$from getMTerms] {$mterm getName}]]
    set pins_to   [lsort [lmap mterm [$to getMTerms] {$mterm getName}]]
    if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight] ||
        $pins_from ne $pins_to} {
        utl::error FLW 90 "ECO swaps: [$inst getName] changed from [$from getName] to [$to getName], another footprint"
    }
}

set file [open $stage_dir/reports/6_5_eco_swaps.txt w]
puts $file [join [concat $swaps $capture_changes $hold_swaps $electrical_changes] \n]
close $file
set electrical_after [electrical_misses $stage_dir/reports/6_5_eco_swaps_electrical.txt]
puts [format "ECO swaps: %d cells to SLVT, %d capture-clock and launch steps, %d to RVT, %d electrical twins, %d cells changed; setup %.1f ps at SS, hold %.1f ps at FF, %d slew or capacitance misses" \
          [llength $swaps] [llength $capture_changes] [llength $hold_swaps] [llength $electrical_changes] $changed \
          [worst max ss] [worst min ff] $electrical_after]

log_step "write"
write_db $stage_dir/6_5_eco_swaps.odb
log_step done
