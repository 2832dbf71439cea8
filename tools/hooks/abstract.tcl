# =============================================================================
# abstract.tcl
# Place-and-route tool settings for the partition's LEF
# =============================================================================

# The layers that the partition's routes fill are closed except within 3 um of
# the boundary, where their shapes stay, so that the top's router reaches the
# pins at the edge. Run route-2, with each layer closed whole, left the top's
# router with pins behind the obstructions.
# Shapes near the boundary are written as drawn, not grown to merge: grown by
# the default factor, the routes that leave the south pins on M5 merged into
# one obstruction over the pins, and the top's router left 348 M5 spacing
# violations against it (run route-4). Written as drawn, the same top routed
# with none (trial-5a, runs/README.rst).
set ::tool_options(write_abstract_lef) {-edge_detail 3 -bloat_factor 0}
