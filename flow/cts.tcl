# ============================================================================
# cts.tcl
# Clock trees, with the SRAMs hung on the register tree
# ============================================================================

source [file dirname [info script]]/common.tcl

read_stage 4_place
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M7 -clock M4-M7
set_flow_dont_use

# ============================================================================
# SRAM clock pins off the root nets
# ============================================================================

# The tree builder balances SRAMs on a macro tree of their own, which clocks
# them well apart from their flops. SRAMs on a root clock net are taken off
# here and joined to the nearest register leaf after the tree. The payload
# banks sit behind their buffers' clock gates, which are register sinks.
set detached {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
            continue
        }
        if {[$net getName] in {clk_core clk_egress}} {
            lappend detached [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "SRAM clock pins detached: [llength $detached]"

# ============================================================================
# Trees
# ============================================================================

log_step "clock tree synthesis"

# Every sink is padded with delay buffers to the latest path, which passes an
# engine gate and then a packer or slot gate. The engine gate, an ICGx1 RVT
# cell from the RTL, was its slowest stage (run 9, 64 ps at SS), so every gate
# becomes ICGx2 SLVT. With BUFx16f as the leaf buffer the register tree is a
# level shallower.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "Clock gates on ICGx2_ASAP7_75t_SL: $gates"

repair_clock_inverters
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -repair_clock_nets

# ============================================================================
# Scan reorder
# ============================================================================

source [file dirname [info script]]/scan.tcl
set chain_report [scan_reorder]
set file [open $stage_dir/reports/5_1_cts_scan.txt w]
puts $file [join $chain_report \n]
close $file

# ============================================================================
# SRAM clock pins onto the register leaves
# ============================================================================

# A leaf net is one that a tree buffer drives and that reaches flop clock
# pins. Each detached pin joins the leaf of its own clock whose driver is
# nearest the pin.
proc net_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                # A gated leaf is no place for an SRAM on a free clock
                if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                    return ""
                }
                set input [[$iterm getInst] findITerm A]
                if {$input eq "NULL"} {
                    set input [[$iterm getInst] findITerm CLK]
                }
                if {$input ne "NULL"} {
                    set next [$input getNet]
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} {
        continue
    }
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            if {[string match BUF* [$master getName]]} {
                set driver $iterm
            }
        } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr flops
        }
    }
    if {$driver ne "" && $flops > 0} {
        lappend leaves [list $net $driver [net_root $net]]
    }
}
puts "Register leaf nets: [llength $leaves]"

