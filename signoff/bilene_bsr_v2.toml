# ==============================================================================
# bilene_bsr_v2.toml
# Sign-off configuration of the payload-rate derivative
# ==============================================================================

include = ["signoff/bilene_bsr_v2.limits.toml", "signoff/bilene_bsr_v2.bumps.toml"]
name    = "bilene_bsr_v2"
design  = "designs/bilene_bsr_v2.json"
patience = 6                                # 120,000 placed cells, flat

[files]
synth = "build/bilene_bsr_v2/orfs/results/asap7/bilene_bsr/base/1_2_yosys.v"
odb   = "build/bilene_bsr_v2/6_final.odb"
gds   = "build/bilene_bsr_v2/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------------------

# The specification budgets the scan ports in shift mode only. In func they
# carry no data, and get the ingress budget and the shift mode's load.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.4]
load_ff   = 4

# ------------------------------------------------------------------------------
# Macros, from the build's platform copy
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
lef   = "build/platform/asap7/lef/fakeram_256x64.lef"
lib   = { typical = "build/platform/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
lef   = "build/platform/asap7/lef/fakeram7_64x256.lef"
lib   = { typical = "build/platform/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_64x28"
lef   = "build/platform/asap7/lef/fakeram7_64x28.lef"
lib   = { typical = "build/platform/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["sim/fakeram7_64x28.v"]

[[macro]]
name  = "fakeram_32x46"
lef   = "build/platform/asap7/lef/fakeram_32x46.lef"
lib   = { typical = "build/platform/asap7/lib/NLDM/fakeram_32x46.lib" }
model = ["sim/fakeram_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "build/platform/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "build/platform/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "every functional flop is swapped for its scan twin and stitched into 16 chains by location after global placement; scan_out is tied low in the RTL"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from the clk_core tree to the clk_egress tree; transparent on the low phase of the launching clock"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_egress_n"]
modes  = ["func"]
reason = "asynchronous resets, each released by its own domain's bsr_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_egress_n"]
modes  = ["scan_shift"]
reason = "in shift mode the tester drives both resets in step with the shift clocks"

[[crossing]]
scheme = "other"
from   = ["u_egress*"]
to     = ["scan_out*"]
modes  = ["func"]
reason = "chains that end on clk_egress flops of the egress stage or its FIFO (which of them ends a chain follows the placement); scan_en is held low in func, so scan_out carries no data, and the paths are bounded by set_max_delay"

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress_fifo.write_gray", "u_egress_fifo.read_gray"]
reason = "7-bit Gray pointers of the egress FIFO, each through a two-flop bsr_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.rst_n_out*", "u_egress_reset_sync.rst_n_out*"]
to     = ["u_egress_fifo.u_core_reset_sync.*", "u_egress_fifo.u_egress_reset_sync.*"]
reason = "each domain's reset, copied into the other domain through a two-flop bsr_sync for the FIFO's reset handshake"


# The FIFO words cross inside the fakeregfile slices, which sign-off does not
# search, so they have no entry here. Their qualification by the synchronized
# pointers is tested by the bench.
