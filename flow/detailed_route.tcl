# =============================================================================
# detailed_route.tcl
# Detailed routing with antenna repair
# =============================================================================

source flow/common.tcl

set ::clock_tree_built 1
open_stage 8_global_route
source_hook detailed_route

# A level whose routing is a listed miss stops after a bounded number of
# passes, so that its violations are reported and the layout goes on to GDS.
detailed_route -output_drc $reports/route_drc.rpt \
               -bottom_routing_layer $design(min_layer) -top_routing_layer $design(max_layer) \
               -save_guide_updates -verbose 1 \
               {*}[expr {$route(end_iteration) > 0 ? [list -droute_end_iter $route(end_iteration)] : {}}]

check_antennas -report_file $reports/antenna.rpt

save_stage 9_detailed_route
