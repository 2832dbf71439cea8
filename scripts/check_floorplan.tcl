# =============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# =============================================================================

source flow/common.tcl

set def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$build_dir/placed.def"}]
if {![file exists $def]} {
  puts "FAIL setup: no placed design $def"
  puts "0 passed, 1 failed"
  exit 1
}
read_kit_lefs
read_def $def

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set passed 0
set failed 0

proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc pin_box {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} { return "" }
  set box [lindex [$bpin getBoxes] 0]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Nets reached from a driver through buffers and inverters only.
proc fanout_through_buffers {net} {
  set reached {}
  set queue   [list $net]
  set seen    {}
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } else {
        lappend reached $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend reached $bterm
    }
  }
  return $reached
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates,
# kept by net since every register asks.
proc clock_root {iterm} {
  set first [$iterm getNet]
  if {[dict exists $::roots $first]} {
    return [dict get $::roots $first]
  }
  set root ""
  set net  $first
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
    if {$root ne ""} break
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[lindex [lmap i [$inst getITerms] { expr {[$i isInputSignal] ? $i : [continue]} }] 0] getNet]
    } else {
      break
    }
  }
  dict set ::roots $first $root
  return $root
}
set roots {}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Corners of the die, whether the reader gives them as pairs or as points.
proc die_points {} {
  set points [[$::block getDieAreaPolygon] getPoints]
  if {[llength [lindex $points 0]] == 2} {
    return $points
  }
  set pairs {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend pairs [list [$point getX] [$point getY]]
  }
  return $pairs
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set limits signoff/$level.limits.toml
if {[file exists $limits]} {
  set text [read [set file [open $limits]]]
  close $file
  set top_layer    [expr {[regexp {\ntop_layer\s*=\s*"([^"]+)"} $text -> value] ? $value : ""}]
  set supply_layer [expr {[regexp {\ntop_supply_layer\s*=\s*"([^"]+)"} $text -> value] ? $value : ""}]
  result layers/limits [expr {$top_layer eq $design(max_layer) && $supply_layer eq $design(supply_layer)}] \
    "flow signal $design(max_layer) supply $design(supply_layer), specification $top_layer and $supply_layer"
} else {
  result layers/limits 0 "no $limits"
}

set tech [ord::get_db_tech]
set highest [[$tech findLayer $design(max_layer)] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $highest} { lappend high_pins [$bterm getName] }
    }
  }
}
result layers/pins [expr {![llength $high_pins]}] "[llength $high_pins] pins above $design(max_layer) [lrange $high_pins 0 4]"

set high_wires 0
set supply_pins 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [[$tech findLayer $design(supply_layer)] getRoutingLevel]} {
        incr high_wires
      }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $design(supply_layer)} { incr supply_pins }
        }
      }
    }
  }
}
result layers/grid [expr {$high_wires == 0}] "$high_wires supply shapes above $design(supply_layer)"
result layers/supply_pins [expr {$supply_pins > 0}] "$supply_pins supply pin shapes on $design(supply_layer)"

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set unplaced   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} { incr unplaced }
}
set core_area   [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {[info exists check(utilization)]} {
  lassign $check(utilization) low high
  result utilization/placed [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f %% of the core (cells and taps %.0f um2, macros %.0f um2, core %.0f um2), band %.0f to %.0f %%" \
     [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $low}] [expr {100 * $high}]]
}
result utilization/unplaced [expr {$unplaced == 0}] "$unplaced instances unplaced"

# -----------------------------------------------------------------------------
# Macros and keep-outs
# -----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set halo     [expr {round($floorplan(macro_halo) * $dbu)}]
set intruded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[overlaps $box [expr {[$mbox xMin] - $halo}] [expr {[$mbox yMin] - $halo}] \
                       [expr {[$mbox xMax] + $halo}] [expr {[$mbox yMax] + $halo}]]} {
      lappend intruded [$inst getName]
    }
  }
}
result keepout/macro_halo [expr {![llength $intruded]}] \
  "[llength $intruded] cells within $floorplan(macro_halo) um of a macro [lrange $intruded 0 2]"

