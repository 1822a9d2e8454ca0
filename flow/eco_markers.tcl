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
# units and whether a supply net is among its sources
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
        } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            set box {}
            foreach value [list $x0 $y0 $x1 $y1] {
                lappend box [expr {round($value * $dbu)}]
            }
            lappend markers [list $nets $box $supply]
        } elseif {[string trim $line] ne "" && ![regexp {^\s*(srcs|bbox|violation)} $line]} {
            error "ECO markers: unparsed line in $file: $line"
        }
    }
    close $channel
    return $markers
}

# Reroutes the regular nets of the markers, with the nets in the halo of
# their outlines, in a session of its own; returns the outlines. The
# session routes the named nets from their guides, so their old wires go
# first.
proc reroute_markers {block markers label} {
    set names [dict create]
    set boxes {}
    foreach marker $markers {
        lassign $marker nets box
        foreach name $nets {
            dict set names $name 1
        }
        lappend boxes $box
    }
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "$label: [llength $markers] markers, [dict size $names] nets: [dict keys $names]"
    reroute_nets $block [dict keys $names] $boxes 6_4_eco_markers
    return $boxes
}

# ============================================================================
# Markers of the ECO's reroute
# ============================================================================

# The ECO's reroute holds every other net as fixed wiring, so a marker
# between a rerouted net and a held one cannot be cleared there (run v2-7:
# four M2 markers beside a held net, 2 um outside the halo, through 24
# passes). Each round here reroutes the nets of every marker, and every net
# with a shape on M1 to M3 near a marker, in another reroute session.
set channel [open $stage_dir/logs/6_3_eco.log]
set eco_log [read $channel]
close $channel
set rerouted [regexp {ECO reroute: ([0-9]+ nets rerouted|the reroute session failed)} $eco_log]
set unchanged [regexp {no wire changed} $eco_log]
if {$rerouted == $unchanged} {
    error "ECO markers: the ECO log gives neither a reroute nor an unchanged routing"
}

set report $stage_dir/reports/6_3_eco_drc.rpt
if {$unchanged} {
    set markers {}
    puts "ECO markers: the ECO changed no wire"
} else {
    set markers [read_markers $block $report]
    puts "ECO markers: [llength $markers] left by the ECO's reroute"
}

# Guides for the session come from a global route of the routed block
if {[llength $markers]} {
    log_step "global route"
    global_route -congestion_iterations 100
    set guides_made 1
}

set max_rounds 3
for {set round 1} {[llength $markers] && $round <= $max_rounds} {incr round} {
    reroute_markers $block $markers "ECO markers round $round"
    set report $stage_dir/reports/6_4_eco_markers_drc.rpt
    set markers [read_markers $block $report]
    puts "ECO markers round $round: [llength $markers] markers left"
}
if {[llength $markers]} {
    puts "ECO markers: [llength $markers] markers left after $max_rounds rounds ($report)"
}

# ============================================================================
# Markers against the supply
# ============================================================================

# The router's checker, run afresh over the whole block with the supply's
# fixed wires, finds a kind of marker that neither the route stage nor the
# reroute sessions report: run v2-12's sign-off found one M4 end-of-line
# keep-out and spacing marker between VDD and a signal net at (153.904,
# 48.849) um, and the check on the route stage's database finds it there
# already. The bare check also reports markers at its tiles' edges, which
# sign-off leaves out (eleven on single signal nets or pairs of them in the
# 20 um window round that marker), so only the markers between a supply net
# and a signal net are taken: their signal nets are rerouted, with the halo,
# and the check runs again on the markers' windows.
proc supply_markers {block file} {
    set markers {}
    foreach marker [read_markers $block $file] {
        lassign $marker nets box supply
        if {$supply && [llength $nets]} {
            lappend markers $marker
        }
    }
    return $markers
}

log_step "block check"
set check $stage_dir/reports/6_4_eco_markers_block.rpt
drt::check_drc -output_file $check
set supply [supply_markers $block $check]
puts "ECO markers: [llength $supply] markers between the supply and a signal net in the block check"
set window [expr {5 * [$block getDbUnitsPerMicron]}]
for {set round 1} {[llength $supply] && $round <= 2} {incr round} {
    if {![info exists guides_made]} {
        log_step "global route"
        global_route -congestion_iterations 100
        set guides_made 1
    }
    set boxes [reroute_markers $block $supply "ECO supply round $round"]
    set left {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        drt::check_drc -output_file $check.window \
            -box [list [expr {$x0 - $window}] [expr {$y0 - $window}] [expr {$x1 + $window}] [expr {$y1 + $window}]]
        set left [concat $left [supply_markers $block $check.window]]
    }
    set supply $left
    puts "ECO supply round $round: [llength $supply] markers between the supply and a signal net left in their windows"
}
if {[llength $supply]} {
    puts "ECO markers: [llength $supply] markers between the supply and a signal net left: $supply"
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
