# =============================================================================
# report_clock_tree.tcl
# Clock tree latency, skew and slew of a level
# =============================================================================

# Run from the project root with LEVEL, BUILD_DIR, STAGE (a saved stage with a
# clock tree, default 7_clock_tree), CORNER (default SS), SKEW_LIMIT_PS (default 60)
# and SPEF (optional, else parasitics are estimated from the placement).
source flow/common.tcl

set stage      [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_clock_tree"}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 60.0}]
set slew_limit 60.0
set slew_corner TT

# Pin arrivals and slews of a session with several corners are the worst of
# them, so exactly one corner is loaded.
set corners $corner

set odb $build_dir/$stage.odb
if {![file readable $odb]} {
  puts "ERROR: cannot read $odb"
  exit 1
}

# Constraints read with this flag set count the port budgets from the tree.
set ::clock_tree_built 1
if {[catch {open_stage $stage} message]} {
  puts "ERROR: cannot open $odb: $message"
  exit 1
}
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The OCV derates are taken off, so that the latencies are the tree's own.
unset_timing_derate

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# -----------------------------------------------------------------------------
# Cell roles
# -----------------------------------------------------------------------------
set roles {}
proc master_role {master} {
  set name [$master getName]
  if {[dict exists $::roles $name]} {
    return [dict get $::roles $name]
  }
  set cell [get_lib_cells -quiet */$name]
  if {[$master isBlock]} {
    set role [expr {[string match fakeram* $name] ? "sram" : "partition"}]
  } elseif {[llength $cell] == 0} {
    set role unknown
  } elseif {[get_property [lindex $cell 0] is_clock_gate]} {
    set role gate
  } elseif {[get_property [lindex $cell 0] is_buffer]} {
    set role buffer
  } elseif {[get_property [lindex $cell 0] is_inverter]} {
    set role inverter
  } elseif {[get_property [lindex $cell 0] is_sequential]} {
    set role register
  } else {
    set role unknown
  }
  dict set ::roles $name $role
  return $role
}

# -----------------------------------------------------------------------------
# Partition insertion delay from its timing view
# -----------------------------------------------------------------------------
source scripts/liberty_view.tcl

# -----------------------------------------------------------------------------
# Clock networks
# -----------------------------------------------------------------------------
# Each clock is traced from its source port through buffers, inverters and
# clock gates. A sink is a clock pin of a register, an SRAM or a partition,
# and is in the gated branch when a clock gate lies between it and the port.
# No net of a built tree drives more sinks than one leaf cluster holds (64).
set leaf_limit 64
set errors     {}
set summary    {}

proc pin_latency {pin parity} {
  set property [expr {$parity ? "arrival_max_fall" : "arrival_max_rise"}]
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc stats {values} {
  if {[llength $values] == 0} {
    return [list 0 - - - -]
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

proc table_row {clock group values} {
  lassign [stats $values] count low mean high skew
  if {$count == 0} {
    return [format "  %-8s %-24s %7d %9s %9s %9s %9s" $clock $group 0 - - - -]
  }
  return [format "  %-8s %-24s %7d %9.1f %9.1f %9.1f %9.1f" $clock $group $count $low $mean $high $skew]
}

puts "Clock tree of $level at $stage, corner $corner, derates off, parasitics $parasitics"
puts [format "  %-8s %-24s %7s %9s %9s %9s %9s" clock group sinks min mean max skew]

set reached        {}
set all_lows       {}
set all_highs      {}
set worst_slew     -1
set worst_slew_pin ""
set verdicts       {}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set latency [dict create register {} free {} gated {} sram {} gate {}]
  set partitions {}
  set gates  {}
  set seen   {}
  set queue  {}
  set tree_cells 0
  set widest 0
  set widest_net ""
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend errors "clock $clock_name: source [get_full_name $source] is no connected port"
      continue
    }
    lappend queue [list [$bterm getNet] 0 0]
  }

  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity gated
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set role [master_role [$inst getMaster]]
      set pin  [sta::db_to_sta_pin $iterm]
      switch -- $role {
        buffer - inverter {
          incr tree_cells
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [list [$output getNet] [expr {$role eq "inverter" ? !$parity : $parity}] $gated]
            }
          }
          continue
        }
        gate {
          if {![get_property $pin is_clock]} {
            lappend errors "clock $clock_name reaches the enable [get_full_name $pin]"
            continue
          }
          dict lappend latency gate [pin_latency $pin $parity]
          lappend gates [$inst getName]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [list [$output getNet] $parity 1]
            }
          }
          continue
        }
        register - sram - partition {
          if {![get_property $pin is_register_clock]} {
            lappend errors "clock $clock_name reaches [get_full_name $pin], no clock pin"
            continue
          }
        }
        default {
          lappend errors "clock $clock_name passes [get_full_name $pin] ([[$inst getMaster] getName]), no tree cell"
          continue
        }
      }

      incr sinks
      set value [pin_latency $pin $parity]
      if {$value eq ""} {
        lappend errors "clock $clock_name has no arrival at [get_full_name $pin]"
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
      }
      dict set reached [get_full_name $pin] 1
      switch -- $role {
        register {
          dict lappend latency register $value
          dict lappend latency [expr {$gated ? "gated" : "free"}] $value
        }
        sram {
          dict lappend latency sram $value
        }
        partition {
          lappend partitions [list [$inst getName] [[$inst getMaster] getName] \
                                   [[$iterm getMTerm] getName] $value $slew $parity]
        }
      }
    }
    if {$sinks > $widest} {
      set widest $sinks
      set widest_net [$net getName]
    }
  }

  # Every register clock pin of the clock must have been reached by the trace.
  set missed 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {![dict exists $reached [get_full_name $pin]]} {
      if {[incr missed] <= 5} {
        lappend errors "clock $clock_name: [get_full_name $pin] not reached through tree cells"
      }
    }
  }
  if {$missed > 5} {
    lappend errors "clock $clock_name: [expr {$missed - 5}] more clock pins not reached"
  }

  if {$tree_cells == 0 || $widest > $leaf_limit} {
    lappend errors "clock $clock_name has no built tree: net $widest_net drives $widest sinks, $tree_cells tree cells"
  }

  # ---------------------------------------------------------------------------
  # Table of the clock
  # ---------------------------------------------------------------------------
  puts [table_row $clock_name registers [dict get $latency register]]
  puts [table_row $clock_name "  free branch" [dict get $latency free]]
  puts [table_row $clock_name "  gated branch" [dict get $latency gated]]
  puts [table_row $clock_name "SRAM clock pins" [dict get $latency sram]]
  puts [table_row $clock_name "clock gate inputs" [dict get $latency gate]]
  # Gates split into copies beside their registers are counted by original.
  if {[llength $gates]} {
    set originals [dict create]
    foreach gate $gates {
      dict incr originals [regsub {_copy_[0-9]+$} $gate ""]
    }
    dict for {gate count} $originals {
      puts [format "  %s gate %s: %d cells" $clock_name $gate $count]
    }
  }

  set lows  [concat [dict get $latency register] [dict get $latency sram]]
  set highs $lows
  foreach entry $partitions {
    lassign $entry name master pin_name value slew parity
    set view ""
    foreach lib $design(macro_libs) {
      set candidate [string map [list CORNER $corner] $lib]
      if {[string match ${master}_* [file tail $candidate]]} {
        set view $candidate
      }
    }
    if {$view eq "" || ![file readable $view]} {
      lappend errors "no readable timing view of $master at $corner"
      continue
    }
    if {[catch {view_insertion $view $pin_name $slew [expr {$parity ? "fall" : "rise"}]} insertion]} {
      lappend errors "$view: $insertion"
      continue
    }
    lassign $insertion inner_min inner_max
    if {$inner_max <= 0.0} {
      lappend errors "$view gives no insertion delay at $pin_name (a view written before the clock tree)"
    }
    puts [format "  %-8s %-24s %7d %9.1f %9s %9.1f %9.1f   pin %.1f, view %.1f to %.1f" \
            $clock_name $name/$pin_name 1 [expr {$value + $inner_min}] - [expr {$value + $inner_max}] \
            [expr {$inner_max - $inner_min}] $value $inner_min $inner_max]
    lappend lows  [expr {$value + $inner_min}]
    lappend highs [expr {$value + $inner_max}]
  }

  lappend all_lows  {*}$lows
  lappend all_highs {*}$highs
  if {[llength $lows]} {
    set skew [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
    set what [expr {[llength $partitions] ? "registers, SRAMs and partition insertion" : "registers and SRAMs"}]
    puts [format "  %-8s skew over %s: %.1f ps (limit %.1f ps)" $clock_name $what $skew $skew_limit]
    lappend verdicts [list [expr {$skew <= $skew_limit}] [format "skew of %s %.1f ps, limit %.1f ps" $clock_name $skew $skew_limit]]
  } else {
    lappend errors "clock $clock_name has no sinks"
  }
}

