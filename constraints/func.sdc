# ============================================================================
# func.sdc
# Functional mode constraints, in ps and fF
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core   -period 1111 [get_ports clk_core]
create_clock -name clk_egress -period 1000 [get_ports clk_egress]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Every fakeram and fakeregfile view is typical only, so the macros get 10%
set typical_only_macros [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $typical_only_macros
set_timing_derate -late  1.10 -cell_delay $typical_only_macros

# ----------------------------------------------------------------------------
# Drivers, loads and mode
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [get_ports s_axis_tready]
set_load 12 [get_ports m_axis_* -filter "direction == output"]
set_load 4  [get_ports scan_out*]

# Shift is a mode of its own, so scan_en is held low here
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ingress on clk_core, west edge
# ----------------------------------------------------------------------------

set core_reference [at_mean_arrival clk_core]

set ingress_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tid* s_axis_tvalid}]
set_input_delay  {*}$core_reference -max 400 $ingress_inputs
set_input_delay  {*}$core_reference -min 0   $ingress_inputs
set_output_delay {*}$core_reference -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_reference -min 0   [get_ports s_axis_tready]

# ----------------------------------------------------------------------------
# Egress on clk_egress, east edge
# ----------------------------------------------------------------------------

set egress_reference [at_mean_arrival clk_egress]

set egress_outputs [get_ports m_axis_* -filter "direction == output"]
set_output_delay {*}$egress_reference -max 500 $egress_outputs
set_output_delay {*}$egress_reference -min 0   $egress_outputs
set_input_delay  {*}$egress_reference -max 500 [get_ports m_axis_tready]
set_input_delay  {*}$egress_reference -min 0   [get_ports m_axis_tready]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_core_n and rst_egress_n have no clock. Each reaches its bsr_reset_sync
# flops, and through their asynchronous clear the gated s_axis_tready (core)
# or m_axis_tvalid (egress) and the synchronous resets behind them, so it
# is bounded by the faster period and keeps no hold check. The unclocked
# input delay gives the bound a start, and OpenSTA times the clear arc only
# when told to.
set ::sta_preset_clear_arcs_enabled 1
set reset_inputs [get_ports {rst_core_n rst_egress_n}]
set_input_delay 0 $reset_inputs
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Clock crossing, egress FIFO
# ----------------------------------------------------------------------------

# The Gray pointers and each domain's reset copy enter the other clock only
# at the first flop of a bsr_sync (register sync_meta). That capture is
# asynchronous, so each path from the other clock is bounded by the faster
# period, free of clock latency, and keeps no hold check. The synchronizer's
# own reset stays timed as usual.
set synchronizer_inputs [get_pins *sync_meta*/D]
foreach {launch capture} {clk_core clk_egress clk_egress clk_core} {
    set captured {}
    foreach pin [all_registers -clock $capture -data_pins] {
        if {[lsearch -exact $synchronizer_inputs $pin] >= 0} {
            lappend captured $pin
        }
    }
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $launch] -to $captured
    set_false_path -hold -from [get_clocks $launch] -to $captured
}

# ----------------------------------------------------------------------------
# Scan ports and lockup latches
# ----------------------------------------------------------------------------

# scan_en is held low in this mode, so every scan flop takes D and its SI
# is a don't-care. The scan ports still get the ingress budget against
# clk_core, so that nothing is left unconstrained.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$core_reference -max 400 $scan_inputs
set_input_delay  {*}$core_reference -min 0   $scan_inputs
set_output_delay {*}$core_reference -max 400 $scan_outputs
set_output_delay {*}$core_reference -min 0   $scan_outputs

# Chains that end on the egress side and the lockup latches (clk_core,
# feeding a clk_egress flop's SI) cross between the clocks. Those paths are
# bounded like the other crossings and keep no hold check. The lockup
# latches exist only once the chains are stitched.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_egress] -to $scan_outputs
set_false_path -hold -from [get_clocks clk_egress] -to $scan_outputs
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
    set_max_delay 1000 -ignore_clock_latency -from $lockup_latches -to [get_clocks clk_egress]
    set_false_path -hold -from $lockup_latches -to [get_clocks clk_egress]
}
