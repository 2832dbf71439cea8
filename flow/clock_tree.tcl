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
# before the registers. The SRAMs leave the clock net for the build and are
# then driven by a buffer of their own on the net that feeds the nearest
# register leaf buffer, so that they are clocked with that leaf and add no
# load to it.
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
# A level with a planned tree (cts(tiles)) gets its trunk, upper levels and
# gate copies by script, and the tree builder makes the leaf levels below the
# taps. Other levels are built by the tree builder from the clock ports.
if {[info exists cts(tiles)]} {
  source flow/clock_plan.tcl

  set root [[$block findBTerm $cts(port)] getNet]
  plan_tiles $cts(tiles)
  clone_gates $root $cts(gate_cell) $cts(gate_registers) $cts(gate_span) $reports/clock_gates.rpt
  set taps [build_upper_tree $cts(port) [list pitch $cts(trunk_pitch) trunk $cts(trunk_buffer) \
                                              split $cts(split) levels $cts(levels) \
                                              end [expr {[info exists cts(trunk_end)] ? $cts(trunk_end) : ""}]] \
                                        $reports/clock_taps.rpt]
  global_connect

  # The trunk's wires keep a free track on each side, which cuts their
  # capacitance by about half. A wider wire gains nothing, since the
  # extraction rules hold one width per layer.
  create_ndr -name clock_trunk -spacing $cts(trunk_rule)
  foreach net $plan(trunk_nets) {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }

  # The tree's own cells may be of a flavour that repair does not use.
  unset_dont_use $cts(buffers)
  # Other clock ports of the level get trees of the builder's from their pins.
  set roots [lmap net $taps { $net getName }]
  foreach port [expr {[info exists cts(other_ports)] ? $cts(other_ports) : ""}] {
    lappend roots [[[$block findBTerm $port] getNet] getName]
  }
  clock_tree_synthesis -clk_nets $roots \
                       -buf_list $cts(buffers) -no_inverters \
                       -sink_clustering_size $cts(cluster_size) \
                       -sink_clustering_max_diameter $cts(cluster_diameter) \
                       -distance_between_buffers $cts(buffer_distance) \
                       -max_skew $cts(max_skew)
  set_dont_use $design(dont_use)
} else {
  clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -no_inverters \
                       -sink_clustering_size $cts(cluster_size) \
                       -sink_clustering_max_diameter $cts(cluster_diameter) \
                       -distance_between_buffers $cts(buffer_distance) \
                       -max_skew $cts(max_skew)
}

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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set joined [open $reports/sram_clocks.rpt w]
set count  0
foreach entry $srams {
  lassign $entry inst root
  set pin [$inst findITerm $cts(sram_clock_pin)]
  lassign [$pin getAvgXY] found x y
  set best     ""
  set distance 1e18
  foreach net [leaf_nets $root] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || $net eq $root} continue
    lassign [[$driver getInst] getLocation] dx dy
    set here [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$here < $distance} {
      set distance $here
      set best     $driver
    }
  }
  if {$best eq ""} {
    error "clock tree: no register leaf below [$root getName] for [$inst getName]"
  }

  # A buffer like the leaf's, on the leaf's input net, beside the SRAM pin
  set leaf   [$best getInst]
  set feed   [[$leaf findITerm A] getNet]
  incr count
  set buffer [odb::dbInst_create $block [$leaf getMaster] "sram_clock_buffer_$count"]
  set net    [odb::dbNet_create $block "sram_clock_net_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts $joined [format "%-40s %-24s beside leaf %-24s %6.1f um" [$inst getName] [$buffer getName] \
    [$leaf getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
close $joined
global_connect

# -----------------------------------------------------------------------------
# Timing on the tree
# -----------------------------------------------------------------------------
# The port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clocks timed together
# -----------------------------------------------------------------------------
# A clock that is timed together with a slower-built one (axi_clk with clk at
# the top, whose tree waits for the partitions' insertion delay) gets a chain
# of delay cells at its root, so that its registers are clocked with the other
# clock's registers.
# mean_register_latency stands in common.tcl.
proc delay_root {port count} {
  set block  [ord::get_db_block]
  set net    [[$block findBTerm $port] getNet]
  set loads  [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set master [[ord::get_db] findMaster $::cts(delay_cell)]
  set feed   $net
  for {set index 0} {$index < $count} {incr index} {
    set name   "${port}_delay_[incr ::delay_cells]"
    set cell   [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $output
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set feed $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
}
set delay_cells 0

if {[info exists cts(follow)]} {
  set follow [open $reports/clock_follow.rpt w]
  foreach {follower leader} $cts(follow) {
    set target [mean_register_latency $leader]
    set start  [mean_register_latency $follower]
    delay_root $follower $cts(delay_trial)
    estimate_parasitics -placement
    set step   [expr {([mean_register_latency $follower] - $start) / $cts(delay_trial)}]
    set more   [expr {max(0, int(round(($target - [mean_register_latency $follower]) / $step)))}]
    if {$more > 0} {
      delay_root $follower $more
      estimate_parasitics -placement
    }
    puts $follow [format "%s follows %s: %.1f ps to %.1f ps against %.1f ps, %d cells of %.1f ps" \
      $follower $leader $start [mean_register_latency $follower] $target \
      [expr {$cts(delay_trial) + $more}] $step]
  }
  close $follow
}
report_clock_skew > $reports/clock_skew.rpt
report_clock_latency > $reports/clock_latency.rpt

hold_reserve 1
repair_timing -setup -hold -hold_margin $cts(hold_margin)
hold_reserve 0
clear_notch
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $reports/cts_timing.rpt $repair(paths)
report_design_area > $reports/cts_area.rpt

save_stage 7_clock_tree
