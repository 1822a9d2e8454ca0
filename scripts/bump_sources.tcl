# ============================================================================
# bump_sources.tcl
# Supply feed points under the bump pads, as TOML
# ============================================================================

# VDD pads sit on a 50 um grid from (25, 25) um and VSS pads on the same
# grid shifted by (25, 25) um, both 16 um square. Each pad feeds every M9
# strap of its net that passes under it, at the pad's centre height.

read_db $::env(STAGE_DIR)/3_pdn.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set pitch    50.0
set pad_size 16.0
set offsets  {VDD 25.0 VSS 50.0}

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

set lines {
    "# ============================================================================"
    "# bilene_bsr.bumps.toml"
    "# Supply feed points from the bump plan, written by bump_sources.tcl"
    "# ============================================================================"
    ""
    "\[power\]"
}

dict for {net offset} $offsets {
    set points {}
    set wires [straps $net]
    for {set y $offset} {$y + $half <= $die_y1} {set y [expr {$y + $pitch}]} {
        for {set x $offset} {$x + $half <= $die_x1} {set x [expr {$x + $pitch}]} {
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
