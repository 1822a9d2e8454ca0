# ============================================================================
# engine_structure.ys
# Engine with structure_q loaded in every cycle, equivalence to the RTL
# ============================================================================

# The driver runs this script up to the label mutant, drives the load of
# structure_q in the gate copy of the sequencer, and runs it again from the
# label.

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

read_verilog rtl/bsr_clock_gate.v rtl/bsr_engine.v rtl/bsr_engine_parser.v
read_verilog rtl/bsr_engine_packer.v rtl/bsr_syntax_sequencer.v
read_verilog -sv formal/icg_sampled_enable.v
read_verilog formal/engine_structure_top.v
chparam -set ENTRY_BITS 5 bsr_engine
hierarchy -check -top engine_structure_top
proc
opt_clean

# ----------------------------------------------------------------------------
# Gate sequencer
# ----------------------------------------------------------------------------

# The mux in front of structure_q, selected by start, is removed
copy bsr_syntax_sequencer bsr_syntax_sequencer_gate
cd bsr_syntax_sequencer_gate
select -assert-count 1 w:structure_q %ci3 t:$mux %i w:start %co1 %i
delete w:structure_q %ci3 t:$mux %i

mutant:
cd

# ----------------------------------------------------------------------------
# Gold and gate
# ----------------------------------------------------------------------------

copy bsr_engine bsr_engine_gate
chtype -set bsr_syntax_sequencer_gate bsr_engine_gate/u_sequencer
copy engine_structure_top gate
rename engine_structure_top gold
chtype -set bsr_engine_gate gate/u_engine
select -assert-count 1 gate/t:bsr_engine_gate
select -assert-count 1 gold/t:bsr_engine

flatten gold gate
select -assert-none gold/t:bsr_* gate/t:bsr_* gold/t:ICG* gate/t:ICG*
delete gold/t:$scopeinfo gate/t:$scopeinfo

# ----------------------------------------------------------------------------
# Probes
# ----------------------------------------------------------------------------

cd gold
connect -set probe_state u_engine.state
connect -set probe_structure u_engine.structure
connect -set probe_structure_q u_engine.u_sequencer.structure_q
connect -set probe_active u_engine.u_sequencer.active
connect -set probe_valid u_engine.u_sequencer.d_valid
cd gate
connect -set probe_state u_engine.state
connect -set probe_structure u_engine.structure
connect -set probe_structure_q u_engine.u_sequencer.structure_q
connect -set probe_active u_engine.u_sequencer.active
connect -set probe_valid u_engine.u_sequencer.d_valid
cd

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Every register of the engine is behind a clock gate, so each one samples
# its own gated clock from the global formal clock.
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

equiv_make -blacklist formal/engine_structure.blacklist gold gate equiv
hierarchy -top equiv
opt_merge

# parse_invariant must be 1 in both copies. The induction proves it with
# every other point and takes it as given in the step before.
cd equiv
equiv_add 1'1 parse_invariant_gold
equiv_add 1'1 parse_invariant_gate
cd

equiv_simple -seq 2
equiv_status
equiv_induct -seq 1
equiv_status -assert
