# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

source [file dirname [info script]]/common.tcl

read_stage 6_2_route
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
source [file dirname [info script]]/eco_timing.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_flow_dont_use

# The router's state is made afresh before any cell changes: a swap or a
# resize reports to it, and the stored guides predate the last legalization
# of the route stage
log_step "global route"
global_route -congestion_iterations 100

# ============================================================================
# Parasitics of the routed database
# ============================================================================

foreach corner {ss ff} {
    read_spef -corner $corner $stage_dir/6_2_route.spef
}

# Each signal net's pins, sorted, by net name
proc net_pins {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# Shift-mode hold on the same extraction, at FF and at TT, and the cells
# that the setup steps must leave alone (eco_shift.tcl, run before this
# session)
set shift [read_shift_reports 6_2_route {ff tt} 8]

set setup_before [worst max ss]
set hold_before  [worst min ff]
set electrical_before [electrical_misses $stage_dir/reports/6_3_eco_electrical_entry.txt]
puts [format "ECO entry: setup %.1f ps at SS, hold %.1f ps at FF, %d slew or capacitance misses" \
          $setup_before $hold_before $electrical_before]

# ============================================================================
# Setup: threshold-voltage swap
# ============================================================================

# The three flavours of a cell share their pins and obstructions and differ
# only in the implant layers, so a swap to SLVT needs no new wire. Each round
# swaps every combinational cell on the data path of each endpoint at SS that
# has less than the margin, read on the extracted parasitics, and stops once
# every endpoint has the margin or no cell is left to swap. The margin covers
# the difference between this stage's extraction and sign-off's. The repairer is not used for this: on the routed database
# it builds parasitics of the nets that it touches from global routes, and
# stopped on one of them (RSZ-0074, run 6).
set swap_margin 3

set swaps {}
if {$setup_before < $swap_margin} {
    log_step "threshold-voltage swap"
    set swaps [vt_setup_swaps $db $swap_margin]
}
set file [open $stage_dir/reports/6_3_eco_swaps.txt w]
puts $file [join $swaps \n]
close $file

set setup_swapped [worst max ss]
set hold_swapped  [worst min ff]
puts [format "ECO after swaps: setup %.1f ps at SS, hold %.1f ps at FF, %d cells swapped" \
          $setup_swapped $hold_swapped [llength $swaps]]

# ============================================================================
# Setup: drive-strength steps on the extracted parasitics
# ============================================================================

# The repairer cannot serve here (RSZ-0074 on run 8's routed database, where
# it rebuilt the parasitics of a 24-pin net from a global route that reached
# one pin), so the remaining setup misses are mended by drive strength alone,
# judged on the extracted parasitics: each cell on the data path of a missing
# endpoint takes the next stronger SLVT cell of its function, and keeps it
# only if the worst slack and the total negative slack at SS both improve
# and no hold miss opens at FF.
# A stronger cell is wider, so it is legalized and its nets rerouted below.

# Combinational SLVT masters by function, weakest first. The kit's x1p and xp
# sizes are not used (the flow's dont-use list).
proc drive_ladders {db} {
    set ladders [dict create]
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[$master isSequential] || [$master isBlock] ||
                ![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_SL$} $name -> function size fast] ||
                [regexp {x1p|xp} $name] || [regexp {^(DFF|SDF|ICG|DLL|DHL|TAPCELL|FILLER|DECAP)} $name]} {
                continue
            }
            dict lappend ladders $function [list [expr {$size + ($fast eq "f" ? 0.5 : 0)}] $name]
        }
    }
    dict for {function steps} $ladders {
        set names {}
        foreach step [lsort -real -index 0 $steps] {
            lappend names [lindex $step 1]
        }
        dict set ladders $function $names
    }
    return $ladders
}

proc stronger_master {ladders name} {
    if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_SL$} $name -> function]} {
        return ""
    }
    if {![dict exists $ladders $function]} {
        return ""
    }
    set names [dict get $ladders $function]
    set index [lsearch -exact $names $name]
    if {$index < 0 || $index + 1 >= [llength $names]} {
        return ""
    }
    return [lindex $names [expr {$index + 1}]]
}

