# =============================================================================
# global_route.tcl
# Place-and-route tool settings for repair on the global routes
# =============================================================================

# Port buffers stay through repair on the routes where the level's settings
# ask for it (see repair_place.tcl).
if {$::repair(keep_port_buffers)} {
  set_opt_config -keep_port_buffers 1
}

# The scan enable and test mode nets are repaired too: the clock tree and hold
# buffers move their loads after placement, and a branch of the scan enable
# tree broke the slew limit at sign-off (run signoff-1).
set ::tool_options(repair_design) {-case_ports}
