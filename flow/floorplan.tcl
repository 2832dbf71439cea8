# =============================================================================
# floorplan.tcl
# Outline, macros, regions, pins and taps
# =============================================================================

source flow/common.tcl

read_kit_lefs
read_kit_liberty $corner
read_verilog $design(netlist)
link_design $level

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $design(site)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set report [open $reports/floorplan.rpt w]

proc to_grid {value grid} {
  expr {round(ceil($value / $grid - 1e-6)) * $grid}
}

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# Cuts the rows out of a box, keeping the pieces on both sides.
proc remove_rows {x0 y0 x1 y1} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site   [$row getSite]
    set step   [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set west   [expr {($x0 - [$box xMin]) / $step}]
    set east_x [expr {[$box xMin] + (($x1 - [$box xMin] + $step - 1) / $step) * $step}]
    set east   [expr {([$box xMax] - $east_x) / $step}]
    odb::dbRow_destroy $row
    if {$west > 0} {
      odb::dbRow_create $::block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west $step
    }
    if {$east > 0} {
      odb::dbRow_create $::block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east $step
    }
  }
}

# -----------------------------------------------------------------------------
# Netlist area
# -----------------------------------------------------------------------------
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin $master]
  if {$twin ne "NULL"} {
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}
puts $report [format "%-28s %12.1f um2" "netlist cells" $cell_area]
puts $report [format "%-28s %12.1f um2" "scan swap" $scan_area]
puts $report [format "%-28s %12.1f um2" "macros" $macro_area]

