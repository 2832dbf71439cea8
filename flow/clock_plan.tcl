# =============================================================================
# clock_plan.tcl
# Planned upper clock tree and clock gates at the leaves
# =============================================================================

# -----------------------------------------------------------------------------
# Placement helpers
# -----------------------------------------------------------------------------
proc plan_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plan_place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc pin_xy {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

proc plan_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc plan_buffer {name master input x y} {
  set block  [ord::get_db_block]
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [plan_net ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  plan_place $inst $x $y
  return $output
}

# Loads of a net: its input pins
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
# The core is cut into a square grid of tiles, one tap of the upper tree each.
proc plan_tiles {count} {
  set area [[ord::get_db_block] getCoreArea]
  set side [expr {int(round(sqrt($count)))}]
  set ::plan(side)   $side
  set ::plan(x0)     [$area xMin]
  set ::plan(y0)     [$area yMin]
  set ::plan(width)  [expr {double([$area dx]) / $side}]
  set ::plan(height) [expr {double([$area dy]) / $side}]
}

proc tile_of {x y} {
  set column [expr {min($::plan(side) - 1, max(0, int(($x - $::plan(x0)) / $::plan(width))))}]
  set row    [expr {min($::plan(side) - 1, max(0, int(($y - $::plan(y0)) / $::plan(height))))}]
  return [expr {$row * $::plan(side) + $column}]
}

# -----------------------------------------------------------------------------
# Clock gates at the leaves
# -----------------------------------------------------------------------------
# Each clock gate is split into copies that stand beside groups of at most
# `size` of its registers, no wider than `span` microns (half the perimeter of
# their box), inside one tile each, so that a gate drives its
# registers directly and is clocked as late as a leaf buffer. Its enable then
# has the time that a gate at the root of a large branch lacks.
proc split_groups {pins size span} {
  set xs [lmap pin $pins { lindex [pin_xy $pin] 0 }]
  set ys [lmap pin $pins { lindex [pin_xy $pin] 1 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] == 1 || ([llength $pins] <= $size && $spread_x + $spread_y <= $span)} {
    return [list $pins]
  }
  set axis   [expr {$spread_x >= $spread_y ? 0 : 1}]
  set sorted [lsort -integer -command [list compare_axis $axis] $pins]
  set parts  [expr {max(2, int(ceil([llength $pins] / double($size))))}]
  set half   [expr {($parts / 2) * [llength $pins] / $parts}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [split_groups [lrange $sorted $half end] $size $span]]
}

proc compare_axis {axis a b} {
  return [expr {[lindex [pin_xy $a] $axis] - [lindex [pin_xy $b] $axis]}]
}

proc centroid {pins} {
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {round($sx / [llength $pins])}] [expr {round($sy / [llength $pins])}]]
}

proc clone_gates {root master size span report} {
  set block  [ord::get_db_block]
  set cell   [[ord::get_db] findMaster $master]
  set gates  {}
  foreach iterm [net_loads $root] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      lappend gates $inst
    }
  }
  set out [open $report w]
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set tiles  [dict create]
    foreach pin [net_loads $output] {
      dict lappend tiles [tile_of {*}[pin_xy $pin]] $pin
    }
    set groups {}
    foreach tile [lsort -integer [dict keys $tiles]] {
      lappend groups {*}[split_groups [dict get $tiles $tile] $size [plan_um $span]]
    }

    # The gate keeps the first group, and copies take the others.
    $gate swapMaster $cell
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set copy $gate
        set net  $output
      } else {
        set copy [odb::dbInst_create $block $cell "[$gate getName]_copy_$index"]
        set net  [plan_net "[$output getName]_copy_$index"]
        foreach term [$gate getITerms] {
          set name [[$term getMTerm] getName]
          if {[$term getNet] ne "NULL" && $name ne "GCLK"} {
            [$copy findITerm $name] connect [$term getNet]
          }
        }
        [$copy findITerm GCLK] connect $net
        foreach pin $group {
          $pin disconnect
          $pin connect $net
        }
      }
      plan_place $copy {*}[centroid $group]
      incr index
    }
    puts $out [format "%-45s %6d registers, %4d copies" [$gate getName] [llength [net_loads $output]] $index]
  }
  close $out
  # Overlaps are left to the legalizer after the tree is built.
}

