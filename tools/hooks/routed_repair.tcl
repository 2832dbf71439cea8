# =============================================================================
# routed_repair.tcl
# Place-and-route tool repair rounds on the routed layout
# =============================================================================

# Setup and hold repair on extracted wires, with detailed routing after each
# round; rounds that lose are taken back. Slew and capacitance are repaired
# on the routes too, the nets under case analysis among them: on the layout
# of the first run after signoff-1, the scan enable still reached two clock
# gates' test enables at 0.349 ns against 0.32 ns. A layout whose routing
# stopped with violations is not repaired, since each round would route it
# again.
if {[route_clean]} {
  set_effort high
  # Port buffers stay where the level's settings ask for it (see repair_place.tcl).
  if {$::repair(keep_port_buffers)} {
    set_opt_config -keep_port_buffers 1
  }
  # Setup slack kept in hand where the level's settings give it
  # (repair(routed_setup_margin)), else none.
  set margin [expr {[info exists ::repair(routed_setup_margin)] ? $::repair(routed_setup_margin) : 0}]
  repair_routed_timing -rounds 4 -hold_margin $::cts(hold_margin) -setup_margin $margin \
                       -extract_args [list -ext_model_file $::route(rc_rules)] \
                       -design_args [list -slew_margin $::repair(slew_margin) -cap_margin $::repair(cap_margin) \
                                          -case_ports] \
                       -route_args [list -bottom_routing_layer $::design(min_layer) \
                                         -top_routing_layer $::design(max_layer)]
}
