# ============================================================================
# floorplan_engine_moved.tcl
# Placed design with engine 0's registers in engine 3's slot
# ============================================================================

set stage_dir $::env(STAGE_DIR)
read_db $stage_dir/4_place.odb

set block [ord::get_db_block]

# Every register of engine 0 moves 102 um east, which is three slots of
# the band between the channel mouths
set moved 0
foreach inst [$block getInsts] {
    if {[regexp {^g_engine\\?\[0\\?\]\.} [$inst getName]] && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 102060}] $y
        incr moved
    }
}
if {!$moved} {
    puts "no register of engine 0 to move"
    exit 1
}

file mkdir $stage_dir/bad
write_db $stage_dir/bad/4_place_engine_moved.odb