# -----------------------------------------------------------------------------
# Upper tree
# -----------------------------------------------------------------------------
# A trunk runs from the clock pin to the centre of the core, or to the point
# `end` where one is given, with a buffer at the pin, at its end and about
# every `pitch` microns between. From the
# centre an H-tree splits two or four ways at each level until each tile has
# its tap. Every load of the root
# (registers, gates and their copies) then moves to the tap of its tile.
proc build_upper_tree {port settings report} {
  array set use $settings
  set block [ord::get_db_block]
  set root  [[$block findBTerm $port] getNet]
  set area  [$block getCoreArea]
  set loads [net_loads $root]

  # Trunk
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x  [expr {max([$area xMin], min([$area xMax], [$pin_box xCenter]))}]
  set y  [expr {max([$area yMin], min([$area yMax], [$pin_box yCenter]))}]
  set cx [expr {([$area xMin] + [$area xMax]) / 2}]
  set cy [expr {([$area yMin] + [$area yMax]) / 2}]
  if {[info exists use(end)] && [llength $use(end)]} {
    lassign $use(end) end_x end_y
    set cx [plan_um $end_x]
    set cy [plan_um $end_y]
  }
  set length [expr {abs($cx - $x) + abs($cy - $y)}]
  set steps  [expr {max(1, int(ceil($length / double([plan_um $use(pitch)]))))}]
  set feed   $root
  set ::plan(trunk_nets) {}
  for {set step 0} {$step <= $steps} {incr step} {
    if {$step > 0} {
      lappend ::plan(trunk_nets) $feed
    }
    set share [expr {double($step) / $steps}]
    set feed  [plan_buffer "clock_trunk_$step" $use(trunk) $feed \
                 [expr {round($x + ($cx - $x) * $share)}] [expr {round($y + ($cy - $y) * $share)}]]
  }

  # H-tree
  set level  0
  set nodes  [list [list $feed $cx $cy [$area dx] [$area dy]]]
  while {[llength $nodes] < $::plan(side) * $::plan(side)} {
    incr level
    set next {}
    set index 0
    set master [lindex $use(levels) [expr {min($level, [llength $use(levels)]) - 1}]]
    foreach node $nodes {
      lassign $node input nx ny width height
      # A four-way level halves both sides, a two-way level the longer one.
      set xs {0}
      set ys {0}
      if {$use(split) == 4 || $width >= $height} {
        set width [expr {$width / 2.0}]
        set xs    {-1 1}
      }
      if {$use(split) == 4 || [llength $xs] == 1} {
        set height [expr {$height / 2.0}]
        set ys     {-1 1}
      }
      foreach dx $xs {
        foreach dy $ys {
          set bx [expr {round($nx + $dx * $width / 2)}]
          set by [expr {round($ny + $dy * $height / 2)}]
          lappend next [list [plan_buffer "clock_tap_${level}_$index" $master $input $bx $by] $bx $by $width $height]
          incr index
        }
      }
    }
    set nodes $next
  }

  # Loads to the taps of their tiles
  set taps [dict create]
  foreach node $nodes {
    lassign $node net nx ny
    dict set taps [tile_of $nx $ny] $net
  }
  set counts [dict create]
  foreach iterm $loads {
    set tile [tile_of {*}[pin_xy $iterm]]
    $iterm disconnect
    $iterm connect [dict get $taps $tile]
    dict incr counts $tile
  }
  set out [open $report w]
  puts $out [format "trunk: %d buffers over %.1f um, H-tree: %d levels, %d taps" [expr {$steps + 1}] \
    [expr {$length / double([$block getDbUnitsPerMicron])}] $level [llength $nodes]]
  foreach tile [lsort -integer [dict keys $taps]] {
    puts $out [format "tap %2d  %-22s %5d loads" $tile [[dict get $taps $tile] getName] \
      [expr {[dict exists $counts $tile] ? [dict get $counts $tile] : 0}]]
  }
  close $out
  return [dict values $taps]
}
