# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ============================================================================

set scan_chain_count 16

# ASAP7 has no scan twin for the asynchronous-clear flops of the reset
# synchronizers, which stay off the chains as plain flops
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

proc scan_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 40 "no net $name"
    }
    return $net
}

proc scan_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 41 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# ============================================================================
# Swap
# ============================================================================

# Every functional flop becomes its scan twin in place, with SE on scan_en
proc scan_swap {} {
    global scan_twins
    set block   [ord::get_db_block]
    set db      [ord::get_db]
    set scan_en [scan_port_net scan_en]
    set swapped 0

    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> base flavour]} {
            continue
        }
        if {![dict exists $scan_twins $base]} {
            utl::error FLW 42 "$master_name has no scan twin"
        }
        set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} {
            utl::error FLW 43 "no scan twin master for $master_name"
        }

        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set status    [$inst getPlacementStatus]
        set location  [$inst getLocation]
        set orient    [$inst getOrient]
        odb::dbInst_destroy $inst

        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_en

        # SI shares D until the stitch, so that no endpoint is left open
        if {[dict get $nets D] ne "NULL"} {
            [$scan_flop findITerm SI] connect [dict get $nets D]
        }
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $scan_flop setOrient $orient
            $scan_flop setLocation {*}$location
            $scan_flop setPlacementStatus PLACED
        }
        incr swapped
    }
    puts "Scan swap: $swapped flops"
    return $swapped
}

# ============================================================================
# Stitch
# ============================================================================

# Root clock port of a clock pin, through clock gates and buffers
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$source findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in one chain and one clock domain, up the west half and down the
# east half, so that both chain ends sit near the south edge
proc scan_order {units} {
    if {![llength $units]} {
        return {}
    }
    set by_x [lsort -integer -index 1 $units]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    set order {}
    foreach unit [concat $west $east] {
        lappend order {*}[lindex $unit 0]
    }
    return $order
}

# Source net of a scan port's first load, or the net that feeds its output
# buffer, once buffer_ports has run
proc scan_input_net {port} {
    set net [scan_port_net $port]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            set buffered [$output getNet]
            if {$buffered eq "NULL"} {
                set buffered [odb::dbNet_create [ord::get_db_block] ${port}_buffered]
                $output connect $buffered
            }
            return $buffered
        }
    }
    return $net
}

proc scan_output_term {port} {
    set net [scan_port_net $port]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [$inst findITerm A]
        }
    }

    # Without a port buffer, the tie that drives the port gives way to one
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
                    [string map {[ _ ] _} $port]buffer]
    [$buffer findITerm Y] connect $net
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

