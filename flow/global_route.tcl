# =============================================================================
# global_route.tcl
# Global routing and repair on routed estimates
# =============================================================================

source flow/common.tcl

set ::clock_tree_built 1
open_stage 7_clock_tree
source_hook global_route

# Overflowing gcell edges in a congestion report. The router writes no report
# when no gcell edge is over capacity (route-19: the first route's final table
# read 0 overflow in every layer, and no file came). So each route first
# removes the report of an earlier run, and after a route that returned
# without an error, a missing report is written here as one with no
# violation, saying so.
proc routed_with_report {report args} {
  file delete -force $report
  global_route -congestion_report_file $report {*}$args
  if {![file exists $report]} {
    set out [open $report w]
    puts $out "# No congestion report from the router: no gcell edge over capacity (global_route.tcl)"
    close $out
    puts "global route: no gcell edge over capacity, [file tail $report] written empty"
  }
}

proc congestion_count {report} {
  if {![file exists $report]} {
    error "global route: no congestion report $report"
  }
  set text [open $report]
  set count [regexp -all {violation type:} [read $text]]
  close $text
  return $count
}

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
set_global_routing_layer_adjustment $design(min_layer)-$design(max_layer) $route(adjustment)
# A level whose overflow is a listed miss routes on with it, so that the
# detailed router and the sign-off show where it lands.
routed_with_report $reports/congestion.rpt -verbose \
             {*}[expr {$route(allow_congestion) ? "-allow_congestion" : ""}]

# -----------------------------------------------------------------------------
# Repair on the routes
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
# The scan enable and test mode nets are repaired too: the clock tree and hold
# buffers move their loads after placement, and a branch of the scan enable
# tree broke the slew limit at sign-off (run signoff-1). The slew margin on
# the routes is the level's repair(route_slew_margin).
repair_design -slew_margin $repair(route_slew_margin) -cap_margin $repair(cap_margin) {*}[tool_options repair_design]

# Logic that the functional mode holds constant behind those ports, such as
# the gate that frees the clock gates in test mode, is left alone by that
# repair, though sign-off judges its slew too: in run signoff-2 one such
# gate drove two clock gates' test enables 200 um away at 0.37 ns against
# 0.32 ns. It is repaired with the case analysis lifted.
if {[info exists repair(held_ports)]} {
  foreach port $repair(held_ports) {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $repair(route_slew_margin) -cap_margin $repair(cap_margin)
  read_constraints
  estimate_parasitics -global_routing
}
hold_reserve 1
repair_timing -setup -hold -hold_margin $cts(hold_margin)
hold_reserve 0
clear_notch
detailed_placement
check_placement -verbose

# Cells that repair moved get their routes again. The incremental route mends
# only the nets that changed, and left 1 track of overflow on the route-7
# partition and 9 on the top: the whole design is then routed again, so that
# detailed routing starts without overflow.
global_route -start_incremental
routed_with_report $reports/congestion_incremental.rpt -end_incremental \
             {*}[expr {$route(allow_congestion) ? "-allow_congestion" : ""}]
if {[congestion_count $reports/congestion_incremental.rpt]} {
  routed_with_report $reports/congestion_final.rpt -verbose \
               {*}[expr {$route(allow_congestion) ? "-allow_congestion" : ""}]
} else {
  file copy -force $reports/congestion_incremental.rpt $reports/congestion_final.rpt
}
puts "global route: [congestion_count $reports/congestion_final.rpt] overflowing edges before detailed routing"

estimate_parasitics -global_routing
report_stage_timing $reports/global_route_timing.rpt $repair(paths)

save_stage 8_global_route