# Worst slack and total negative slack of setup at SS, in ps
proc setup_state {} {
    set ends [find_timing_paths -path_delay max -corner ss -sort_by_slack \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst 0.0
    set total 0.0
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        set total [expr {$total + $slack}]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return [list $worst $total [llength $ends]]
}

# Cells that drive a pin on the path of each missing endpoint at SS, worst
# endpoint first
proc upsize_candidates {} {
    set candidates {}
    set seen [dict create]
    set ends [find_timing_paths -path_delay max -corner ss -sort_by_slack \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set cells [get_cells -quiet -of_objects $pin]
            if {![llength $cells]} {
                continue
            }
            set inst [sta::sta_to_db_inst $cells]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch] || [guarded $inst]} {
                continue
            }
            if {![dict exists $seen [$inst getName]]} {
                dict set seen [$inst getName] 1
                lappend candidates $inst
            }
        }
    }
    return $candidates
}

# ============================================================================
# Hold: delay cells on the extracted parasitics
# ============================================================================

# The repairer reads hold from global-route estimates here: on run 9's routed
# database it found no hold miss (RSZ-0033) where the extracted parasitics
# gave -3.9 ps at FF, at payload-bank data inputs, which need 50 ps of hold.
# Each endpoint under hold_margin at FF on the extracted parasitics
# therefore gets a buffer in front of it, at the pin, as long as its setup slack at SS
# is at least hold_setup_floor. The buffer's output net has no extracted
# parasitics until the stage's own extraction, which judges the result.
set hold_cell        BUFx2_ASAP7_75t_R
set hold_setup_floor 20
# The estimate with unextracted buffer nets read +0.8 ps where the extracted
# route read -3.2 ps on the kit's small example block, so the cells aim at
# 5 ps of hold
set hold_margin      5
set hold_inserts     {}

proc pin_slack {pin delay corner} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -to $pin -group_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Trials that must insert delay cells turn these swaps off (ECO_HOLD_SWAPS=0)
set hold_swaps_on [expr {![info exists ::env(ECO_HOLD_SWAPS)] || $::env(ECO_HOLD_SWAPS)}]

set hold_swaps {}
set hold_upsized [worst min ff]
if {$hold_swaps_on && $hold_upsized < $hold_margin} {
    log_step "hold threshold-voltage swaps"
    set hold_swaps [vt_hold_swaps $db $block $hold_margin]
}
set file [open $stage_dir/reports/6_3_eco_hold_swaps.txt w]
puts $file [join $hold_swaps \n]
close $file

# ============================================================================
# Slew and capacitance: driver twins on the extracted parasitics
# ============================================================================

# Each miss's driver first takes its SLVT twin (electrical_rounds, flow/
# eco_timing.tcl), which keeps every wire; stronger drivers, which move
# cells, follow with the drive-strength steps below.

set electrical_resizes {}
if {$electrical_before > 0} {
    log_step "electrical twins"
    set electrical_resizes [electrical_rounds $db $stage_dir/reports/6_3_eco_electrical_round.txt \
                                $electrical_before slvt_twin "drivers to SLVT"]
}
set file [open $stage_dir/reports/6_3_eco_electrical_resizes.txt w]
puts $file [join $electrical_resizes \n]
close $file

set upsizes {}
set upsize_tried 0
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Every net's pins as they stand, to find the nets that the repair changes
set pins_before [net_pins $block]


if {$setup_swapped < 0} {
    log_step "drive-strength steps"
    set ladders [drive_ladders $db]
    set hold_floor [expr {min(0.0, [worst min ff])}]
    lassign [setup_state] worst total failing
    for {set round 1} {$round <= 4 && $worst < 0} {incr round} {
        set accepted 0
        # The worst endpoints' cells come first; 400 trials bound a round
        foreach inst [lrange [upsize_candidates] 0 399] {
            set from [[$inst getMaster] getName]
            set to [stronger_master $ladders $from]
            if {$to eq ""} {
                continue
            }
            incr upsize_tried
            # A faster cell must not open a hold miss at FF either
            set judge {
                lassign [setup_state] new_worst new_total new_failing
                expr {$new_worst >= $worst && $new_total > $total + 0.1 &&
                      [worst min ff] >= $hold_floor}
            }
            if {[trial_swap $inst $to $judge]} {
                lappend upsizes [format "%-64s %-28s -> %s" [$inst getName] $from $to]
                set worst $new_worst
                set total $new_total
                set failing $new_failing
                incr accepted
            }
        }
        puts [format "ECO drive round %d: %d stronger cells kept, setup %.1f ps, TNS %.1f ps, %d endpoints missing" \
                  $round $accepted $worst $total $failing]
        if {$accepted == 0} {
            break
        }
    }
}
set file [open $stage_dir/reports/6_3_eco_upsizes.txt w]
puts $file [join $upsizes \n]
close $file

