# =============================================================================
# repair_place.tcl
# Electrical repair, detailed placement and placed timing
# =============================================================================

source flow/common.tcl

open_stage 5_stitch
source_hook repair_place

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Every switching port gets a buffer of its own. The scan enable and test mode
# are held by case analysis in the functional constraints, so their nets are
# buffered only where the hook asks for it.
buffer_ports -inputs -outputs

# Port buffers that meet logic of this level, not only a partition's pin,
# are held against removal where the level asks for it: the route-6 top lost
# the buffer of s_axi_arvalid.
if {[info exists repair(hold_logic_port_buffers)] && $repair(hold_logic_port_buffers)} {
  set held 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} continue
      set pin    [expr {[$iterm isInputSignal] ? "Y" : "A"}]
      set beyond [[$buffer findITerm $pin] getNet]
      if {$beyond eq "NULL"} continue
      foreach other [$beyond getITerms] {
        if {[$other getInst] ne $buffer && ![[[$other getInst] getMaster] isBlock]} {
          set_dont_touch [get_cells [$buffer getName]]
          incr held
          break
        }
      }
    }
  }
  puts "repair: $held port buffers that meet logic held"
}
estimate_parasitics -placement
repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin) \
              -max_wire_length $repair(max_wire_length) {*}[tool_options repair_design]
hold_reserve 1
repair_timing -setup
hold_reserve 0

# The offset loop's fence is brought up to date before legalization: logic
# that repair rebuilt inside the loop joins it, and buffers that repair put on
# the loop's wires to the rest of the partition leave it, so that legalization
# does not pull them back into the fence.
set loop [$block findGroup offset_loop]
if {$loop ne "NULL"} {
  set members {}
  foreach inst [loop_cells $floorplan(centre_cells) $floorplan(centre_cones)] {
    dict set members $inst 1
    if {[$inst getGroup] eq "NULL"} { $loop addInst $inst }
  }
  foreach inst [$loop getInsts] {
    if {![dict exists $members $inst]} { $loop removeInst $inst }
  }
}

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------
clear_notch
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Placed timing
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set timing $reports/place_timing.rpt
set wns    [expr {min(0.0, [worst_slack -max])}]
set file   [open $timing w]
puts $file [format "worst setup slack %.1f ps, target %.1f ps, total %.0f ps" \
  $wns $repair(wns_target) [total_negative_slack -max]]
puts $file "[llength [[[$block findBTerm $scan(enable)] getNet] getITerms]] loads on the $scan(enable) port net"
close $file
report_checks -path_delay max -group_path_count $repair(paths) -endpoint_path_count 1 -sort_by_slack \
              -format end >> $timing
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
              -fields {slew capacitance fanout} -digits 1 >> $timing
report_design_area > $reports/place_area.rpt
report_cell_usage >> $reports/place_area.rpt

save_stage 6_repair
write_def $build_dir/placed.def
