# =============================================================================
# finish.tcl
# Fill, extraction, final timing and hand-off views
# =============================================================================

source flow/common.tcl

set ::clock_tree_built 1
open_stage 9_detailed_route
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
extract_parasitics -ext_model_file $route(rc_rules)
write_spef $build_dir/final.spef
report_stage_timing $reports/final_timing.rpt $repair(paths)
report_clock_skew > $reports/final_clock_skew.rpt
report_design_area > $reports/final_area.rpt
report_cell_usage >> $reports/final_area.rpt

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
save_stage 10_finish
write_def $build_dir/final.def
write_verilog -remove_cells $route(fillers) $build_dir/final.v