proc scan_stitch {} {
    global scan_chain_count
    set block [ord::get_db_block]
    set db    [ord::get_db]

    # --------------------------------------------------------------------
    # Units and domains
    # --------------------------------------------------------------------

    # A synchronizer's first stage is followed at once by its second, so
    # that its output reaches no other flop and no chain ends on it
    set flops  {}
    set domain [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set root [scan_clock_root [$inst findITerm CLK]]
        if {$root ni {clk_core clk_egress}} {
            utl::error FLW 44 "scan flop [$inst getName] has no clock root (found '$root')"
        }
        dict set domain [$inst getName] $root
        lappend flops $inst
    }

    # The second stage is found through the first stage's output, which
    # passes one gate (an inverter, or the synchronous reset's NOR), and
    # any buffers or inverters that placement repair put behind it
    set second_stage [dict create]
    foreach inst $flops {
        set name [$inst getName]
        if {![string match *sync_meta* [lindex [split $name \$] 0]]} {
            continue
        }
        set nets [list [[$inst findITerm QN] getNet]]
        set found {}
        for {set level 0} {$level < 5 && ![llength $found] && [llength $nets]} {incr level} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set load   [$iterm getInst]
                    set master [[$load getMaster] getName]
                    set pin    [[$iterm getMTerm] getName]
                    if {[string match SDFH* $master] && $pin eq "D"} {
                        lappend found $load
                    } elseif {![$iterm isOutputSignal] && [$load findITerm Y] ne "NULL" &&
                              ($level == 0 || [regexp {^(BUF|INV|HB)} $master])} {
                        lappend next [[$load findITerm Y] getNet]
                    }
                }
            }
            set nets $next
        }
        if {[llength $found] != 1} {
            utl::error FLW 45 "synchronizer stage $name feeds [llength $found] flops, not one second stage"
        }
        dict set second_stage $name [lindex $found 0]
    }
    set paired {}
    dict for {name inst} $second_stage {
        lappend paired [$inst getName]
    }

    set units {}
    foreach inst $flops {
        set name [$inst getName]
        if {$name in $paired} {
            continue
        }
        lassign [scan_center $inst] x y
        if {[dict exists $second_stage $name]} {
            lappend units [list [list $inst [dict get $second_stage $name]] $x $y]
        } else {
            lappend units [list [list $inst] $x $y]
        }
    }

    # --------------------------------------------------------------------
    # Chains by location
    # --------------------------------------------------------------------

    # Units are cut into vertical strips of equal flop count. A pair that
    # would overfill a strip waits for the next single flop.
    set total [llength $flops]
    set units [lsort -integer -index 1 $units]
    set chains {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set target [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
        set members {}
        set count 0
        while {$count < $target} {
            if {![llength $units]} {
                utl::error FLW 46 "ran out of flops at chain $chain"
            }
            set pick 0
            if {[llength [lindex $units 0 0]] > $target - $count} {
                set pick -1
                for {set i 1} {$i < [llength $units]} {incr i} {
                    if {[llength [lindex $units $i 0]] == 1} {
                        set pick $i
                        break
                    }
                }
                if {$pick < 0} {
                    utl::error FLW 47 "no single flop left to balance chain $chain"
                }
            }
            set unit [lindex $units $pick]
            set units [lreplace $units $pick $pick]
            lappend members $unit
            incr count [llength [lindex $unit 0]]
        }
        lappend chains $members
    }

    # --------------------------------------------------------------------
    # Connections
    # --------------------------------------------------------------------

    # Core flops come first in each chain, then egress flops, so a chain
    # changes trees at most once. The lockup latch opens on the low phase of
    # the launching clock and holds its flop's value past the capturing edge.
    set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
    set report {}
    set lockups 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set core_units {}
        set egress_units {}
        foreach unit [lindex $chains $chain] {
            set first [lindex $unit 0 0]
            if {[dict get $domain [$first getName]] eq "clk_core"} {
                lappend core_units $unit
            } else {
                lappend egress_units $unit
            }
        }
        set order [concat [scan_order $core_units] [scan_order $egress_units]]

        set source [scan_input_net scan_in\[$chain\]]
        set previous_domain ""
        set previous_flop ""
        foreach inst $order {
            set flop_domain [dict get $domain [$inst getName]]
            if {$previous_domain ne "" && $flop_domain ne $previous_domain} {
                set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
                [$latch findITerm D] connect $source
                [$latch findITerm CLK] connect [scan_port_net $previous_domain]
                set latched [odb::dbNet_create $block scan_lockup_${chain}_q]
                [$latch findITerm Q] connect $latched
                $latch setLocation [[$previous_flop getBBox] xMin] [[$previous_flop getBBox] yMin]
                $latch setPlacementStatus PLACED
                set source $latched
                incr lockups
            }
            [$inst findITerm SI] disconnect
            [$inst findITerm SI] connect $source
            set source [[$inst findITerm QN] getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block scan_q_[$inst getId]]
                [$inst findITerm QN] connect $source
            }
            set previous_domain $flop_domain
            set previous_flop $inst
        }

        set output_term [scan_output_term scan_out\[$chain\]]
        if {$output_term eq ""} {
            utl::error FLW 48 "scan_out\[$chain\] has no output buffer"
        }
        $output_term disconnect
        $output_term connect $source
        lappend report [format "chain %2d  %4d flops  %4d core  %4d egress" $chain [llength $order] \
                            [llength [scan_order $core_units]] [llength [scan_order $egress_units]]]
    }

    # Ties that fed scan_out are left without loads
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isOutputSignal]} {
                    $iterm disconnect
                    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
                        odb::dbNet_destroy $net
                    }
                }
            }
            odb::dbInst_destroy $inst
        }
    }

    puts "Scan stitch: [llength $flops] flops in $scan_chain_count chains, $lockups lockup latches"
    puts [join $report \n]
    return $report
}

# ============================================================================
# Reorder after the clock tree
# ============================================================================

# Elements of a chain in shift order, from its scan_in net, through any
# buffers that repair left on the way to each SI
proc scan_chain_elements {chain} {
    set net [scan_port_net scan_in\[$chain\]]
    set elements {}
    for {set step 0} {$step < 100000} {incr step} {
        set found {}
        set nets [list $net]
        set seen {}
        while {[llength $nets]} {
            set current [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$current eq "NULL" || [$current getId] in $seen} {
                continue
            }
            lappend seen [$current getId]
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    return $elements
                }
            }
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin    [[$iterm getMTerm] getName]
                if {([string match SDFH* $master] && $pin eq "SI") ||
                    ([string match DLL* $master] && $pin eq "D")} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        if {[llength $found] != 1} {
            utl::error FLW 51 "chain $chain does not trace from element [llength $elements]"
        }
        set inst [lindex $found 0]
        lappend elements $inst
        set net [[$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]] getNet]
    }
    utl::error FLW 52 "chain $chain does not end"
}

