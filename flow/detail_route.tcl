# ============================================================================
# detail_route.tcl
# Detailed routing and antenna repair
# ============================================================================

source [file dirname [info script]]/common.tcl

read_stage 6_1_grt

# The access points that global route's pin access stored are dropped before
# anything reads them, and the router finds its own. The repairs after that
# pin access resized and added cells, and on run 12's database the router
# crashed (signal 11 in dbAccessPoint::getVias) while it read the stored
# points.
set block [ord::get_db_block]
set access_indices [dict create]
set access_masters [dict create]
foreach inst [$block getInsts] {
    dict set access_indices [$inst getPinAccessIdx] 1
    dict set access_masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $access_masters {
    foreach index [dict keys $access_indices] {
        if {$index >= 0} {
            $master clearPinAccess $index
        }
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
    }
}

set ::clock_tree_built 1
read_constraints

set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
    utl::error FLW 60 "the database holds no global routes"
}

# ============================================================================
# Route
# ============================================================================

set route_args [list -or_seed 7 \
                    -output_drc $stage_dir/reports/6_2_route_drc.rpt -drc_report_iter_step 1 -verbose 1]

log_step "detailed route"
detailed_route {*}$route_args

log_step "antennas"
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 10
    detailed_route {*}$route_args
}
check_antennas -report_file $stage_dir/reports/6_2_route_antennas.txt

# ============================================================================
# Reports
# ============================================================================

log_step "reports"
estimate_parasitics -placement
write_stage_report 6_2_route
write_db $stage_dir/6_2_route.odb
log_step done
