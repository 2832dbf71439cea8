# =============================================================================
# functional_eco.tcl
# Raw-fallback change on the routed partition
# =============================================================================

source flow/common.tcl

set base_dir $::env(BASE_DIR)
set ::clock_tree_built 1
read_db $base_dir/10_routed_repair.odb
read_corner_liberty $corners
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Names and nets
# -----------------------------------------------------------------------------
# Register names keep synthesis's escapes in the database; they are looked up
# without them.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}

proc register {pattern} {
  set found [dict filter $::instances key $pattern]
  if {[dict size $found] != 1} {
    error "eco: [dict size $found] registers match $pattern"
  }
  return [lindex [dict values $found] 0]
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [plain [$inst getName]]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Every net whose pins change loses its wires before routing.
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Each new cell is placed at the anchor of its group: the register bank, a
# lane's C3 registers, or the cell that it clones.
set eco_cells {}
set anchor    {0 0}
set anchors   [dict create]
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  touch $net
  return $net
}

proc new_cell {master name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::eco_cells $inst
  dict set ::anchors $inst $::anchor
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A gate on new output net NAME_y, its inputs given as pin and net pairs
proc gate {master name inputs} {
  set inst [new_cell $master $name]
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  set out [new_net ${name}_y]
  connect $inst Y $out
  return $out
}

# -----------------------------------------------------------------------------
# Cones of the choice registers' outputs
# -----------------------------------------------------------------------------
# The registers that a cell's outputs reach through gates, each with the pin
# that it reaches: clock, scan and macro pins end the search.
proc reached_registers {start} {
  set found {}
  set queue [list $start]
  set seen  [dict create [$start getName] 1]
  while {[llength $queue]} {
    set cell  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict size $seen] > 200} {
      error "eco: the cone of [plain [$start getName]] is wider than 200 cells"
    }
    foreach out [$cell getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      if {[llength [[$out getNet] getBTerms]]} {
        lappend found PORT
      }
      foreach load [[$out getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[[$next getMaster] findMTerm CLK] ne "NULL" || [[$next getMaster] isBlock]} {
          lappend found "[plain [$next getName]]/[[$load getMTerm] getName]"
        } elseif {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return [lsort -unique $found]
}

# The loads of a C3 register's output that lead only to the C4 registers
# move to the selected net; those that lead back to the register itself or
# to a scan input stay. A buffer or inverter that leads to both is cloned on
# the selected net, and its own loads are sorted the same way; any other cell
# that leads to both stops the change.
proc load_ends {load} {
  set inst [$load getInst]
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
    return [list "[plain [$inst getName]]/[[$load getMTerm] getName]"]
  }
  return [reached_registers $inst]
}

proc choice_plan {net own c4_patterns} {
  set plan {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set c4   0
    set kept 0
    foreach end [load_ends $load] {
      if {[string match */SI $end] || $end eq "$own/D"} {
        incr kept
      } elseif {[lsearch -exact [lmap pattern $c4_patterns {string match $pattern $end}] 1] >= 0} {
        incr c4
      } else {
        error "eco: [plain [$net getName]] reaches $end"
      }
    }
    if {$c4 && !$kept} {
      lappend plan [list move $load]
    } elseif {$c4 && $kept} {
      if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
        error "eco: [plain [$inst getName]] on [plain [$net getName]] leads to C3 and C4 alike"
      }
      lappend plan [list clone $inst [choice_plan [pin_net $inst Y] $own $c4_patterns]]
    }
  }
  return $plan
}

proc apply_plan {plan net} {
  foreach step $plan {
    if {[lindex $step 0] eq "move"} {
      set load [lindex $step 1]
      connect [$load getInst] [[$load getMTerm] getName] $net
    } else {
      lassign $step kind inst inner
      set here $::anchor
      set ::anchor [$inst getLocation]
      set master [regsub {x1_ASAP7} [[$inst getMaster] getName] {x2_ASAP7}]
      set copy [gate $master eco_fallback_clone[incr ::clones] [list A $net]]
      set ::anchor $here
      apply_plan $inner $copy
    }
  }
}
set clones 0

proc plan_moves {plan} {
  set count 0
  foreach step $plan {
    incr count [expr {[lindex $step 0] eq "move" ? 1 : [plan_moves [lindex $step 2]]}]
  }
  return $count
}

# -----------------------------------------------------------------------------
# Timing before the change
# -----------------------------------------------------------------------------
proc c4_slack {} {
  set worst 1e9
  foreach inst [$::block getInsts] {
    set name [plain [$inst getName]]
    if {![string match {*u_lane.mode_q\[*\]*} $name] && ![string match {u_packer.size_copy_q\[*\]*} $name] &&
        ![string match {u_packer.mode_copy_q\[*\]*} $name]} continue
    set slack [get_property [get_pins [$inst getName]/D] slack_max]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# The base's router report stands until this stage routes again.
file copy -force $base_dir/reports/route_drc.rpt $reports/route_drc.rpt
extract_layout $build_dir/eco_base.spef
set out [open $reports/eco.rpt w]
puts $out [format "base: worst setup slack %.1f ps, hold %.1f ps, into the C4 registers %.1f ps" \
             [worst_slack -max] [worst_slack -min] [c4_slack]]

global_route -start_incremental

# -----------------------------------------------------------------------------
# Field N in the register bank
# -----------------------------------------------------------------------------
# N stays in the register bank, which alone reads it. Each lane keeps its
# thermometer in registers beside it, on a leaf of the free clock: the bank
# lies over 150 um away in the corner of the cfg_ pins.
set lanes [llength [dict keys [dict filter $instances key {g_compress_lane\[*\].u_lane.best_size_q\[0\]*}]]]
if {$lanes < 1} {
  error "eco: no compressor lane"
}
set lane_anchors {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend lane_anchors [centre [dict values [dict filter $instances key \
    "g_compress_lane\\\[$lane\\\].u_lane.best_*_q\\\[*\\\]*"]]]
}
set bank_anchor  [centre [list [register "u_regs.access_wdata\\\[0\\\]*"] \
                               [register "u_regs.access_wdata\\\[1\\\]*"] \
                               [register "u_regs.access_wdata\\\[2\\\]*"]]]

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre_of {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Leaves of the free clock that drive scan registers alone (no clock gate
# or memory), nearest first, each with its number of sinks and their centre
proc free_leaves {location} {
  set leaves {}
  foreach net [$::block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {![llength $sinks] || [llength [lsearch -all -inline -not -glob [lmap inst $sinks {[$inst getMaster] getName}] SDF*]]} continue
    set middle [centre $sinks]
    lappend leaves [list [distance $middle $location] [llength $sinks] $net $middle]
  }
  return [lsort -real -index 0 $leaves]
}

# The nearest leaf with room, and the centre of its sinks, where the new
# register stands. A leaf takes at most four new registers, and at most four
# over the tree's cluster size, so that a lane's registers share two leaves
# near it, beside whose sinks they stand: in signoff-eco-2 lane 1's registers stood at the
# lane, up to 154 um from their leaves' sinks, and their clock edge at TT
# took 104.9 ps.
proc leaf_for {location} {
  foreach entry [free_leaves $location] {
    lassign $entry d sinks net middle
    set added [expr {[dict exists $::leaf_added [$net getName]] ? [dict get $::leaf_added [$net getName]] : 0}]
    if {$sinks + $added < $::cts(cluster_size) + 4 && $added < 4} {
      dict set ::leaf_added [$net getName] [expr {$added + 1}]
      return [list $net $middle]
    }
  }
  error "eco: no free clock leaf near $location"
}
set leaf_added [dict create]

# Scan chains of the base, in order from each chain's input
set chain_order {}
set listing [open $base_dir/scan_chains.txt]
foreach line [split [string trimright [read $listing] "\n"] "\n"] {
  lassign [split $line " "] chain name
  lappend chain_order [list $chain [plain $name]]
}
close $listing
set used_pairs   [dict create]
set chain_report {}
set scan_inputs  {}

# The register before which a new one joins its chain: of two neighbours in
# a chain, the pair nearest to the new register's place, so that neither the
# scan wires nor the loads of a functional output grow. The earlier
# neighbour's output also takes the new scan input's wire, so it must have
# setup slack to spare: in a trial the save ingress's skid register before a
# new register lost 35 ps on its path into lane 0.
proc output_slack {inst} {
  set slack [get_property [get_pins [$inst getName]/QN] slack_max]
  return [expr {[string is double -strict $slack] ? $slack : -1e9}]
}

# Earliest clock arrival at the sinks of a leaf, at the fast corner
proc clock_arrival {leaf} {
  set earliest 1e9
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $::eco_cells [$iterm getInst]] >= 0} continue
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_min_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
      set earliest [expr {min($earliest, $arrival)}]
    }
  }
  if {$earliest == 1e9} {
    error "eco: no clock arrival on [$leaf getName]"
  }
  return $earliest
}

proc chain_place {location leaf} {
  set candidates {}
  set previous {}
  foreach entry $::chain_order {
    lassign $entry chain name
    if {[llength $previous] && [lindex $previous 0] == $chain && ![dict exists $::used_pairs $name]} {
      set before [dict get $::instances [lindex $previous 1]]
      set after  [dict get $::instances $name]
      set d [expr {[distance [$before getLocation] $location] + [distance [$after getLocation] $location]}]
      lappend candidates [list $d $after $before]
    }
    set previous $entry
  }

  # Of the 200 nearest pairs whose earlier register has slack to spare, the
  # one whose clocks differ least from the new register's leaf, each 10 ps
  # counted as 5 um, since hold on the scan inputs takes a delay buffer for
  # about that much
  set here [clock_arrival $leaf]
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 199] {
    lassign $candidate d after before
    if {[output_slack $before] < 60.0} continue
    set skew [expr {max(0.0, $here - [clock_arrival [pin_net $before CLK]]) +
                    max(0.0, [clock_arrival [pin_net $after CLK]] - $here)}]
    set cost [expr {$d / 1000.0 + 0.5 * $skew}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $after $before [expr {$d / 1000.0}]]
    }
  }
  if {![llength $best]} {
    error "eco: no scan chain near $location"
  }
  lassign $best cost after before span
  dict set ::used_pairs [plain [$after getName]] 1
  return [list $after $before $span]
}

