# =============================================================================
# eco_views.tcl
# Top timed with the ECO partition's views
# =============================================================================

source flow/common.tcl

set base_dir $::env(BASE_DIR)
set ::clock_tree_built 1
read_db $base_dir/11_finish.odb
read_corner_liberty $corners
read_constraints
read_spef $base_dir/final.spef
read_constraints

# The partition keeps its outline and pins, so the top's layout stays as it
# is; only its timing is read again with the new views.
set block [ord::get_db_block]
set out [open $reports/eco_views.rpt w]
puts $out [format "worst setup slack %.1f ps, total %.0f ps" [worst_slack -max] [total_negative_slack -max]]
puts $out [format "worst hold slack %.1f ps, total %.0f ps" [worst_slack -min] [total_negative_slack -min]]
foreach group {net_save net_restore mf_ cfg_ idx_} {
  set group_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[string match ${group}* [[$iterm getMTerm] getName]]} {
        lappend group_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {![llength $group_pins]} {
    error "eco views: no partition pin of $group"
  }
  set setup 1e9
  set hold  1e9
  foreach pin $group_pins {
    foreach {kind property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        set $kind [expr {min([set $kind], $slack)}]
      }
    }
  }
  puts $out [format "%-12s partition pins %5d  setup %8.1f ps  hold %8.1f ps" $group [llength $group_pins] $setup $hold]
}
close $out
report_stage_timing $reports/final_timing.rpt $repair(paths)

write_db $build_dir/11_finish.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $route(fillers) $floorplan(tap_cell)] $build_dir/final.v
file copy -force $base_dir/final.spef $build_dir/final.spef
