# ============================================================================
# image.tcl
# Layout picture of a stage database, drawn headless
# ============================================================================

set stage_dir $::env(STAGE_DIR)
set stage     $::env(IMAGE_STAGE)

# Run once to load the database, and again inside the hidden GUI to draw it
if {![gui::enabled]} {
    read_db $stage_dir/$stage.odb

    # A placed database is routed globally for its congestion map alone, and
    # the route is not kept
    if {[info exists ::env(IMAGE_CONGESTION)]} {
        set_routing_layers -signal M2-M7 -clock M2-M7
        set_global_routing_layer_adjustment M2-M7 0.25
        global_route -allow_congestion -congestion_iterations 30 -verbose \
            -congestion_report_file $stage_dir/reports/${stage}_congestion.rpt
    }

    gui::show "source [file normalize [info script]]" false
    exit
}

# Routing layers would hide the cells, so only the grid's picture shows M9
gui::set_display_controls "Layers/*" visible false
if {$stage eq "3_pdn"} {
    gui::set_display_controls "Layers/M9" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Blockages/*" visible true

file mkdir $stage_dir/images
save_image -width 1200 $stage_dir/images/$stage.png

# Congestion map of the global route
if {$stage eq "6_1_grt" || [info exists ::env(IMAGE_CONGESTION)]} {
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -width 1200 $stage_dir/images/${stage}_congestion.png
}
