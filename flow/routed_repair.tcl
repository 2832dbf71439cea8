# =============================================================================
# routed_repair.tcl
# Timing repair on the routed layout by incremental routing
# =============================================================================

source flow/common.tcl

set ::clock_tree_built 1
open_stage 9_detailed_route

# The routed layout is extracted and repaired round by round, each round
# routed again in place, so the last setup and hold misses are fixed on this
# database rather than in an earlier stage. The tool's repair command stands
# in its hook.
extract_layout $build_dir/routed.spef
report_stage_timing $reports/routed_timing_before.rpt $repair(paths)
source_hook routed_repair

extract_layout $build_dir/routed.spef
report_stage_timing $reports/routed_timing.rpt $repair(paths)
check_antennas -report_file $reports/routed_antenna.rpt

save_stage 10_routed_repair
