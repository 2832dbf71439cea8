# =============================================================================
# routed_repair.tcl
# Timing repair on the routed layout by incremental routing
# =============================================================================

source flow/common.tcl

set ::clock_tree_built 1
open_stage 9_detailed_route

# The routed layout is extracted and repaired round by round, each round
# routed again in place, so the last setup and hold misses are fixed on this
# database rather than in an earlier stage. The tool's repair command stands
# in its hook.
extract_layout $build_dir/routed.spef
report_stage_timing $reports/routed_timing_before.rpt $repair(paths)
source_hook routed_repair

# -----------------------------------------------------------------------------
# Clocks timed together, on the extracted layout
# -----------------------------------------------------------------------------
# The delay chain at the root of a following clock (cts(follow)) was sized on
# the placement's estimates, which the routed trees do not keep: in run
# route-3 the axi_clk registers came 44 ps after the clk registers' mean. Cells
# of the chain take the faster or slower flavour of the same footprint
# (cts(follow_flavours)), which needs no new routing, one at a time, while
# the follower's mean comes nearer the leader's.
if {[info exists cts(follow)]} {
  set block  [ord::get_db_block]
  set follow [open $reports/clock_follow_routed.rpt w]
  foreach {follower leader} $cts(follow) {
    set chain {}
    foreach inst [$block getInsts] {
      if {[string match "${follower}_delay_*" [$inst getName]]} {
        lappend chain $inst
      }
    }
    if {![llength $chain]} {
      error "routed repair: no delay cell at the root of $follower"
    }
    set target [mean_register_latency $leader]
    set start  [mean_register_latency $follower]
    set kind   [expr {$start > $target ? "faster" : "slower"}]
    set master [[ord::get_db] findMaster [dict get $cts(follow_flavours) $kind]]
    if {$master eq "NULL"} {
      error "routed repair: no master [dict get $cts(follow_flavours) $kind]"
    }
    set now     $start
    set swapped 0
    foreach inst $chain {
      set old [$inst getMaster]
      $inst swapMaster $master
      set next [mean_register_latency $follower]
      if {abs($next - $target) >= abs($now - $target)} {
        $inst swapMaster $old
        break
      }
      set now $next
      incr swapped
    }
    puts $follow [format "%s follows %s: %.1f ps to %.1f ps against %.1f ps, %d of %d delay cells made %s (%s)" \
      $follower $leader $start $now $target $swapped [llength $chain] $kind [$master getName]]
  }
  close $follow
}

extract_layout $build_dir/routed.spef
report_stage_timing $reports/routed_timing.rpt $repair(paths)
check_antennas -report_file $reports/routed_antenna.rpt

save_stage 10_routed_repair
