# ============================================================================
# image.tcl
# Layout picture of a stage database
# ============================================================================

set stage_dir $::env(STAGE_DIR)
set stage     $::env(IMAGE_STAGE)

read_db $stage_dir/$stage.odb

gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M5 M6 M9} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true

file mkdir $stage_dir/images
gui::save_image $stage_dir/images/$stage.png 1200
exit
