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
# join M6 to M8, and M8 and M9 for power alone. M9 carries the block's pins,
# on a pitch fine enough for every 16 um bump to cover a strap of its net.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 10.8 -offset 2.000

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

# Each macro's supply stripes run along M4 and drop to the core grid's M5
define_pdn_grid -name macro_upright -voltage_domains CORE -macro \
    -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macro_upright -layers {M4 M5}

define_pdn_grid -name macro_turned -voltage_domains CORE -macro \
    -orient {R90 R270 MXR90 MYR90} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macro_turned -layers {M4 M5}

pdngen

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

write_stage_report 3_pdn
write_db $stage_dir/3_pdn.odb
