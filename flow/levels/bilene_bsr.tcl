# ============================================================================
# bilene_bsr.tcl
# Floorplan settings of release 1.1
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Fixed at RTL freeze, from the frozen netlist's 9,170.3 um2 of cells and
# 13,650.1 um2 of macros at 56% in a 3:2 core
set core_width      247.482
set core_height     164.970
set core_margin     2.160

# ----------------------------------------------------------------------------
# Macro rows and band
# ----------------------------------------------------------------------------

set payload_channel 12.096
set fifo_channel    4.104
set mouth_depth     5.4

# ----------------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------------

# The two engines are left to the placer
set engine_count    2
set engine_guides   0

# ----------------------------------------------------------------------------
# Repair and routing
# ----------------------------------------------------------------------------

set scan_flop_sizing    0
set place_setup_repair  0
set macro_clock_midway  0
set repair_setup_margin 20
set grt_setup_margin    15
