# ==============================================================================
# bilene_bsr_v2.limits.toml
# Specification limits of the Bilene-BSR payload-rate derivative
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 230000                              # ceiling on placed cells

[limits]
ir_drop_pct = 3                             # static drop on each rail

[timing]
max_delay_ns = 1.0                          # crossings bounded by the faster clock's period

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.111                      # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_egress"
modes          = ["func"]
period_ns      = 1.0                        # 1.0 GHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["scan_shift"]
period_ns      = 10.0                       # 100 MHz shift
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Ingress, west edge, DMA port adjacent
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "s_axis_tready"
modes     = ["func"]
output_ns = [0.0, 0.4]
load_ff   = 4

[[timing.port]]
name     = "s_axis_*"
modes    = ["func"]
input_ns = [0.0, 0.4]

# ------------------------------------------------------------------------------
# Egress, east edge, transport block across a channel
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "m_axis_tready"
modes    = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
output_ns = [0.0, 0.5]
load_ff   = 12

# ------------------------------------------------------------------------------
# Scan shift, every port, tester budget
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
load_ff   = 4

# ------------------------------------------------------------------------------
# Input drivers, clocks included
# ------------------------------------------------------------------------------

[[timing.port]]
name   = "*"
driver = "BUFx2_ASAP7_75t_R"

# ------------------------------------------------------------------------------
# Routing and power
# ------------------------------------------------------------------------------

[routing]
top_layer        = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"                     # M8 and M9 for power

[power]
macro_mw = { fakeram_256x64 = 2.5, fakeram7_64x256 = 2.5, fakeram7_64x28 = 2.5, fakeram_32x46 = 2.5, fakeregfile_64x64 = 3.0 }

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_payload_bytes_per_cycle"    # FIGURE payload_bytes_per_cycle of the sustained workload
min    = 15.0

[[goal]]
figure = "die_area_um2"                     # outline fixed at RTL freeze: 3:2 core at 56%, 274.482 x 184.410 um die
max    = 50618