# The net of a buffer tree nearest to a spot, and whether it is inverted
proc nearest_tap {root location} {
  set best  {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set d [distance [[[$net getFirstOutput] getInst] getLocation] $location]
    if {![llength $best] || $d < [lindex $best 0]} {
      set best [list $d $net $inverted]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[[$load getInst] getMaster] getName]
      if {[regexp {^BUFx} $master]} {
        lappend queue [list [pin_net [$load getInst] Y] $inverted]
      } elseif {[regexp {^INVx} $master]} {
        lappend queue [list [pin_net [$load getInst] Y] [expr {!$inverted}]]
      }
    }
  }
  return [lrange $best 1 2]
}

# Both polarities of the core reset near a spot
proc reset_at {location name} {
  lassign [nearest_tap [pin_net [register rst_n_tree*] QN] $location] tap inverted
  set other [gate INVx1_ASAP7_75t_L $name [list A $tap]]
  return [expr {$inverted ? [list $tap $other] : [list $other $tap]}]
}

# A register of the field or its thermometer: it holds its value unless the
# field is written, and takes its reset value while the core reset is low.
set chain_inserts {}
proc scan_register {name location leaf} {
  lassign [chain_place $location $leaf] neighbour previous span
  set flop      [new_cell SDFHx1_ASAP7_75t_R $name]
  lappend ::chain_report [format "%s: between %s and %s, %.1f um from both, earliest clock arrival %.1f ps and %.1f ps after theirs" \
                            [plain $name] [plain [$previous getName]] [plain [$neighbour getName]] $span \
                            [expr {[clock_arrival $leaf] - [clock_arrival [pin_net $previous CLK]]}] \
                            [expr {[clock_arrival $leaf] - [clock_arrival [pin_net $neighbour CLK]]}]]
  set stored_n  [new_net eco_fallback_register[incr ::field_registers]_n]
  connect $flop CLK $leaf
  connect $flop SE  [pin_net $neighbour SE]
  connect $flop SI  [pin_net $neighbour SI]
  connect $flop QN  $stored_n
  connect $neighbour SI $stored_n
  lappend ::scan_inputs [list $flop SI] [list $neighbour SI]
  dict set ::chain_inserts [plain [$neighbour getName]] [$flop getName]
  return [list $flop $stored_n]
}

