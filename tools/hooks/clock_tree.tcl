# =============================================================================
# clock_tree.tcl
# Place-and-route tool settings for the clock trees
# =============================================================================

# At the top, axi_clk and clk are timed together, so the axi_clk tree waits
# for the clk tree, which is balanced to the partitions' insertion delay.
set_effort high
if {$::level eq "cce_top"} {
  set ::cts_tool_options {-latency_for_inputs trees}
}
