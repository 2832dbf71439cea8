# =============================================================================
# common.tcl
# Kit, design and settings shared by every stage
# =============================================================================

# -----------------------------------------------------------------------------
# Level, paths and settings
# -----------------------------------------------------------------------------
set started   [clock seconds]
set level     $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set platform  $::env(FLOW_HOME)/platforms/asap7
set reports   $build_dir/reports
file mkdir $reports

source flow/settings/$level.tcl

if {[info exists ::env(NETLIST)]} {
  set design(netlist) $::env(NETLIST)
}
if {[info exists ::env(SDC_FILE)]} {
  set design(sdc) $::env(SDC_FILE)
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# Stages from the clock tree on repair setup at the slow corner and hold at
# the fast one, both loaded.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------
set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $design(vts) { string cat $platform/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef }]

# One Liberty file per cell group and Vt; the oldest issue where the kit has two.
proc kit_liberty_files {corner} {
  set files {}
  foreach vt $::design(vts) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*]]
      lappend files [lindex $found 0]
    }
  }
  return $files
}

proc read_kit_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lef $::design(macro_lefs) {
    read_lef $lef
  }
}

proc read_kit_liberty {corner} {
  foreach lib [kit_liberty_files $corner] {
    read_liberty $lib
  }
  foreach lib $::design(macro_libs) {
    read_liberty [string map [list CORNER $corner] $lib]
  }
}

proc read_corner_liberty {corners} {
  if {[llength $corners] == 1} {
    read_kit_liberty [lindex $corners 0]
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib $::design(macro_libs) {
      read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
  }
}

# -----------------------------------------------------------------------------
# Scan twins
# -----------------------------------------------------------------------------
# A flip-flop's scan twin has the same drive, Vt and clock edge.
proc scan_twin {master} {
  set name [$master getName]
  foreach {plain scan} $::scan(swap) {
    if {[string match ${plain}x* $name]} {
      return [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
    }
  }
  return NULL
}

# -----------------------------------------------------------------------------
# Offset loop cells
# -----------------------------------------------------------------------------
# Synthesis keeps names on registers only, so the loop is the named registers
# and the logic in front of the accumulator's own, back to other registers.
# A gate joins only when all its loads are in the loop, so the reset and clear
# trees that also feed the rest of the partition stay out, and so do the
# copies' inputs from the lanes. Clock, scan and macro pins end the search.
proc loop_cells {patterns cones} {
  set members {}
  set queue   {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string first $pattern [$inst getName]] >= 0} {
        dict set members $inst 1
        break
      }
    }
    foreach pattern $cones {
      if {[string first $pattern [$inst getName]] >= 0} {
        lappend queue $inst
        break
      }
    }
  }
  while {[llength $queue]} {
    set inst  [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[dict exists $members $source] || [$master isBlock] || [$master findMTerm CLK] ne "NULL"} continue
        if {![loads_within $source $members]} continue
        dict set members $source 1
        lappend queue $source
      }
    }
  }
  return [dict keys $members]
}

proc loads_within {inst members} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getBTerms]]} { return 0 }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} { return 0 }
    }
  }
  return 1
}

# -----------------------------------------------------------------------------
# Timing set-up of a loaded design
# -----------------------------------------------------------------------------
# Once the tree is built, the port budgets follow it and the clocks are
# propagated: a stage sets ::clock_tree_built before it reads the constraints.
proc read_constraints {} {
  read_sdc $::design(sdc)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::design(clock_wire_layer)
  set_routing_layers -signal $::design(min_layer)-$::design(max_layer) \
                     -clock $::design(min_clock_layer)-$::design(max_layer)
  set_dont_use $::design(dont_use)
}

# Setup reserve kept in hand at chosen registers (repair(reserve_registers))
# or clock pins (repair(reserve_pins)): while repair runs, the setup
# uncertainty at those clock pins is raised by repair(reserve_ps) over the
# constraints' own (repair(setup_uncertainty)), so that repair keeps that much
# slack into them; reports see the constraints' figure again. A level without
# either setting holds no reserve.
proc hold_reserve {on} {
  set patterns {}
  if {[info exists ::repair(reserve_registers)]} {
    foreach pattern $::repair(reserve_registers) {
      lappend patterns "$pattern/CLK"
    }
  }
  if {[info exists ::repair(reserve_pins)]} {
    lappend patterns {*}$::repair(reserve_pins)
  }
  if {![llength $patterns]} {
    return
  }
  set pins {}
  foreach pattern $patterns {
    set found [get_pins -quiet $pattern]
    if {![llength $found]} {
      error "reserve: no clock pin matches $pattern"
    }
    lappend pins {*}$found
  }
  if {$on} {
    set_clock_uncertainty -setup [expr {$::repair(setup_uncertainty) + $::repair(reserve_ps)}] $pins
  } else {
    unset_clock_uncertainty -setup $pins
  }
}

