# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

source [file dirname [info script]]/common.tcl

read_stage 6_2_route
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ============================================================================
# Parasitics of the routed database
# ============================================================================

foreach corner {ss ff} {
    read_spef -corner $corner $stage_dir/6_2_route.spef
}

proc worst {delay corner} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
set setup_before [worst max ss]
set hold_before  [worst min ff]
puts [format "ECO entry: setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_before]

# ============================================================================
# Repair
# ============================================================================

if {$setup_before < 0 || $hold_before < 0} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }

    # The stored guides predate the last legalization of the route stage,
    # which the repairer's estimates stop at, so they are made afresh
    log_step "global route"
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing

    log_step "repair"
    global_route -start_incremental
    if {$setup_before < 0} {
        repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -verbose
    }
    repair_timing -hold -hold_margin 5 -allow_setup_violations -verbose

    # Only new and resized cells move in legalization
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] ||
            [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # Nets whose pins changed or moved lose their wires
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq
            [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && $net ni $touched} {
                lappend touched $net
            }
        }
    }
    foreach net $touched {
        odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: [llength $touched] nets rerouted"
    global_route -end_incremental

    log_step "detailed route"
    detailed_route -or_seed 7 \
        -output_drc $stage_dir/reports/6_3_eco_drc.rpt -verbose 1
    check_antennas -report_file $stage_dir/reports/6_3_eco_antennas.txt

} else {
    puts "ECO: no violation, nothing changed"
}

write_db $stage_dir/6_3_eco.odb
log_step done