# =============================================================================
# Partition
# =============================================================================
if {$level eq "cce_partition"} {
  set width  [um [$die dx]]
  set height [um [$die dy]]

  # ---------------------------------------------------------------------------
  # SRAM pairs
  # ---------------------------------------------------------------------------
  set banks {}
  foreach inst $macros {
    if {[regexp $floorplan(bank_index) [$inst getName] -> index]} {
      dict set banks $index $inst
    }
  }
  result macros/count [expr {[dict size $banks] == 2 * [llength $floorplan(bank_pairs)]}] \
    "[dict size $banks] SRAM banks found"
  foreach pair $floorplan(bank_pairs) {
    lassign $pair west east
    if {![dict exists $banks $west] || ![dict exists $banks $east]} {
      result macros/pair_$west\_$east 0 "bank missing"
      continue
    }
    set west_inst [dict get $banks $west]
    set east_inst [dict get $banks $east]
    set channel   [um [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
    set ok [expr {[$west_inst getOrient] eq "MY" && [$east_inst getOrient] eq "R0" \
                  && abs($channel - $floorplan(pin_channel)) < 0.2 \
                  && [[$west_inst getBBox] yMin] == [[$east_inst getBBox] yMin]}]
    result macros/pair_$west\_$east $ok \
      "banks $west [$west_inst getOrient] and $east [$east_inst getOrient], pin channel [format %.2f $channel] um"
  }
  set sram_bottom [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]
  set sram_top    [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] yMax }]]
  result macros/north_half [expr {$sram_bottom + $sram_top >= [$die dy]}] \
    "SRAM row from [format %.1f [um $sram_bottom]] to [format %.1f [um $sram_top]] um of [format %.1f $height]"
  set strip [um [expr {[$core yMax] - $sram_top}]]
  result macros/fabric_strip [expr {abs($strip - $floorplan(fabric_strip)) < 2.2}] \
    "[format %.2f $strip] um of rows over the SRAM row"

  # ---------------------------------------------------------------------------
  # Offset loop region
  # ---------------------------------------------------------------------------
  set region [lindex [$block getRegions] 0]
  if {$region eq ""} {
    result region/offset_loop 0 "no region"
  } else {
    set rbox [lindex [$region getBoundaries] 0]
    set members 0
    set outside {}
    set strangers {}
    set used 0.0
    set loop {}
    foreach inst [loop_cells $floorplan(centre_cells) $floorplan(centre_cones)] {
      dict set loop $inst 1
    }
    foreach inst [$block getInsts] {
      set box    [$inst getBBox]
      set inside [expr {[$box xMin] >= [$rbox xMin] && [$box xMax] <= [$rbox xMax] \
                        && [$box yMin] >= [$rbox yMin] && [$box yMax] <= [$rbox yMax]}]
      if {[dict exists $loop $inst]} {
        incr members
        if {!$inside && ![is_buffer $inst]} { lappend outside [$inst getName] }
      } elseif {$inside && [[$inst getMaster] getName] ne $floorplan(tap_cell)} {
        lappend strangers $inst
      }
      if {$inside} {
        set used [expr {$used + [$box getDX] * double([$box getDY])}]
      }
    }
    # The DEF keeps no group, so the loop is found again by its registers and
    # their logic. Buffers that repair added may stand in or out of the region.
    set strangers [lmap inst $strangers { expr {[is_buffer $inst] ? [continue] : [$inst getName]} }]
    set density [expr {$used / ([$rbox getDX] * double([$rbox getDY]))}]
    result region/members [expr {$members > 0 && ![llength $outside]}] \
      "$members offset loop cells, [llength $outside] of its logic outside the region [lrange $outside 0 2]"
    result region/fence [expr {![llength $strangers]}] "[llength $strangers] other cells in the region [lrange $strangers 0 2]"
    result region/free_sites [expr {$density <= $floorplan(centre_density) + $check(density_slack)}] \
      [format "%.0f %% of the region used, at most %.0f %%" [expr {100 * $density}] \
         [expr {100 * ($floorplan(centre_density) + $check(density_slack))}]]
    set centre_x [expr {([$rbox xMin] + [$rbox xMax]) / 2.0}]
    result region/centre [expr {abs($centre_x - [$die dx] / 2.0) < 5 * $dbu}] \
      [format "region centre at %.1f um of %.1f um" [um $centre_x] $width]
  }

  # ---------------------------------------------------------------------------
  # Pin sides
  # ---------------------------------------------------------------------------
  set quarter  [expr {$width / 4}]
  set misplaced {}
  set counts   {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box eq ""} {
      lappend misplaced "$name unplaced"
      continue
    }
    lassign $box x0 y0 x1 y1 layer
    set edge [expr {$y0 <= 0.001 ? "south" : $y1 >= $height - 0.001 ? "north" \
                  : $x0 <= 0.001 ? "west" : $x1 >= $width - 0.001 ? "east" : "inside"}]
    dict incr counts "$edge $layer"
    set x [expr {($x0 + $x1) / 2}]
    if {[regexp {^net_(save|restore)_data\[([0-9]+)\]$} $name -> stream bit]} {
      set k  [expr {$bit / 256}]
      set ok [expr {$edge eq "south" && $layer eq $pins(edge_layer) && $x >= $k * $quarter && $x <= ($k + 1) * $quarter}]
    } elseif {[regexp {^mf_(wr|rd_resp)_data\[([0-9]+)\]$} $name -> stream bit]} {
      set j  [expr {$bit / 128}]
      set ok [expr {$edge eq "north" && $layer eq $pins(edge_layer) && $x >= $j * $quarter && $x <= ($j + 1) * $quarter}]
    } elseif {[matches_any $name $pins(stream_handshake)]} {
      set ok [expr {$edge eq "south" && $layer eq $pins(edge_layer)}]
    } elseif {[matches_any $name $pins(fabric_control)]} {
      set ok [expr {$edge eq "north" && $layer eq $pins(edge_layer)}]
    } elseif {[matches_any $name $pins(control)]} {
      set ok [expr {$edge eq "west" && $layer eq $pins(side_layer) && $y0 >= $height - $check(control_span)}]
    } else {
      set ok 0
    }
    if {!$ok} { lappend misplaced "$name $edge $layer" }
  }
  result pins/sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their side [lrange $misplaced 0 3]"
  dict for {key count} $counts {
    puts [format "  pins %-14s %6d" $key $count]
  }
}

# =============================================================================
# Top
# =============================================================================
if {$level eq "cce_top"} {
  set width  [um [$die dx]]
  set height [um [$die dy]]

  # ---------------------------------------------------------------------------
  # Outline
  # ---------------------------------------------------------------------------
  set points  [lsort -unique [lmap point [die_points] { lmap value $point { um $value } }]]
  set xs      [lsort -real -unique [lmap point $points { lindex $point 0 }]]
  set ys      [lsort -real -unique [lmap point $points { lindex $point 1 }]]
  set notch_x [lindex $xs 1]
  set notch_y [lindex $ys 1]
  set inside_notch 0
  foreach point $points {
    if {[lindex $point 0] == $width && [lindex $point 1] == $height} { set inside_notch 1 }
  }
  set ok [expr {[llength $points] == 6 && [llength $xs] == 3 && [llength $ys] == 3 && !$inside_notch \
                && abs(($width - $notch_x) / $width - $floorplan(notch_width)) < 0.01 \
                && abs(($height - $notch_y) / $height - $floorplan(notch_height)) < 0.01}]
  result outline/notch $ok [format "die %.1f x %.1f um, notch %.1f x %.1f um at its northeast corner" \
    $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}]]

  set intruders {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlaps $box [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [$die xMax] [$die yMax]]} {
      lappend intruders [$inst getName]
    }
  }
  result keepout/notch [expr {![llength $intruders]}] "[llength $intruders] instances in the notch [lrange $intruders 0 2]"

  # ---------------------------------------------------------------------------
  # Partitions and channels
  # ---------------------------------------------------------------------------
  set boxes {}
  foreach {name orient} $floorplan(partitions) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      result partitions/$name 0 "not found"
      continue
    }
    set box [$inst getBBox]
    dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set strip [um [$box yMin]]
    set ok [expr {[$inst getOrient] eq $orient && $strip >= $floorplan(port_strip) - 0.01 \
                  && $strip <= $floorplan(port_strip) + 0.5}]
    result partitions/$name $ok "[$inst getOrient], [format %.2f $strip] um over the south edge"
  }
  set names [dict keys $boxes]
  set fill {}
  for {set i 1} {$i < [llength $names]} {incr i} {
    lassign [dict get $boxes [lindex $names [expr {$i - 1}]]] x0 y0 west_edge y1
    set east_edge [lindex [dict get $boxes [lindex $names $i]] 0]
    set channel   [expr {$east_edge - $west_edge}]
    set cells {}
    foreach inst [$block getInsts] {
      if {[overlaps [$inst getBBox] [expr {round($west_edge * $dbu)}] [expr {round($y0 * $dbu)}] \
                                    [expr {round($east_edge * $dbu)}] [expr {round($y1 * $dbu)}]]} {
        lappend cells [$inst getName]
      }
    }
    set ok [expr {$channel <= $check(max_channel) && abs($channel - $floorplan(channel)) < 0.5 && ![llength $cells]}]
    result channels/$i $ok [format "%.2f um, at most %.1f, %d cells in it" $channel $check(max_channel) [llength $cells]]
  }
  set part_top [tcl::mathfunc::max {*}[lmap name $names { lindex [dict get $boxes $name] 3 }]]
  result outline/fabric_strip [expr {abs($notch_y - $part_top - $floorplan(fabric_strip)) < 0.5}] \
    [format "%.2f um between the partitions and the notch" [expr {$notch_y - $part_top}]]

  # ---------------------------------------------------------------------------
  # Index bank pairs
  # ---------------------------------------------------------------------------
  set banks {}
  foreach inst $macros {
    if {[regexp $floorplan(bank_index) [$inst getName] -> index]} {
      dict set banks $index $inst
    }
  }
  set k 0
  foreach {name orient} $floorplan(partitions) {
    set west [dict get $banks [expr {2 * $k}]]
    set east [dict get $banks [expr {2 * $k + 1}]]
    set wbox [$west getBBox]
    set ebox [$east getBBox]
    set channel [um [expr {[$ebox xMin] - [$wbox xMax]}]]
    lassign [dict get $boxes $name] x0 y0 x1 y1
    set corner_x [expr {$orient eq "MY" ? $x1 : $x0}]
    if {$k == $floorplan(arm_end_bank)} {
      set near [expr {$notch_x - [um [$ebox xMax]] < 15.0}]
      set where "[format %.1f [expr {$notch_x - [um [$ebox xMax]]}]] um from the notch"
    } else {
      set distance [expr {min(abs([um [$wbox xMin]] - $corner_x), abs([um [$ebox xMax]] - $corner_x))}]
      set near [expr {$distance < 1.0 && [um [$wbox yMin]] - $y1 < 15.0}]
      set where "[format %.1f $distance] um from the control corner"
    }
    set ok [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" \
                  && abs($channel - $floorplan(bank_channel)) < 0.2 && $near}]
    result index/pair_$k $ok "banks [expr {2 * $k}] and [expr {2 * $k + 1}], pin channel [format %.2f $channel] um, $where"
    incr k
  }

  # ---------------------------------------------------------------------------
  # Pin sides
  # ---------------------------------------------------------------------------
  set widths {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base bit]} { dict incr widths $base }
  }
  set misplaced {}
  set counts {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box eq ""} {
      lappend misplaced "$name unplaced"
      continue
    }
    lassign $box x0 y0 x1 y1 layer
    # Notch pins stand pins(notch_gap) inside the notch edge.
    set gap  [expr {[info exists pins(notch_gap)] ? $pins(notch_gap) : 0.0}]
    set edge [expr {$y0 <= 0.001 ? "south" : $x0 <= 0.001 ? "west" \
                  : (abs($y1 + $gap - $notch_y) < 0.001 && $x0 >= $notch_x) ? "notch_south" \
                  : (abs($x1 + $gap - $notch_x) < 0.001 && $y0 >= $notch_y) ? "notch_west" : "other"}]
    dict incr counts "$edge $layer"
    set x [expr {($x0 + $x1) / 2}]
    set owner ""
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      set share [expr {[dict get $widths $base] / [llength $names]}]
      set owner [lindex $names [expr {$bit / max(1, $share)}]]
    }
    set chain_owner ""
    if {[regexp "^($scan(in_port)|$scan(out_port))\\\[(\[0-9\]+)\\\]\$" $name -> port chain]} {
      foreach {partition first count} $scan(block_chains) {
        if {$chain >= $first && $chain < $first + $count} { set chain_owner $partition }
      }
    }
    if {$chain_owner ne ""} {
      set side [expr {$chain_owner in $pins(south_notch) ? "notch_south" \
                    : $chain_owner eq [lindex $pins(west_notch) 0] ? "notch_west" : "west"}]
      set ok [expr {$edge eq $side}]
    } elseif {[string match net_* $name]} {
      lassign [dict get $boxes $owner] px0 py0 px1 py1
      set ok [expr {$edge eq "south" && $layer eq $pins(edge_layer) && $x >= $px0 && $x <= $px1}]
    } elseif {[string match mf_* $name] && $owner in $pins(south_notch)} {
      lassign [dict get $boxes $owner] px0 py0 px1 py1
      set ok [expr {$edge eq "notch_south" && $layer eq $pins(edge_layer) && $x >= $px0 - 0.01 && $x <= $px1 + 0.01}]
    } elseif {[string match mf_* $name] && $owner in $pins(west_notch)} {
      set ok [expr {$edge eq "notch_west" && $layer in $pins(side_layers)}]
    } elseif {[info exists pins(notch_clock)] && [matches_any $name $pins(notch_clock)]} {
      set ok [expr {$edge eq "notch_south" && $layer eq $pins(edge_layer)}]
    } elseif {[matches_any $name $pins(axi)] || [matches_any $name $pins(west)]} {
      set ok [expr {$edge eq "west" && $layer in $pins(side_layers)}]
    } else {
      set ok 0
    }
    if {!$ok} { lappend misplaced "$name $edge $layer" }
  }
  result pins/sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their side [lrange $misplaced 0 3]"
  dict for {key count} $counts {
    puts [format "  pins %-16s %6d" $key $count]
  }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