# -----------------------------------------------------------------------------
# Tool hooks
# -----------------------------------------------------------------------------
# Settings that only the installed tool knows stand in a folder of its own,
# named by FLOW_HOOKS, one file per stage; a stage without one runs as written.
proc source_hook {stage} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$stage.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$stage.tcl]
  }
}

# Options of a command that only the installed tool takes, which its hooks
# give in ::tool_options(COMMAND); none where no hook gives any.
proc tool_options {command} {
  if {[info exists ::tool_options($command)]} {
    return $::tool_options($command)
  }
  return {}
}

# -----------------------------------------------------------------------------
# Stage databases
# -----------------------------------------------------------------------------
proc open_stage {name} {
  read_db $::build_dir/$name.odb
  read_corner_liberty $::corners
  read_constraints
}

# Whether the detailed router left the layout clean: its report lists each
# violation that it left.
proc route_clean {} {
  set report [file join $::reports route_drc.rpt]
  if {![file exists $report]} {
    error "no router report $report"
  }
  set text [open $report]
  set clean [expr {![regexp {violation type} [read $text]]}]
  close $text
  return $clean
}

# The layout is extracted once, and the SPEF read back for every loaded
# corner, since the extraction annotates only the first. A layout whose
# routing stopped with violations is extracted despite its shorts.
# The constraints are then read again: the port budgets' reference register
# is the one nearest the mean clock arrival on the wires loaded when they are
# read. Read before extraction, the route-7 partition's reference sat 4.1 ps
# from the one on the extracted wires, and every input's hold slack moved by
# that much from the routed repair's report to the final one.
proc extract_layout {spef} {
  extract_parasitics -ext_model_file $::route(rc_rules) \
                     {*}[expr {[route_clean] ? "" : "-allow_connection_faults"}]
  write_spef $spef
  read_spef $spef
  read_constraints
}

# Worst setup and hold slack of every loaded corner, and the worst paths
proc report_stage_timing {file paths} {
  set out [open $file w]
  puts $out [format "worst setup slack %.1f ps, total %.0f ps" [worst_slack -max] [total_negative_slack -max]]
  puts $out [format "worst hold slack %.1f ps, total %.0f ps" [worst_slack -min] [total_negative_slack -min]]
  close $out
  report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack -format end >> $file
  report_checks -path_delay min -group_path_count $paths -endpoint_path_count 1 -sort_by_slack -format end >> $file
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $file
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  puts [format "stage %s: %d s" $name [expr {[clock seconds] - $::started}]]
}

# -----------------------------------------------------------------------------
# Cells in the notch
# -----------------------------------------------------------------------------
# Placement and repair can leave a cell in the notch of an L-shaped die, away
# from every row. Where the nearest legal site lies beyond the legalizer's
# local search, it legalizes the whole design at once: in the first top run of
# route-9 one buffer 34.8 um from a row sent 6,533 cells up to 244 um away,
# the network port buffers of the south strip among them. Each cell that
# overlaps the notch is moved to the nearest core edge beside it first.
proc clear_notch {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set notch {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      set notch $point
    }
  }
  if {![llength $notch]} {
    return
  }
  lassign $notch notch_x notch_y
  set margin [expr {round($::floorplan(margin) * [$block getDbUnitsPerMicron])}]
  set moved  0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $notch_x || [$box yMax] <= $notch_y} continue
    lassign [$inst getLocation] x y
    set dx [expr {[$box xMax] - ($notch_x - $margin)}]
    set dy [expr {[$box yMax] - ($notch_y - $margin)}]
    if {$dx < $dy} {
      $inst setLocation [expr {$x - $dx}] $y
    } else {
      $inst setLocation $x [expr {$y - $dy}]
    }
    incr moved
  }
  puts "notch: $moved cells moved to its edges"
}

# -----------------------------------------------------------------------------
# Clock latency
# -----------------------------------------------------------------------------
# Mean latency of a clock's registers, macros left out: the latest arrival
# over the loaded corners, on the loaded parasitics.
proc mean_register_latency {clock} {
  set values {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    error "no register arrival on clock $clock"
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

