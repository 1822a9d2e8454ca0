# ============================================================================
# common.tcl
# Views, corners and reports shared by the flow stages
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set stage_dir    $::env(STAGE_DIR)
set design       bilene_bsr
set level        [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]

source [file dirname [info script]]/levels/$level.tcl

file mkdir $stage_dir/reports $stage_dir/images

set stage_start [clock milliseconds]

proc log_step {name} {
    global stage_start
    puts [format "STEP %-28s at %7.1f s" $name [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set macro_masters {fakeram_256x64 fakeram7_64x256 fakeram7_64x28 fakeram_32x46 fakeregfile_64x64}
set flavours      {LVT RVT SLVT}

# Releases as the platform names them. The fast RVT SIMPLE file of that name
# links to a newer one, which a pattern would read a second time.
set cell_libraries {
    AO     211120.lib.gz
    INVBUF 220122.lib.gz
    OA     211120.lib.gz
    SIMPLE 211120.lib.gz
    SEQ    220123.lib
}

proc read_liberty_views {} {
    global platform_dir macro_masters flavours cell_libraries

    set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss ff"}]
    define_corners {*}$corners
    foreach corner $corners {
        set tag [string toupper $corner]
        foreach flavour $flavours {
            dict for {group release} $cell_libraries {
                read_liberty -corner $corner \
                    $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$release
            }
        }
        foreach macro $macro_masters {
            read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
        }
    }
}

proc read_views {} {
    global platform_dir macro_masters

    read_liberty_views
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
}

proc read_stage {name {timing 1}} {
    global stage_dir
    if {$timing} {
        read_liberty_views
    }
    read_db $stage_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC is read with the log captured, because OpenSTA only warns when a
# query matches nothing. Any such warning stops the stage.
proc read_constraints {{sdc ""}} {
    global platform_dir
    if {$sdc eq ""} {
        set sdc $::env(FUNC_SDC)
    }
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "reading $sdc failed: $message"
    }
    set misses [regexp -all -inline -line {^.*WARNING STA-\d+.*$} $log]
    if {[llength $misses]} {
        utl::error FLW 2 "constraints that match nothing or were refused:\n[join $misses \n]"
    }
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Cells kept from the repairs
# ----------------------------------------------------------------------------

proc set_flow_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# With scan_flop_sizing, timing repair may resize scan flops among SDFHx1 to
# SDFHx4. With every SDF cell barred, a scan flop that drives a wide net
# stays at x1: in the derivative's first placement on its frozen outline, an
# engine's parser pointer flop took 139 ps at SS into its fanout tree. Design
# repair keeps them barred, because each flop it resized made it retime the
# flop's checks, and its pass within global placement had not ended after 42
# minutes, against about 10 without.
proc allow_scan_flop_sizing {} {
    if {$::scan_flop_sizing} {
        unset_dont_use {SDFHx2_* SDFHx3_* SDFHx4_*}
    }
}

# ----------------------------------------------------------------------------
# Repair target of the egress ready path
# ----------------------------------------------------------------------------

# m_axis_tready reaches the enables of the 150 output-stage registers over one
# buffer tree. Run 8 read that path 64 ps worse after routing and extraction
# (-26.0 ps) than the repair after the trees had left it (+37.7 ps), and 37 ps
# worse than the repair at global route (+11.3 ps), the largest loss of any
# path. The repairs of both stages therefore aim at an input budget longer
# than the specification's 500 ps by extra_ps, and reset_ready_repair_target
# returns to the specification's budget before any report.
proc set_ready_repair_target {extra_ps} {
    set_input_delay {*}[at_mean_arrival clk_egress] -max [expr {500 + $extra_ps}] \
        [get_ports m_axis_tready]
}

proc reset_ready_repair_target {} {
    set_ready_repair_target 0
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

proc instance_counts {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set counts [dict create cells 0 slvt 0 taps 0 macros 0 cell_area 0.0 macro_area 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict incr counts macros
            dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        } elseif {[string match TAPCELL* [$master getName]]} {
            dict incr counts taps
        } elseif {![$master isFiller]} {
            dict incr counts cells
            dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
            if {[string match *_SL [$master getName]]} {
                dict incr counts slvt
            }
        }
    }
    return $counts
}

proc clock_slack {clock {delay max} {corner ss}} {
    set worst ""
    set total 0.0
    set ends [find_timing_paths -path_group [list $clock] -path_delay $delay -corner $corner -sort_by_slack \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9]
    foreach end $ends {
        set slack [$end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    if {$worst eq ""} {
        return [list - -]
    }
    return [list [format %.1f [sta::time_sta_ui $worst]] [format %.1f [sta::time_sta_ui $total]]]
}

proc write_stage_report {stage} {
    global stage_dir
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set core   [$block getCoreArea]
    set die    [$block getDieArea]
    set core_w [expr {[$core dx] / double($dbu)}]
    set core_h [expr {[$core dy] / double($dbu)}]
    set counts [instance_counts]

    set used [expr {[dict get $counts cell_area] + [dict get $counts macro_area]}]
    set lines {}
    lappend lines [format "%-22s %s" stage $stage]
    lappend lines [format "%-22s %.3f x %.3f um" die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    lappend lines [format "%-22s %.3f x %.3f um" core $core_w $core_h]
    lappend lines [format "%-22s %d" cells [dict get $counts cells]]
    lappend lines [format "%-22s %d" taps [dict get $counts taps]]
    lappend lines [format "%-22s %d" macros [dict get $counts macros]]
    lappend lines [format "%-22s %.1f um2" cell_area [dict get $counts cell_area]]
    lappend lines [format "%-22s %.1f um2" macro_area [dict get $counts macro_area]]
    lappend lines [format "%-22s %.1f %%" utilization [expr {100.0 * $used / ($core_w * $core_h)}]]
    lappend lines [format "%-22s %.1f %%" slvt_share \
                       [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]

    if {[sta::liberty_libraries_exist] && [llength [all_clocks]]} {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            lassign [clock_slack $name] wns tns
            lappend lines [format "%-22s %s ps" "wns_ss $name" $wns]
            lappend lines [format "%-22s %s ps" "tns_ss $name" $tns]
            lassign [clock_slack $name min ff] whs ths
            lappend lines [format "%-22s %s ps" "hold_ff $name" $whs]
        }
        foreach group {asynchronous {path delay}} {
            lassign [clock_slack $group] wns tns
            if {$wns ne "-"} {
                lappend lines [format "%-22s %s ps" "wns_ss [string map {{ } _} $group]" $wns]
            }
        }
    }

    set text [join $lines \n]
    puts $text
    set file [open $stage_dir/reports/$stage.txt w]
    puts $file $text
    close $file
}

# ============================================================================
# Signal wires
# ============================================================================

# Signal nets with two or more pins, counted, and those of them without a
# wire. An incremental session of the router destroys the wire of every net
# on a changed cell when it ends, and detailed routing can leave a net
# unwired without an error.
proc unwired_nets {block} {
    set checked 0
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        incr checked
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return [list $checked $names]
}

# ============================================================================
# Supply vias
# ============================================================================

# Where a macro grid's M7 stripe starts at the macro's edge, it can overlap
# the core's last M8 strap by less than a cut, and pdngen still puts a V7
# array there, which the deck flags (V7.AUX.1, run 7: 35 markers at the
# south edges of the north macro row and the configuration map macro).

# Removes supply vias from M5 up whose outline is not inside one strap of
# the same net on each of its two metal layers
proc remove_unenclosed_grid_vias {block {tile 10000}} {
    set removed {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set rects [dict create]
        set vias {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lappend vias $box
                    continue
                }
                set layer [[$box getTechLayer] getName]
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                for {set tx [expr {[$box xMin] / $tile}]} {$tx <= [$box xMax] / $tile} {incr tx} {
                    for {set ty [expr {[$box yMin] / $tile}]} {$ty <= [$box yMax] / $tile} {incr ty} {
                        dict lappend rects $layer,$tx,$ty $rect
                    }
                }
            }
        }
        foreach box $vias {
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            set bottom [[$via getBottomLayer] getName]
            set top    [[$via getTopLayer] getName]
            if {$bottom in {M1 M2 M3 M4}} {
                continue
            }
            set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
            set key ",[expr {$x0 / $tile}],[expr {$y0 / $tile}]"
            set enclosed 1
            foreach layer [list $bottom $top] {
                set inside 0
                if {[dict exists $rects $layer$key]} {
                    foreach rect [dict get $rects $layer$key] {
                        lassign $rect rx0 ry0 rx1 ry1
                        if {$x0 >= $rx0 && $y0 >= $ry0 && $x1 <= $rx1 && $y1 <= $ry1} {
                            set inside 1
                            break
                        }
                    }
                }
                if {!$inside} {
                    set enclosed 0
                    break
                }
            }
            if {!$enclosed} {
                lappend removed [list $net_name $bottom $top [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
                odb::dbSBox_destroy $box
            }
        }
    }
    return $removed
}