# inputs: a dict of the register's place and its write, keep, reset and
# data nets, the data inverted
proc field_register {name inputs data reset_value {chosen {}}} {
  if {![llength $chosen]} {
    set chosen [leaf_for [dict get $inputs place]]
  }
  lassign $chosen leaf ::anchor
  lassign [scan_register $name $::anchor $leaf] flop stored_n
  set base   eco_fallback_register$::field_registers
  set hold_n [gate AO22x1_ASAP7_75t_L ${base}_next_n [list A1 [dict get $inputs write] A2 [dict get $inputs $data] \
                B1 [dict get $inputs keep] B2 $stored_n]]
  lassign [dict get $inputs reset] reset reset_low
  if {$reset_value} {
    set next [gate NAND2x1_ASAP7_75t_L ${base}_next [list A $reset B $hold_n]]
  } else {
    set next [gate NOR2x1_ASAP7_75t_L ${base}_next [list A $reset_low B $hold_n]]
  }
  connect $flop D $next
  return $stored_n
}
set field_registers 0

# The bank's access registers that the decode reads take the SLVT flavour of
# their cell, which keeps their footprint: in the first stage on route-12 the
# RVT address register took 152.8 ps from clock to output into the decode,
# and the write to lane 0's thermometer missed by 67.0 ps.
set resized {}
foreach pattern [concat [list u_regs.access\$* u_regs.access_write*] \
                        [lmap k {0 1 2 3 4 5} { string cat "u_regs.access_addr\\\[" $k "\\\]*" }]] {
  set inst   [register $pattern]
  set faster [$db findMaster [regsub {_[A-Z]+$} [[$inst getMaster] getName] _SL]]
  if {$faster eq "NULL"} {
    error "eco: no SLVT flavour of [[$inst getMaster] getName]"
  }
  if {$faster ne [$inst getMaster]} {
    $inst swapMaster $faster
    lappend resized $inst
  }
}
set access     [pin_net [register u_regs.access\$*] QN]
set write      [pin_net [register u_regs.access_write*] QN]
foreach k {0 1 2 3 4 5} {
  set address($k) [pin_net [register "u_regs.access_addr\\\[$k\\\]*"] QN]
}
foreach bit {0 1 2} {
  set data_n($bit) [pin_net [register "u_regs.access_wdata\\\[$bit\\\]*"] QN]
}

