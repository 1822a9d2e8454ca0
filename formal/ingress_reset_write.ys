# ============================================================================
# ingress_reset_write.ys
# Miter of ingress against its session count written in reset
# ============================================================================

# The driver reads the gate copy of bsr_ingress at the label gate and writes
# the AIGER file after the label miter.

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

read_verilog rtl/bsr_reset_sync.v rtl/bsr_ingress.v
read_verilog formal/ingress_reset_write_top.v
hierarchy -check -top ingress_reset_write_top

gate:
proc

# ----------------------------------------------------------------------------
# Gold and gate
# ----------------------------------------------------------------------------

copy ingress_reset_write_top gate_top
rename ingress_reset_write_top gold_top
chtype -set bsr_ingress_gate gate_top/u_ingress
select -assert-count 1 gate_top/t:bsr_ingress_gate
flatten gold_top gate_top
select -assert-none gold_top/t:bsr_* gate_top/t:bsr_*
memory -nordff gold_top gate_top
opt_clean

# The out-of-range selects in the ingress compactor give x bits that no
# output uses. They are tied to 0 in both copies alike.
async2sync
setundef -zero

# Both copies start from zeros, which is the synchronizer in reset.
setundef -zero -init

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

miter -equiv -flatten gold_top gate_top miter
hierarchy -top miter
techmap
opt -fast
setundef -zero
formalff -clk2ff
simplemap
dffunmap
aigmap
opt_clean
check -assert

miter:
