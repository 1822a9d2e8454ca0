# ============================================================================
# views.tcl
# Hand-off timing models and abstract
# ============================================================================

source [file dirname [info script]]/common.tcl

# One corner and one mode a session. With several corners loaded, the fast
# model would take the slow corner's clock-to-output.
set corner    [lindex $::env(CORNERS) 0]
set mode      $::env(VIEW_MODE)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$stage_dir/views"}]
set work_dir  $views_dir/work/${mode}_$corner
set model     $views_dir/bilene_bsr_${mode}_$corner
file mkdir $work_dir

# ============================================================================
# Constraints without the port environment
# ============================================================================

# write_timing_model keeps a driving cell that the SDC sets. The BUFx2 on
# clk_core gives 74 ps and a 146 ps slew at the port at SS, which every arc
# would carry as a later clock. The mode's SDC is therefore read without its
# driving cells and port loads, so that the arcs count from an ideal edge at
# each pin into no load, and the top adds its own.
set sdc [dict get [list func $::env(FUNC_SDC) scan $::env(SCAN_SDC)] $mode]
set source [open $sdc r]
set lines [split [read $source] \n]
close $source

set kept {}
set dropped {}
foreach line $lines {
    if {[regexp {^\s*(set_driving_cell|set_load)\s} $line -> command]} {
        lappend dropped $command
    } else {
        lappend kept $line
    }
}
if {"set_driving_cell" ni $dropped || "set_load" ni $dropped} {
    utl::error FLW 70 "$sdc: no set_driving_cell or set_load line to leave out of the views"
}
set ideal_sdc $work_dir/${mode}_ideal.sdc
set target [open $ideal_sdc w]
puts -nonewline $target [join $kept \n]
close $target

# ----------------------------------------------------------------------------
# Derates to fold into the arcs
# ----------------------------------------------------------------------------

# write_timing_model sets the SDC's derates aside, so they are folded into
# the delays read back from SDF below. The factors must be the SDC's own.
set derates {
    -early,cell  0.95
    -late,cell   1.05
    -early,net   0.95
    -late,net    1.05
    -early,macro 0.90
    -late,macro  1.10
}
set found {}
foreach line $kept {
    if {![regexp {^\s*set_timing_derate\s} $line]} {
        continue
    }
    if {![regexp {^\s*set_timing_derate\s+(-early|-late)\s+([0-9.]+)\s+-(cell|net)_delay\s*(\$typical_only_macros)?\s*$} \
              $line -> side factor kind macros]} {
        utl::error FLW 71 "$sdc: derate not folded into the views: $line"
    }
    if {$macros ne ""} {
        set kind macro
    }
    dict set found $side,$kind $factor
}
dict for {key factor} $derates {
    if {![dict exists $found $key] || [dict get $found $key] != $factor} {
        utl::error FLW 72 "$sdc: derate $key is not $factor as views.tcl folds it"
    }
}

# ============================================================================
# Design
# ============================================================================

read_stage 6_final
set ::clock_tree_built 1
read_constraints $ideal_sdc
read_spef $stage_dir/6_5_eco_swaps.spef

# ----------------------------------------------------------------------------
# Early and late arrival at each output
# ----------------------------------------------------------------------------

# The model's clock-to-output and input-to-output arcs hold the latest
# delay only. The hold model takes each arc down by the difference to the
# earliest, measured here with the SDC's derates on the graph. A path that
# starts at an input port counts from that port's own arrival, so its
# budget drops out (in scan the resets have clocked budgets). Unclocked
# inputs share one tag, so only one of them is seen at each output, and an
# input-to-output arc without both arrivals keeps its late delay.
proc output_arrivals {} {
    set arrivals {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
        foreach port_rf {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $port_rf $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set start [$path start_path]
                    if {[[$start pin] is_top_level_port]} {
                        set time [expr {[$path arrival] - [$start arrival]}]
                        set key [list $name [get_full_name [$start pin]] through $port_rf]
                    } elseif {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
                        set clock_rf [expr {$mark eq "^" ? "rise" : "fall"}]
                        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_rf]}]
                        set key [list $name $clock $clock_rf $port_rf]
                    } else {
                        continue
                    }
                    set time [sta::time_sta_ui $time]
                    if {![dict exists $arrivals $key]} {
                        dict set arrivals $key {{} {}}
                    }
                    lassign [dict get $arrivals $key] early late
                    if {$side eq "min" && ($early eq "" || $time < $early)} {
                        set early $time
                    }
                    if {$side eq "max" && ($late eq "" || $time > $late)} {
                        set late $time
                    }
                    dict set arrivals $key [list $early $late]
                }
                $paths finish
            }
        }
    }
    return $arrivals
}

log_step "output arrivals $mode $corner"
report_worst_slack -max
report_worst_slack -min
set arrivals [output_arrivals]
if {![dict size $arrivals]} {
    utl::error FLW 77 "no clocked arrival at any output"
}

# ============================================================================
# Derated delays
# ============================================================================

