# ============================================================================
# eco_swaps.tcl
# Threshold-voltage swaps on the routed database after the marker stage,
# judged on its extracted parasitics; every wire is kept
# ============================================================================

source [file dirname [info script]]/common.tcl

read_stage 6_4_eco_markers
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
source [file dirname [info script]]/eco_timing.tcl

# The ECO stage judges its changes on the parasitics of the route before
# them, and its reroute of the changed nets, with the nets in the halo of
# each changed cell, changes the wires it judged on: on run v2-12 the ECO
# stage left +3.4 ps of setup at SS by its own reading, and the extraction
# of its reroute read -16.9 ps. This stage reads the extraction of the
# rerouted database and mends what is left with threshold-voltage twins
# alone, which share their pins and obstructions, so no wire changes and
# the extraction it reads stays that of the result.
foreach corner {ss ff} {
    read_spef -corner $corner $stage_dir/6_4_eco_markers.spef
}

# The margins of the ECO stage
set swap_margin 3
set hold_margin 5

set setup_before [worst max ss]
set hold_before  [worst min ff]
set electrical_before [electrical_misses $stage_dir/reports/6_5_eco_swaps_electrical_entry.txt]
puts [format "ECO swaps entry: setup %.1f ps at SS, hold %.1f ps at FF, %d slew or capacitance misses" \
          $setup_before $hold_before $electrical_before]

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}

set swaps {}
if {$setup_before < $swap_margin} {
    log_step "threshold-voltage swap"
    set swaps [vt_setup_swaps $db $swap_margin]
}
set hold_swaps {}
if {[worst min ff] < $hold_margin} {
    log_step "hold threshold-voltage swaps"
    set hold_swaps [vt_hold_swaps $db $block $hold_margin]
}

# Every changed cell must keep its footprint and its pins, so that every
# wire still meets its pins
set changed 0
foreach inst [$block getInsts] {
    set from [dict get $masters [$inst getName]]
    set to [$inst getMaster]
    if {$from eq $to} {
        continue
    }
    incr changed
    set pins_from [lsort [lmap mterm [$from getMTerms] {$mterm getName}]]
    set pins_to   [lsort [lmap mterm [$to getMTerms] {$mterm getName}]]
    if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight] ||
        $pins_from ne $pins_to} {
        utl::error FLW 90 "ECO swaps: [$inst getName] changed from [$from getName] to [$to getName], another footprint"
    }
}

set file [open $stage_dir/reports/6_5_eco_swaps.txt w]
puts $file [join [concat $swaps $hold_swaps] \n]
close $file
set electrical_after [electrical_misses $stage_dir/reports/6_5_eco_swaps_electrical.txt]
puts [format "ECO swaps: %d cells to SLVT, %d to RVT, %d cells changed; setup %.1f ps at SS, hold %.1f ps at FF, %d slew or capacitance misses" \
          [llength $swaps] [llength $hold_swaps] $changed [worst max ss] [worst min ff] $electrical_after]

log_step "write"
write_db $stage_dir/6_5_eco_swaps.odb
log_step done