# Decode and write data in the register bank
set anchor $bank_anchor
lassign [reset_at $bank_anchor eco_fallback_bank_reset] bank_reset bank_reset_low
set accessed    [gate INVx1_ASAP7_75t_L  eco_fallback_access       [list A $access]]
set written     [gate INVx1_ASAP7_75t_L  eco_fallback_write        [list A $write]]
set low_zero    [gate AND4x1_ASAP7_75t_L eco_fallback_address_low  \
                   [list A $address(5) B $address(4) C $address(2) D $address(0)]]
set high_ones   [gate NOR2x1_ASAP7_75t_L eco_fallback_address_ones [list A $address(3) B $address(1)]]
set selected    [gate AND2x2_ASAP7_75t_L eco_fallback_address      [list A $low_zero B $high_ones]]
set write_field [gate AND3x4_ASAP7_75t_L eco_fallback_write_field  [list A $selected B $accessed C $written]]
set keep_field  [gate INVx4_ASAP7_75t_L  eco_fallback_keep_field   [list A $write_field]]
set read_field  [gate AND4x1_ASAP7_75t_L eco_fallback_read_field   [list A $selected B $accessed C $write D $bank_reset]]

# Thermometer of the written value, inverted: step k is N >= 7 - k, the last
# bit N != 0
set step_n(0) [gate OR3x1_ASAP7_75t_L  eco_fallback_write_step0 [list A $data_n(2) B $data_n(1) C $data_n(0)]]
set step_n(1) [gate OR2x2_ASAP7_75t_L  eco_fallback_write_step1 [list A $data_n(2) B $data_n(1)]]
set step_n(2) [gate AO21x1_ASAP7_75t_L eco_fallback_write_step2 [list A1 $data_n(1) A2 $data_n(0) B $data_n(2)]]
set step_n(3) $data_n(2)
set step_n(4) [gate OA21x2_ASAP7_75t_L eco_fallback_write_step4 [list A1 $data_n(1) A2 $data_n(0) B $data_n(2)]]
set step_n(5) [gate AND2x2_ASAP7_75t_L eco_fallback_write_step5 [list A $data_n(2) B $data_n(1)]]
set step_n(6) [gate AND3x1_ASAP7_75t_L eco_fallback_write_step6 [list A $data_n(0) B $data_n(1) C $data_n(2)]]

