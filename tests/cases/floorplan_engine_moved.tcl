# ============================================================================
# floorplan_engine_moved.tcl
# Placed design with engine 0's registers in engine 3's slot
# ============================================================================

set stage_dir $::env(STAGE_DIR)
set level     $::env(LEVEL)
read_db $stage_dir/4_place.odb
source [file dirname [info script]]/../../flow/levels/$level.tcl

set block [ord::get_db_block]

# Slots between the first and the last channel mouth, as the check finds them
set mouths {}
set band_y0 0
set band_y1 1e12
foreach inst [$block getInsts] {
    if {![regexp {g_(?:buffer|pair)\\?\[(\d+)\\?\][./]u_bank0} [$inst getName] -> buffer]} {
        continue
    }
    set box [$inst getBBox]
    if {$buffer < 4} {
        set band_y0 [expr {max($band_y0, [$box yMax])}]
    } else {
        set band_y1 [expr {min($band_y1, [$box yMin])}]
    }
    set partner [$block findInst [string map {u_bank0 u_bank1} [$inst getName]]]
    lappend mouths [expr {([$box xMax] + [[$partner getBBox] xMin]) / 2}]
}
set mouths [lsort -integer -unique $mouths]
set slot [expr {([lindex $mouths end] - [lindex $mouths 0]) / $engine_count}]

# Every engine's registers are centred in their own slot in the middle of
# the band, and then engine 0's move three slots east, into engine 3's
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^g_engine\\?\[(\d+)\\?\]\.} [$inst getName] -> engine] &&
        [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        dict lappend registers $engine $inst
    }
}
dict for {engine insts} $registers {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set slot_index [expr {$engine == 0 ? 3 : $engine}]
    set shift_x [expr {round([lindex $mouths 0] + ($slot_index + 0.5) * $slot - $sum_x / [llength $insts])}]
    set shift_y [expr {round(($band_y0 + $band_y1) / 2 - $sum_y / [llength $insts])}]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
    }
}

file mkdir $stage_dir/bad
write_db $stage_dir/bad/4_place_engine_moved.odb
