# ============================================================================
# repair_limits.tcl
# Limits that the flow's design repairs add to the constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Fanout limit of the repairs
# ----------------------------------------------------------------------------

# The specification's constraints set no fanout limit, and the placement
# repair left a BUFx10 driving 118 select inputs in run 10. That net read
# 147 ps of slew at the far pins on placement estimates and 322 ps extracted
# at FF, over the 320 ps limit: the estimates read less than half the slew
# that extraction found on so wide a net. The repairs of the flow split
# every net of more than 64 loads; sign-off reads its own limits.
proc set_repair_fanout_limit {} {
    set_max_fanout 64 [current_design]
}
