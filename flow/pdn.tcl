# =============================================================================
# pdn.tcl
# Supply connections and power grid
# =============================================================================

source flow/common.tcl

read_db $build_dir/1_floorplan.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# The straps on the supply layer are the pins through which the level above
# feeds this one.
define_pdn_grid -name core -voltage_domains CORE -pins $design(supply_layer)
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
               -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing $pdn(m6_spacing) \
               -pitch $pdn(m6_pitch) -offset $pdn(m6_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The top's M7 straps run over the partitions too. Vias from M6 take a wider
# cut pitch, since the default array breaks the V6 spacing rule.
if {$level eq "cce_top"} {
  add_pdn_stripe -grid core -layer M7 -width $pdn(m7_width) -spacing $pdn(m7_spacing) \
                 -pitch $pdn(m7_pitch) -offset $pdn(m7_offset)
  # The sign-off command feeds each partition's current into its M6 supply
  # pins at the partition's centre line, up to 5 um from the nearest strap
  # above (top18: 2.07% at partition 3). One more pair of straps runs beside
  # or over each centre line, at an offset of its own, since the core grid's
  # straps cross each partition at another place (top19: 1.14% at partition
  # 1, 1.4 um from a strap, with pairs over partitions 2 and 3 alone).
  foreach offset [expr {[info exists pdn(centre_m7_offsets)] ? $pdn(centre_m7_offsets) : {}}] {
    add_pdn_stripe -grid core -layer M7 -width $pdn(m7_width) -spacing $pdn(m7_spacing) \
                   -pitch $pdn(m7_pitch) -offset $offset -number_of_straps 1
  }
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(m7_cut_pitch)
}

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------
# The SRAM rails run on M4 across the macro and are picked up by M5 straps. A
# partition is fed from its M6 supply pins.
if {$level eq "cce_top"} {
  define_pdn_grid -name partitions -macro -cells cce_partition -voltage_domains CORE -halo $pdn(macro_halo)
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $pdn(m7_cut_pitch)
}
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo $pdn(macro_halo)
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# -----------------------------------------------------------------------------
# Straps at the SRAM channels' edges
# -----------------------------------------------------------------------------
# One offset for the whole die leaves some channel edges beside the index
# banks far from an M5 strap that reaches the rails: beside bank 3 the VDD
# strap at x = 489.59 um straddles the end of the rows and loses its vias to
# them, and the next one stands 4.6 um into the channel (top18: 8.15 mV,
# 1.16%, at a clock buffer there). Each channel edge is planned from its own
# rows: where no strap of either supply that reaches the rails lies within
# pdn(channel_reach) of the edge, one more pair runs along the edge over the
# bank's rows. It repeats the via stacks of a strap of the same net at the
# same heights, so that it meets the same rails and M6 stripes.
proc channel_straps {} {
  global pdn
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo   [expr {round($pdn(macro_halo) * $dbu)}]
  set reach  [expr {round($pdn(channel_reach) * $dbu)}]
  set width  [expr {round($pdn(m5_width) * $dbu)}]
  set gap    [expr {round($pdn(m5_spacing) * $dbu)}]
  set inset  [expr {round($pdn(channel_inset) * $dbu)}]
  set m5     [[ord::get_db_tech] findLayer M5]

  # Every M5 strap box of each supply: {xMin xMax yMin yMax}
  foreach net {VSS VDD} {
    set boxes($net) {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box yMax] - [$box yMin] > 10 * $dbu} {
          lappend boxes($net) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $box]
        }
      }
    }
  }
  # The row boxes, to tell where the rails run
  set rows [lmap row [$block getRows] { $row getBBox }]

  set added 0
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} { continue }
    set bb [$inst getBBox]
    set y0 [expr {[$bb yMin] - $halo}]
    set y1 [expr {[$bb yMax] + $halo}]
    foreach side {left right} {
      set edge [expr {$side eq "left" ? [$bb xMin] - $halo : [$bb xMax] + $halo}]
      # Rows must run beside the edge over the bank's height
      set beside [expr {$side eq "left" ? $edge - $width : $edge + $width}]
      set covered 0
      foreach r $rows {
        if {[$r xMin] <= $beside && [$r xMax] >= $beside && [$r yMax] > $y0 && [$r yMin] < $y1} { incr covered }
      }
      if {$covered == 0} { continue }
      # Distance from the edge to the nearest strap of each net that lies
      # wholly over the rows on this side and spans the bank's height
      set far 0
      foreach net {VSS VDD} {
        set best 1e12
        foreach b $boxes($net) {
          lassign $b bx0 bx1 by0 by1
          if {$by0 > $y0 || $by1 < $y1} { continue }
          set d [expr {$side eq "left" ? $edge - $bx1 : $bx0 - $edge}]
          if {$d >= 0 && $d < $best} { set best $d }
        }
        if {$best > $reach} { set far 1 }
      }
      if {!$far} { continue }
      # The pair starts past the inset, and past any strap that stands
      # within a spacing of it
      set start [expr {$side eq "left" ? $edge - $inset : $edge + $inset}]
      for {set moved 1} {$moved} {} {
        set moved 0
        set lo [expr {$side eq "left" ? $start - 2 * $width - $gap : $start}]
        set hi [expr {$side eq "left" ? $start : $start + 2 * $width + $gap}]
        foreach net {VSS VDD} {
          foreach b $boxes($net) {
            lassign $b bx0 bx1 by0 by1
            if {$by1 < $y0 || $by0 > $y1} { continue }
            if {$bx1 + $gap > $lo && $bx0 - $gap < $hi} {
              set start [expr {$side eq "left" ? $bx0 - $gap : $bx1 + $gap}]
              set moved 1
            }
          }
        }
      }
      set first [expr {$side eq "left" ? $start - 2 * $width - $gap : $start}]
      foreach net {VSS VDD} x [list $first [expr {$first + $width + $gap}]] {
        # A template strap of this net that spans the bank's height
        set template ""
        foreach b $boxes($net) {
          lassign $b bx0 bx1 by0 by1
          if {$by0 <= $y0 && $by1 >= $y1 && $bx1 - $bx0 == $width} { set template $b; break }
        }
        if {$template eq ""} { error "channel_straps: no $net strap spans [$inst getName]'s rows" }
        lassign $template tx0 tx1
        set dx [expr {$x - $tx0}]
        set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
        odb::dbSBox_create $wire $m5 $x $y0 [expr {$x + $width}] $y1 STRIPE
        foreach w [[$block findNet $net] getSWires] {
          if {$w eq $wire} { continue }
          foreach box [$w getWires] {
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$cx < $tx0 || $cx > $tx1 || $cy < $y0 || $cy > $y1} { continue }
            if {[$box isVia]} {
              lassign [$box getViaXY] vx vy
              set via [$box getBlockVia]
              if {$via eq "NULL"} { set via [$box getTechVia] }
              odb::dbSBox_create $wire $via [expr {$vx + $dx}] $vy STRIPE
            } elseif {[$box getTechLayer] ne $m5} {
              odb::dbSBox_create $wire [$box getTechLayer] [expr {[$box xMin] + $dx}] [$box yMin] \
                                 [expr {[$box xMax] + $dx}] [$box yMax] [$box getWireShapeType]
            }
          }
        }
        lappend boxes($net) [list $x [expr {$x + $width}] $y0 $y1 ""]
        puts "channel_straps: $net M5 strap at x = [expr {$x / double($dbu)}] um, y = [expr {$y0 / double($dbu)}] to [expr {$y1 / double($dbu)}] um, $side of [$inst getName]"
        incr added
      }
    }
  }
  puts "channel_straps: $added straps added"
}
if {$level eq "cce_top" && [info exists pdn(channel_reach)]} {
  channel_straps
}

