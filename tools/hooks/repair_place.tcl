# =============================================================================
# repair_place.tcl
# Place-and-route tool settings for repair after placement
# =============================================================================

set_effort high
set_opt_config -close_reachable 1 -area_per_period 5
