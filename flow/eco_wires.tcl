# ============================================================================
# eco_wires.tcl
# Reroute of changed nets beside held wiring
# ============================================================================

# A detailed_route on the whole block reads every existing wire as its own
# and works every clip of the die in its first pass, however few nets
# changed. The changed nets are therefore routed in a session of their own
# (flow/eco_reroute.tcl), which holds every other routed net as fixed special
# wiring, and their wires are copied back here. Nets with a shape on M1 to
# M3 within reroute_halo of a new, resized or moved cell are rerouted too.
# At 0.2 um, five M2 markers (end-of-line keep-out, spacing, a short) beside
# run 10's slew buffer outlived eleven router passes against the held wires,
# so the halo takes in the neighbouring tracks.
set reroute_halo   1.0
set reroute_script [file join [file dirname [info script]] eco_reroute.tcl]

# Outlines of the new, resized or moved cells, in database units
proc changed_cell_boxes {block before} {
    set boxes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq
            [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc reroute_changed_nets {block names before} {
    reroute_nets $block $names [changed_cell_boxes $block $before] 6_3_eco
}

# Routes the named nets, and the nets near the boxes, in a session of their
# own, and copies their wires back; returns the count of rerouted nets, or
# -1 where the session failed (the whole block is then routed in this
# session, unless -fallback 0 keeps every wire as it was). The session's
# files, log and marker report take the stage name. Options: -halo (um,
# reroute_halo if not given), -fresh 1 (the named nets are routed from
# their guides alone, not from their old wires), -keep_old FILE (the old
# wires of every rerouted net, in the form that copy_wires reads, so that
# they can be put back), -blockages (routing blockages of the session, each
# a layer name and an outline in database units), -passes (the router's
# passes, 32 if not given; flow/eco_reroute.tcl) and -fallback 0 (a failed
# session changes nothing, where it otherwise routes the whole block).
proc reroute_nets {block names boxes stage args} {
    global stage_dir reroute_halo reroute_script
    set options [dict merge [dict create -halo $reroute_halo -fresh 0 -keep_old "" -blockages {} -passes 32 -fallback 1] $args]
    set prefix $stage_dir/${stage}_reroute
    set dbu  [$block getDbUnitsPerMicron]
    set halo [expr {round([dict get $options -halo] * $dbu)}]

    set file [open $prefix.nets w]
    puts $file [join $names \n]
    close $file

    set file [open $prefix.boxes w]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        puts $file [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    }
    close $file

    file delete $prefix.blockages
    if {[llength [dict get $options -blockages]]} {
        set file [open $prefix.blockages w]
        puts $file [join [dict get $options -blockages] \n]
        close $file
    }

    write_def $prefix.in.def
    write_guides $prefix.guide

    log_step "detailed route"
    set log $stage_dir/logs/${stage}_reroute.log
    set ::env(REROUTE_STAGE) $stage
    set ::env(REROUTE_FRESH) [dict get $options -fresh]
    set ::env(REROUTE_PASSES) [dict get $options -passes]
    set failed [catch {exec openroad -no_init -exit -threads [thread_count] $reroute_script >& $log}]
    set channel [open $log]
    foreach line [split [read $channel] \n] {
        if {[regexp {^ECO reroute|Number of violations|DRT-0267.*elapsed|ERROR|^Error} $line]} {
            puts $line
        }
    }
    close $channel

    # Should the session fail, the whole block is routed as before, which
    # takes about 85 minutes and 40 GB on 8 threads, unless the caller asks
    # for no change
    if {$failed && ![dict get $options -fallback]} {
        puts "ECO reroute: the reroute session failed (logs/${stage}_reroute.log); no wire changed"
        return -1
    }
    if {$failed} {
        puts "ECO reroute: the reroute session failed (logs/${stage}_reroute.log); routing the whole block"
        detailed_route -or_seed 7 \
            -output_drc $stage_dir/reports/${stage}_drc.rpt -verbose 1
        return -1
    }

    if {[dict get $options -keep_old] ne ""} {
        old_wires $prefix.in.def $prefix.wires.def [dict get $options -keep_old]
    }
    log_step "wires back"
    set count [copy_wires $block $prefix.wires.def]
    puts "ECO reroute: $count nets rerouted"
    foreach suffix {in.def held.def out.def guide} {
        file delete $prefix.$suffix
    }
    return $count
}

# Writes the entries of the input DEF for the nets of the wires file, each
# after a NET line as the session writes its own
proc old_wires {input wires output} {
    set channel [open $wires]
    set names [dict create]
    foreach {- name} [regexp -all -inline {NET\n\s*-\s+(\S+)} [read $channel]] {
        dict set names [string map {\\ {}} $name] 1
    }
    close $channel
    set in  [open $input]
    set out [open $output w]
    set section head
    set entry {}
    set written 0
    while {[gets $in line] >= 0} {
        if {$section eq "head"} {
            if {[regexp {^NETS\s} $line]} {
                set section nets
            }
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        lappend entry $line
        if {[regexp {;\s*$} $line]} {
            regexp {^\s*-\s+(\S+)} [lindex $entry 0] -> name
            if {[dict exists $names [string map {\\ {}} $name]]} {
                puts $out "NET"
                puts $out [join $entry \n]
                incr written
            }
            set entry {}
        }
    }
    close $in
    close $out
    if {$written != [dict size $names]} {
        error "ECO reroute: $written of [dict size $names] rerouted nets found in $input"
    }
    return $written
}

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    return $net
}

# Vias that the reroute made are created from their shapes in the DEF
proc copy_via {block tech line} {
    regexp {^\s*-\s+(\S+)\s+(.*?)\s*;?\s*$} $line -> name rest
    if {[$block findVia $name] ne "NULL" || [$tech findVia $name] ne "NULL"} {
        return
    }
    set rects [regexp -all -inline {\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $rest]
    if {![llength $rects]} {
        error "ECO reroute: via $name is not given by its shapes"
    }
    set via [odb::dbVia_create $block $name]
    foreach {- layer x0 y0 x1 y1} $rects {
        odb::dbBox_create $via [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
}

# Encodes the DEF wiring of each net in the file as that net's new wire.
# Non-default rules are not carried over, since this block's rules keep the
# default widths and only widen the spacing.
proc copy_wires {block file} {
    set tech [[$block getDataBase] getTech]
    set channel [open $file]
    set text [read $channel]
    close $channel

    set vias [regexp -inline {VIAS[^\n]*\n(.*?)END VIAS} $text]
    foreach line [split [regsub -all {;\s*\n} [lindex $vias 1] ";\n"] \n] {
        if {[regexp {^\s*-} $line]} {
            copy_via $block $tech [string map {\n { }} $line]
        }
    }

    set count 0
    set encoder [odb::new_dbWireEncoder]
    foreach entry [regexp -all -inline {NET\n[^;]*;} $text] {
        regexp {^NET\n\s*-\s+(\S+)} $entry -> name
        set net [find_net $block $name]
        if {$net eq "NULL"} {
            error "ECO reroute: net $name of the reroute is not in the block"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set wire [odb::dbWire_create $net]
        $encoder begin $wire
        set wiring [string range $entry [string first "+ ROUTED" $entry] end]
        foreach element [regexp -all -inline {(?:\+ ROUTED|NEW)\s+[^\n;]*} $wiring] {
            regsub {^(\+ ROUTED|NEW)\s+} $element {} element
            regsub {^(\S+)\s+TAPER\s+} $element {\1 } element
            set tokens [regexp -all -inline {\([^)]*\)|\S+} $element]
            $encoder newPath [$tech findLayer [lindex $tokens 0]] ROUTED
            set x ""
            set y ""
            for {set index 1} {$index < [llength $tokens]} {incr index} {
                set token [lindex $tokens $index]
                if {[string index $token 0] eq "("} {
                    lassign [string trim $token "( )"] px py ext
                    if {$px ne "*"} {
                        set x $px
                    }
                    if {$py ne "*"} {
                        set y $py
                    }
                    if {$ext eq ""} {
                        $encoder addPoint $x $y
                    } else {
                        $encoder addPoint $x $y $ext
                    }
                } elseif {$token eq "RECT"} {
                    incr index
                    $encoder addRect {*}[string trim [lindex $tokens $index] "( )"]
                } elseif {[$tech findVia $token] ne "NULL"} {
                    $encoder addTechVia [$tech findVia $token]
                } elseif {[$block findVia $token] ne "NULL"} {
                    $encoder addVia [$block findVia $token]
                } else {
                    error "ECO reroute: $name has wiring that is not handled: $element"
                }
            }
        }
        $encoder end
        incr count
    }
    return $count
}
