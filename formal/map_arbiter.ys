# ============================================================================
# map_arbiter.ys
# Map arbiter with a stuck turn bit, equivalence to the RTL
# ============================================================================

# The driver writes the gate copy bsr_config_gate and reads it, with
# map_arbiter_top.v and its defines, ahead of this script.

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

read_verilog rtl/bsr_config.v rtl/bsr_sram_64x28.v sim/fakeram7_64x28.v
chparam -set NUM_ENGINES 3 bsr_config bsr_config_gate
hierarchy -check
proc
opt_clean

# ----------------------------------------------------------------------------
# Gold and gate
# ----------------------------------------------------------------------------

copy map_arbiter_top gate
rename map_arbiter_top gold
chtype -set bsr_config_gate gate/u_config
select -assert-count 1 gate/t:bsr_config_gate
select -assert-count 1 gold/t:bsr_config

flatten gold gate
select -assert-none gold/t:bsr_* gate/t:bsr_* gold/t:fakeram* gate/t:fakeram*
delete gold/t:$scopeinfo gate/t:$scopeinfo
memory -nordff gold gate
opt_clean gold gate
check -assert gold gate

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

equiv_make gold gate equiv
hierarchy -top equiv
opt_merge
equiv_simple -seq 2
equiv_status
equiv_induct -seq 1
equiv_status -assert