# The top's clocks come from one controller with aligned edges and are timed
# together, so their trees are held to the same limit as one tree.
if {[llength [all_clocks]] > 1 && [llength $all_lows]} {
  set skew [expr {[tcl::mathfunc::max {*}$all_highs] - [tcl::mathfunc::min {*}$all_lows]}]
  puts [format "  skew across all clocks: %.1f ps (limit %.1f ps)" $skew $skew_limit]
  lappend verdicts [list [expr {$skew <= $skew_limit}] [format "skew across all clocks %.1f ps, limit %.1f ps" $skew $skew_limit]]
}

# -----------------------------------------------------------------------------
# Slew and verdict
# -----------------------------------------------------------------------------
if {$worst_slew >= 0} {
  puts [format "  worst clock pin slew %.1f ps at %s" $worst_slew $worst_slew_pin]
  if {$corner eq $slew_corner} {
    lappend verdicts [list [expr {$worst_slew <= $slew_limit}] \
                           [format "clock pin slew %.1f ps, limit %.1f ps at %s" $worst_slew $slew_limit $slew_corner]]
  } else {
    puts "  the slew limit of $slew_limit ps holds at $slew_corner and is not judged at $corner"
  }
}

set failed 0
foreach message [dict keys [dict create {*}[concat {*}[lmap message $errors { list $message 1 }]]]] {
  puts "ERROR: $message"
  set failed 1
}
foreach verdict $verdicts {
  lassign $verdict pass message
  if {$pass} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    set failed 1
  }
}
if {$failed} {
  puts "FAIL clock tree of $level at $corner"
  exit 1
}
puts "PASS clock tree of $level at $corner"
