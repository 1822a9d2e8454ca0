# ============================================================================
# eco_timing.tcl
# Timing procedures of the ECO stages on the routed database: worst slack,
# electrical misses, and threshold-voltage swaps, which keep every wire
# ============================================================================

# Worst slack of a delay type at a corner, in ps
proc worst {delay corner} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Pins over their slew or capacitance limit at SS, from the checker's own list
proc electrical_misses {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set count 0
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {\(VIOLATED\)} $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

# ----------------------------------------------------------------------------
# Shift-mode guard
# ----------------------------------------------------------------------------

# The ECO stages judge in func mode. A session of its own (eco_shift.tcl)
# reads each routed stage in scan_shift mode, one corner at a time, and
# lists the shift-mode hold endpoints under its report margin and the cells
# of their paths. The cells of paths under guard_margin are guarded here
# (8 ps, above what one twin step moves a path at FF, a few ps; the ECO's
# delay chains bring every shift endpoint to 5 ps): no setup step, capture or
# launch step, or electrical step touches them, since a faster data cell or
# launching register, or a later capture clock, takes shift-mode hold that
# func mode does not see. The hold swaps to RVT, which slow a cell, may.
# Returns a dict: endpoints (name -> least slack over the corners, ps),
# cell_delay (the delay cell's least delay over the corners, ps) and count
# (guarded cells); the guard itself goes to ::shift_guard.
proc read_shift_reports {stage corners guard_margin} {
    global stage_dir
    set ::shift_guard [dict create]
    set endpoints [dict create]
    set cell_delay 1e9
    foreach corner $corners {
        set file $stage_dir/reports/${stage}_shift_hold_$corner.txt
        if {![file exists $file]} {
            utl::error FLW 94 "ECO: no shift-mode hold report $file"
        }
        set channel [open $file]
        set read_delay 0
        foreach line [split [read $channel] \n] {
            if {[regexp {^endpoint (\S+) ([-0-9.]+)$} $line -> name slack]} {
                if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
                    dict set endpoints $name $slack
                }
            } elseif {[regexp {^guard (\S+) (\S+) ([-0-9.]+)$} $line -> name role slack]} {
                if {$slack < $guard_margin} {
                    dict set ::shift_guard $name $role
                }
            } elseif {[regexp {^cell_delay ([0-9.]+)$} $line -> value]} {
                set cell_delay [expr {min($cell_delay, $value)}]
                set read_delay 1
            } elseif {$line ne ""} {
                utl::error FLW 95 "ECO: unparsed line in $file: $line"
            }
        }
        close $channel
        if {!$read_delay} {
            utl::error FLW 96 "ECO: no delay cell figure in $file"
        }
    }
    puts [format "ECO shift guard of %s: %d endpoints under the report margin, %d guarded cells, delay cell %.1f ps" \
              $stage [dict size $endpoints] [dict size $::shift_guard] $cell_delay]
    return [dict create endpoints $endpoints cell_delay $cell_delay count [dict size $::shift_guard]]
}

proc guarded {inst} {
    return [expr {[info exists ::shift_guard] && [dict exists $::shift_guard [$inst getName]]}]
}

proc swap_candidates {db margin} {
    set candidates [dict create]
    set ends [find_timing_paths -path_delay max -corner ss -sort_by_slack \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    foreach end $ends {
        set first 1
        foreach pin [[$end path] pins] {
            # The path runs from the endpoint back to the launching clock
            set cells [get_cells -quiet -of_objects $pin]
            if {![llength $cells]} {
                break
            }
            set inst [sta::sta_to_db_inst $cells]
            set master [$inst getMaster]
            if {$first} {
                set first 0
                continue
            }
            if {[$master isSequential] || [$master isBlock]} {
                break
            }
            if {[$inst isDoNotTouch] || [guarded $inst]} {
                continue
            }
            set name [$master getName]
            if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin] && [$db findMaster $twin] ne "NULL"} {
                dict set candidates [$inst getName] [list $inst $twin]
            }
        }
    }
    return [list [llength $ends] $candidates]
}

# Each round swaps every combinational cell on the data path of each
# endpoint at SS under the margin to its SLVT twin, and the rounds stop
# once every endpoint has the margin or no cell is left to swap. Returns
# the swaps as report lines.
proc vt_setup_swaps {db margin} {
    set swaps {}
    for {set round 1} {$round <= 10} {incr round} {
        lassign [swap_candidates $db $margin] failing candidates
        if {$failing == 0 || [dict size $candidates] == 0} {
            break
        }
        dict for {name entry} $candidates {
            lassign $entry inst twin
            lappend swaps [format "%-64s %-28s -> %s" $name [[$inst getMaster] getName] $twin]
            $inst swapMaster [$db findMaster $twin]
        }
        puts [format "ECO swap round %d: %d endpoints under the margin, %d cells to SLVT, setup now %.1f ps" \
                  $round $failing [dict size $candidates] [worst max ss]]
    }
    return $swaps
}

