# =============================================================================
# abstract.tcl
# Place-and-route tool settings for the partition's LEF
# =============================================================================

# The layers that the partition's routes fill are closed except within 3 um of
# the boundary, where their shapes stay, so that the top's router reaches the
# pins at the edge. Run route-2, with each layer closed whole, left the top's
# router with pins behind the obstructions.
set ::tool_options(write_abstract_lef) {-edge_detail 3}
