# ============================================================================
# scan_shift.sdc
# Scan shift mode constraints, in ps and fF
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks shift at 100 MHz in phase, so paths between them are timed
create_clock -name clk_core   -period 10000 -waveform {0 5000} [get_ports clk_core]
create_clock -name clk_egress -period 10000 -waveform {0 5000} [get_ports clk_egress]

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
set_load 4 [all_outputs]

# Shift mode holds scan_en high
set_case_analysis 1 [get_ports scan_en]

# Time the resets through the synchronizers' asynchronous clear, as in func
set ::sta_preset_clear_arcs_enabled 1

# ----------------------------------------------------------------------------
# Ports on clk_core: ingress, scan and core reset
# ----------------------------------------------------------------------------

# The tester drives the resets in step with the shift clock
set core_reference [at_mean_arrival clk_core]

set core_inputs  [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tid* s_axis_tvalid
                             scan_en scan_in* rst_core_n}]
set core_outputs [get_ports {s_axis_tready scan_out*}]
set_input_delay  {*}$core_reference -max 3000 $core_inputs
set_input_delay  {*}$core_reference -min 0    $core_inputs
set_output_delay {*}$core_reference -max 3000 $core_outputs
set_output_delay {*}$core_reference -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Ports on clk_egress: egress and egress reset
# ----------------------------------------------------------------------------

set egress_reference [at_mean_arrival clk_egress]

set egress_inputs  [get_ports {m_axis_tready rst_egress_n}]
set egress_outputs [get_ports m_axis_* -filter "direction == output"]
set_input_delay  {*}$egress_reference -max 3000 $egress_inputs
set_input_delay  {*}$egress_reference -min 0    $egress_inputs
set_output_delay {*}$egress_reference -max 3000 $egress_outputs
set_output_delay {*}$egress_reference -min 0    $egress_outputs

# ----------------------------------------------------------------------------
# Clock crossing, egress FIFO
# ----------------------------------------------------------------------------

# The Gray pointers and each domain's reset copy enter the other clock only at
# the D pin of a bsr_sync first stage (register sync_meta). Its capture is
# asynchronous in every mode, and while scan_en is high the flop takes SI, not
# D, so no path from the other clock keeps a hold check there. The paths from
# the other clock's registers are bounded as in func; the reset port's path
# through the reset synchronizer's clear keeps the shift period as its bound,
# since the tester drives the reset 3 ns after the shift edge. The shift path
# into the same flop (SI) stays timed.
set synchronizer_inputs [get_pins *sync_meta*/D]
foreach {launch capture} {clk_core clk_egress clk_egress clk_core} {
    set captured {}
    foreach pin [all_registers -clock $capture -data_pins] {
        if {[lsearch -exact $synchronizer_inputs $pin] >= 0} {
            lappend captured $pin
        }
    }
    set launching [all_registers -clock $launch]
    set_max_delay 1000 -ignore_clock_latency -from $launching -to $captured
    set_false_path -hold -from [get_clocks $launch] -to $captured
}
