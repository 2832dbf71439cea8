# =============================================================================
# finish.tcl
# Fill, extraction, final timing and hand-off views
# =============================================================================

source flow/common.tcl

set ::clock_tree_built 1
open_stage 10_routed_repair
source_hook finish

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
filler_placement $route(fillers)
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Extraction and timing
# -----------------------------------------------------------------------------
extract_layout $build_dir/final.spef
report_stage_timing $reports/final_timing.rpt $repair(paths)
report_clock_skew > $reports/final_clock_skew.rpt
report_design_area > $reports/final_area.rpt
report_cell_usage >> $reports/final_area.rpt

# Signal nets with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set file [open $reports/unrouted.rpt w]
puts $file "[llength $unrouted] unrouted nets"
foreach name $unrouted {
  puts $file $name
}
close $file

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
save_stage 11_finish
write_def $build_dir/final.def
write_verilog -remove_cells [concat $route(fillers) $floorplan(tap_cell)] $build_dir/final.v