# N, read back through the bank's read data
set bank_inputs [dict create place $bank_anchor write $write_field keep $keep_field \
                   reset [list $bank_reset $bank_reset_low] bit0 $data_n(0) bit1 $data_n(1) bit2 $data_n(2)]
foreach bit {0 1 2} {
  set kind       [expr {$bit == 1 ? "SDFFE_PP1P" : "SDFFE_PP0P"}]
  set stored_n   [field_register "u_regs.fallback_q\\\[$bit\\\]\$_${kind}_" $bank_inputs bit$bit [expr {$bit == 1}]]
  set anchor     $bank_anchor
  set stored     [gate INVx1_ASAP7_75t_L eco_fallback_answer$bit [list A $stored_n]]

  # The word reads zero in the base, so the field is ORed into the read data.
  set answer [register "u_regs.cfg_rdata\\\[$bit\\\]*"]
  set old    [pin_net $answer D]
  set field  [gate AND2x2_ASAP7_75t_L eco_fallback_read$bit [list A $read_field B $stored]]
  set data   [gate OR2x2_ASAP7_75t_L eco_fallback_rdata$bit [list A $old B $field]]
  connect $answer D $data
}

# The thermometer beside each lane, its inputs buffered at the bank, on the
# way to the lanes and again at each lane
set anchor $bank_anchor
set far_write [gate BUFx8_ASAP7_75t_L eco_fallback_far_write [list A $write_field]]
set far_keep  [gate BUFx8_ASAP7_75t_L eco_fallback_far_keep  [list A $keep_field]]
foreach k {0 1 2 3 4 5 6} {
  set far_step_n($k) [gate BUFx8_ASAP7_75t_L eco_fallback_far_step$k [list A $step_n($k)]]
}
set lane_inputs {}
# Each lane's seven registers take the leaves nearest to it, and its last
# buffers stand at the centre of those leaves.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set chosen {}
  foreach k {0 1 2 3 4 5 6} {
    lappend chosen [leaf_for [lindex $lane_anchors $lane]]
  }
  set lane_leaves($lane) $chosen
  set spot   [centre_of [lmap entry $chosen { lindex $entry 1 }]]
  set mid_write $far_write
  set mid_keep  $far_keep
  foreach hop {1 2} {
    set anchor [list [expr {[lindex $bank_anchor 0] + ([lindex $spot 0] - [lindex $bank_anchor 0]) * $hop / 3}] \
                     [expr {[lindex $bank_anchor 1] + ([lindex $spot 1] - [lindex $bank_anchor 1]) * $hop / 3}]]
    set mid_write [gate BUFx12f_ASAP7_75t_L eco_fallback_lane${lane}_mid${hop}_write [list A $mid_write]]
    set mid_keep  [gate BUFx12f_ASAP7_75t_L eco_fallback_lane${lane}_mid${hop}_keep  [list A $mid_keep]]
  }
  set anchor [list [expr {([lindex $bank_anchor 0] + [lindex $spot 0]) / 2}] \
                   [expr {([lindex $bank_anchor 1] + [lindex $spot 1]) / 2}]]
  foreach k {0 1 2 3 4 5 6} {
    set mid_step_n($k) [gate BUFx4_ASAP7_75t_L eco_fallback_lane${lane}_mid_step$k [list A $far_step_n($k)]]
  }
  set anchor $spot
  set copy [dict create place $spot \
              write [gate BUFx8_ASAP7_75t_L eco_fallback_lane${lane}_write [list A $mid_write]] \
              keep  [gate BUFx8_ASAP7_75t_L eco_fallback_lane${lane}_keep  [list A $mid_keep]] \
              reset [reset_at $spot eco_fallback_lane${lane}_reset]]
  foreach k {0 1 2 3 4 5 6} {
    dict set copy step$k $mid_step_n($k)
  }
  lappend lane_inputs $copy
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach k {0 1 2 3 4 5 6} {
    set kind     [expr {$k >= 5 ? "SDFFE_PP1P" : "SDFFE_PP0P"}]
    set stored_n [field_register "g_compress_lane\\\[$lane\\\].u_lane.fallback_steps_q\\\[$k\\\]\$_${kind}_" \
                    [lindex $lane_inputs $lane] step$k [expr {$k >= 5}] \
                    [lindex $lane_leaves($lane) $k]]
    set anchor   [lindex $lane_anchors $lane]
    set step($lane,$k) [gate INVx2_ASAP7_75t_L eco_fallback_lane${lane}_step$k [list A $stored_n]]
  }
}

