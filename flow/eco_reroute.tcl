# ============================================================================
# eco_reroute.tcl
# Detailed route of the ECO's changed nets alone
# ============================================================================

source [file dirname [info script]]/common.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
set tech [ord::get_db_tech]

proc read_lines {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    return [lsearch -all -inline -not -exact $lines {}]
}

# Net names are compared without escapes, since DEF and guide files escape
# bus brackets where the database may not
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc entry_name {line} {
    regexp {^\s*-\s+(\S+)} $line -> name
    return [plain $name]
}

# Inputs from the calling stage
set stage  [expr {[info exists ::env(REROUTE_STAGE)] ? $::env(REROUTE_STAGE) : "6_3_eco"}]
set prefix $stage_dir/${stage}_reroute
set reroute [dict create]
foreach name [read_lines $prefix.nets] {
    dict set reroute [plain $name] 1
}
set boxes [read_lines $prefix.boxes]
# With REROUTE_FRESH set, the named nets lose their wires in the session's
# input and are routed from their guides alone; otherwise the router starts
# from their old wires
set fresh [expr {[info exists ::env(REROUTE_FRESH)] && $::env(REROUTE_FRESH)}]

set widths [dict create]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set widths [$layer getName] [$layer getWidth]
    }
}
set near_layers {M1 M2 M3}

# ============================================================================
# Held nets
# ============================================================================

# Every routed net outside the ECO becomes a special net whose shapes are
# special wires, which the router reads as fixed shapes. Left as ordinary
# routed nets, they are read as the router's own wiring, which it loads,
# checks and partly rips up over the whole die (85 minutes and 40 GB for 9
# changed cells on run 9's block). The nets are made special in the DEF text
# before it is read, since doing so in a database read from .odb is known
# to crash OpenROAD.
#
# A held net with a shape on M1 to M3 within the halo of a changed cell is
# rerouted instead, so that the cell's pins stay reachable. Held clock nets
# lose their non-default rule here, so a rerouted net can pass them at the
# default spacing.
#
# Every held wire and patch is written with a shape. The router extends a
# special wire without one by half a width past both ends of its box, and
# held wires that long hid 153 corner-spacing markers in run v2-7.

proc near_changed_cell {layer x0 y0 x1 y1} {
    global boxes near_layers
    if {$layer ni $near_layers} {
        return 0
    }
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
            return 1
        }
    }
    return 0
}

