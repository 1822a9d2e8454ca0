# ============================================================================
# bilene_bsr_v2.tcl
# Floorplan settings of the payload-rate derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Outline of the frozen RTL of 1c0241a: its synthesized cells before the
# scan swap (13,521.5 um2) and the macros (13,650.1 um2) at 56% in a 3:2
# core, raised to 667 rows by 5,003 sites. The first full pass ran on the
# provisional core of 269.730 x 179.820 um.
set core_width      270.162
set core_height     180.090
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

# Each engine's own logic is held to a region of the band for global
# placement, sized for that logic at engine_density and centred in the
# engine's slot between the channel mouths. engine_inset keeps a strip along
# each macro row for the bank muxes. The placer pads every cell by a site
# on each side, so at 0.55 it saw each region 71% full against its target
# density of 0.60, and the packed engines made the band the busiest area of
# the global route: on run v2-9's placement, global route with 0.25 on every
# layer needed more than 13 extra iterations, against 9 for run v2-7's
# unfenced one. At 0.45 the placer sees the regions 58% full, and each
# region stays narrower than its slot.
set engine_count    3
set engine_guides   1
set engine_density  0.45
set engine_inset    8.1

# ----------------------------------------------------------------------------
# Repair and routing
# ----------------------------------------------------------------------------

# Settings taken up after run v2-7 (Closure of the Derivative). Release 1.1
# keeps its own, so that its recorded layout still rebuilds.
set scan_flop_sizing    1
set place_setup_repair  1
set macro_clock_midway  1
set repair_setup_margin 30
set grt_setup_margin    30
