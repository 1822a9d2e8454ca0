# ============================================================================
# floorplan_misplaced.tcl
# Placed design with an ingress pin on the east edge
# ============================================================================

set stage_dir $::env(STAGE_DIR)
read_db $stage_dir/4_place.odb

set block [ord::get_db_block]
set die   [$block getDieArea]

# Move s_axis_tvalid from the west edge to the east edge, same height
set pin [lindex [[$block findBTerm s_axis_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y0 [$box yMin]
set y1 [$box yMax]
set x1 [$die xMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x1 - $width}] $y0 $x1 $y1

file mkdir $stage_dir/bad
write_db $stage_dir/bad/4_place.odb
