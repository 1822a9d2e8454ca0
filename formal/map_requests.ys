# ============================================================================
# map_requests.ys
# Model of the engines' map requests, for PDR
# ============================================================================

# The driver reads map_requests_top.v with its defines first, and writes
# the AIGER file after this script.

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

read_verilog rtl/bsr_clock_gate.v rtl/bsr_engine.v rtl/bsr_engine_parser.v
read_verilog rtl/bsr_engine_packer.v rtl/bsr_syntax_sequencer.v
read_verilog rtl/bsr_dispatch.v rtl/bsr_config.v rtl/bsr_sram_32x46.v rtl/bsr_sram_64x28.v
read_verilog -lib sim/fakeram_32x46.v sim/fakeram7_64x28.v
read_verilog -sv formal/icg_sampled_enable.v
hierarchy -check -top map_requests_top
proc
opt_clean

# ----------------------------------------------------------------------------
# Cut units
# ----------------------------------------------------------------------------

# The parser, sequencer and packer of each engine and both macros are
# removed, and their outputs become free inputs. The proof then holds for
# any behaviour of them.
delete t:bsr_engine_parser t:bsr_syntax_sequencer t:bsr_engine_packer t:fakeram_32x46 t:fakeram7_64x28
flatten
select -assert-none t:bsr_* t:ICG* t:fakeram*
delete t:$scopeinfo
setundef -undriven -anyseq

# ----------------------------------------------------------------------------
# Clocks and AIGER
# ----------------------------------------------------------------------------

# Every register starts at zero, with clk2fflogic's samples of the clocks
memory -nordff
setundef -zero -init
opt -fast
clk2fflogic
setundef -zero -init
opt -fast
techmap
opt -fast
simplemap
dffunmap
aigmap
setundef -zero
opt_clean
check -assert
select -assert-count 1 o:requests_clash
