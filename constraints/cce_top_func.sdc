# ============================================================================
# cce_top_func.sdc
# Top constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The clock controller divides axi_clk from clk with rising edges aligned, so
# both are timed together and every path between them is a one-cycle clk path.
create_clock -name clk     -period 666.7  -waveform {0 333.35} [get_ports clk]
create_clock -name axi_clk -period 1333.4 -waveform {0 666.7}  [get_ports axi_clk]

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
# Functional mode holds the scan enable low, which also leaves the clock gates
# to their enables.
set_case_analysis 0 [get_ports scan_en]

# Functional mode holds the test mode low, so the resets pass through their
# synchronizers.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets assert asynchronously at their pins and reach only the clear
# pins of their synchronizers. The bound keeps their skew within one clk cycle.
set_max_delay -ignore_clock_latency 666.7 -from [get_ports {rst_n axi_rst_n}]

# Release is timed by the synchronizers themselves, so the pins have no hold.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside  [at_mean_arrival axi_clk]

# GPU network
set net_inputs  [get_ports {net_save_valid* net_save_last* net_save_data* net_restore_ready*}]
set net_outputs [get_ports {net_save_ready* net_restore_valid* net_restore_last* net_restore_data*}]
set_input_delay  {*}$core_outside -max 300 $net_inputs
set_input_delay  {*}$core_outside -min 0   $net_inputs
set_output_delay {*}$core_outside -max 300 $net_outputs
set_output_delay {*}$core_outside -min 0   $net_outputs

# Memory fabric
set mf_inputs  [get_ports {mf_wr_credit* mf_rd_req_credit* mf_rd_resp_valid* mf_rd_resp_data*}]
set mf_outputs [get_ports {mf_wr_valid* mf_wr_addr* mf_wr_data* mf_link_up* mf_rd_req_valid* mf_rd_req_addr*}]
set_input_delay  {*}$core_outside -max 235 $mf_inputs
set_input_delay  {*}$core_outside -min 0   $mf_inputs
set_output_delay {*}$core_outside -max 235 $mf_outputs
set_output_delay {*}$core_outside -min 0   $mf_outputs

# AXI4-Lite
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                            s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
                            s_axi_rdata* s_axi_rresp*}]
set_input_delay  {*}$axi_outside -max 660 $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max 660 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs

# Scan chains, idle in this mode
set_input_delay  {*}$core_outside -max 100 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_in*]
set_output_delay {*}$core_outside -max 100 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out*]
