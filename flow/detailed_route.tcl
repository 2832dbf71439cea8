# =============================================================================
# detailed_route.tcl
# Detailed routing with antenna repair
# =============================================================================

source flow/common.tcl

set ::clock_tree_built 1
open_stage 8_global_route
source_hook detailed_route

detailed_route -output_drc $reports/route_drc.rpt \
               -bottom_routing_layer $design(min_layer) -top_routing_layer $design(max_layer) \
               -save_guide_updates -verbose 1

check_antennas -report_file $reports/antenna.rpt

save_stage 9_detailed_route
