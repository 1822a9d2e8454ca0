# ============================================================================
# eco_markers.tcl
# Reroute of the markers that the ECO left
# ============================================================================

source [file dirname [info script]]/common.tcl

read_stage 6_3_eco 0
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

source [file dirname [info script]]/eco_wires.tcl

# The router's markers, each as its regular nets, its outline in database
# units, whether a supply net is among its sources, and its layer
proc read_markers {block file} {
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $file]
    set markers {}
    set nets {}
    set supply 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^violation type:} $line]} {
            set nets {}
            set supply 0
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {\S+} $sources] {
                if {![regexp {^net:(.+)$} $source -> name]} {
                    continue
                }
                set net [find_net $block $name]
                if {$net eq "NULL"} {
                    error "ECO markers: net $name of a marker is not in the block"
                }
                if {[$net getSigType] in {POWER GROUND}} {
                    set supply 1
                } elseif {![$net isSpecial]} {
                    lappend nets [$net getName]
                }
            }
        } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
            set box {}
            foreach value [list $x0 $y0 $x1 $y1] {
                lappend box [expr {round($value * $dbu)}]
            }
            lappend markers [list $nets $box $supply $layer]
        } elseif {[string trim $line] ne ""} {
            error "ECO markers: unparsed line in $file: $line"
        }
    }
    close $channel
    return $markers
}

# The signal nets of a list of markers, their outlines, and a blockage on
# the outline of each marker against the supply
proc marker_nets {markers} {
    set names [dict create]
    set boxes {}
    set blockages {}
    foreach marker $markers {
        lassign $marker nets box supply layer
        foreach name $nets {
            dict set names $name 1
        }
        lappend boxes $box
        if {$supply} {
            lappend blockages [list $layer {*}$box]
        }
    }
    return [list [dict keys $names] $boxes $blockages]
}

# The markers of a list that lie between a supply net and a signal net
proc supply_markers {markers} {
    set found {}
    foreach marker $markers {
        lassign $marker nets box supply
        if {$supply && [llength $nets]} {
            lappend found $marker
        }
    }
    return $found
}

# The router's checker, run afresh over the whole block with the supply's
# fixed wires, finds a kind of marker that neither the route stage nor the
# reroute sessions report: run v2-12's sign-off found one M4 end-of-line
# keep-out and spacing marker between VDD and a signal net at (153.904,
# 48.849) um, and the check on the route stage's database finds it there
# already. The bare check also reports markers at its tiles' edges, which
# sign-off leaves out (eleven on single signal nets or pairs of them in the
# 20 um window round that marker), so only the markers between a supply net
# and a signal net are taken from it.
proc block_supply_markers {block file} {
    drt::check_drc -output_file $file
    return [supply_markers [read_markers $block $file]]
}

# The markers left after a reroute: those of the session's report, and
# those between a supply net and a signal net that the checker finds within
# window of each old marker's outline
proc markers_after {block report boxes window check} {
    set found [dict create]
    foreach marker [read_markers $block $report] {
        dict set found [list [lindex $marker 1] [lsort [lindex $marker 0]]] $marker
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        drt::check_drc -output_file $check \
            -box [list [expr {$x0 - $window}] [expr {$y0 - $window}] [expr {$x1 + $window}] [expr {$y1 + $window}]]
        foreach marker [supply_markers [read_markers $block $check]] {
            dict set found [list [lindex $marker 1] [lsort [lindex $marker 0]]] $marker
        }
    }
    return [dict values $found]
}

# ============================================================================
# Markers of the ECO's reroute and markers against the supply
# ============================================================================

# The ECO's reroute holds every other net as fixed wiring, so a marker
# between a rerouted net and a held one cannot be cleared there (run v2-7:
# four M2 markers beside a held net, 2 um outside the halo, through 24
# passes). The markers it left, and those against the supply in the block
# check, are rerouted here together in sessions of their own: each round
# routes the signal nets of every marker afresh from their guides, with the
# nets that have a shape on M1 to M3 within the round's halo of a marker.
# The halo starts at none. On run v2-13 the ECO's 1.0 um halo took in 206
# nets round its 3 markers in the dense band and left 77 markers after 24
# passes, so a round that leaves no fewer markers than it found is undone,
# wire for wire, and the next round takes the next halo. Since the router
# does not see a marker against the supply, the outline of each such marker
# is a routing blockage on its layer in the session, which takes the
# reroute's 32 passes (flow/eco_reroute.tcl).
set channel [open $stage_dir/logs/6_3_eco.log]
set eco_log [read $channel]
close $channel
set rerouted [regexp {ECO reroute: ([0-9]+ nets rerouted|the reroute session failed)} $eco_log]
set unchanged [regexp {no wire changed} $eco_log]
if {$rerouted == $unchanged} {
    error "ECO markers: the ECO log gives neither a reroute nor an unchanged routing"
}

set markers {}
if {$unchanged} {
    puts "ECO markers: the ECO changed no wire"
} else {
    set markers [read_markers $block $stage_dir/reports/6_3_eco_drc.rpt]
    puts "ECO markers: [llength $markers] left by the ECO's reroute"
}

log_step "block check"
set check $stage_dir/reports/6_4_eco_markers_block.rpt
set supply [block_supply_markers $block $check]
puts "ECO markers: [llength $supply] markers between the supply and a signal net in the block check"
set markers [concat $markers $supply]

set halos  {0.0 0.5}
set level  0
set window [expr {5 * [$block getDbUnitsPerMicron]}]
set report $stage_dir/reports/6_4_eco_markers_drc.rpt
set old    $stage_dir/6_4_eco_markers_reroute.old.def
set kept   0
for {set round 1} {[llength $markers] && $round <= 3 && $level < [llength $halos]} {incr round} {
    if {![info exists guides_made]} {
        log_step "global route"
        global_route -congestion_iterations 100
        set guides_made 1
    }
    set halo [lindex $halos $level]
    lassign [marker_nets $markers] names boxes blockages
    puts "ECO markers round $round: [llength $markers] markers, halo $halo um, [llength $names] nets: $names"
    set count [reroute_nets $block $names $boxes 6_4_eco_markers -halo $halo -fresh 1 -keep_old $old \
                   -blockages $blockages -fallback 0]
    if {$count < 0} {
        puts "ECO markers round $round: the session failed and no wire changed"
        incr level
        continue
    }
    set left [markers_after $block $report $boxes $window $check.window]
    if {[llength $left] < [llength $markers]} {
        puts "ECO markers round $round: [llength $left] markers left, kept"
        set markers $left
        incr kept
    } else {
        copy_wires $block $old
        puts "ECO markers round $round: [llength $left] markers left, not fewer than [llength $markers];\
              the old wires of the $count rerouted nets are put back"
        incr level
    }
}

# A kept round can move a rerouted net against the supply outside the
# windows, so the whole block is checked again
if {$kept} {
    log_step "block check"
    set signal {}
    foreach marker $markers {
        if {![lindex $marker 2]} {
            lappend signal $marker
        }
    }
    set markers [concat $signal [block_supply_markers $block $check]]
}
if {[llength $markers]} {
    puts "ECO markers: [llength $markers] markers left: $markers"
} else {
    puts "ECO markers: no marker left"
}

# ============================================================================
# Checks and database
# ============================================================================

lassign [unwired_nets $block] checked unwired
if {[llength $unwired]} {
    error "ECO markers: [llength $unwired] of $checked signal nets without a wire: [lrange [lsort $unwired] 0 9]"
}
puts "ECO markers: every one of $checked signal nets has a wire"

write_db $stage_dir/6_4_eco_markers.odb
log_step done
