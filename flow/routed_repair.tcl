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

# -----------------------------------------------------------------------------
# Hold buffers that the extracted layout does not need
# -----------------------------------------------------------------------------
# Hold repair before routing works on estimated clock and data wires. On the
# top of trial-5a (runs/README.rst) it left four hold buffers on a network
# input whose hold slack at FF was then 35.7 ps on the extracted layout, while
# the same path missed setup at SS by 84.3 ps: on the global routes'
# estimates the partition's clock pin stood 135 ps after the launching
# register at FF, and 167 ps once extracted.
# On each path whose setup slack is under repair(trim_setup_below), or that
# misses setup where the level gives none, hold buffers are taken out while
# the hold slack through them, less their fast-corner delay, stays above the
# margin.
# The nets that they joined are routed again; the repair rounds that follow
# mend any hold that the estimate of a removal missed.
proc hold_buffer_delay {inst} {
  set in  [get_pins [$inst getName]/A]
  set out [get_pins [$inst getName]/Y]
  set delay 0.0
  foreach edge {rise fall} {
    set a [get_property $in  arrival_min_$edge]
    set y [get_property $out arrival_min_$edge]
    if {![string is double -strict $a] || ![string is double -strict $y] || abs($a) > 1e20 || abs($y) > 1e20} {
      return -1
    }
    set delay [expr {max($delay, $y - $a)}]
  }
  return $delay
}

proc trim_hold_buffers {margin below report} {
  set block [ord::get_db_block]
  set out [open $report w]
  set taken {}
  set seen [dict create]
  set nets {}
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $below]
  foreach end $ends {
    set chain {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      if {$inst eq "NULL" || ![string match hold* [$inst getName]]} continue
      if {[dict exists $seen [$inst getName]]} continue
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      lappend chain $inst
    }
    if {![llength $chain]} continue
    # The hold slack through the chain's last buffer covers every end behind
    # it; each buffer taken out spends its fast-corner delay of that slack.
    set budget 1e9
    foreach inst $chain {
      set s [get_property [get_pins [$inst getName]/Y] slack_min]
      if {[string is double -strict $s]} { set budget [expr {min($budget, $s)}] }
    }
    set budget [expr {$budget - $margin}]
    set setup [get_property $end slack]
    foreach inst $chain {
      dict set seen [$inst getName] 1
      set delay [hold_buffer_delay $inst]
      if {$delay < 0 || $delay > $budget} continue
      set budget [expr {$budget - $delay}]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([$iterm isOutputSignal] || [$iterm isInputSignal])} {
          lappend nets [$net getName]
        }
      }
      lappend taken [$inst getName]
      puts $out [format "%s on %s: setup %.1f ps, %.1f ps of hold slack spent, %.1f ps left" \
        [$inst getName] [get_full_name [get_property $end endpoint]] $setup $delay [expr {$budget + $margin}]]
    }
  }
  puts $out "[llength $taken] hold buffers taken out of [llength $ends] ends under $below ps of setup slack"
  close $out
  if {![llength $taken]} {
    return 0
  }
  # Routed again: the nets that remain of each joined pair lose their wires.
  global_route -start_incremental
  remove_buffers {*}$taken
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::design(min_layer) -top_routing_layer $::design(max_layer) \
                 -output_drc $::reports/trim_drc.rpt
  return [llength $taken]
}

if {[route_clean]} {
  set below   [expr {[info exists repair(trim_setup_below)] ? $repair(trim_setup_below) : 0.0}]
  set trimmed [trim_hold_buffers $cts(hold_margin) $below $reports/hold_trim.rpt]
  if {$trimmed} {
    extract_layout $build_dir/routed.spef
    report_stage_timing $reports/routed_timing_trimmed.rpt $repair(paths)
  }
}

# -----------------------------------------------------------------------------
# Clock gates whose enable misses setup
# -----------------------------------------------------------------------------
# Clock gates come from synthesis and repair leaves them as they are. A gate
# at the root of a large branch is clocked early, so its enable has little
# time: in trial-5b the restore data gate's enable, a network input through
# two gates, missed by 23.4 ps, 65.7 ps of it the RVT gate's setup. Such a
# gate takes the faster flavours of the same footprint in turn
# (repair(gate_flavours)), which needs no new routing, and keeps a flavour
# only where the design's worst setup and hold slack both stay or gain.
# Where the enable still misses, the cells of its worst path take them too:
# on route-10 the SLVT gate's enable still missed by 5.8 ps.
proc try_flavours {inst flavours enable slack {hold_floor 0.0}} {
  set master [$inst getMaster]
  foreach flavour $flavours {
    set faster [regsub {_[A-Z]+$} [$master getName] "_$flavour"]
    if {$faster eq [$master getName]} continue
    set other [[ord::get_db] findMaster $faster]
    if {$other eq "NULL"} {
      error "routed repair: no master $faster"
    }
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    set old   [$inst getMaster]
    $inst swapMaster $other
    set now [get_property $enable slack_max]
    if {$now <= $slack || [worst_slack -max] < $setup || [worst_slack -min] < min($hold, $hold_floor)} {
      $inst swapMaster $old
      continue
    }
    set slack $now
    if {$slack >= 0} break
  }
  return $slack
}