# -----------------------------------------------------------------------------
# Compare and select in each lane
# -----------------------------------------------------------------------------
# fallback = best_size + N >= 65. Sizes of 64 and more take it for any set
# bit of size[5:0] or a nonzero N. Smaller ones need size[5:3] all set and
# the thermometer's step for size[2:0], picked in three levels of AND-OR.
# The registers give inverted outputs, so the selected sizes and modes are
# built inverted too.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set prefix "g_compress_lane\\\[$lane\\\].u_lane"
  set name   eco_fallback_lane$lane
  set choice {}
  foreach i {0 1 2 3 4 5 6} {
    set reg            [register "$prefix.best_size_q\\\[$i\\\]*"]
    set size_reg($i)   [plain [$reg getName]]
    set size_n($i)     [pin_net $reg QN]
    lappend choice $reg
  }
  foreach j {0 1 2} {
    set reg            [register "$prefix.best_mode_q\\\[$j\\\]*"]
    set mode_reg($j)   [plain [$reg getName]]
    set mode_n($j)     [pin_net $reg QN]
    lappend choice $reg
  }
  set lane_c4 [list "$prefix.mode_q\\\[*\\\]*/D" {u_packer.size_copy_q\[*\]*/D} {u_packer.mode_copy_q\[*\]*/D}]
  foreach i {0 1 2 3 4 5 6} {
    set size_plan($i) [choice_plan $size_n($i) $size_reg($i) $lane_c4]
    if {![plan_moves $size_plan($i)]} {
      error "eco: no load of $size_reg($i) leads to a C4 register"
    }
  }
  foreach j {0 1 2} {
    set mode_plan($j) [choice_plan $mode_n($j) $mode_reg($j) $lane_c4]
    if {![plan_moves $mode_plan($j)]} {
      error "eco: no load of $mode_reg($j) leads to a C4 register"
    }
  }
  set anchor [centre $choice]

  # Remainder against the thermometer: step k answers for bits 2:0 = k + 2
  foreach i {0 1 2} {
    set size($i) [gate INVx3_ASAP7_75t_L ${name}_size$i [list A $size_n($i)]]
  }
  set pick76 [gate AO22x2_ASAP7_75t_L ${name}_pick76 [list A1 $size(0) A2 $step($lane,5) B1 $size_n(0) B2 $step($lane,4)]]
  set pick54 [gate AO22x2_ASAP7_75t_L ${name}_pick54 [list A1 $size(0) A2 $step($lane,3) B1 $size_n(0) B2 $step($lane,2)]]
  set pick32 [gate AO22x2_ASAP7_75t_L ${name}_pick32 [list A1 $size(0) A2 $step($lane,1) B1 $size_n(0) B2 $step($lane,0)]]
  set pick74 [gate AO22x2_ASAP7_75t_L ${name}_pick74 [list A1 $size(1) A2 $pick76 B1 $size_n(1) B2 $pick54]]
  set pick30 [gate AND2x2_ASAP7_75t_L ${name}_pick30 [list A $size(1) B $pick32]]
  set low    [gate AO22x2_ASAP7_75t_L ${name}_low    [list A1 $size(2) A2 $pick74 B1 $size_n(2) B2 $pick30]]

  # Sizes of 64 and more
  set upper  [gate NOR3x1_ASAP7_75t_L  ${name}_upper  [list A $size_n(5) B $size_n(4) C $size_n(3)]]
  set top    [gate INVx1_ASAP7_75t_L   ${name}_top    [list A $size_n(6)]]
  set some0  [gate NAND3x1_ASAP7_75t_L ${name}_some0  [list A $size_n(0) B $size_n(1) C $size_n(2)]]
  set some1  [gate NAND3x1_ASAP7_75t_L ${name}_some1  [list A $size_n(3) B $size_n(4) C $size_n(5)]]
  set above  [gate OR3x1_ASAP7_75t_L   ${name}_above  [list A $some0 B $some1 C $step($lane,6)]]
  set raw    [gate AO32x2_ASAP7_75t_L  ${name}_raw    [list A1 $size_n(6) A2 $upper A3 $low B1 $top B2 $above]]
  set raw_n  [gate INVx2_ASAP7_75t_L   ${name}_raw_n  [list A $raw]]

  # Size 64 and mode RAW (0) when the fallback is taken
  set selected_n(6) [gate AND2x2_ASAP7_75t_L ${name}_size6_n [list A $size_n(6) B $raw_n]]
  foreach i {0 1 2 3 4 5} {
    set selected_n($i) [gate OR2x2_ASAP7_75t_L ${name}_size${i}_n [list A $size_n($i) B $raw]]
  }
  foreach i {0 1 2 3 4 5 6} {
    apply_plan $size_plan($i) $selected_n($i)
  }
  foreach j {0 1 2} {
    apply_plan $mode_plan($j) [gate OR2x2_ASAP7_75t_L ${name}_mode${j}_n [list A $mode_n($j) B $raw]]
  }
}

