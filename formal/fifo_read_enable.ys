# ============================================================================
# fifo_read_enable.ys
# Slice 1 FIFO read enable, equivalence to the RTL
# ============================================================================

# The driver defines READ_ENABLE, the constant on slice 1's macro pin.

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

read_verilog rtl/bsr_sync.v rtl/bsr_regfile_64x64.v
read_verilog rtl/bsr_egress_fifo.v rtl/bsr_egress.v
read_verilog sim/fakeregfile_64x64.v
read_verilog formal/bsr_regfile_64x64_tied.v
read_verilog formal/fifo_read_enable_top.v
hierarchy -check
proc

# ----------------------------------------------------------------------------
# Gold and gate
# ----------------------------------------------------------------------------

copy bsr_egress_fifo bsr_egress_fifo_gate
select -assert-count 1 bsr_egress_fifo_gate/g_slice?1?.u_ram
chtype -set bsr_regfile_64x64_tied bsr_egress_fifo_gate/g_slice?1?.u_ram
select -assert-count 1 bsr_egress_fifo_gate/t:bsr_regfile_64x64_tied
select -assert-count 2 bsr_egress_fifo_gate/t:bsr_regfile_64x64

copy fifo_read_enable_top gold
copy fifo_read_enable_top gate
chtype -set bsr_egress_fifo_gate gate/u_egress_fifo
select -assert-count 1 gate/t:bsr_egress_fifo_gate
select -assert-count 1 gold/t:bsr_egress_fifo

flatten gold gate
select -assert-none gold/t:bsr_* gate/t:bsr_* gold/t:fakeregfile_64x64 gate/t:fakeregfile_64x64

# ----------------------------------------------------------------------------
# Probes
# ----------------------------------------------------------------------------

cd gold
connect -set probe_fetched u_egress_fifo.fetched
connect -set probe_word u_egress_fifo.read_word[127:64]
cd gate
connect -set probe_fetched u_egress_fifo.fetched
connect -set probe_word u_egress_fifo.read_word[127:64]
cd

# ----------------------------------------------------------------------------
# Memories and clocks
# ----------------------------------------------------------------------------

# Memories are mapped before clk2fflogic, so every word is a named register
# on both sides. Mapped after it, the sampled write port has a different
# name in each copy and the words cannot be matched in one step.
select gold gate
memory -nordff
opt -fast
clk2fflogic
opt_clean
check -assert
select -clear

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

equiv_make -blacklist formal/fifo_read_enable.blacklist gold gate equiv
hierarchy -top equiv

# Both copies now read the shared $equiv outputs, so the write side and the
# memories are identical cell for cell and are merged. Merged registers start
# equal, which is the common power-up state that the proof assumes anyway.
opt_merge

# Signals that carry slice 1 data need the fetch flag of the step before,
# so they go to the induction. Everything else is proven from its own cone.
select -set slice_data w:m_axis_tdata w:u_egress.m_axis_tdata %u w:fetched_word %u %ci1 t:$equiv %i
select -assert-count 192 @slice_data
equiv_simple -seq 2 t:$equiv @slice_data %d
equiv_status

# The induction cone stops at the gate side of every other $equiv cell.
# Cells left out only free their outputs, which cannot make a proof pass.
select -set induction w:m_axis_tdata_gold w:m_axis_tdata_gate %u w:u_egress.m_axis_tdata_gold %u w:u_egress.m_axis_tdata_gate %u w:fetched_word_gold %u w:fetched_word_gate %u %ci*:-$equiv[B] @slice_data %u
equiv_induct -seq 1 @induction
equiv_status -assert
