# =============================================================================
# cce_top.tcl
# Top sizes and settings by flow stage
# =============================================================================

set partition_views [file join [file dirname $build_dir] cce_partition abstract]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set design(netlist)           build/synth/cce_top/cce_top.v
set design(sdc)               constraints/cce_top_func.sdc
set design(vts)               {R L SL}
set design(site)              asap7sc7p5t
set design(macro_lefs)        [list $platform/lef/fakeram_256x64.lef $partition_views/cce_partition.lef]
set design(macro_libs)        [list $platform/lib/NLDM/fakeram_256x64.lib $partition_views/cce_partition_CORNER.lib]
set design(min_layer)         M2
set design(min_clock_layer)   M4
set design(max_layer)         M7
set design(supply_layer)      M7
set design(clock_wire_layer)  M5
set design(dont_use)          {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The partitions stand along the south edge over the port buffer strip. The
# notch's south edge lies one fabric strip above them, at 55 % of the height.
set floorplan(partitions)     {u_partition_0 MY u_partition_1 MY u_partition_2 R0 u_partition_3 R0}
set floorplan(margin)         2.16
set floorplan(side_margin)    6.0
set floorplan(port_strip)     15.0
set floorplan(fabric_strip)   12.0
set floorplan(channel)        10.0
set floorplan(notch_width)    0.40
set floorplan(notch_height)   0.45
set floorplan(macro_halo)     1.08
set floorplan(bank_index)     {g_bank\\?\[([0-9]+)}
set floorplan(bank_channel)   10.8
set floorplan(bank_gap)       8.64
set floorplan(arm_end_bank)   3
# Routing keep-out in each partition around the metal that the raw-fallback
# revision moves in the partition's edge band (13 shapes on M2 to M4 at x =
# 40.2 to 42.4 um, y = 226.2 to 226.9 um in the partition's frame, listed by
# scripts/compare_abstract.py), grown by 1.2 um: route-16's wires met 9 of
# them in make eco-top, where route-14's met none.
set floorplan(partition_keepouts) {{M2 M3 M4} {38.9 225.0 43.6 228.2}}
set floorplan(tap_cell)       TAPCELL_ASAP7_75t_R
set floorplan(tap_distance)   25

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set pins(edge_layer)          M5
set pins(side_layers)         {M4 M6}
set pins(corner_keepout)      3.0
set pins(side_pitch)          0.144
set pins(notch_pin_length)    0.084
set pins(notch_gap)           0.080
set pins(south_notch)         {u_partition_2 u_partition_3}
set pins(west_notch)          {u_partition_1 u_partition_0}
set pins(axi)                 {s_axi_*}
set pins(west)                {axi_clk rst_n axi_rst_n scan_en test_mode scan_in* scan_out*}
set pins(notch_clock)         {clk}
set pins(clock_span)          1.0

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set pdn(rail_width)           0.018
set pdn(rail_pitch)           0.54
set pdn(m5_width)             0.12
set pdn(m5_spacing)           0.072
set pdn(m5_pitch)             5.4
# The offset puts an M5 pair into each end of the rows in the channel between
# index banks 2 and 3 (VSS at x = 462.46 and 467.86 um), where the offset of
# 0.3 left the west end of those rows 4.4 um of 18 nm M1 and M2 rail from
# the nearest stripe: in top15 the cells there dropped 10.2 mV of VDD.
set pdn(m5_offset)            1.3
set pdn(m6_width)             0.288
set pdn(m6_spacing)           0.096
set pdn(m6_pitch)             5.4
set pdn(m6_offset)            0.513
set pdn(m7_width)             0.544
set pdn(m7_spacing)           0.128
set pdn(m7_pitch)             10.8
set pdn(m7_offset)            2.0
set pdn(m7_cut_pitch)         0.078
# One more pair of M7 straps at each partition's centre line (124.164,
# 370.404, 616.644 and 862.884 um; pdn.tcl). The core starts at x = 1.888 um
# (the grid builder counts offsets from 1.888 um) and each pair starts with VSS. Over partitions 2 and 3 the pair's middle
# sits on the line. Over partitions 0 and 1 the line lies 0.26 and 0.68 um
# beside a core strap, so the pair stands 0.4 um past that strap's edge (at
# one spacing, 0.128 um, the grid builder dropped the strap beside it): VSS
# from 124.304 um, and VDD from 370.144 um, over the line. Those two pairs
# end at the top of the partitions' channel, as the straps east of the notch
# do, and stay out of the arm.
set pdn(centre_m7_offsets)    {122.416 367.584 614.148 860.388}
set pdn(centre_m7_top)        256.428
# A channel edge beside an index bank gets a pair of M5 straps of its own
# where no strap of either supply reaches the rails within this distance
# (pdn.tcl, channel_straps); the pair starts this far into the rows.
set pdn(channel_reach)        2.0
set pdn(channel_inset)        0.1
set pdn(macro_halo)           1.08

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan(enable)              scan_en
set scan(in_port)             scan_in
set scan(out_port)            scan_out
set scan(chains)              {clk 3 axi_clk 1}
set scan(first_chain)         32
set scan(block_chains)        {u_partition_0 0 8 u_partition_1 8 8 u_partition_2 16 8 u_partition_3 24 8}
set scan(band_height)         2.16
set scan(pin_edge)            west
set scan(swap)                {DFFHQN SDFH DFFLQN SDFL}
set scan(no_chain_end)        {*reset_sync*}
set scan(tie_cells)           TIE*
set scan(port_buffer)         BUFx2_ASAP7_75t_R
set scan(enable_fanout)       32

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place(density)            0.60
set place(seed)               1

# -----------------------------------------------------------------------------
# Repair and timing report
# -----------------------------------------------------------------------------
set repair(slew_margin)       10
set repair(cap_margin)        10
# Slew margin of the repair on the global routes
set repair(route_slew_margin) 10
set repair(max_wire_length)   180
# Faster flavours that a clock gate whose enable misses setup may take
# (routed_repair.tcl)
set repair(gate_flavours)     {L SL}
# Paths still short of this much setup on the routed top take faster flavours
# of their cells, from the endpoint back (routed_repair.tcl): route-13 ended
# at -2.5 ps on an mf_wr_data output and -0.4 ps on a restore data output.
# The ports' reference register is the one nearest the mean clock arrival.
# Here that mean is the top's own registers'; in flat timing (make
# flat-timing) the partitions' registers make most of it, and on route-23 it
# stood 7.8 ps earlier, so that the mf_wr_data outputs at +3.4 ps in the flow read -1.9 ps
# flat. The margin covers that offset.
set repair(routed_setup_margin) 12
# Hold buffers come out of paths under this much setup slack while their
# hold slack allows (routed_repair.tcl). The sign-off command read the
# network save inputs 7.6 ps (top14) to 16.1 ps (top15) worse than the flow
# did, and those paths each carried a hold buffer at the port with about 32
# ps of hold slack through it; at the same reference the sign-off command
# reads their hold better than the flow.
set repair(trim_setup_below)  30
# Hold slack that the second pass of that rule, after the repair rounds,
# keeps through each buffer that it takes out (routed_repair.tcl)
set repair(late_trim_hold_margin) 10
# Setup reserve at the partitions' clock pins while repair runs
# (common.tcl, hold_reserve). The sign-off command's extraction gives the
# clock nets more capacitance than the flow's (10% on the top's trunk net
# clock_trunk_2_net in top15), which lengthens the top's tree to its own
# registers (the port budgets' reference, about 480 ps down) by more than its
# tree to the partition pins (about 175 ps): in top15 the reference stood
# 26.2 ps later than in the flow and the partition pin 10.0 ps later, and the
# save input net_save_data[1978] read -1.0 ps where the flow read +15.1 ps
# (top14 on route-14: 7.6 ps lost).
set repair(reserve_pins)      {u_partition_*/clk}
set repair(reserve_ps)        25
set repair(setup_uncertainty) 20
set repair(paths)             20
set repair(wns_target)        -33.0
# The port buffers that feed the top's own logic are held (repair_place.tcl).
# Those of ports that run straight to a partition pin stay free for repair,
# which pads the network inputs with hold buffers.
set repair(keep_port_buffers) 0
set repair(hold_logic_port_buffers) 1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set cts(sram_masters)         fakeram_256x64
set cts(sram_clock_pin)       clk
# The planned tree (specification, section 7.1): a trunk of SLVT buffers
# from the clock port at the notch foot to the point midway between the four
# partitions' clock pins, and the tree builder's SLVT levels below it. In a
# trial on route-12's views the builder reported 116.8 to 397.6 ps from the
# port, against 244.1 to 553.2 ps for its own tree from the port in LVT
# (runs/README.rst, section 2.41).
set cts(port)                 clk
set cts(other_ports)          {axi_clk}
set cts(tiles)                1
set cts(split)                4
set cts(levels)               {}
set cts(trunk_buffer)         BUFx12f_ASAP7_75t_SL
set cts(trunk_pitch)          80
set cts(trunk_rule)           {M4:M7 *2}
set cts(trunk_end)            {493.5 241.3}
set cts(gate_cell)            ICGx8DC_ASAP7_75t_SL
set cts(gate_registers)       32
set cts(gate_span)            40
set cts(buffers)              {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
                              BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts(cluster_size)         24
set cts(cluster_diameter)     40
set cts(max_skew)             20
# Trunk buffers stand 150 um apart. At 60 um, route-7's trunk was a chain of
# single-load buffers; with the clock at the notch, a trial on route-7's
# placement reached the partitions' clock pins at 206 to 222 ps at SS (was
# 508 to 511) and the registers' mean at 603.5 ps (was 909.5).
set cts(buffer_distance)      150
# Flat timing reads hold inside a partition a few picoseconds worse than the
# partition alone, so hold repair keeps that much in hand.
set cts(hold_margin)          6
# axi_clk is timed together with clk, whose tree waits for the partitions'
# insertion delay, so the axi_clk tree is delayed at its root to match. The
# delay cells are SLVT, as the clk tree's buffers are, so that the two clocks
# keep together at every corner: route-22's chain of 17 LVT and RVT cells
# matched clk at SS (504.8 against 503.5 ps) but sped up 1.74 times to FF
# where the SLVT tree sped up 1.47 times, and its registers stood 53 ps before
# the clk registers' mean there (78.7 ps of skew across the clocks).
set cts(follow)               {axi_clk clk}
set cts(delay_cell)           BUFx4_ASAP7_75t_SL
set cts(delay_trial)          4
# On the routed layout the delay cells change flavour within one footprint to
# bring the follower's registers to the leader's (routed_repair.tcl). SLVT is
# the fastest flavour, so a follower that lands late stays as it is.
set cts(follow_flavours)      {faster BUFx4_ASAP7_75t_SL slower BUFx4_ASAP7_75t_L}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# The global router keeps 5% of each layer for the detailed router. At 10%,
# route-7 ended its global routes with 1 to 9 tracks over at single gcell
# edges (33% and 8% of the resources used), and the detailed router left no
# violation there.
set route(adjustment)         0.05
# Run route-2 overflowed by about 28,800 tracks at the partitions' pins and
# at the ends of the south port strip; with the partition's pins open at its
# edge, the side margins closed and the notch pins off the notch edge, the
# overflow fell to 417 and the detailed router went from 6,320 to 2,370
# violations in three passes, of which the notch pins made most. The router
# now runs to its end, and the routed layout is repaired.
set route(allow_congestion)   1
set route(end_iteration)      0
set route(fillers)            {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                              FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set route(rc_rules)           $platform/rcx_patterns.rules

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------
set check(chain_balance)      1.10
set check(max_channel)        12.0

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
set image(width)              4000
