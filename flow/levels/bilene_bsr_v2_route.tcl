# ============================================================================
# bilene_bsr_v2_route.tcl
# Global-route layer adjustments of the derivative
# ============================================================================

# With 0.25 on every layer, run v2-7 filled M2 to 52% and M3 to 43% and left
# M5 at 14% and M7 at 1%. Its detailed route met 47,220 markers after the
# first pass, 20,190 of them end-of-line and keep-out markers on M2, and took
# 5 h 8 min. Settings that kept more of M2 and M3 for pin access did not
# converge on run v2-9's packed engines, and neither did this one, so the
# derivative keeps it until a setting is judged on run v2-10's placement.
set grt_adjustments {M2-M7 0.25}
