# ============================================================================
# cce_partition_shift.sdc
# Partition constraints in scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 5000 [get_ports clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical-only, so their delays take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode holds the scan enable high, so every chain shifts and the clock
# gates are open.
set_case_analysis 1 [get_ports scan_en]

# Shift mode holds the test mode high.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port, scan chains included
set_input_delay  {*}$outside -max 2300 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2300 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
