# ============================================================================
# tapcell.tcl
# Row cutting, end caps and well taps, short rows included
# ============================================================================

set tap_master_name TAPCELL_ASAP7_75t_R
set tap_distance    25.0
set row_halo        1.0

# Rows stop a halo short of every macro, which is the macros' keep-out
tapcell -distance $tap_distance -tapcell_master $tap_master_name -endcap_master $tap_master_name \
    -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width 0.5

# ----------------------------------------------------------------------------
# Short rows
# ----------------------------------------------------------------------------

# Rows under 14 um beside macros can be left without a tap by the stock
# script. Every row is walked here, and a tap goes into each stretch of it
# farther than the tap distance from one, so every cell has a tap of its own
# row within the kit's 30 um.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $tap_master_name]
set tap_width  [$tap_master getWidth]
set reach      [expr {round($tap_distance * $dbu)}]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}

set added 0
foreach row [$block getRows] {
    set box    [$row getBBox]
    set site   [[$row getSite] getWidth]
    set y      [$box yMin]
    set x0     [$box xMin]
    set x1     [$box xMax]
    set points {}
    if {[dict exists $taps_by_row $y]} {
        foreach centre [dict get $taps_by_row $y] {
            if {$centre >= $x0 && $centre <= $x1} {
                lappend points $centre
            }
        }
    }
    set points [lsort -integer $points]
    set uncovered {}
    set previous [expr {$x0 - $reach}]
    foreach centre [concat $points [list [expr {$x1 + $reach}]]] {
        if {$centre - $previous > 2 * $reach} {
            lappend uncovered [list $previous $centre]
        }
        set previous $centre
    }
    foreach gap $uncovered {
        lassign $gap from to
        set middle [expr {max($x0, min($x1 - $tap_width, ($from + $to) / 2 - $tap_width / 2))}]
        set x [expr {$x0 + (($middle - $x0) / $site) * $site}]
        set inst [odb::dbInst_create $block $tap_master "TAP_short_row_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        incr added
    }
}
puts "Taps added in short or uncovered rows: $added"
