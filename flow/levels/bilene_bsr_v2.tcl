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

# Share of each engine region's sites that the second placement pass leaves
# to other logic, in percent (flow/place.tcl). With none, run v2-11's
# engines' columns of the band were 64% full after placement against 46 to
# 49% east of them. At 60 they were 52 to 54% and at 45 50 to 51%, with the
# eastern columns at 46 to 49% in both (Closure of the Derivative, section
# 8.3).
set engine_band_density 45

# Widest spread of a clock net's driver and register pins that the tree stage
# leaves alone, in um (flow/cts.tcl). With the engines' columns emptied, the
# context registers of each source spread over the band, and their leaf nets
# left 107 clock pins over 60 ps of slew at TT; split at 40 um, the worst pin
# read 24.1 ps (Closure of the Derivative, section 8.3).
set clock_leaf_span 40.0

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
