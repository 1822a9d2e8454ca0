# ============================================================================
# pdn.tcl
# Power grid from the M1 rails to the M9 bump layer
# ============================================================================

source [file dirname [info script]]/common.tcl

read_stage 2_floorplan 0

# ============================================================================
# Supplies
# ============================================================================

global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ============================================================================
# Core grid
# ============================================================================

# Rails on M1 and M2, M5 and M6 straps over cells and macros alike, M7 to
# join M6 to M8, and M8 and M9 for power alone. M9 carries the block's pins.
#
# The widths follow the static drop on run 6's layout, which had M6 0.288 um,
# M7 0.544 um at 10.8 um and M8/M9 1.6 um at 10.8 um, and read 8.39% (VDD)
# and 13.65% (VSS) against 3%, worst at the egress FIFO macros:
# - M6 at 0.576 um and M7 at a 5.4 um pitch: the run's global route used
#   21% of M6 and 0.7% of M7, so the signal layers can spare the tracks.
# - M8 and M9 at 1.9 um on a 6 um pitch. The deck allows 2.0 um at most and
#   wants 1.0 um between straps this long. A 16 um pad then covers two or
#   three straps of its net, each a feed point.
# - The macros' own grids add dense M5 and M7 over each macro, so that a
#   macro's current rises through many vias over its own area instead of
#   running sideways along M4, M5 and M6 to the core straps. The egress FIFO
#   slices (3 mW each on 8.4 x 28 um) are the densest load of the block.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.900 -spacing 1.100 -pitch 6.0 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.900 -spacing 1.100 -pitch 6.0 -offset 2.000

# V6 and V8 arrays need a wider cut pitch than pdngen picks, or the deck's
# via spacing rules fail
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grids
# ============================================================================

# Each macro's supply stripes run along M4. Over the macro, M5 stripes on a
# 0.96 um pitch take them up to the core's M6, and M7 stripes on a 2.176 um
# pitch join M6 to M8. All macros stand upright (R0, R180, MX, MY).
define_pdn_grid -name macro -voltage_domains CORE -macro \
    -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe  -grid macro -layer M5 -width 0.120 -spacing 0.120 -pitch 0.960 -offset 0.300
add_pdn_stripe  -grid macro -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset 0.300
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
add_pdn_connect -grid macro -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macro -layers {M7 M8}

pdngen

# pdngen puts V7 arrays where a macro stripe overlaps a core M8 strap by
# less than a cut. They join nothing that other vias don't and break the
# deck's enclosure rule, so they are removed before the grid is checked.
set removed_vias [remove_unenclosed_grid_vias [ord::get_db_block]]
set report [open $stage_dir/reports/3_pdn_supply_vias.txt w]
foreach via $removed_vias {
    puts $report $via
}
close $report
puts "PDN: [llength $removed_vias] supply vias removed that stood outside a strap"

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

write_stage_report 3_pdn
write_db $stage_dir/3_pdn.odb