# =============================================================================
# Partition
# =============================================================================
if {$level eq "cce_partition"} {

  # ---------------------------------------------------------------------------
  # Core and die
  # ---------------------------------------------------------------------------
  set grown_cells [expr {($cell_area + $scan_area) * $floorplan(cell_growth)}]
  set core_area   [expr {($grown_cells + $macro_area) / ($floorplan(utilization) - $floorplan(tap_share))}]

  set sram        [[lindex $macros 0] getMaster]
  set sram_width  [expr {[$sram getWidth] / double($dbu)}]
  set sram_height [expr {[$sram getHeight] / double($dbu)}]
  set pair_width  [expr {2 * $sram_width + $floorplan(pin_channel)}]
  set row_width   [expr {[llength $floorplan(bank_pairs)] * ($pair_width + 2 * $floorplan(macro_halo))}]

  set core_width  [expr {max(sqrt($core_area / $floorplan(aspect)), $row_width)}]
  set core_width  [to_grid $core_width $site_width]
  set core_height [to_grid [expr {$core_area / $core_width}] $row_height]

  # A frozen outline stands in for the one derived from the netlist, so that
  # the top's straps, pins and channels stay where they were planned.
  if {[info exists floorplan(core_size)]} {
    lassign $floorplan(core_size) core_width core_height
  }

  # M5 tracks are symmetric about the centre when the width is 0.024 + k x 0.048,
  # so mirrored copies at the top keep their pins on track.
  set margin      $floorplan(margin)
  set die_width   [expr {$core_width + 2 * $margin}]
  set die_width   [expr {0.024 + [to_grid [expr {$die_width - 0.024}] 0.048]}]
  set die_height  [expr {$core_height + 2 * $margin}]
  set core_box    [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

  initialize_floorplan -site $design(site) -die_area [list 0 0 $die_width $die_height] -core_area $core_box
  source $platform/openRoad/make_tracks.tcl

  puts $report [format "%-28s %12.1f um2" "cells after growth" $grown_cells]
  puts $report [format "%-28s %12.1f um2" "core target" $core_area]
  puts $report [format "%-28s %8.3f x %8.3f um" "core" $core_width $core_height]
  puts $report [format "%-28s %8.3f x %8.3f um" "die" $die_width $die_height]

  # ---------------------------------------------------------------------------
  # SRAM row
  # ---------------------------------------------------------------------------
  # Pair j holds banks j and j+4, which carry bits 128j to 128j+127 of both
  # fabric lines, so one pin channel holds the drain mux of those bits. The west
  # bank is mirrored so that both face the channel.
  set banks {}
  foreach inst $macros {
    regexp $floorplan(bank_index) [$inst getName] -> index
    dict set banks $index [$inst getName]
  }

  set core_left   [lindex $core_box 0]
  set core_top    [lindex $core_box 3]
  set quarter     [expr {$core_width / [llength $floorplan(bank_pairs)]}]
  set sram_top    [expr {$core_top - $floorplan(fabric_strip)}]
  set sram_y      [expr {floor(($sram_top - $sram_height) / 2.16) * 2.16}]
  set column      0
  foreach pair $floorplan(bank_pairs) {
    set channel_x [expr {$core_left + ($column + 0.5) * $quarter}]
    set west_x    [to_grid [expr {$channel_x - $floorplan(pin_channel) / 2 - $sram_width}] $site_width]
    set east_x    [to_grid [expr {$channel_x + $floorplan(pin_channel) / 2}] $site_width]
    place_macro -macro_name [dict get $banks [lindex $pair 0]] -location [list $west_x $sram_y] -orientation MY
    place_macro -macro_name [dict get $banks [lindex $pair 1]] -location [list $east_x $sram_y] -orientation R0
    puts $report [format "%-28s x %8.3f and %8.3f um, y %8.3f um" "pair $pair" $west_x $east_x $sram_y]
    incr column
  }

  # ---------------------------------------------------------------------------
  # Offset loop region
  # ---------------------------------------------------------------------------
  # The accumulator and the centre size copies are fenced into a box under the
  # middle of the SRAM row. Only they may stand in it, and the box is sized for
  # the density below, so the rest stays free for the raw-fallback ECO.
  set centre_insts [loop_cells $floorplan(centre_cells) $floorplan(centre_cones)]
  set centre_area  0.0
  foreach inst $centre_insts {
    set master [$inst getMaster]
    set twin   [scan_twin $master]
    set centre_area [expr {$centre_area + [master_area [expr {$twin eq "NULL" ? $master : $twin}]]}]
  }
  set centre_side [expr {max(sqrt($centre_area / $floorplan(centre_density)), 10.0)}]
  set centre_x    [to_grid [expr {$core_left + $core_width / 2 - $centre_side / 2}] $site_width]
  set centre_top  [expr {floor(($sram_y - $floorplan(macro_halo)) / $row_height) * $row_height}]
  set centre_box  [lmap value [list $centre_x [expr {$centre_top - [to_grid $centre_side $row_height]}] \
                                   [expr {$centre_x + [to_grid $centre_side $site_width]}] $centre_top] {
                     format %.3f $value
                   }]
  set centre_region [odb::dbRegion_create $block offset_loop]
  odb::dbBox_create $centre_region {*}[lmap value $centre_box { expr {round($value * $dbu)} }]
  $centre_region setRegionType EXCLUSIVE
  set centre_group [odb::dbGroup_create $centre_region offset_loop]
  foreach inst $centre_insts {
    $centre_group addInst $inst
  }
  puts $report [format "%-28s %d cells, %8.1f um2, box %s" "offset loop region" \
    [llength $centre_insts] $centre_area $centre_box]

  # ---------------------------------------------------------------------------
  # Pins and taps
  # ---------------------------------------------------------------------------
  source flow/pins.tcl

  tapcell -tapcell_master $floorplan(tap_cell) -endcap_master $floorplan(tap_cell) \
          -distance $floorplan(tap_distance) \
          -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)
}