# Slew and capacitance misses that the twins left: each driver, register or
# gate, takes the next stronger cell of its function and flavour, judged by
# electrical_rounds on the extracted parasitics. Run v2-12's sign-off read
# 29 pins over the slew limit at SS after its ECO and swap stages, with the
# twins alone. A stronger cell is wider, so it is legalized and its nets
# rerouted below, with the setup steps.
proc cell_size {name} {
    if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> function size fast flavour] ||
        [regexp {^(SDF|ICG|TAPCELL|FILLER|DECAP)} $name] || [string match DFFHQx4_* $name]} {
        return ""
    }
    return [list ${function}_$flavour [expr {$size + ($fast eq "f" ? 0.5 : 0)}]]
}

proc stronger_any {db inst} {
    if {![info exists ::size_ladders]} {
        set ::size_ladders [dict create]
        foreach lib [$db getLibs] {
            foreach master [$lib getMasters] {
                set entry [cell_size [$master getName]]
                if {$entry ne ""} {
                    dict lappend ::size_ladders [lindex $entry 0] [list [lindex $entry 1] [$master getName]]
                }
            }
        }
    }
    set entry [cell_size [[$inst getMaster] getName]]
    if {$entry eq ""} {
        return ""
    }
    lassign $entry key here
    foreach step [lsort -real -index 0 [dict get $::size_ladders $key]] {
        if {[lindex $step 0] > $here} {
            return [lindex $step 1]
        }
    }
    return ""
}

set electrical_steps {}
set electrical_left [electrical_misses $stage_dir/reports/6_3_eco_electrical_round.txt]
if {$electrical_left > 0} {
    log_step "electrical drive steps"
    set electrical_steps [electrical_rounds $db $stage_dir/reports/6_3_eco_electrical_round.txt \
                              $electrical_left stronger_any "stronger drivers"]
}
set file [open $stage_dir/reports/6_3_eco_electrical_steps.txt w]
puts $file [join $electrical_steps \n]
close $file
set setup_upsized [worst max ss]
puts [format "ECO after drive steps: setup %.1f ps at SS, %d of %d stronger cells kept" \
          $setup_upsized [llength $upsizes] $upsize_tried]

# Every cell change from here on is reported to the router, whose
# incremental end destroys the wire of each net on a changed cell: the
# threshold-voltage swaps above, which need no new wire, come before it, and
# every change below is rerouted. The drive-strength trials come before it
# too: inside the window the router marks the nets of a trial that is undone
# as changed, and their wires are lost although the cell is as it was (on
# run v2-12, 72 nets beside the 11 that the kept changes touch, clk_core and
# the engines' clock nets among them, since the trials walk the clock path
# as well; the reroute lengthened those clock nets and the extracted result
# lost 20 ps of setup and of hold). The kept steps are undone here and made
# again inside the window, so that the router sees only them. The guides
# only steer the detailed reroute of the touched nets, in a block whose
# other nets keep their detailed wires, so global route's overflow on its
# own grid is no verdict here and does not stop the stage (the derivative's
# grid reads overflow in the repair's incremental update although its
# detailed route ended with no marker); the reroute, the marker stage and
# the deck judge the wires.
set kept_steps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne $master} {
        lappend kept_steps [list $inst [lindex [dict get $before $name] 0] $master]
    }
}
foreach step $kept_steps {
    lassign $step inst from to
    $inst swapMaster [$db findMaster $from]
}
global_route -start_incremental -allow_congestion
foreach step $kept_steps {
    lassign $step inst from to
    $inst swapMaster [$db findMaster $to]
}
puts "ECO: [llength $kept_steps] kept drive-strength steps made again inside the router's incremental window"