# Converts the wiring lines of one regular net to special wiring. Returns
# the special wiring lines, or "near" when the net must be rerouted.
proc special_wiring {lines} {
    global widths
    set elements {}
    set rects {}
    foreach line $lines {
        set line [string trim $line]
        regsub {\s*;$} $line {} line
        if {![regexp {^(?:\+ ROUTED|NEW)\s+(\S+)\s*(.*)$} $line -> layer rest]} {
            error "ECO reroute: unexpected wiring line: $line"
        }
        regsub {^TAPERRULE\s+\S+\s*} $rest {} rest
        regsub {^TAPER\s*} $rest {} rest
        set width [dict get $widths $layer]
        set half [expr {$width / 2}]
        set points {}
        set via ""
        set patched 0
        set x ""
        set y ""
        set tokens [regexp -all -inline {\([^)]*\)|\S+} $rest]
        for {set index 0} {$index < [llength $tokens]} {incr index} {
            set token [lindex $tokens $index]
            if {[string index $token 0] eq "("} {
                if {$via ne ""} {
                    error "ECO reroute: wiring that goes on past a via is not handled: $line"
                }
                lassign [string trim $token "( )"] px py ext
                if {$px ne "*"} {
                    set x $px
                }
                if {$py ne "*"} {
                    set y $py
                }
                if {$ext eq ""} {
                    set ext $half
                }
                lappend points [list $x $y $ext]
            } elseif {$token eq "RECT"} {
                incr index
                lassign [string trim [lindex $tokens $index] "( )"] dx0 dy0 dx1 dy1
                set box [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
                if {[near_changed_cell $layer {*}$box]} {
                    return near
                }
                lassign $box rx0 ry0 rx1 ry1
                if {$ry1 - $ry0 == $width} {
                    set middle [expr {($ry0 + $ry1) / 2}]
                    lappend elements "$layer $width + SHAPE COREWIRE ( $rx0 $middle 0 ) ( $rx1 $middle 0 )"
                } elseif {$rx1 - $rx0 == $width} {
                    set middle [expr {($rx0 + $rx1) / 2}]
                    lappend elements "$layer $width + SHAPE COREWIRE ( $middle $ry0 0 ) ( $middle $ry1 0 )"
                } else {
                    lappend rects "+ RECT $layer ( $rx0 $ry0 ) ( $rx1 $ry1 )"
                }
                set patched 1
            } elseif {$token in {VIRTUAL MASK STYLE SHAPE}} {
                error "ECO reroute: wiring with $token is not handled: $line"
            } else {
                set via $token
            }
        }

        if {[llength $points] >= 2} {
            set path ""
            foreach point $points {
                append path "( [join $point] ) "
            }
            foreach first [lrange $points 0 end-1] second [lrange $points 1 end] {
                lassign $first x0 y0 ext0
                lassign $second x1 y1 ext1
                set reach [expr {max($half, $ext0, $ext1)}]
                if {[near_changed_cell $layer [expr {min($x0, $x1) - $reach}] [expr {min($y0, $y1) - $reach}] \
                         [expr {max($x0, $x1) + $reach}] [expr {max($y0, $y1) + $reach}]]} {
                    return near
                }
            }
            lappend elements "$layer $width + SHAPE COREWIRE $path$via"
        } elseif {[llength $points] == 1 && $via ne ""} {
            if {[near_changed_cell $layer $x $y $x $y]} {
                return near
            }
            lappend elements "$layer $width ( $x $y ) $via"
        } elseif {!$patched} {
            error "ECO reroute: wiring not handled: $line"
        }
    }
    set result {}
    foreach element $elements {
        lappend result [expr {[llength $result] ? "      NEW " : "      + ROUTED "}]$element
    }
    foreach rect $rects {
        lappend result "      $rect"
    }
    return $result
}

log_step "held nets"
set input  [open $prefix.in.def]
set output [open $prefix.held.def w]
set section head
set specials {}
set special_count 0
set regulars {}
set regular_count 0
set between {}
set held 0
set near {}
set entry {}
while {[gets $input line] >= 0} {
    switch -- $section {
        head {
            if {[regexp {^SPECIALNETS\s+(\d+)} $line -> special_count]} {
                set section special
                continue
            }
            puts $output $line
        }
        special {
            if {[string match "END SPECIALNETS*" $line]} {
                set section between
                continue
            }
            lappend specials $line
        }
        between {
            if {[regexp {^NETS\s+(\d+)} $line]} {
                set section nets
                continue
            }
            lappend between $line
        }
        nets {
            if {[string match "END NETS*" $line]} {
                set section tail
                break
            }
            lappend entry $line
            if {![regexp {;\s*$} $line]} {
                continue
            }
            set name [entry_name [lindex $entry 0]]
            set start [lsearch -regexp $entry {^\s*\+ ROUTED}]
            if {$start >= 0 && $fresh && [dict exists $reroute $name]} {
                lappend regulars {*}[lrange $entry 0 [expr {$start - 1}]] "      ;"
                incr regular_count
                set entry {}
                continue
            }
            if {$start < 0 || [dict exists $reroute $name]} {
                lappend regulars {*}$entry
                incr regular_count
                set entry {}
                continue
            }
            set header [lrange $entry 0 [expr {$start - 1}]]
            set wiring [special_wiring [lrange $entry $start end]]
            if {$wiring eq "near"} {
                lappend near $name
                lappend regulars {*}$header "      ;"
                incr regular_count
            } else {
                foreach line $header {
                    regsub {\s*\+ NONDEFAULTRULE\s+\S+} $line {} line
                    lappend specials $line
                }
                lappend specials {*}$wiring "      ;"
                incr special_count
                incr held
            }
            set entry {}
        }
    }
}
if {$section ne "tail"} {
    error "ECO reroute: no SPECIALNETS and NETS sections in $prefix.in.def"
}
puts $output "SPECIALNETS $special_count ;"
puts $output [join $specials \n]
puts $output "END SPECIALNETS"
if {[llength $between]} {
    puts $output [join $between \n]
}
puts $output "NETS $regular_count ;"
puts $output [join $regulars \n]
puts $output "END NETS"
while {[gets $input line] >= 0} {
    puts $output $line
}
close $input
close $output
unset specials regulars