# Within each chain and domain, flops are taken leaf by leaf, nearest leaf
# first, so that neighbours on a chain share a clock buffer and the shift
# paths need little hold repair
proc scan_reorder {} {
    global scan_chain_count
    set block [ord::get_db_block]
    set report {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set elements [scan_chain_elements $chain]

        # Units: single flops, synchronizer pairs, and the lockup latch
        set segments [list {}]
        set latch ""
        for {set i 0} {$i < [llength $elements]} {incr i} {
            set inst [lindex $elements $i]
            if {[string match DLL* [[$inst getMaster] getName]]} {
                set latch $inst
                lappend segments {}
                continue
            }
            set unit [list $inst]
            if {[string match *sync_meta* [lindex [split [$inst getName] \$] 0]]} {
                incr i
                lappend unit [lindex $elements $i]
            }
            set segment [lindex $segments end]
            lappend segment $unit
            lset segments end $segment
        }

        set position [[[$block findBTerm scan_in\[$chain\]] getBBox] xMin]
        set position [list $position [[$block getCoreArea] yMin]]
        set order {}
        set first 1
        foreach segment $segments {
            if {!$first} {
                lappend order $latch
            }
            set first 0

            # Leaves, each with its units and centroid
            set leaves [dict create]
            foreach unit $segment {
                set leaf [[[[lindex $unit 0] findITerm CLK] getNet] getName]
                dict lappend leaves $leaf $unit
            }
            while {[dict size $leaves]} {
                set best ""
                set best_distance 0
                dict for {leaf units} $leaves {
                    foreach unit $units {
                        lassign [scan_center [lindex $unit 0]] x y
                        set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
                        if {$best eq "" || $distance < $best_distance} {
                            set best $leaf
                            set best_distance $distance
                        }
                    }
                }
                set units [dict get $leaves $best]
                dict unset leaves $best
                while {[llength $units]} {
                    set pick 0
                    set pick_distance -1
                    for {set i 0} {$i < [llength $units]} {incr i} {
                        lassign [scan_center [lindex $units $i 0]] x y
                        set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
                        if {$pick_distance < 0 || $distance < $pick_distance} {
                            set pick $i
                            set pick_distance $distance
                        }
                    }
                    set unit [lindex $units $pick]
                    set units [lreplace $units $pick $pick]
                    lappend order {*}$unit
                    set position [scan_center [lindex $unit end]]
                }
            }
        }
        if {[llength $order] != [llength $elements]} {
            utl::error FLW 53 "chain $chain reorder lost elements"
        }

        # Rewire the shift path, leaving the functional nets as they are
        set output_term [scan_output_term scan_out\[$chain\]]
        set source [scan_input_net scan_in\[$chain\]]
        set leaves_crossed 0
        set previous_leaf ""
        foreach inst $order {
            set is_latch [string match DLL* [[$inst getMaster] getName]]
            set input [$inst findITerm [expr {$is_latch ? "D" : "SI"}]]
            $input disconnect
            $input connect $source
            if {$is_latch} {
                # The latch sits beside the last flop of its launching tree
                # and shares that flop's clock net, so that it opens with
                # the launch and its clock wire stays short
                lassign [$previous getLocation] x y
                $inst setLocation $x $y
                set latch_clock [$inst findITerm CLK]
                set launch_clock [[$previous findITerm CLK] getNet]
                if {[$latch_clock getNet] ne $launch_clock} {
                    $latch_clock disconnect
                    $latch_clock connect $launch_clock
                }
                set source [[$inst findITerm Q] getNet]
            } else {
                set source [[$inst findITerm QN] getNet]
                set leaf [[[$inst findITerm CLK] getNet] getName]
                if {$leaf ne $previous_leaf} {
                    incr leaves_crossed
                    set previous_leaf $leaf
                }
            }
            set previous $inst
        }
        $output_term disconnect
        $output_term connect $source
        lappend report [format "chain %2d  %4d elements  %4d leaf runs" $chain [llength $order] $leaves_crossed]
    }

    # Buffers that only served the old shift path
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
        }
    }
    puts "Scan reorder: [join $report "\n"]\nbuffers removed: $removed"
    return $report
}