# Hold misses are first mended by threshold voltage: a swap to the RVT twin
# slows a cell and needs no new wire. Each cell on the data path of an
# endpoint under hold_margin at FF, the launching register included, takes
# its RVT twin, and keeps it only if the sum of hold shortfalls under the
# margin at FF shrinks, the worst hold does not fall, and setup at SS stays
# at least min(0, its value before). Delay cells follow only where a miss
# is left, since each costs a reroute (on run 9's database the detailed
# router's first pass over the die took 38 minutes for 8 new cells).
proc hold_state {margin} {
    set ends [find_timing_paths -path_delay min -corner ff -sort_by_slack \
                  -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]
    set worst 1e9
    set shortfall 0.0
    set cells {}
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        set shortfall [expr {$shortfall + $margin - $slack}]
        if {$slack < $worst} {
            set worst $slack
        }
        # The path runs from the endpoint back to the launching clock; the
        # endpoint's own cell (a register or a macro) is not a candidate
        foreach pin [lrange [[$end path] pins] 1 end] {
            set found [get_cells -quiet -of_objects $pin]
            if {![llength $found]} {
                break
            }
            set inst [sta::sta_to_db_inst $found]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                break
            }
            lappend cells [$inst getName]
            if {[$master isSequential]} {
                break
            }
        }
    }
    return [list $worst $shortfall [lsort -unique $cells]]
}

# A cell takes another master and keeps it only if the judging script,
# evaluated in the caller after the swap, returns true
proc trial_swap {inst to judge} {
    # The buffers between the reset ports and their synchronizers are held
    # since the shift-mode hold stage, and keep their masters
    if {[$inst isDoNotTouch]} {
        return 0
    }
    set from [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster $to]
    if {[uplevel 1 $judge]} {
        return 1
    }
    $inst swapMaster $from
    return 0
}

# Hold swaps to RVT, as described above, in up to three rounds; setup at SS
# stays at least min(0, its value before). Returns the swaps as report lines.
proc vt_hold_swaps {db block margin} {
    set hold_swaps {}
    set setup_floor [expr {min(0.0, [worst max ss])}]
    for {set round 1} {$round <= 3} {incr round} {
        lassign [hold_state $margin] hold_worst shortfall names
        set kept 0
        foreach name $names {
            set inst [$block findInst $name]
            set from [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_(L|SL)$} $from {_ASAP7_75t_R} to] || [$db findMaster $to] eq "NULL"} {
                continue
            }
            set judge {
                lassign [hold_state $margin] new_worst new_shortfall
                expr {$new_shortfall < $shortfall - 0.1 && $new_worst >= $hold_worst &&
                      [worst max ss] >= $setup_floor}
            }
            if {[trial_swap $inst $to $judge]} {
                lappend hold_swaps [format "%-64s %-28s -> %s" $name $from $to]
                set hold_worst $new_worst
                set shortfall $new_shortfall
                incr kept
            }
        }
        puts [format "ECO hold swap round %d: %d cells to RVT, hold %.1f ps at FF, setup %.1f ps at SS" \
                  $round $kept [worst min ff] [worst max ss]]
        if {$kept == 0} {
            break
        }
    }
    return $hold_swaps
}

# ----------------------------------------------------------------------------
# Slew and capacitance misses
# ----------------------------------------------------------------------------

# The misses are read on the extracted parasitics, which the repairer does
# not use on a routed database (it found none of run 10's 22 misses on its
# own estimates). Each miss's driver takes the master that the step
# procedure names, kept only if the misses fall and neither setup at SS nor
# hold at FF gets worse than its floor (min(0, its value before)).

# The driving cell of every pin over its slew or capacitance limit, on the
# corners loaded; macros, held and guarded cells are left out
proc electrical_drivers {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set drivers [dict create]
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cells [get_cells -quiet -of_objects $driver]
            if {[llength $cells]} {
                set inst [sta::sta_to_db_inst $cells]
                if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch] && ![guarded $inst]} {
                    dict set drivers [$inst getName] $inst
                }
            }
        }
    }
    close $channel
    return [dict values $drivers]
}

# The SLVT twin of an RVT or LVT cell, which keeps its footprint
proc slvt_twin {db inst} {
    set from [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $from {_ASAP7_75t_SL} to] || [$db findMaster $to] eq "NULL"} {
        return ""
    }
    return $to
}

# Up to three rounds of steps on the misses' drivers. Returns the kept
# steps as report lines.
proc electrical_rounds {db file misses step what} {
    set changes {}
    set setup_floor [expr {min(0.0, [worst max ss])}]
    set hold_floor  [expr {min(0.0, [worst min ff])}]
    for {set round 1} {$round <= 3 && $misses > 0} {incr round} {
        set kept 0
        foreach inst [electrical_drivers $file] {
            set from [[$inst getMaster] getName]
            set to [$step $db $inst]
            if {$to eq ""} {
                continue
            }
            set judge {
                set now [electrical_misses $file]
                expr {$now < $misses && [worst max ss] >= $setup_floor && [worst min ff] >= $hold_floor}
            }
            if {[trial_swap $inst $to $judge]} {
                lappend changes [format "%-64s %-28s -> %s" [$inst getName] $from $to]
                set misses $now
                incr kept
            }
        }
        puts [format "ECO electrical round %d: %d %s, %d slew or capacitance misses left" \
                  $round $kept $what $misses]
        if {$kept == 0} {
            break
        }
    }
    return $changes
}