foreach name $near {
    dict set reroute $name 1
}
puts "ECO reroute: $held nets held as special wiring, [llength $near] near a changed cell rerouted,\
      [dict size $reroute] nets to route"

# ============================================================================
# Route
# ============================================================================

read_def $prefix.held.def

# Routing blockages of the session alone, one per line as a layer and an
# outline in database units: the marker stage keeps the rerouted nets out
# of the outline of each marker against the supply, which the router does
# not report (flow/eco_markers.tcl)
if {[file exists $prefix.blockages]} {
    set block [ord::get_db_block]
    foreach line [read_lines $prefix.blockages] {
        lassign $line name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "ECO reroute: blockage on unknown layer $name"
        }
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
        puts "ECO reroute: blockage on $name at $x0 $y0 $x1 $y1"
    }
}

# Guides of the nets to route, from the ECO stage's global route
set input  [open $prefix.guide]
set output [open $prefix.selected.guide w]
set keep 0
set guided 0
while {[gets $input line] >= 0} {
    if {$line eq "(" || $line eq ")" || [string match {[0-9-]*} $line]} {
        if {$keep} {
            puts $output $line
        }
        continue
    }
    set keep [dict exists $reroute [plain $line]]
    if {$keep} {
        puts $output $line
        incr guided
    }
}
close $input
close $output
puts "ECO reroute: guides of $guided nets"
read_guides $prefix.selected.guide

log_step "detailed route"
set_routing_layers -signal M2-M7 -clock M4-M7
# The caller sets the router's passes (REROUTE_PASSES, 32 if not set). Run
# v2-14's ECO reroute, given all 64, went from 4,224 markers after its
# first pass to 3 after its 19th and 1 after its 31st, and still held that
# one after its 59th; once a few markers are left, most passes run on one
# thread, and its stubborn-tile passes took 2 to 38 minutes each (passes
# 32 to 59: 1 h 18 min). What is left after the last pass stays in the
# report, for the marker stage.
set passes [expr {[info exists ::env(REROUTE_PASSES)] ? $::env(REROUTE_PASSES) : 32}]
detailed_route -or_seed 7 -droute_end_iter $passes \
    -output_drc $stage_dir/reports/${stage}_drc.rpt -verbose 1

# ============================================================================
# Wires for the ECO stage
# ============================================================================

set block [ord::get_db_block]
lassign [unwired_nets $block] checked unwired
if {[llength $unwired]} {
    error "ECO reroute: [llength $unwired] nets left without a wire: [lrange $unwired 0 9]"
}

log_step "write"
write_def $prefix.out.def

# The stage takes the block's vias and the rerouted nets' entries
set input  [open $prefix.out.def]
set output [open $prefix.wires.def w]
set section head
set entry {}
set written 0
while {[gets $input line] >= 0} {
    if {[regexp {^VIAS\s} $line]} {
        set section vias
    } elseif {[regexp {^NETS\s} $line]} {
        set section nets
        continue
    } elseif {[regexp {^END (VIAS|NETS)} $line]} {
        puts $output $line
        set section head
        continue
    }
    if {$section eq "vias"} {
        puts $output $line
    } elseif {$section eq "nets"} {
        lappend entry $line
        if {[regexp {;\s*$} $line]} {
            if {[dict exists $reroute [entry_name [lindex $entry 0]]]} {
                puts $output "NET"
                puts $output [join $entry \n]
                incr written
            }
            set entry {}
        }
    }
}
close $input
close $output
puts "ECO reroute: $written nets written back"
log_step done
