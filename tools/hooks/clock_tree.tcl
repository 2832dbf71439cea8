# =============================================================================
# clock_tree.tcl
# Place-and-route tool settings for the clock trees
# =============================================================================

set_effort high
# Port buffers stay through the tree's timing repair where the level's
# settings ask for it (see repair_place.tcl).
if {$::repair(keep_port_buffers)} {
  set_opt_config -keep_port_buffers 1
}
