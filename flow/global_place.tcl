# =============================================================================
# global_place.tcl
# Timing-driven global placement at the slow corner
# =============================================================================

source flow/common.tcl

open_stage 3_scan
source_hook global_place

global_placement -timing_driven -density $place(density) -random_seed $place(seed)

estimate_parasitics -placement
report_worst_slack -max > $reports/global_place.rpt
report_tns >> $reports/global_place.rpt

save_stage 4_place