# Cell and net delays go out to SDF and come back scaled, early by the early
# factor and late by the late one. The timing checks are left out, so that
# the library's own setup and hold apply.
proc derate_sdf {source target derates} {
    set in  [open $source r]
    set out [open $target w]
    set kind cell
    set in_checks 0
    while {[gets $in line] >= 0} {
        if {$in_checks} {
            if {[regexp {^  \)$} $line]} {
                set in_checks 0
            }
            continue
        }
        if {[regexp {^\s*\(TIMINGCHECK} $line]} {
            set in_checks 1
            continue
        }
        if {[regexp {^\s*\(CELLTYPE "([^"]+)"} $line -> cell]} {
            set kind [expr {[string match fake* $cell] ? "macro" : "cell"}]
        }
        if {[regexp {^\s*\((IOPATH|INTERCONNECT) } $line -> what]} {
            set group [expr {$what eq "INTERCONNECT" ? "net" : $kind}]
            set early [dict get $derates -early,$group]
            set late  [dict get $derates -late,$group]
            set scaled ""
            set start 0
            foreach {whole low high} [regexp -all -inline -indices {\((-?[0-9.]+)::(-?[0-9.]+)\)} $line] {
                append scaled [string range $line $start [expr {[lindex $low 0] - 1}]]
                append scaled [format %.4f::%.4f [expr {[string range $line {*}$low] * $early}] \
                                   [expr {[string range $line {*}$high] * $late}]]
                set start [expr {[lindex $high 1] + 1}]
            }
            set line [append scaled [string range $line $start end]]
        }
        puts $out $line
    }
    close $in
    close $out
}

log_step "derated delays"
write_sdf -digits 4 -no_timestamp -no_version $work_dir/raw.sdf
derate_sdf $work_dir/raw.sdf $work_dir/derated.sdf $derates

# The writer gives an IOPATH for each condition of a cell, and the reader
# cannot match some of them to an arc. Every cell arc is annotated all the
# same, as the report below shows.
suppress_message STA 191
read_sdf $work_dir/derated.sdf
unsuppress_message STA 191
report_annotated_delay
file delete $work_dir/raw.sdf $work_dir/derated.sdf

# ============================================================================
# Timing models
# ============================================================================

log_step "setup model $mode $corner"
write_timing_model -scene $corner -library_name bilene_bsr_${mode}_$corner $model.lib

# The hold model is the setup model with every clock-to-output and
# input-to-output arc moved to its earliest delay. Its setup and hold checks
# are the setup model's.
proc write_hold_model {source target library arrivals} {
    set in  [open $source r]
    set out [open $target w]
    set pin ""
    set related ""
    set type ""
    set table ""
    set moved 0
    while {[gets $in line] >= 0} {
        if {[regexp {^library \(} $line]} {
            set line "library ($library) \{"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table]} {
        }
        if {$type in {rising_edge falling_edge combinational} && $table in {cell_rise cell_fall} &&
            [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
            set port_rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
            set edge [dict get {rising_edge rise falling_edge fall combinational through} $type]
            set key [list $pin $related $edge $port_rf]
            if {![dict exists $arrivals $key] && $edge ne "through"} {
                utl::error FLW 73 "no arrival at $pin from $related $edge for the hold model"
            }
            lassign [expr {[dict exists $arrivals $key] ? [dict get $arrivals $key] : {{} {}}}] early late
            if {$early eq "" || $late eq ""} {
                puts "hold model: $pin from $related $edge keeps its late delay, lacking an early or a late path"
                puts $out $line
                continue
            }
            set values {}
            foreach value [split $numbers ,] {
                lappend values [format %.5f [expr {[string trim $value] + $early - $late}]]
            }
            set line "$head[join $values ,]$tail"
            incr moved
        }
        puts $out $line
    }
    close $in
    close $out
    return $moved
}

log_step "hold model $mode $corner"
set moved [write_hold_model $model.lib ${model}_hold.lib bilene_bsr_${mode}_${corner}_hold $arrivals]
puts "hold model: $moved delay tables moved to the earliest arrival"
if {$moved == 0} {
    utl::error FLW 75 "the hold model moved no arc"
}

# ============================================================================
# Abstract
# ============================================================================

# write_abstract_lef gives the supplies only the M9 pins of the grid and
# blocks every layer, M8 and M9 included, over the whole block. The abstract
# keeps its signal pins and takes instead every M8 and M9 strap as a supply
# pin, so that the top reaches the straps under its bumps, and blocks M1 to
# M7 over the die.
if {$mode eq "func" && $corner eq "ss"} {
    log_step "abstract"
    write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    proc lef_rect {box dbu} {
        return [format "        RECT  %.3f %.3f %.3f %.3f ;" [expr {[$box xMin] / double($dbu)}] \
                    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                    [expr {[$box yMax] / double($dbu)}]]
    }

    set source [open $work_dir/abstract.lef r]
    set lines [split [read $source] \n]
    close $source

    set abstract {}
    set skip ""
    foreach line $lines {
        if {$skip ne ""} {
            if {[regexp "^  END( $skip)?\$" $line]} {
                set skip ""
            }
            continue
        }
        if {[regexp {^  PIN (VDD|VSS)$} $line -> net]} {
            set skip $net
            continue
        }
        if {[regexp {^  OBS$} $line]} {
            set skip OBS
            continue
        }
        if {[regexp {^END bilene_bsr$} $line]} {
            foreach {net use} {VDD POWER VSS GROUND} {
                lappend abstract "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
                foreach layer {M8 M9} {
                    lappend abstract "      LAYER $layer ;"
                    set straps 0
                    foreach swire [[$block findNet $net] getSWires] {
                        foreach box [$swire getWires] {
                            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                                lappend abstract [lef_rect $box $dbu]
                                incr straps
                            }
                        }
                    }
                    if {$straps == 0} {
                        utl::error FLW 76 "$net has no strap on $layer for the abstract"
                    }
                }
                lappend abstract "    END" "  END $net"
            }
            lappend abstract "  OBS"
            foreach layer {M1 M2 M3 M4 M5 M6 M7} {
                lappend abstract "    LAYER $layer ;" [string range [lef_rect $die $dbu] 3 end]
            }
            lappend abstract "  END"
        }
        lappend abstract $line
    }
    set target [open $views_dir/bilene_bsr.lef w]
    puts -nonewline $target [join $abstract \n]
    close $target
}
log_step done
