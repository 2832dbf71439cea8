# =============================================================================
# global_place.tcl
# Place-and-route tool settings for global placement
# =============================================================================

# Higher effort places again on new logic, and repair goes on past the worst
# end to the others that are within reach.
set_effort high
set_opt_config -close_reachable 1 -area_per_period 5
