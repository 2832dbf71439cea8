# =============================================================================
# cce_partition.tcl
# Partition sizes and settings by flow stage
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set design(netlist)           build/synth/cce_partition/cce_partition.v
set design(sdc)               constraints/cce_partition_func.sdc
set design(vts)               {R L SL}
set design(site)              asap7sc7p5t
set design(macro_lefs)        [list $platform/lef/fakeram_256x128.lef]
set design(macro_libs)        [list $platform/lib/NLDM/fakeram_256x128.lib]
set design(min_layer)         M2
set design(min_clock_layer)   M4
set design(max_layer)         M6
set design(supply_layer)      M6
set design(clock_wire_layer)  M5
set design(dont_use)          {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The core holds the cells after scan swap, grown by the clock tree, repair and
# hold buffers still to come, plus macros and taps, at the final utilization.
set floorplan(utilization)    0.63
set floorplan(cell_growth)    1.15
set floorplan(tap_share)      0.008
set floorplan(aspect)         0.97
set floorplan(margin)         2.16
# The outline is frozen at route-7's 236.232 x 229.230 um die. Derived anew
# from route-9's netlist it came out 0.192 um narrower, and the top's M6 to M7
# vias then stood 336 times too close at partition 1's west edge.
set floorplan(core_size)      {231.876 224.910}
set floorplan(fabric_strip)   19.98
# A pin channel takes the hold buffers of two banks' 138 inputs, about five
# each, beside the read data registers.
set floorplan(pin_channel)    14.58
set floorplan(macro_halo)     1.08
set floorplan(bank_index)     {g_bank\\?\[([0-9]+)}
set floorplan(bank_pairs)     {{0 4} {1 5} {2 6} {3 7}}
set floorplan(centre_cells)   {u_packer.u_offset_accumulator size_copy mode_copy}
set floorplan(centre_cones)   {u_packer.u_offset_accumulator}
# Over half of the fenced sites stay free for the raw-fallback ECO.
set floorplan(centre_density) 0.45
set floorplan(tap_cell)       TAPCELL_ASAP7_75t_R
set floorplan(tap_distance)   25

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set pins(edge_layer)          M5
set pins(side_layer)          M4
set pins(corner_keepout)      3.0
set pins(control_pitch)       0.144
set pins(control)             {clk rst_n scan_en test_mode scan_in* scan_out* cfg_* idx_*}
set pins(stream_handshake)    {net_save_valid net_save_ready net_save_last
                              net_restore_valid net_restore_ready net_restore_last}
set pins(fabric_control)      {mf_wr_valid mf_wr_credit mf_link_up mf_rd_req_valid
                              mf_rd_req_credit mf_rd_resp_valid mf_wr_addr* mf_rd_req_addr*}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set pdn(rail_width)           0.018
set pdn(rail_pitch)           0.54
set pdn(m5_width)             0.12
set pdn(m5_spacing)           0.072
set pdn(m5_pitch)             5.4
set pdn(m5_offset)            0.300
set pdn(m6_width)             0.288
set pdn(m6_spacing)           0.096
set pdn(m6_pitch)             5.4
set pdn(m6_offset)            0.513
set pdn(macro_halo)           1.08

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan(enable)              scan_en
set scan(in_port)             scan_in
set scan(out_port)            scan_out
set scan(chains)              {clk 8}
set scan(first_chain)         0
set scan(band_height)         2.16
set scan(pin_edge)            north
set scan(tie_cells)           TIE*
set scan(port_buffer)         BUFx2_ASAP7_75t_R
set scan(swap)                {DFFHQN SDFH DFFLQN SDFL}
set scan(no_chain_end)        {*reset_sync*}
set scan(enable_fanout)       32

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place(density)            0.62
set place(seed)               1

# -----------------------------------------------------------------------------
# Repair and timing report
# -----------------------------------------------------------------------------
set repair(slew_margin)       10
set repair(cap_margin)        10
# Slew margin of the repair on the global routes: sign-off's extraction read
# the scan enable at two clock gates 9% over the limit on a net that this
# repair had left 10% under it (first run after signoff-1).
set repair(route_slew_margin) 25
# Ports that the functional mode holds by case analysis; repair on the routes
# also runs with them free (global_route.tcl). In trial-5b the two clock
# gates' test enables came from 207 ps to 121 ps at the flow's extraction.
# The top leaves them held: a trial with them free at both levels ended the
# top 25 ps worse with 175 more router violations.
set repair(held_ports)        {scan_en test_mode}
set repair(max_wire_length)   180
# Faster flavours that a clock gate whose enable misses setup may take
# (routed_repair.tcl)
set repair(gate_flavours)     {L SL}
# Setup slack that the repair rounds on the routed layout keep in hand: the
# sign-off command read the route-6 partition 3.0 ps worse than the flow's
# extraction (-2.2 ps against +0.8 ps, run signoff-7) and route-9's 4.7 ps
# worse (signoff-9). Paths still under it take faster flavours.
set repair(routed_setup_margin) 8
# Hold buffers come out of paths with less than 10 ps of setup slack while
# their hold allows: the sign-off command read route-9's worst input 4.7 ps
# worse than the flow (-0.6 ps on net_save_data[398], which had 34.6 ps of
# hold at FF behind two hold buffers).
set repair(trim_setup_below)  10
# The raw-fallback change needs 250 ps of setup slack into the C4 size and
# mode registers and their centre copies (specification, section 4.2). Repair
# keeps 280 ps there, 30 ps for the wires and tree still to come: route-5,
# without it, lost 38 ps from placement to the extracted layout and ended at
# 204.7 ps. The setup uncertainty is the constraints' own.
set repair(reserve_registers) {g_compress_lane*.u_lane.mode_q* u_packer.size_copy_q* u_packer.mode_copy_q*}
set repair(reserve_ps)        280
set repair(setup_uncertainty) 20
set repair(paths)             20
set repair(wns_target)        -33.0
# Every switching port keeps its buffer through repair: timing repair took 47
# input buffers out of run signoff-1's layout.
set repair(keep_port_buffers) 1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set cts(sram_masters)         fakeram_256x128
set cts(sram_clock_pin)       clk
# The planned tree (specification, section 7.1): a trunk from the clock pin at
# the northwest corner to the centre, a buffer every 80 um or less, the tree
# builder's balanced levels below the centre, and gate copies beside groups
# of at most 32 registers, each clocked like a leaf buffer. The tree's cells
# are SLVT, since at SS a BUFx12f stage is 18% faster than in LVT and the
# tree is under 1% of the cells.
set cts(port)                 clk
set cts(tiles)                1
set cts(split)                4
set cts(levels)               {}
set cts(trunk_buffer)         BUFx12f_ASAP7_75t_SL
set cts(trunk_pitch)          80
set cts(trunk_rule)           {M4:M6 *2}
set cts(gate_cell)            ICGx8DC_ASAP7_75t_SL
set cts(gate_registers)       32
set cts(gate_span)            40
set cts(buffers)              {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
                              BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts(cluster_size)         32
set cts(cluster_diameter)     50
set cts(max_skew)             20
set cts(buffer_distance)      150
# Flat timing reads hold inside a partition a few picoseconds worse than the
# partition alone, so hold repair keeps that much in hand.
set cts(hold_margin)          6

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# The global router keeps 5% of each layer for the detailed router. At 10%,
# route-7 ended its global routes with 1 to 9 tracks over at single gcell
# edges (33% and 8% of the resources used), and the detailed router left no
# violation there.
set route(adjustment)         0.05
set route(allow_congestion)   0
set route(end_iteration)      0
set route(fillers)            {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                              FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set route(rc_rules)           $platform/rcx_patterns.rules

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
set abstract(source)          6_repair
set abstract(corners)         {SS TT FF}

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------
set check(utilization)        {0.50 0.63}
set check(density_slack)      0.05
set check(control_span)       40.0
set check(chain_balance)      1.05

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
set image(width)              1600
