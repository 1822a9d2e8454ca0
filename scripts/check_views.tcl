# ============================================================================
# check_views.tcl
# Port slacks of the layout or of a timing model
# ============================================================================

set corner $::env(CORNERS)
set mode   $::env(VIEW_MODE)
set output $::env(PORT_SLACKS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The layout is read with its extracted parasitics and the block's derates.
# The model is instanced alone in a wrapper, its setup view for late paths
# and its hold view for early ones. Neither session has a driving cell on
# any input, as the models were written (flow/views.tcl).
if {$::env(VIEW_ROLE) eq "layout"} {
    source $::env(FLOW_DIR)/common.tcl
    read_stage 6_final
    read_spef $stage_dir/6_5_eco_swaps.spef
} else {
    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    read_lef $::env(VIEWS_DIR)/bilene_bsr.lef
    read_liberty -max $::env(MODEL)
    read_liberty -min $::env(HOLD_MODEL)
    read_verilog $::env(WRAPPER)
    link_design view_top
}

# ----------------------------------------------------------------------------
# Clocks, loads and mode
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    create_clock -name clk_core   -period 1111 [get_ports clk_core]
    create_clock -name clk_egress -period 1000 [get_ports clk_egress]
    set_load 4  [get_ports s_axis_tready]
    set_load 12 [get_ports m_axis_* -filter "direction == output"]
    set_case_analysis 0 [get_ports scan_en]
} else {
    create_clock -name clk_core   -period 10000 -waveform {0 5000} [get_ports clk_core]
    create_clock -name clk_egress -period 10000 -waveform {0 5000} [get_ports clk_egress]
    set_load 4 [all_outputs]
    set_case_analysis 1 [get_ports scan_en]
    set ::sta_preset_clear_arcs_enabled 1
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_propagated_clock [all_clocks]

if {$::env(VIEW_ROLE) eq "layout"} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -net_delay
    set typical_only_macros [get_lib_cells {*/fakeram* */fakeregfile*}]
    set_timing_derate -early 0.90 -cell_delay $typical_only_macros
    set_timing_derate -late  1.10 -cell_delay $typical_only_macros
}

# ----------------------------------------------------------------------------
# Port budgets from the clock ports
# ----------------------------------------------------------------------------

# Both sessions count the budgets from the clock ports, so that a port's
# slack differs between them only by the model's own error
proc port_budget {clock budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay  -clock $clock -max $budget $inputs
        set_input_delay  -clock $clock -min 0       $inputs
    }
    if {[llength $outputs]} {
        set_output_delay -clock $clock -max $budget $outputs
        set_output_delay -clock $clock -min 0       $outputs
    }
}

set ingress_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tid* s_axis_tvalid}]
set egress_outputs [get_ports m_axis_* -filter "direction == output"]

if {$mode eq "func"} {
    port_budget clk_core   400 $ingress_inputs [get_ports s_axis_tready]
    port_budget clk_egress 500 [get_ports m_axis_tready] $egress_outputs

    # Paths between the clocks are bounded by the block's own constraints
    set_clock_groups -asynchronous -group clk_core -group clk_egress
    set compared [get_ports {s_axis_* m_axis_*}]
} else {
    port_budget clk_core   3000 [concat $ingress_inputs [get_ports {scan_in* rst_core_n}]] \
        [get_ports {s_axis_tready scan_out*}]
    port_budget clk_egress 3000 [get_ports {m_axis_tready rst_egress_n}] $egress_outputs
    set compared [get_ports {s_axis_* m_axis_* scan_in* scan_out* rst_core_n rst_egress_n}]
}

# ----------------------------------------------------------------------------
# Worst slack of each port
# ----------------------------------------------------------------------------

set file [open $output w]
foreach port $compared {
    set name [get_full_name $port]
    foreach delay {max min} {
        if {[get_property $port direction] eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 100]
        } else {
            set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 100]
        }
        set worst ""
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            set worst none
        }
        puts $file "$name $delay $worst"
    }
}
close $file
puts "wrote [llength $compared] ports to $output"