# -----------------------------------------------------------------------------
# Centre straps over the partitions alone
# -----------------------------------------------------------------------------
# A core strap runs the core's full height, and over partitions 0 and 1 that
# is up through the arm, where the fabric's outputs route. The centre pairs
# end at pdn(centre_m7_top) instead, as the straps east of the notch do: the
# strap, its pin shape and its vias above that height are taken off.
proc clip_centre_straps {} {
  global pdn
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m7 [[ord::get_db_tech] findLayer M7]
  set top [expr {round($pdn(centre_m7_top) * $dbu)}]
  set width [expr {round($pdn(m7_width) * $dbu)}]
  set gap [expr {round($pdn(m7_spacing) * $dbu)}]
  # The grid builder's offsets count from a point of its own (x = 1.888 um
  # here, not the core's edge at 2.160 um): the first core strap stands
  # pdn(m7_offset) past it. Each pair's span gets a tolerance of 0.1 um.
  set first {}
  foreach net {VSS VDD} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m7} { lappend first [$box xMin] }
      }
    }
  }
  set core [expr {[tcl::mathfunc::min {*}$first] - round($pdn(m7_offset) * $dbu)}]
  set slack [expr {round(0.1 * $dbu)}]
  set spans {}
  foreach offset $pdn(centre_m7_offsets) {
    set x0 [expr {$core + round($offset * $dbu)}]
    lappend spans [list [expr {$x0 - $slack}] [expr {$x0 + 2 * $width + $gap + $slack}]]
  }
  set clipped 0
  foreach net {VSS VDD} {
    set n [$block findNet $net]
    foreach wire [$n getSWires] {
      foreach box [$wire getWires] {
        set bx0 [$box xMin]; set bx1 [$box xMax]
        set inside 0
        foreach span $spans { if {$bx0 >= [lindex $span 0] && $bx1 <= [lindex $span 1]} { set inside 1 } }
        if {!$inside} { continue }
        if {[$box isVia]} {
          # Only the pair's own vias from M6; the spans also hold M5 straps
          # whose via stacks down to the rows stay (route-20 lost those of
          # one VSS strap in the arm, PSM-0069)
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          if {[$via getTopLayer] eq $m7 && [$box yMin] >= $top} { odb::dbSBox_destroy $box }
        } elseif {[$box getTechLayer] eq $m7 && [$box yMax] > $top} {
          set y0 [$box yMin]
          odb::dbSBox_destroy $box
          odb::dbSBox_create $wire $m7 $bx0 $y0 $bx1 $top STRIPE
          incr clipped
        }
      }
    }
    # A supply pin holds the boxes of many straps: it is written again with
    # the pairs' boxes clipped and every other box as it was.
    foreach term [$n getBTerms] {
      foreach pin [$term getBPins] {
        set boxes {}
        set changed 0
        foreach box [$pin getBoxes] {
          set layer [$box getTechLayer]
          set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          lassign $coords bx0 by0 bx1 by1
          set inside 0
          foreach span $spans { if {$bx0 >= [lindex $span 0] && $bx1 <= [lindex $span 1]} { set inside 1 } }
          if {$inside && $layer eq $m7 && $by1 > $top} {
            set coords [list $bx0 $by0 $bx1 $top]
            set changed 1
          }
          lappend boxes [list $layer $coords]
        }
        if {!$changed} { continue }
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        set new [odb::dbBPin_create $term]
        foreach entry $boxes { odb::dbBox_create $new [lindex $entry 0] {*}[lindex $entry 1] }
        $new setPlacementStatus $status
      }
    }
  }
  puts "clip_centre_straps: offsets counted from x = [expr {$core / double($dbu)}] um; $clipped M7 straps end at [expr {$top / double($dbu)}] um"
}
if {$level eq "cce_top" && [info exists pdn(centre_m7_top)]} {
  clip_centre_straps
}

save_stage 2_pdn
