# ============================================================================
# synth.tcl
# Stock synthesis, with recoded state registers renamed
# ============================================================================

# Yosys recodes some state machines to one-hot and gives the new, wider
# register the name of the RTL's binary one, so a comparison with the RTL
# pairs bits that mean different things. After the coarse pass that maps the
# state machines, each recoded register takes an _onehot suffix.
proc synth {args} {
    yosys synth {*}$args
    set run [lsearch -exact $args -run]
    if {$run < 0 || [lindex $args [expr {$run + 1}]] ne ":fine"} {
        return
    }
    set wires [yosys tee -q -s result.string select -list \
        {t:$dff} {n:$auto$fsm_map*} %i {%co:+[Q]} w:* %i]
    yosys cd $::env(DESIGN_NAME)
    foreach path [split [string trim $wires] "\n"] {
        set name [string range $path [expr {[string first / $path] + 1}] end]
        yosys rename "\\$name" "\\${name}_onehot"
    }
    yosys cd ..
}

source $::env(SCRIPTS_DIR)/synth.tcl