global_connect

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------
# Every base cell is locked while the new ones are legalized around their
# anchors, so none of them moves.
set status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells $inst] >= 0} continue
  dict set status $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $eco_cells {
  lassign [dict get $anchors $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement

# Scan inputs of and after the new registers: where the launching register
# is clocked earlier than the one that takes its scan data (behind a clock
# gate by up to 50 ps at FF), delay buffers of about 10 ps each at FF keep
# 10 ps of hold slack, on the estimated wires of the new nets.
set delays 0
foreach entry $scan_inputs {
  lassign $entry inst pin
  set slack [get_property [get_pins [$inst getName]/$pin] slack_min]
  if {![string is double -strict $slack] || $slack >= 10.0} continue
  set anchor [$inst getLocation]
  set net    [pin_net $inst $pin]
  for {set stage 0} {$stage < int(ceil((10.0 - $slack) / 10.0))} {incr stage} {
    set net [gate BUFx2_ASAP7_75t_R eco_fallback_scan_delay[incr delays] [list A $net]]
    lassign $anchor x y
    [lindex $eco_cells end] setLocation $x $y
    [lindex $eco_cells end] setPlacementStatus PLACED
  }
  connect $inst $pin $net
  puts $out [format "%s/%s: hold slack %.1f ps on estimated wires, %d delay buffers" [plain [$inst getName]] $pin $slack $stage]
}
if {$delays} {
  detailed_placement
}
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $design(min_layer) -top_routing_layer $design(max_layer) \
               -output_drc $reports/eco_drc.rpt
file copy -force $reports/eco_drc.rpt $reports/route_drc.rpt

# -----------------------------------------------------------------------------
# Timing after the change and the scan chains
# -----------------------------------------------------------------------------
extract_layout $build_dir/routed.spef
puts $out [format "eco: worst setup slack %.1f ps, hold %.1f ps, into the C4 registers %.1f ps" \
             [worst_slack -max] [worst_slack -min] [c4_slack]]
puts $out "[llength $eco_cells] cells added, [llength $resized] resized, [dict size $touched] nets routed again"
puts $out [join $chain_report "\n"]
close $out
report_stage_timing $reports/eco_timing.rpt $repair(paths)
report_checks -path_delay max -through [get_nets eco_fallback_lane0_raw_y] -format full_clock_expanded \
              -fields {slew capacitance fanout} -digits 1 >> $reports/eco_timing.rpt
check_antennas -report_file $reports/eco_antenna.rpt

set listing [open $base_dir/scan_chains.txt]
set chains  [open $build_dir/scan_chains.txt w]
foreach line [split [string trimright [read $listing] "\n"] "\n"] {
  lassign [split $line " "] chain name
  if {[dict exists $chain_inserts [plain $name]]} {
    puts $chains "$chain [dict get $chain_inserts [plain $name]]"
  }
  puts $chains $line
}
close $listing
close $chains

save_stage 10_routed_repair