set hold_upsized [worst min ff]
if {$hold_upsized < 0} {
    log_step "hold delay cells"
    set dbu [$block getDbUnitsPerMicron]
    for {set round 1} {$round <= 4} {incr round} {
        set ends [find_timing_paths -path_delay min -corner ff -sort_by_slack \
                      -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_margin]
        # Each insertion changes the timing graph, which the path ends
        # refer to, so the endpoints are read out first
        set misses {}
        foreach end $ends {
            # The path runs from the endpoint back to the launching clock
            lappend misses [list [get_full_name [lindex [[$end path] pins] 0]] \
                                [sta::time_sta_ui [$end slack]]]
        }
        set inserted 0
        foreach miss $misses {
            lassign $miss pin_name hold
            set pin [get_pins $pin_name]
            set setup [pin_slack $pin max ss]
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq "" || $setup < $hold_setup_floor} {
                puts [format "ECO hold: %s left at %.1f ps, setup %.1f ps" $pin_name $hold $setup]
                continue
            }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set index [llength $hold_inserts]
            insert_buffer -buffer_cell $hold_cell -load_pins [list $pin_name] -location [list $x $y] \
                -buffer_name eco_hold_$index -net_name eco_hold_net_$index
            lappend hold_inserts [format "%-64s hold %+.1f ps, setup %+.1f ps before" $pin_name $hold $setup]
            incr inserted
        }
        puts [format "ECO hold round %d: %d delay cells, hold %.1f ps at FF, setup %.1f ps at SS" \
                  $round $inserted [worst min ff] [worst max ss]]
        if {$inserted == 0} {
            break
        }
    }
}
set file [open $stage_dir/reports/6_3_eco_hold.txt w]
puts $file [join $hold_inserts \n]
close $file

# ============================================================================
# Shift-mode hold: delay chains
# ============================================================================

# Func mode keeps no hold check on the egress chains' scan outputs, and the
# shift paths have their own, so this session cannot read those misses: the
# shift-mode report of the routed stage gives each endpoint under
# shift_margin at FF or TT, and each gets a chain of delay cells in front of
# it, long enough to cover its shortfall by the delay cell's least delay at
# FF. The chain's cells stand at the endpoint's pin, or for a port inside
# the core nearest it. The shift-mode report of the swap stage judges the
# result. Run v2-12's sign-off read -20.4 ps at five scan outputs at FF,
# from egress registers whose path against the core clock's mean arrival
# had 15 ps of margin at placement, and -2.7 ps at TT at the egress reset
# synchronizer; the routed clock trees set those figures. An endpoint whose
# func setup at SS is under hold_setup_floor plus the chain's delay at SS
# (taken as 2.5 times its delay at FF) is left and reported.
set shift_margin 5
set shift_inserts {}
set shift_left {}
set cell_delay [dict get $shift cell_delay]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
dict for {name slack} [dict get $shift endpoints] {
    if {$slack >= $shift_margin} {
        continue
    }
    set count [expr {int(ceil(($shift_margin - $slack) / $cell_delay))}]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        set load [get_ports $name]
        set box [$bterm getBBox]
    } else {
        set load [get_pins $name]
        set box [[sta::sta_to_db_pin $load] getBBox]
    }
    set setup [pin_slack $load max ss]
    if {$setup < $hold_setup_floor + 2.5 * $count * $cell_delay} {
        lappend shift_left [format "%-64s shift hold %+.1f ps, func setup %+.1f ps: left" $name $slack $setup]
        continue
    }
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    for {set step 0} {$step < $count} {incr step} {
        set index [llength $shift_inserts]
        insert_buffer -buffer_cell $hold_cell -load_pins [list $load] -location [list $x $y] \
            -buffer_name eco_shift_$index -net_name eco_shift_net_$index
        lappend shift_inserts [format "%-64s shift hold %+.1f ps, func setup %+.1f ps, cell %d of %d" \
                                   $name $slack $setup [expr {$step + 1}] $count]
    }
}
puts [format "ECO shift hold: %d delay cells before %d endpoints, %d endpoints left" \
          [llength $shift_inserts] [llength [lsort -unique [lmap line $shift_inserts {lindex $line 0}]]] \
          [llength $shift_left]]
