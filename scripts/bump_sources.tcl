# ============================================================================
# bump_sources.tcl
# Supply feed points under the bump pads, as TOML
# ============================================================================

# The chip's bump grid gives each rail 16 um pads on a 50 um pitch, the two
# rails in a checkerboard (each rail's pads 25 um off the other's in x and
# in y). The block sits on that grid so that its hottest corner, the south
# east, where the egress FIFO macros draw 9 mW on 35 x 28 um, has a pad of
# each rail beside it: a VDD pad column 8 um inside the east edge, and VSS
# pad rows centred in the die's height. The offsets follow from the die.
#
# Each pad feeds every M9 strap of its net that passes under it, at the
# pad's centre height. A pad counts only if it lies wholly on the die.

read_db $::env(STAGE_DIR)/3_pdn.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set pitch    50.0
set pad_size 16.0
set inset    8.0

proc straps {net_name} {
    global block
    set found {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend found [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
    return $found
}

set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set half   [expr {$pad_size / 2.0}]

# Pad offsets from the die
set vss_rows [expr {int(floor(($die_y1 - $pad_size) / $pitch)) + 1}]
set vss_y    [expr {($die_y1 - ($vss_rows - 1) * $pitch) / 2.0}]
set vdd_x    [expr {fmod($die_x1 - $inset, $pitch)}]
set vss_x    [expr {fmod($vdd_x + $pitch / 2.0, $pitch)}]
set vdd_y    [expr {fmod($vss_y + $pitch / 2.0, $pitch)}]
set offsets  [dict create VDD [list [format %.3f $vdd_x] [format %.3f $vdd_y]] \
                          VSS [list [format %.3f $vss_x] [format %.3f $vss_y]]]
puts "Pads of VDD from ([join [dict get $offsets VDD] ", "]) um, of VSS from ([join [dict get $offsets VSS] ", "]) um"

set rule "# [string repeat = 76]"
set lines [list $rule "# [file tail $::env(BUMPS_FILE)]" \
               "# Supply feed points from the bump plan, written by bump_sources.tcl" \
               $rule "" {[power]}]

dict for {net offset} $offsets {
    lassign $offset pad_x0 pad_y0
    set points {}
    set wires [straps $net]
    for {set y $pad_y0} {$y + $half <= $die_y1} {set y [expr {$y + $pitch}]} {
        for {set x $pad_x0} {$x + $half <= $die_x1} {set x [expr {$x + $pitch}]} {
            foreach wire $wires {
                lassign $wire x0 y0 x1 y1
                set centre [expr {($x0 + $x1) / 2.0 / $dbu}]
                set y_dbu  [expr {round($y * $dbu)}]
                if {abs($centre - $x) <= $half && $y_dbu >= $y0 && $y_dbu <= $y1} {
                    lappend points [format {["M9", %.3f, %.3f]} $centre $y]
                }
            }
        }
    }
    if {![llength $points]} {
        utl::error FLW 40 "no M9 strap of $net lies under a pad"
    }
    lappend lines "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}

set file [open $::env(BUMPS_FILE) w]
puts $file [join $lines \n]
close $file
puts "Feed points written to $::env(BUMPS_FILE)"
