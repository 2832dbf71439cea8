# =============================================================================
# clock_tree.tcl
# Clock trees, SRAM clock pins and timing repair
# =============================================================================

source flow/common.tcl

open_stage 6_repair
source_hook clock_tree

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, which clocks them well
# before the registers. The SRAMs leave the clock net for the build and join
# the leaf net of the nearest register cluster afterwards.
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match $cts(sram_masters) [$master getName]]} continue
  set iterm [$inst findITerm $cts(sram_clock_pin)]
  lappend srams [list $inst [$iterm getNet]]
  $iterm disconnect
}
puts "clock tree: [llength $srams] SRAM clock pins set aside"

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -no_inverters \
                     -sink_clustering_size $cts(cluster_size) \
                     -sink_clustering_max_diameter $cts(cluster_diameter) \
                     -max_skew $cts(max_skew)

# Leaf nets below a clock net: nets of tree buffers that reach register clock
# pins, without passing a clock gate.
proc leaf_nets {root} {
  set leaves {}
  set queue  [list $root]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm QN] ne "NULL"} {
        incr registers
      } elseif {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [$master getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

set joined [open $reports/sram_clocks.rpt w]
foreach entry $srams {
  lassign $entry inst root
  lassign [[$inst findITerm $cts(sram_clock_pin)] getAvgXY] found x y
  set best     ""
  set distance 1e18
  foreach net [leaf_nets $root] {
    set location [driver_location $net]
    if {$location eq ""} continue
    set here [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$here < $distance} {
      set distance $here
      set best     $net
    }
  }
  if {$best eq ""} {
    error "clock tree: no register leaf below [$root getName] for [$inst getName]"
  }
  [$inst findITerm $cts(sram_clock_pin)] connect $best
  puts $joined [format "%-40s %-30s %6.1f um" [$inst getName] [$best getName] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
close $joined

# -----------------------------------------------------------------------------
# Timing on the tree
# -----------------------------------------------------------------------------
# The port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > $reports/clock_skew.rpt
report_clock_latency > $reports/clock_latency.rpt

repair_timing -setup -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $reports/cts_timing.rpt $repair(paths)
report_design_area > $reports/cts_area.rpt

save_stage 7_clock_tree