set file [open $stage_dir/reports/6_3_eco_shift_hold.txt w]
puts $file [join [concat $shift_inserts $shift_left] \n]
close $file

# ============================================================================
# Reroute of the changed nets
# ============================================================================

source [file dirname [info script]]/eco_wires.tcl

# ============================================================================
# Legalization and reroute
# ============================================================================

# The repairer is not run here: on run v2-12 it read the misses on global
# route's estimates, changed 4 cells and cleared none of the extracted
# misses for good, and with the delay cells' nets, which have no global
# route, it cannot estimate at all (EST-0005). The misses left after the
# steps above go to the swap stage's twins and are reported there.
set electrical_left [electrical_misses $stage_dir/reports/6_3_eco_electrical_left.txt]
puts "ECO: $electrical_left slew or capacitance misses left before the reroute"

if {[llength $upsizes] || [llength $hold_inserts] || [llength $shift_inserts] ||
    [llength $electrical_steps]} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }

    # Only new and resized cells move in legalization
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] ||
            [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            incr changed
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
    }
    # Where a new cell finds no room among locked ones (DPL-0036 on the kit's
    # small example block, which is denser than this one), every cell is
    # freed and legalized again; the nets of any cell that moves are then
    # rerouted as well
    set locked_legal [expr {![catch {detailed_placement} message]}]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    if {!$locked_legal} {
        puts "ECO: legalization among locked cells failed ($message); legalizing with every cell free"
        detailed_placement
    }

    # A net is rerouted when an instance on it changed master or place, or
    # when its pins changed. Its old wire, where one is left, is destroyed.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq
            [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name pins} [net_pins $block] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set touched $name [$block findNet $name]
        }
    }
    set destroyed 0
    set unwired 0
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        } else {
            incr unwired
        }
    }
    puts "ECO: $changed cells new or resized, [dict size $touched] nets touched,\
          $destroyed wires destroyed, $unwired without a wire"
    global_route -end_incremental -allow_congestion

    # A net that the incremental end leaves without a wire outside the
    # touched ones (none is expected, since the undone trials come before
    # the window) is rerouted as well, so that no net is left open.
    lassign [unwired_nets $block] checked unwired
    foreach name $unwired {
        dict set touched $name [$block findNet $name]
    }
    puts "ECO: [llength $unwired] nets without a wire after global route's incremental end"

    if {[dict size $touched]} {
        reroute_changed_nets $block [dict keys $touched] $before
        check_antennas -report_file $stage_dir/reports/6_3_eco_antennas.txt
    } else {
        puts "ECO: no net changed; no wire changed"
    }

} else {
    global_route -end_incremental -allow_congestion
    puts "ECO: no stronger cell or delay cell; no wire changed"
}

# ============================================================================
# Supply vias
# ============================================================================

# Where a macro grid's M7 stripe starts at the macro's edge, it can overlap
# the core's last M8 strap by less than a cut, and pdngen still puts a V7
# array there, which the deck flags (V7.AUX.1, run 7: 35 markers at the
# south edges of the north macro row and the configuration map macro). The
# grid stage removes them (remove_unenclosed_grid_vias, flow/common.tcl);
# this stage repeats the removal on the routed grid and reports what it
# finds (none is expected), then checks the grid whole.

# Every signal net must keep a wire
lassign [unwired_nets $block] checked unwired
set file [open $stage_dir/reports/6_3_eco_unwired.txt w]
puts $file [join [lsort $unwired] \n]
close $file
if {[llength $unwired]} {
    error "ECO: [llength $unwired] of $checked signal nets without a wire: [lrange [lsort $unwired] 0 9]"
}
puts "ECO wires: every one of $checked signal nets has a wire"

log_step "supply vias"
set removed_vias [remove_unenclosed_grid_vias $block]
set report [open $stage_dir/reports/6_3_eco_supply_vias.txt w]
foreach via $removed_vias {
    puts $report $via
}
close $report
puts "ECO grid: [llength $removed_vias] supply vias removed that stood outside a strap"
check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_dir/6_3_eco.odb
log_step done