proc swap_gate_flavours {flavours report} {
  set block [ord::get_db_block]
  set out [open $report w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set enable [get_pins [$inst getName]/ENA]
    set slack [get_property $enable slack_max]
    if {![string is double -strict $slack] || $slack >= 0} continue
    set start [set slack]
    set slack [try_flavours $inst $flavours $enable $slack]
    set swapped {}
    if {$slack < 0} {
      set path [lindex [find_timing_paths -path_delay max -to $enable] 0]
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [$block findInst [get_full_name [get_property $pin instance]]]
        if {$cell eq "NULL" || $cell eq $inst || [[$cell getMaster] isBlock]} continue
        set before $slack
        set slack [try_flavours $cell $flavours $enable $slack]
        if {$slack > $before} {
          lappend swapped "[$cell getName] [[$cell getMaster] getName]"
        }
        if {$slack >= 0} break
      }
    }
    puts $out [format "%s: enable slack %.1f ps to %.1f ps, %s" [$inst getName] $start $slack \
                 [[$inst getMaster] getName]]
    foreach entry $swapped {
      puts $out "  on its enable path: $entry"
    }
  }
  close $out
}

if {[info exists repair(gate_flavours)]} {
  swap_gate_flavours $repair(gate_flavours) $reports/gate_flavours.rpt
}
hold_reserve 1
source_hook routed_repair
hold_reserve 0

# -----------------------------------------------------------------------------
# Paths under the setup margin
# -----------------------------------------------------------------------------
# The repair rounds stop short of their margin, and the sign-off command's own
# extraction read route-9's worst path 4.7 ps worse than the flow. The cells
# on each path that still has less than repair(routed_setup_margin) take the
# faster flavours of repair(gate_flavours), from the endpoint back, each kept
# only where worst setup stays and hold stays above the hold margin.
proc speed_up_paths {flavours margin hold_margin report} {
  set block [ord::get_db_block]
  set out   [open $report w]
  set ends  [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  set count 0
  foreach path $ends {
    set end   [get_property $path endpoint]
    set slack [get_property $end slack_max]
    set start $slack
    foreach point [lreverse [get_property $path points]] {
      if {$slack >= $margin} break
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [$block findInst [get_full_name [get_property $pin instance]]]
      if {$cell eq "NULL" || [[$cell getMaster] isBlock]} continue
      set before $slack
      set slack [try_flavours $cell $flavours $end $slack $hold_margin]
      if {$slack > $before} {
        incr count
      }
    }
    puts $out [format "%s: setup slack %.1f ps to %.1f ps" [get_full_name $end] $start $slack]
  }
  puts $out "$count cells took a faster flavour on [llength $ends] paths under $margin ps"
  close $out
}

if {[info exists repair(gate_flavours)] && [info exists repair(routed_setup_margin)]} {
  extract_layout $build_dir/routed.spef
  speed_up_paths $repair(gate_flavours) $repair(routed_setup_margin) $cts(hold_margin) $reports/path_flavours.rpt
}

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

# -----------------------------------------------------------------------------
# Hold buffers that the repair rounds added on close paths
# -----------------------------------------------------------------------------
# The repair rounds pad for hold by their own working parasitics. On the top
# of route-15 they put a BUFx2 on each network save input ahead of its port
# buffer, leaving 6.1 ps of setup in the flow with 32.2 ps of hold slack
# through the new buffer (11.9 ps of delay at FF); the sign-off command read
# those inputs of route-14 7.6 ps worse than the flow did. Where the level
# asks for it (repair(late_trim_hold_margin)), the same rule as above runs
# again on the repaired layout. No repair round follows, so the pass keeps
# its own, larger hold margin.
if {[info exists repair(late_trim_hold_margin)] && [route_clean]} {
  extract_layout $build_dir/routed.spef
  set below [expr {[info exists repair(trim_setup_below)] ? $repair(trim_setup_below) : 0.0}]
  trim_hold_buffers $repair(late_trim_hold_margin) $below $reports/hold_trim_late.rpt
}

extract_layout $build_dir/routed.spef
report_stage_timing $reports/routed_timing.rpt $repair(paths)
check_antennas -report_file $reports/routed_antenna.rpt

save_stage 10_routed_repair
