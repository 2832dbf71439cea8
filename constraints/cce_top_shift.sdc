# ============================================================================
# cce_top_shift.sdc
# Top constraints in scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The clock controller drives both clock ports at 200 MHz in shift, with
# rising edges aligned.
create_clock -name clk     -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name axi_clk -period 5000 -waveform {0 2500} [get_ports axi_clk]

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode holds the scan enable high, so every chain shifts and the clock
# gates are open.
set_case_analysis 1 [get_ports scan_en]

# Shift mode holds the test mode high, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The tester holds both resets while it shifts. With the synchronizers
# bypassed they reach the logic directly, so the bound is the shift period
# less the 2000 ps that the tester takes, like any other input.
set_max_delay -ignore_clock_latency 3000 -from [get_ports {rst_n axi_rst_n}]

# The resets change only between shift sequences, so the pins have no hold.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside  [at_mean_arrival axi_clk]

# GPU network, memory fabric and scan chains
set core_inputs  [get_ports {net_save_valid* net_save_last* net_save_data* net_restore_ready*
                             mf_wr_credit* mf_rd_req_credit* mf_rd_resp_valid* mf_rd_resp_data* scan_in*}]
set core_outputs [get_ports {net_save_ready* net_restore_valid* net_restore_last* net_restore_data*
                             mf_wr_valid* mf_wr_addr* mf_wr_data* mf_link_up* mf_rd_req_valid* mf_rd_req_addr*
                             scan_out*}]
set_input_delay  {*}$core_outside -max 2000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# AXI4-Lite
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                            s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
                            s_axi_rdata* s_axi_rresp*}]
set_input_delay  {*}$axi_outside -max 2000 $axi_inputs
set_input_delay  {*}$axi_outside -min 0    $axi_inputs
set_output_delay {*}$axi_outside -max 2000 $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs
