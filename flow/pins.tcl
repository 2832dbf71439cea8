# =============================================================================
# pins.tcl
# Pin order of the partition and the top
# =============================================================================

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    if {[$::block findBTerm "$name\[$i\]"] eq "NULL"} {
      error "pins: no port $name\[$i\]"
    }
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    if {![llength $names]} {
      error "pins: no port matches $pattern"
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

proc interleave {first second} {
  set mixed {}
  foreach a $first b $second {
    lappend mixed $a $b
  }
  return $mixed
}

# A notch edge is no edge of the die's box, so its pins are put on track by hand,
# just inside the die.
proc notch_pin_size {layer edge} {
  set layer  [[ord::get_db_tech] findLayer $layer]
  set width  [expr {[$layer getWidth] / double($::dbu)}]
  set length [expr {max($::pins(notch_pin_length), [$layer getArea] / double($::dbu * $::dbu) / $width)}]
  expr {$edge eq "notch_south" ? [list $width $length] : [list $length $width]}
}

proc notch_location {layer edge location} {
  lassign $location x y
  set grid  [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  # The router takes the notch outside the L-shaped die as an obstruction, so
  # a pin that touches the notch edge shorts it and breaks its end-of-line
  # spacing (every notch pin did in the second top run after route-2), and
  # one that stands closer than the wide-metal spacing (0.072 um) breaks that:
  # the pins stand pins(notch_gap) inside the edge.
  set inset [expr {[tcl::mathfunc::max {*}[notch_pin_size $layer $edge]] / 2 + $::pins(notch_gap)}]
  if {$edge eq "notch_south"} {
    lassign [$grid getGridPatternX 0] origin count step
    set x [expr {($origin + $step * round(($x * $::dbu - $origin) / $step)) / double($::dbu)}]
    set y [expr {$y - $inset}]
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    set y [expr {($origin + $step * round(($y * $::dbu - $origin) / $step)) / double($::dbu)}]
    set x [expr {$x - $inset}]
  }
  list $x $y
}

# Spreads the pins evenly over a stretch of one edge, each on its nearest free
# track; with several layers given, neighbouring pins take turns.
proc place_pin_row {names layers edge from to} {
  set step [expr {($to - $from) / double([llength $names])}]
  set i 0
  foreach name $names {
    set along [expr {$from + ($i + 0.5) * $step}]
    switch $edge {
      bottom      { set location [list $along 0] }
      top         { set location [list $along $::die_height] }
      left        { set location [list 0 $along] }
      right       { set location [list $::die_width $along] }
      notch_south { set location [list $along $::notch_y] }
      notch_west  { set location [list $::notch_x $along] }
    }
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    if {[string match notch_* $edge]} {
      place_pin -pin_name $name -layer $layer -location [notch_location $layer $edge $location] \
                -pin_size [notch_pin_size $layer $edge]
    } else {
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
    incr i
  }
}

# =============================================================================
# Partition
# =============================================================================
if {$level eq "cce_partition"} {
  set sectors   4
  set quarter   [expr {$die_width / $sectors}]
  set centre    [expr {$die_width / 2}]
  set keepout   $pins(corner_keepout)

  # ---------------------------------------------------------------------------
  # South edge: network
  # ---------------------------------------------------------------------------
  # Sector k of both streams lies under lane column k, save and restore bits
  # alternating. The handshakes sit at the centre, where ingress and egress fan out.
  set handshake [ports_matching $pins(stream_handshake)]
  set gap       [expr {[llength $handshake] * $pins(control_pitch) / 2 + 0.3}]
  place_pin_row $handshake $pins(edge_layer) bottom [expr {$centre - $gap + 0.3}] [expr {$centre + $gap - 0.3}]
  for {set k 0} {$k < $sectors} {incr k} {
    set save    [bus_bits net_save_data [expr {256 * $k}] [expr {256 * $k + 255}]]
    set restore [bus_bits net_restore_data [expr {256 * $k}] [expr {256 * $k + 255}]]
    set from    [expr {$k == 0 ? $keepout : $k * $quarter}]
    set to      [expr {$k == $sectors - 1 ? $die_width - $keepout : ($k + 1) * $quarter}]
    if {$k == 1} { set to [expr {$centre - $gap}] }
    if {$k == 2} { set from [expr {$centre + $gap}] }
    place_pin_row [interleave $save $restore] $pins(edge_layer) bottom $from $to
  }

  # ---------------------------------------------------------------------------
  # North edge: memory fabric
  # ---------------------------------------------------------------------------
  # Bits 128j to 128j+127 of both lines lie over SRAM pair j. Addresses, valids
  # and credits sit at the centre.
  set control [ports_matching $pins(fabric_control)]
  set gap     [expr {[llength $control] * $pins(control_pitch) / 2 + 0.3}]
  place_pin_row $control $pins(edge_layer) top [expr {$centre - $gap + 0.3}] [expr {$centre + $gap - 0.3}]
  for {set j 0} {$j < $sectors} {incr j} {
    set write [bus_bits mf_wr_data [expr {128 * $j}] [expr {128 * $j + 127}]]
    set read  [bus_bits mf_rd_resp_data [expr {128 * $j}] [expr {128 * $j + 127}]]
    set from  [expr {$j == 0 ? $keepout : $j * $quarter}]
    set to    [expr {$j == $sectors - 1 ? $die_width - $keepout : ($j + 1) * $quarter}]
    if {$j == 1} { set to [expr {$centre - $gap}] }
    if {$j == 2} { set from [expr {$centre + $gap}] }
    place_pin_row [interleave $write $read] $pins(edge_layer) top $from $to
  }

  # ---------------------------------------------------------------------------
  # Northwest corner: control
  # ---------------------------------------------------------------------------
  set control [ports_matching $pins(control)]
  set top     [expr {$die_height - $keepout}]
  place_pin_row $control $pins(side_layer) left $top [expr {$top - [llength $control] * $pins(control_pitch)}]
}

# =============================================================================
# Top
# =============================================================================
if {$level eq "cce_top"} {
  set keepout $pins(corner_keepout)

  # Partition k owns the k-th quarter of each bus of its interfaces.
  set widths {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base bit]} {
      dict incr widths $base
    }
  }
  set partitions [dict keys $floorplan(partitions)]
  proc owner {name} {
    regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
    set width [expr {[dict get $::widths $base] / [llength $::partitions]}]
    set local [expr {$width == 1 ? $base : "$base\[[expr {$bit % $width}]\]"}]
    list [lindex $::partitions [expr {$bit / $width}]] $local
  }
  proc partition_pin_x {name} {
    lassign [owner $name] partition local
    set iterm [[$::block findInst $partition] findITerm $local]
    if {$iterm eq "NULL"} {
      error "pins: $partition has no pin $local"
    }
    set box [$iterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
  }

  # ---------------------------------------------------------------------------
  # South edge: network
  # ---------------------------------------------------------------------------
  # Each network port lies straight under the partition pin that it feeds.
  foreach name [ports_matching {net_*}] {
    place_pin -pin_name $name -layer $pins(edge_layer) -location [list [partition_pin_x $name] 0] \
              -force_to_die_boundary
  }

  # ---------------------------------------------------------------------------
  # Scan ports of the partitions
  # ---------------------------------------------------------------------------
  # The chains of partition k leave at its control corner, so their top ports
  # lie on the die edge nearest that corner, ahead of its fabric pins there.
  set scan_ports {}
  foreach {partition first count} $scan(block_chains) {
    set names [interleave [bus_bits $scan(in_port) $first [expr {$first + $count - 1}]] \
                          [bus_bits $scan(out_port) $first [expr {$first + $count - 1}]]]
    dict set scan_ports $partition $names
  }
  set scan_length [expr {2 * [lindex $scan(block_chains) 2] * $pins(side_pitch)}]

  # ---------------------------------------------------------------------------
  # Notch edges: memory fabric
  # ---------------------------------------------------------------------------
  # Partitions under the notch drain north to its south edge in their own pin
  # order. Those under the west arm turn east to its west edge, the westmost
  # pin highest, so that the routes do not cross.
  # The core clock enters at the foot of the notch, the point of the die edge
  # nearest the four partitions' clock pins. From the west edge, route-7's
  # tree reached every sink through a trunk of nine single-load buffers
  # (263 ps at SS), whose 5% derate the port budgets pay at both ends.
  set clock_from [expr {$notch_x + $keepout}]
  place_pin_row [ports_matching $pins(notch_clock)] $pins(edge_layer) notch_south $clock_from \
                [expr {$clock_from + $pins(clock_span)}]

  set fabric {}
  foreach name [ports_matching {mf_*}] {
    dict lappend fabric [lindex [owner $name] 0] [list $name [partition_pin_x $name]]
  }
  foreach partition $pins(south_notch) {
    set names [lmap pin [lsort -real -index 1 [dict get $fabric $partition]] { lindex $pin 0 }]
    set x     [dict get $part_x $partition]
    set from  [expr {max($x, $clock_from + $pins(clock_span))}]
    set to    [expr {min($x + $part_width, $die_width - $keepout)}]
    place_pin_row [dict get $scan_ports $partition] $pins(edge_layer) notch_south $from [expr {$from + $scan_length}]
    place_pin_row $names $pins(edge_layer) notch_south [expr {$from + $scan_length + 1}] $to
  }
  set span [expr {($die_height - $notch_y - 2 * $keepout) / [llength $pins(west_notch)]}]
  set from [expr {$notch_y + $keepout}]
  foreach partition $pins(west_notch) {
    set names [lmap pin [lsort -real -decreasing -index 1 [dict get $fabric $partition]] { lindex $pin 0 }]
    if {$from == $notch_y + $keepout} {
      place_pin_row [dict get $scan_ports $partition] $pins(side_layers) notch_west $from [expr {$from + $scan_length}]
      place_pin_row $names $pins(side_layers) notch_west [expr {$from + $scan_length + 1}] [expr {$from + $span}]
    } else {
      place_pin_row $names $pins(side_layers) notch_west $from [expr {$from + $span}]
    }
    set from [expr {$from + $span}]
  }

  # ---------------------------------------------------------------------------
  # West edge: AXI4-Lite, clocks, resets and test
  # ---------------------------------------------------------------------------
  # The westmost partition's scan ports lie at the foot of the west arm, the
  # AXI4-Lite ports in the middle of it, and the rest below them.
  set placed [concat {*}[lmap partition [concat $pins(south_notch) [lindex $pins(west_notch) 0]] {
    dict get $scan_ports $partition
  }]]
  set west_scan [dict get $scan_ports [lindex $pins(west_notch) end]]
  set axi       [ports_matching $pins(axi)]
  set others    [lmap name [ports_matching $pins(west)] {
    expr {$name in $placed || $name in $west_scan ? [continue] : $name}
  }]
  set foot      [expr {$part_y + $part_height + $keepout}]
  place_pin_row $west_scan $pins(side_layers) left $foot [expr {$foot + $scan_length}]
  set middle [expr {($part_y + $part_height + $die_height) / 2}]
  set height [expr {[llength $axi] * $pins(side_pitch)}]
  place_pin_row $axi $pins(side_layers) left [expr {$middle + $height / 2}] [expr {$middle - $height / 2}]
  set top    [expr {$middle - $height / 2 - 2}]
  place_pin_row $others $pins(side_layers) left $top [expr {$top - [llength $others] * $pins(side_pitch)}]
}

# -----------------------------------------------------------------------------
# Every port placed
# -----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    error "pins: port [$bterm getName] has no pin"
  }
}
