# ============================================================================
# check_lef.tcl
# Hand-off abstract held against the final layout
# ============================================================================

set stage_dir $::env(STAGE_DIR)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$stage_dir/views"}]
set database  [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$stage_dir/6_final.odb"}]
set abstract  [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$views_dir/bilene_bsr.lef"}]
set bumps     $::env(BUMPS_FILE)

foreach path [list $database $abstract $bumps] {
    if {![file exists $path]} {
        puts "LEF FAIL $path is missing"
        exit 1
    }
}

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
read_lef -library $abstract
set master [[ord::get_db] findMaster bilene_bsr]
if {$master eq "NULL"} {
    puts "LEF FAIL $abstract holds no macro bilene_bsr"
    exit 1
}

set failures 0
set items 0

proc verdict {item bad detail} {
    global failures items
    incr items
    if {[llength $bad]} {
        set shown [lrange $bad 0 9]
        if {[llength $bad] > 10} {
            lappend shown "and [expr {[llength $bad] - 10}] more"
        }
        puts "FAIL $item: [join $shown {; }]"
        incr failures
    } else {
        puts "PASS $item: $detail"
    }
}

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

# Layer and corners in um, with the LEF's origin at the die's lower left
proc shape {layer box} {
    global die
    return [list $layer [um [expr {[$box xMin] - [$die xMin]}]] [um [expr {[$box yMin] - [$die yMin]}]] \
                [um [expr {[$box xMax] - [$die xMin]}]] [um [expr {[$box yMax] - [$die yMin]}]]]
}

proc lef_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] \
                                [um [$box xMax]] [um [$box yMax]]]
        }
    }
    return [lsort $shapes]
}

# ============================================================================
# Outline
# ============================================================================

set width  [um [$die dx]]
set height [um [$die dy]]
set bad {}
if {[um [$master getWidth]] != $width || [um [$master getHeight]] != $height} {
    lappend bad "SIZE [um [$master getWidth]] x [um [$master getHeight]] um, die $width x $height um"
}
if {[$master getType] ne "BLOCK"} {
    lappend bad "CLASS [$master getType], not BLOCK"
}
verdict outline $bad "SIZE $width x $height um, CLASS BLOCK"

# ============================================================================
# Signal pins
# ============================================================================

# Every port of the layout is a pin of the abstract with the same direction
# and the same shapes. Ingress faces the host DMA on the west edge and
# egress the transport block on the east edge.
set bad {}
set edges {}
set names {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lappend names $name
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend bad "$name is missing"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        lappend bad "$name is [$mterm getIoType] in the abstract, [$bterm getIoType] in the layout"
    }
    set expected {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend expected [shape [[$box getTechLayer] getName] $box]
        }
    }
    set expected [lsort $expected]
    set found [lef_shapes $mterm]
    if {$found ne $expected} {
        lappend bad "$name at {$found} in the abstract, {$expected} in the layout"
        continue
    }
    set sides {}
    foreach item $found {
        lassign $item layer x0 y0 x1 y1
        if {$x0 == 0} { lappend sides west }
        if {$x1 == $width} { lappend sides east }
        if {$y0 == 0} { lappend sides south }
        if {$y1 == $height} { lappend sides north }
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] != 1} {
        lappend bad "$name touches the edges {$sides}"
        continue
    }
    set side [lindex $sides 0]
    if {([string match s_axis_* $name] && $side ne "west") || ([string match m_axis_* $name] && $side ne "east")} {
        lappend bad "$name is on the $side edge"
    }
    dict incr edges "$side [lindex $found 0 0]"
}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ni $names} {
        lappend bad "[$mterm getName] is in the abstract only"
    }
}
set counts {}
dict for {edge count} $edges {
    lappend counts "$count $edge"
}
verdict pins $bad "[llength $names] pins on their edges and layers as placed ([join $counts {, }])"

# ============================================================================
# Obstructions
# ============================================================================

# The block's signals use M1 to M7, so each of those is blocked over the
# die. M8 and M9 carry only the supply straps, which are pins.
set blocked {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        continue
    }
    dict lappend blocked [$layer getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set bad {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set whole 0
    if {[dict exists $blocked $layer]} {
        foreach rect [dict get $blocked $layer] {
            lassign $rect x0 y0 x1 y1
            if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height} {
                set whole 1
            }
        }
    }
    if {!$whole} {
        lappend bad "$layer is not blocked over the die"
    }
}
foreach layer {M8 M9} {
    if {[dict exists $blocked $layer]} {
        lappend bad "$layer is blocked over the supply straps ([llength [dict get $blocked $layer]] rectangles)"
    }
}
verdict obstructions $bad "M1 to M7 blocked over the die, none on M8 and M9"

# ============================================================================
# Supply pins
# ============================================================================

# The supply pins are exactly the layout's M8 and M9 straps
set bad {}
set supply_shapes {}
set supply_counts {}
foreach {net use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
        lappend bad "$net is missing"
        continue
    }
    if {[$mterm getSigType] ne $use} {
        lappend bad "$net is USE [$mterm getSigType]"
    }
    set expected {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
                lappend expected [shape [[$box getTechLayer] getName] $box]
            }
        }
    }
    set expected [lsort -unique $expected]
    set found [lsort -unique [lef_shapes $mterm]]
    dict set supply_shapes $net $found
    set missing {}
    foreach item $expected {
        if {$item ni $found} {
            lappend missing $item
        }
    }
    set extra {}
    foreach item $found {
        if {$item ni $expected} {
            lappend extra $item
        }
    }
    if {[llength $missing] || [llength $extra]} {
        lappend bad "$net lacks [llength $missing] straps ([lrange $missing 0 2]) and has [llength $extra] shapes off them ([lrange $extra 0 2])"
    }
    foreach layer {M8 M9} {
        set count [llength [lsearch -all -index 0 $found $layer]]
        dict set supply_counts $net $layer $count
        if {$count == 0} {
            lappend bad "$net has no pin on $layer"
        }
    }
}
set counts {}
dict for {net layers} $supply_counts {
    lappend counts "$net [dict get $layers M8] on M8 and [dict get $layers M9] on M9"
}
verdict supply_pins $bad "pins on every strap: [join $counts {, }]"

# ----------------------------------------------------------------------------
# Feed points of the bump plan
# ----------------------------------------------------------------------------

set source [open $bumps r]
set text [read $source]
close $source

set bad {}
set fed {}
set net ""
foreach line [split $text \n] {
    if {[regexp {^\s*sources\.(\w+)\s*=} $line -> net]} {
        continue
    }
    if {[regexp {^\s*\]} $line]} {
        set net ""
        continue
    }
    if {$net eq "" || ![regexp {^\s*\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> layer x y]} {
        continue
    }
    dict incr fed $net
    set on 0
    if {[dict exists $supply_shapes $net]} {
        foreach item [dict get $supply_shapes $net] {
            lassign $item shape_layer x0 y0 x1 y1
            if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set on 1
                break
            }
        }
    }
    if {!$on} {
        lappend bad "$net feed point $layer ($x, $y) is on no pin of $net"
    }
}
if {![dict exists $fed VDD] || ![dict exists $fed VSS]} {
    lappend bad "$bumps gives no feed point for [expr {[dict exists $fed VDD] ? "VSS" : "VDD"}]"
}
set counts {}
dict for {net count} $fed {
    lappend counts "$count of $net"
}
verdict feed_points $bad "every feed point on a pin of its net ([join $counts {, }])"

if {$failures} {
    puts "LEF FAIL $failures of $items items, $abstract"
    exit 1
}
puts "LEF PASS $abstract matches $database"
