# ============================================================================
# band_density.tcl
# Standard-cell fill of the logic band between the SRAM rows, by column
# ============================================================================

set database $::env(CHECK_DATABASE)
set column_width [expr {[info exists ::env(BAND_COLUMN)] ? $::env(BAND_COLUMN) : 30.0}]
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The band runs from the highest top edge of the macros that stand on the
# core's lower edge to the lowest bottom edge of those that hang from its
# upper edge. Macros that touch neither edge lie in the band and take their
# area off its columns.
set edge_reach [expr {5 * $dbu}]
set band_low  [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] - [$core yMin] < $edge_reach} {
        set band_low [expr {max($band_low, [$box yMax])}]
    } elseif {[$core yMax] - [$box yMax] < $edge_reach} {
        set band_high [expr {min($band_high, [$box yMin])}]
    }
}
if {$band_high <= $band_low} {
    puts "BAND FAIL no band between the macro rows"
    exit 1
}

# the last column takes the remainder of the core's width
set columns [expr {max(1, int(([$core xMax] - [$core xMin]) / double($dbu) / $column_width))}]
set fill [lrepeat $columns 0.0]
set macro_area [lrepeat $columns 0.0]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        # macros that reach into the band take their share off each column
        for {set c 0} {$c < $columns} {incr c} {
            set x0 [expr {[$core xMin] + $c * $column_width * $dbu}]
            set x1 [expr {$c == $columns - 1 ? [$core xMax] : $x0 + $column_width * $dbu}]
            set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
            set dy [expr {min($band_high, [$box yMax]) - max($band_low, [$box yMin])}]
            if {$dx > 0 && $dy > 0} {
                lset macro_area $c [expr {[lindex $macro_area $c] + double($dx) * $dy}]
            }
        }
        continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$y < $band_low || $y >= $band_high} {
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set c [expr {int(($x - [$core xMin]) / ($column_width * $dbu))}]
    set c [expr {min(max($c, 0), $columns - 1)}]
    lset fill $c [expr {[lindex $fill $c] + double([$master getWidth]) * [$master getHeight]}]
}

puts [format "Band from y = %.1f to %.1f um, columns of %.0f um" \
          [expr {$band_low / double($dbu)}] [expr {$band_high / double($dbu)}] $column_width]
puts [format "%-18s %10s %8s" "column (um)" "cells um2" "fill"]
for {set c 0} {$c < $columns} {incr c} {
    set x0 [expr {[$core xMin] + $c * $column_width * $dbu}]
    set x1 [expr {$c == $columns - 1 ? [$core xMax] : $x0 + $column_width * $dbu}]
    set area [expr {double($x1 - $x0) * ($band_high - $band_low) - [lindex $macro_area $c]}]
    if {$area <= 0} {
        continue
    }
    puts [format "%7.1f to %7.1f %10.1f %7.1f%%" [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
              [expr {[lindex $fill $c] / double($dbu) / $dbu}] [expr {100.0 * [lindex $fill $c] / $area}]]
}
