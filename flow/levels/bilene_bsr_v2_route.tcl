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
#
# On run v2-12's placement the detailed route's first pass left 57,132
# markers, 36,000 of them on M2 (18,535 end-of-line keep-out, 5,224 shorts)
# and 12,000 on M3, where global route had put 49% and 44% of their tracks,
# against 19% to 39% on M4 to M6 and 3% on M7. At 0.50 on M2 and 0.35 on M3
# the same placement routes globally without overflow in 9 extra iterations,
# with 25% less demand on M2, 8% less on M3 and 2.5% more wire (section 8.3).
set grt_adjustments {M2 0.50 M3 0.35 M4-M7 0.10}
