# =============================================================================
# stitch_chains.tcl
# Scan chains stitched by location after global placement
# =============================================================================

source flow/common.tcl

open_stage 4_place

set block [ord::get_db_block]
set db    [ord::get_db]

# Clock port behind a clock pin, through buffers, inverters and clock gates,
# kept by net since every register asks.
proc clock_root {iterm} {
  set first [$iterm getNet]
  if {[dict exists $::roots $first]} {
    return [dict get $::roots $first]
  }
  set root ""
  set net  $first
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      set root [$bterm getName]
    }
    if {$root ne ""} break
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst   [$driver getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [[$input getMTerm] getName] $input
      }
    }
    if {[dict exists $inputs CLK]} {
      set net [[dict get $inputs CLK] getNet]
    } elseif {[dict size $inputs] == 1} {
      set net [[lindex $inputs 1] getNet]
    } else {
      break
    }
  }
  dict set ::roots $first $root
  return $root
}
set roots {}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Hands an output port from its tie-off to a new source. The port buffer of the
# tie-off is kept where there is one.
proc drive_port {port net} {
  set port_net [[$::block findBTerm $port] getNet]
  set driver   [net_driver $port_net]
  if {$driver ne "NULL"} {
    set inst   [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] == 1 && [tied_off [lindex $inputs 0]]} {
      set input [lindex $inputs 0]
      set tie   [[net_driver [$input getNet]] getInst]
      $input disconnect
      $input connect $net
      remove_unloaded $tie
      return
    }
    if {![string match $::scan(tie_cells) [[$inst getMaster] getName]]} {
      error "scan: port $port is driven by [$inst getName]"
    }
    $driver disconnect
    remove_unloaded $inst
  }
  set buffer [odb::dbInst_create $::block [$::db findMaster $::scan(port_buffer)] "${port}_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  global_connect
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc tied_off {iterm} {
  set driver [net_driver [$iterm getNet]]
  expr {$driver ne "NULL" && [string match $::scan(tie_cells) [[[$driver getInst] getMaster] getName]]}
}

proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

# -----------------------------------------------------------------------------
# Scan cells by clock
# -----------------------------------------------------------------------------
set domains {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} continue
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan: no clock port found behind [$inst getName]"
  }
  dict lappend domains $clock $inst
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# Each chain takes one strip of its clock's cells and runs out along one half
# of it and back along the other in bands of a few rows, so that it starts and
# ends at the edge of the scan pins. At the north edge (partition) the strips
# stand upright, at the west edge (top) they lie across.
set chains {}
set index  $scan(first_chain)
set across [expr {$scan(pin_edge) eq "west"}]
foreach {clock count} $scan(chains) {
  if {![dict exists $domains $clock]} {
    error "scan: no scan cells on clock $clock"
  }
  set cells {}
  foreach inst [dict get $domains $clock] {
    lassign [centre $inst] x y
    lappend cells [expr {$across ? [list $inst $y $x] : [list $inst $x $y]}]
  }
  set cells [lsort -integer -index 1 $cells]
  set size  [expr {int(ceil([llength $cells] / double($count)))}]
  set band  [expr {round($scan(band_height) * [$block getDbUnitsPerMicron])}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $cells [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set half    [expr {[llength $members] / 2}]
    set order   {}
    foreach outward {1 0} part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] {
      set rows {}
      foreach cell $part {
        dict lappend rows [expr {[lindex $cell 2] / $band}] $cell
      }
      set keys [lsort -integer [dict keys $rows]]
      if {$outward != $across} { set keys [lreverse $keys] }
      set flip 0
      foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        lappend order {*}[expr {$flip ? [lreverse $row] : $row}]
        set flip [expr {!$flip}]
      }
    }
    set order [lmap cell $order { lindex $cell 0 }]

    # A synchronizer stage never ends a chain.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      set name [[lindex $order $last] getName]
      if {![llength [lmap pattern $scan(no_chain_end) { expr {[string match $pattern $name] ? 1 : [continue]} }]]} break
    }
    if {$last < 0} {
      error "scan: chain $index holds only synchronizer stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    dict set chains $index [list $clock $order]
    incr index
  }
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
set listing [open $build_dir/scan_chains.txt w]
set report  [open $reports/scan_chains.rpt w]
puts $report [format "%-6s %-8s %7s %10s  %s" chain clock cells "wire um" "first ... last"]
dict for {index chain} $chains {
  lassign $chain clock order
  set source [[$block findBTerm "$scan(in_port)\[$index\]"] getNet]
  set length 0
  set previous ""
  foreach inst $order {
    [$inst findITerm SI] connect $source
    set source [output_net $inst QN]
    if {$previous ne ""} {
      lassign [centre $previous] x0 y0
      lassign [centre $inst] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
    puts $listing "$index [$inst getName]"
  }
  drive_port "$scan(out_port)\[$index\]" $source
  puts $report [format "%-6d %-8s %7d %10.0f  %s ... %s" $index $clock [llength $order] \
    [expr {$length / double([$block getDbUnitsPerMicron])}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $listing
close $report

save_stage 5_stitch