# =============================================================================
# Top
# =============================================================================
if {$level eq "cce_top"} {

  # ---------------------------------------------------------------------------
  # L-shaped die
  # ---------------------------------------------------------------------------
  # The partition outline comes from its abstract. The die takes the row of
  # partitions with its channels, and its northeast corner is left out for the
  # memory-fabric hub.
  set partition   [[$block findInst [lindex $floorplan(partitions) 0]] getMaster]
  set part_width  [expr {[$partition getWidth] / double($dbu)}]
  set part_height [expr {[$partition getHeight] / double($dbu)}]
  set count       [expr {[llength $floorplan(partitions)] / 2}]
  set margin      $floorplan(margin)

  # Partitions sit on a grid that keeps their M4 to M6 pins on the top's tracks.
  set part_y      [to_grid $floorplan(port_strip) 0.192]
  set die_width   [to_grid [expr {2 * $floorplan(side_margin) + $count * $part_width \
                                  + ($count - 1) * $floorplan(channel)}] $site_width]
  set notch_y     [to_grid [expr {$part_y + $part_height + $floorplan(fabric_strip)}] $row_height]
  set die_height  [to_grid [expr {$notch_y / (1 - $floorplan(notch_height))}] $row_height]
  set notch_x     [to_grid [expr {$die_width * (1 - $floorplan(notch_width))}] $site_width]
  set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
  set core_outline [list $margin $margin [expr {$die_width - $margin}] $margin \
                         [expr {$die_width - $margin}] [expr {$notch_y - $margin}] \
                         [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
                         [expr {$notch_x - $margin}] [expr {$die_height - $margin}] \
                         $margin [expr {$die_height - $margin}]]
  initialize_floorplan -site $design(site) -die_area $die_outline -core_area $core_outline
  source $platform/openRoad/make_tracks.tcl

  puts $report [format "%-28s %8.3f x %8.3f um" "partition" $part_width $part_height]
  puts $report [format "%-28s %8.3f x %8.3f um" "die" $die_width $die_height]
  puts $report [format "%-28s %8.3f x %8.3f um" "notch" [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}]]

  # ---------------------------------------------------------------------------
  # Partitions and channels
  # ---------------------------------------------------------------------------
  set column 0
  set part_x {}
  foreach {name orient} $floorplan(partitions) {
    set x [to_grid [expr {$floorplan(side_margin) + $column * ($part_width + $floorplan(channel))}] 0.432]
    place_macro -macro_name $name -location [list $x $part_y] -orientation $orient
    dict set part_x $name $x
    puts $report [format "%-28s x %8.3f um, y %8.3f um, %s" $name $x $part_y $orient]
    incr column
  }

  # The channels between partitions hold no cells: their rows are removed
  # before the taps go in, and a blockage keeps them empty.
  set names [dict keys $part_x]
  for {set i 1} {$i < [llength $names]} {incr i} {
    set west_edge [expr {[dict get $part_x [lindex $names [expr {$i - 1}]]] + $part_width}]
    set east_edge [dict get $part_x [lindex $names $i]]
    set channel   [list $west_edge $part_y $east_edge [expr {$part_y + $part_height}]]
    remove_rows {*}[lmap value $channel { expr {round($value * $dbu)} }]
    create_blockage -region $channel
    puts $report [format "%-28s %8.3f um" "channel $i" [expr {$east_edge - $west_edge}]]
  }

  # The side margins beside the outer partitions hold no cells either: in run
  # route-2 and its repeat the port buffers of the strip's ends were legalized
  # into them, and the routes between them and the strip held two thirds of
  # the router's violations.
  set columns [lsort -real [dict values $part_x]]
  foreach side [list [list $margin [lindex $columns 0]] \
                     [list [expr {[lindex $columns end] + $part_width}] [expr {$die_width - $margin}]]] {
    lassign $side west_edge east_edge
    set region [list $west_edge $part_y $east_edge [expr {$part_y + $part_height}]]
    remove_rows {*}[lmap value $region { expr {round($value * $dbu)} }]
    create_blockage -region $region
    puts $report [format "%-28s %8.3f um" "side margin" [expr {$east_edge - $west_edge}]]
  }

  # The strip under the partitions is kept for the network port buffers: the
  # global placer leaves it free, and legalization may still put them there.
  create_blockage -soft -region [list $margin $margin [expr {$die_width - $margin}] $part_y]

  # ---------------------------------------------------------------------------
  # Index bank pairs
  # ---------------------------------------------------------------------------
  # Partition k owns banks 2k and 2k+1. Each pair faces one pin channel and
  # stands over its partition's control corner, which is the northeast one of a
  # mirrored partition. The last pair has no room there and goes to the east end
  # of the west arm, above the others.
  set banks {}
  foreach inst $macros {
    if {[regexp $floorplan(bank_index) [$inst getName] -> index]} {
      dict set banks $index [$inst getName]
    }
  }
  set bank        [[$block findInst [dict get $banks 0]] getMaster]
  set bank_width  [expr {[$bank getWidth] / double($dbu)}]
  set bank_height [expr {[$bank getHeight] / double($dbu)}]
  set pair_width  [expr {2 * $bank_width + $floorplan(bank_channel)}]
  set bank_y      [to_grid [expr {$part_y + $part_height + $floorplan(bank_gap)}] 2.16]
  set k 0
  foreach {name orient} $floorplan(partitions) {
    set x [dict get $part_x $name]
    if {$k == $floorplan(arm_end_bank)} {
      set pair_x [expr {$notch_x - $margin - $floorplan(bank_gap) - $pair_width}]
      set pair_y [to_grid [expr {$bank_y + $bank_height + $floorplan(bank_gap)}] 2.16]
    } elseif {$orient eq "MY"} {
      set pair_x [expr {$x + $part_width - $pair_width}]
      set pair_y $bank_y
    } else {
      set pair_x $x
      set pair_y $bank_y
    }
    set west_x [to_grid $pair_x $site_width]
    set east_x [to_grid [expr {$pair_x + $bank_width + $floorplan(bank_channel)}] $site_width]
    place_macro -macro_name [dict get $banks [expr {2 * $k}]] -location [list $west_x $pair_y] -orientation MY
    place_macro -macro_name [dict get $banks [expr {2 * $k + 1}]] -location [list $east_x $pair_y] -orientation R0
    puts $report [format "%-28s x %8.3f and %8.3f um, y %8.3f um" "index pair of $name" $west_x $east_x $pair_y]
    incr k
  }

  # ---------------------------------------------------------------------------
  # Routing keep-outs inside the partitions
  # ---------------------------------------------------------------------------
  # The partition's abstract keeps its metal as drawn in a band along each
  # edge, so that the top's router reaches the pins from outside; the top's
  # wires may enter that band. A revision that changes the partition's metal
  # there needs the top's wires to stay clear of it, since the top keeps its
  # layout for every revision. Each box of floorplan(partition_keepouts)
  # (layers, then the box in the partition's own frame, in um) becomes a
  # routing obstruction in every copy of the partition.
  if {[info exists floorplan(partition_keepouts)]} {
    set tech [ord::get_db_tech]
    foreach {name orient} $floorplan(partitions) {
      set transform [[$block findInst $name] getTransform]
      foreach {layers box} $floorplan(partition_keepouts) {
        lassign $box x1 y1 x2 y2
        set rect [odb::Rect]
        $rect init [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                   [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
        $transform apply $rect
        foreach layer $layers {
          odb::dbObstruction_create $block [$tech findLayer $layer] \
            [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
        puts $report [format "%-28s %s keep-out %.3f %.3f %.3f %.3f um" "keep-out in $name" $layers \
          [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
          [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
      }
    }
  }

  # ---------------------------------------------------------------------------
  # Pins and taps
  # ---------------------------------------------------------------------------
  source flow/pins.tcl

  tapcell -tapcell_master $floorplan(tap_cell) -endcap_master $floorplan(tap_cell) \
          -distance $floorplan(tap_distance) \
          -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)
}

close $report
save_stage 1_floorplan
