# ============================================================================
# floorplan_wire_m8.tcl
# Placed design with one signal wire drawn on M8
# ============================================================================

set stage_dir $::env(STAGE_DIR)
read_db $stage_dir/4_place.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# A short M8 segment on the net of s_axis_tvalid, which the routing layer
# check must report
set net   [[$block findBTerm s_axis_tvalid] getNet]
set layer [$tech findLayer M8]
set wire  [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint 10000 10000
$encoder addPoint 20000 10000
$encoder end

file mkdir $stage_dir/bad
write_db $stage_dir/bad/4_place_wire_m8.odb
