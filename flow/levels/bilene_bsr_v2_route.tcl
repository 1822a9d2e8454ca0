# ============================================================================
# bilene_bsr_v2_route.tcl
# Global-route layer adjustments of the derivative
# ============================================================================

# With the engines fenced in their slots, 0.25 on every layer left the band's
# horizontal tracks one short in each gcell of a column at x = 105 um, from
# y = 64 to 138 um, on M2, M4 and M6 (55 gcells after 20 extra iterations,
# none converged), since every net between the western engines and the mover
# crosses there. At 0.10 on M4 to M7, which run v2-7 had left at 34%, 14%,
# 24% and 1%, the same placement routes globally without overflow in 2.2 min,
# with M2 at 45% against 51% for run v2-7's unfenced engines.
set grt_adjustments {M2-M3 0.25 M4-M7 0.10}