set scan_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    dict set scan_cells [$inst getName] ""
  }
}

set expected {}
set index $scan(first_chain)
foreach {clock count} $scan(chains) {
  for {set i 0} {$i < $count} {incr i} {
    dict set expected $index $clock
    incr index
  }
}
if {[info exists scan(block_chains)]} {
  foreach {pattern first count} $scan(block_chains) {
    for {set i 0} {$i < $count} {incr i} {
      dict set expected [expr {$first + $i}] "block $pattern $i"
    }
  }
}

set lengths {}
dict for {index clock} $expected {
  set bterm [$block findBTerm "$scan(in_port)\[$index\]"]
  if {$bterm eq "NULL"} {
    result chains/$index 0 "no port $scan(in_port)\[$index\]"
    continue
  }
  set net     [$bterm getNet]
  set order   {}
  set blocks  {}
  set problem ""
  while {$problem eq ""} {
    set next {}
    set ends {}
    foreach reached [fanout_through_buffers $net] {
      if {[string match *dbBTerm* $reached]} {
        if {[$reached getName] eq "$scan(out_port)\[$index\]"} { lappend ends $reached }
        continue
      }
      set pin  [[$reached getMTerm] getName]
      set inst [$reached getInst]
      if {$pin eq "SI" && [dict exists $scan_cells [$inst getName]]} {
        lappend next [list cell $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp "^$scan(in_port)\\\[(\[0-9\]+)\\\]$" $pin -> bit]} {
        lappend next [list block $inst $bit]
      }
    }
    if {[llength $next] == 0 && [llength $ends] == 1} break
    if {[llength $next] != 1 || [llength $ends]} {
      set problem "[llength $next] scan inputs and [llength $ends] outputs after [llength $order] cells"
      break
    }
    lassign [lindex $next 0] kind inst bit
    if {$kind eq "block"} {
      lappend blocks "[$inst getName]/$bit"
      set net [[$inst findITerm "$scan(out_port)\[$bit\]"] getNet]
      if {$net eq "NULL"} { set problem "[$inst getName] $scan(out_port)\[$bit\] unconnected" }
      continue
    }
    set name [$inst getName]
    if {[dict get $scan_cells $name] ne ""} {
      set problem "$name already in chain [dict get $scan_cells $name]"
      break
    }
    dict set scan_cells $name $index
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { set problem "$name has no QN net" }
  }
  if {$problem ne ""} {
    result chains/$index 0 $problem
    continue
  }
  if {[string match "block *" $clock]} {
    set ok [expr {[llength $blocks] == 1 && ![llength $order]}]
    result chains/$index $ok "through [join $blocks {, }] with [llength $order] cells of the top"
    continue
  }
  set clocks [lsort -unique [lmap inst $order { clock_root [$inst findITerm CLK] }]]
  set last   [[lindex $order end] getName]
  set ok [expr {[llength $order] > 0 && $clocks eq [list $clock] && ![matches_any $last $scan(no_chain_end)] \
                && ![llength $blocks]}]
  result chains/$index $ok "[llength $order] cells on [join $clocks {, }], ends on $last"
  dict lappend lengths $clock [llength $order]
}
set orphans [llength [lmap {name chain} $scan_cells { expr {$chain eq "" ? $name : [continue]} }]]
result chains/all_cells [expr {$orphans == 0}] "[dict size $scan_cells] scan cells, $orphans in no chain"
dict for {clock counts} $lengths {
  set balance [expr {[tcl::mathfunc::max {*}$counts] / double(max(1, [tcl::mathfunc::min {*}$counts]))}]
  result chains/balance_$clock [expr {$balance <= $check(chain_balance)}] \
    [format "%d chains on %s, longest over shortest %.3f" [llength $counts] $clock $balance]
}

# Scan enable tree
set enable [$block findBTerm $scan(enable)]
if {$enable eq "NULL"} {
  result chains/enable 0 "no port $scan(enable)"
} else {
  set reached {}
  foreach iterm [fanout_through_buffers [$enable getNet]] {
    if {[string match *dbITerm* $iterm] && [[$iterm getMTerm] getName] eq "SE"} {
      dict set reached [[$iterm getInst] getName] 1
    }
  }
  set missing [llength [lmap name [dict keys $scan_cells] { expr {[dict exists $reached $name] ? [continue] : $name} }]]
  set fanout  [llength [[$enable getNet] getITerms]]
  result chains/enable [expr {$missing == 0}] "$missing scan cells not reached from $scan(enable)"
  result chains/enable_tree [expr {$fanout <= $scan(enable_fanout)}] \
    "$fanout loads on the $scan(enable) port net, at most $scan(enable_fanout)"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