# Each detached pin gets a buffer of its own beside the nearest leaf buffer
# of its clock, fed from the same net, so that it sees the leaf's arrival
# without loading the leaf
set hung {}
foreach entry $detached {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net driver leaf_root
        if {$leaf_root ne $root} {
            continue
        }
        set box [[$driver getInst] getBBox]
        set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 50 "no $root leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set leaf_buffer [$best getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    set name macro_clock_[llength $hung]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    [$buffer findITerm A] connect $feed
    set macro_net [odb::dbNet_create $block ${name}_net]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    $iterm connect $macro_net
    # Beside the leaf buffer, the derivative's first FIFO slice drove 40 um of
    # wire to its rclk pin at 70.7 ps of slew at TT, so where the level asks
    # for it the buffer goes halfway to the pin
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    if {$macro_clock_midway} {
        $buffer setLocation [expr {($leaf_x + round($pin_x)) / 2}] [expr {($leaf_y + round($pin_y)) / 2}]
    } else {
        $buffer setLocation $leaf_x $leaf_y
    }
    $buffer setPlacementStatus PLACED
    lappend hung [format "%-48s %-6s %-10s beside %-32s %6.1f um" [[$iterm getInst] getName] \
                      [[$iterm getMTerm] getName] $root [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
}
set file [open $stage_dir/reports/5_1_cts_macro_clocks.txt w]
puts $file [join $hung \n]
close $file
puts [join $hung \n]

# ============================================================================
# Wide leaf nets
# ============================================================================

# The tree builder clusters the sinks of a small gated tree by its buffers'
# load limit alone, not by distance. Where the placement spreads such a tree's
# registers, one leaf net then spans the band: on run v2-12's placement the
# context registers of each source hung in groups of 4 to 9 on BUFx16f leaf
# nets up to 100 um wide, whose wire alone took 107 clock pins over
# sign-off's 60 ps of slew at TT (115.5 ps at worst). Where the level sets
# clock_leaf_span (um), every net of the tree whose driver and register or
# clock-gate pins spread wider than that is split: its register and gate
# pins go by position into groups no wider than the span in x and y, and each
# group gets a buffer of its own at its centre, so that every such pin of
# the net keeps the same number of stages. Other loads (the builder's dummy
# loads, buffers of the tree below) stay on the net, and a net with no
# register or gate pin, a trunk, is left alone.
proc span_groups {pins span axis} {
    set sorted [lsort -real -index $axis $pins]
    set groups {}
    set group {}
    set start 0
    foreach pin $sorted {
        set value [lindex $pin $axis]
        if {[llength $group] && $value - $start > $span} {
            lappend groups $group
            set group {}
        }
        if {![llength $group]} {
            set start $value
        }
        lappend group $pin
    }
    if {[llength $group]} {
        lappend groups $group
    }
    return $groups
}

set split_report {}
if {[info exists clock_leaf_span]} {
    log_step "wide leaf nets"
    set span [expr {round($clock_leaf_span * $dbu)}]
    set wide {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} {
            continue
        }
        set driver ""
        set pins {}
        set other 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set driver $iterm
                }
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                incr other
            } elseif {[$master isSequential]} {
                lassign [$iterm getAvgXY] found x y
                lappend pins [list $iterm $x $y]
            }
        }
        if {$driver eq "" || $other || ![llength $pins]} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set xs [concat [lmap pin $pins {lindex $pin 1}] $driver_x]
        set ys [concat [lmap pin $pins {lindex $pin 2}] $driver_y]
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$dx > $span || $dy > $span} {
            lappend wide [list $net $driver $pins $dx $dy]
        }
    }
    set count 0
    foreach entry $wide {
        lassign $entry net driver pins dx dy
        set master [[[$driver getInst] getMaster] getName]
        set groups {}
        foreach column [span_groups $pins $span 1] {
            lappend groups {*}[span_groups $column $span 2]
        }
        foreach group $groups {
            set xs [lmap pin $group {lindex $pin 1}]
            set ys [lmap pin $group {lindex $pin 2}]
            set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0 / $dbu}]
            set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0 / $dbu}]
            set load_pins {}
            foreach pin $group {
                set iterm [lindex $pin 0]
                lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
            set name clock_leaf_$count
            set inserted [insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins $load_pins \
                              -location [list $x $y] -buffer_name $name -net_name ${name}_net]
            if {$inserted eq ""} {
                utl::error FLW 51 "no buffer $name inserted on [$net getName]"
            }
            set inserted [sta::sta_to_db_inst $inserted]
            [[$inserted findITerm Y] getNet] setSigType CLOCK
            incr count
        }
        lappend split_report [format "%-64s %-22s %3d pins %6.1f x %6.1f um, %d groups" [$net getName] $master \
                                  [llength $pins] [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] [llength $groups]]
    }
    puts "Wide leaf nets split: [llength $wide], buffers $count"
}
set file [open $stage_dir/reports/5_1_cts_wide_leaves.txt w]
puts $file [join $split_report \n]
close $file

# ============================================================================
# Legalization and reports
# ============================================================================

log_step "detailed placement"
detailed_placement
check_placement -verbose

log_step "reports"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -corner ss > $stage_dir/reports/5_1_cts_skew.txt
report_clock_skew -hold  -corner ff >> $stage_dir/reports/5_1_cts_skew.txt
write_stage_report 5_1_cts

write_db $stage_dir/5_1_cts.odb
log_step done
