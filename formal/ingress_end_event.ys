# ============================================================================
# ingress_end_event.ys
# Ingress end event without the beat qualifier
# ============================================================================

# The driver runs this script up to the label drive, connects end_event in
# the gate copy, and runs it again from the label prove.

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

read_verilog rtl/bsr_ingress.v
hierarchy -check -top bsr_ingress
proc
opt_clean

# ----------------------------------------------------------------------------
# Gold and gate
# ----------------------------------------------------------------------------

copy bsr_ingress gate
rename bsr_ingress gold
select -assert-count 1 gate/w:end_event %ci1 gate/w:nal_beat %co1 %i gate/w:s2_last %co1 %i t:$and %i
cd gate
delete w:end_event %ci1 t:$and %i

drive:

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

prove:
cd
memory -nordff
opt_clean
check -assert

# The blacklisted wires are combinational, and differ only in cycles in
# which no NAL beat is accepted. Every register and every output stays
# matched.
equiv_make -blacklist formal/ingress_end_event.blacklist gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_status
equiv_induct -seq 1
equiv_status -assert
