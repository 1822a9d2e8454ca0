# ============================================================================
# floorplan_sync_apart.tcl
# Placed design with a synchronizer's first stage far from its second
# ============================================================================

set stage_dir $::env(STAGE_DIR)
read_db $stage_dir/4_place.odb

set block [ord::get_db_block]

# Move the egress copy of the core reset's first stage 30 um west and
# 30 um north, clear of the macros
set first [$block findInst {u_egress_fifo.u_core_reset_sync.sync_meta$_DFF_P_}]
if {$first eq "NULL"} {
    puts "the first stage to move is missing"
    exit 1
}
lassign [$first getLocation] x y
$first setLocation [expr {$x - 30000}] [expr {$y + 30240}]

file mkdir $stage_dir/bad
write_db $stage_dir/bad/4_place_sync_apart.odb
