# =============================================================================
# repair_place.tcl
# Place-and-route tool settings for repair after placement
# =============================================================================

set_effort high
set_opt_config -close_reachable 1 -area_per_period 5
# Port buffers stay through later repairs where the level's settings ask for
# it (see repair(keep_port_buffers)).
if {$::repair(keep_port_buffers)} {
  set_opt_config -keep_port_buffers 1
}

# The scan enable and test mode nets, which case analysis holds in the
# functional constraints, are buffered too.
set ::tool_options(repair_design) {-case_ports}
