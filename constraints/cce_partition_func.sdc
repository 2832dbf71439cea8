# ============================================================================
# cce_partition_func.sdc
# Partition constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 666.7 [get_ports clk]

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
# Functional mode holds the scan enable low, which also leaves the clock gates
# to their enables.
set_case_analysis 0 [get_ports scan_en]

# Functional mode holds the test mode low.
set_case_analysis 0 [get_ports test_mode]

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

# GPU network
set net_inputs  [get_ports {net_save_valid net_save_last net_save_data* net_restore_ready}]
set net_outputs [get_ports {net_save_ready net_restore_valid net_restore_last net_restore_data*}]
set_input_delay  {*}$outside -max 360 $net_inputs
set_input_delay  {*}$outside -min 0   $net_inputs
set_output_delay {*}$outside -max 360 $net_outputs
set_output_delay {*}$outside -min 0   $net_outputs

# Memory fabric
set mf_inputs  [get_ports {mf_wr_credit mf_rd_req_credit mf_rd_resp_valid mf_rd_resp_data*}]
set mf_outputs [get_ports {mf_wr_valid mf_wr_addr* mf_wr_data* mf_link_up mf_rd_req_valid mf_rd_req_addr*}]
set_input_delay  {*}$outside -max 295 $mf_inputs
set_input_delay  {*}$outside -min 0   $mf_inputs
set_output_delay {*}$outside -max 295 $mf_outputs
set_output_delay {*}$outside -min 0   $mf_outputs

# Configuration bus and index, facing registers of the top
set top_inputs  [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* idx_rd_resp_valid idx_rd_resp_record*}]
set top_outputs [get_ports {cfg_rdata* cfg_ack idx_wr_valid idx_wr_group* idx_wr_record* idx_rd_req_valid idx_rd_req_group*}]
set_input_delay  {*}$outside -max 380 $top_inputs
set_input_delay  {*}$outside -min 0   $top_inputs
set_output_delay {*}$outside -max 380 $top_outputs
set_output_delay {*}$outside -min 0   $top_outputs

# Reset from the top's synchronizer. It also clears mf_link_up in the cycle in
# which it asserts, so it leaves that output its 295 ps and 90 ps inside.
set_input_delay  {*}$outside -max 260 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# Scan chains, idle in this mode
set_input_delay  {*}$outside -max 300 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
