.. ===========================================================================
.. README.rst
.. Table and records of the implementation runs
.. ===========================================================================

=================
Hibonite-CCE Runs
=================

1 Table of runs
===============

The runs that decided something are listed below. Slack is the worst setup
slack at SS with 5% derates and 20 ps uncertainty, on ideal clocks after
placement and on the propagated tree from the clock tree on; hold is the
worst hold slack at FF. Synthesis slack is the synthesis tool's own layout
estimate. Routed figures are the flow's own extraction, not the sign-off
command's. Hold, overflow and DRC are not reached before routing. The RTL is
frozen at commit 7495368, on which route-2 and signoff-1 ran.

=========  ========  =============  ============  ========  ==========  ======  ========  =======  ==============================
Run        Commit    Level          Stage         WNS (ps)  TNS (ns)    Hold    Overflow  DRC      Area (um2), cells
=========  ========  =============  ============  ========  ==========  ======  ========  =======  ==============================
synth-1    20b4029   cce_partition  synthesis     -78       n/a         --      --        --       34,396, 173,040 (LANES 4)
synth-1    20b4029   cce_partition  synthesis     -23       n/a         --      --        --       27,762, 117,080 (LANES 2)
place-1    20b4029   cce_partition  placement     -64.8     -41.7       --      --        --       40,284 (LANES 4)
place-1    20b4029   cce_top        placement     -438      -89         --      --        --       on the LANES 4 views
place-2    e69cbbd   cce_partition  placement     -30.6     -0.97       --      --        --       31,627, 121,968 cells
place-2    e69cbbd   cce_top        placement     -342.6    -26.6       --      --        --       7,422 own cells
place-3    9758330   cce_partition  placement     -49.6     -2.27       --      --        --       31,642, 120,490 cells
place-3    9758330   cce_top        placement     -154.4    -36.8       --      --        --       own cells
bench-2    9758330   both           RTL bench     n/a       n/a         --      --        --       save 2.00, restore 2.00,
                                                                                                   latency 10 cycles
place-4    9d981b6   cce_partition  placement     -9.6      -0.08       --      --        --       reserve 146.4 ps
place-4    9d981b6   cce_top        placement     -98.0     -2.6        --      --        --       13,557 own cells
place-5    5e00923   cce_partition  placement     -2.0      -0.002      --      --        --       reserve 272.8 ps
place-5    5e00923   cce_top        placement     0.0       0           --      --        --       13,594 own cells
cts-1      5e00923   cce_partition  clock tree    -42.5     -24.8       3.7     --        --       13,356 hold buffers
route-1    5e00923   cce_partition  global route  -66.9     -44.4       5.9     0         --       62% utilization
route-1    5e00923   cce_partition  detailed      --        --          --      --        0        routed in 1 minute
route-2    7495368   cce_partition  clock tree    -16.4     -0.06       1.5     --        --       11,494 hold buffers
route-2    7495368   cce_partition  global route  -41.1     -0.16       4.9     0         --
route-2    7495368   cce_partition  routed        -24.6     -0.04       9.6     0         0        32,873, 63%, 116,318 cells
route-2    7495368   cce_top        placement     0.0       0           --      --        --       13,602 own cells
route-2    7495368   cce_top        clock tree    -93.8     -99.1       0.8     --        --       axi_clk delayed 816 ps
route-2    7495368   cce_top        global route  -175.6    -236.4      0.8     28,820    --       routed on with overflow
route-2    7495368   cce_top        routed        -139.1    -107.9      -7.9    --        119,544  228,382 um2 with partitions
bench-3    7495368   both           RTL bench     n/a       n/a         --      --        --       save 2.00, restore 2.00,
                                                                                                   latency 11 cycles
signoff-1  7495368   cce_partition  sign-off      -12.8     -0.015      pass    --        0        fails: electrical, slack,
                                                                                                   gatesim, mutants
route-3    e439e41   cce_partition  clock tree    -19.5     -0.77       1.2     --        --       10,983 hold buffers
route-3    e439e41   cce_partition  global route  -41.2     -1.06       2.1     6         --
route-3    e439e41   cce_partition  routed        -21.0     -0.45       2.5     --        0        32,662, 63%, 116,318 cells
route-3    e439e41   cce_top        placement     0.0       0           --      --        --       13,577 own cells
route-3    e439e41   cce_top        clock tree    -24.8     -45.8       -22.9   --        --       6,938 hold buffers
route-3    e439e41   cce_top        global route  -60.0     -114.6      -23.3   464       --       2,514 more hold buffers
route-3    e439e41   cce_top        routed        -83.1     -11.6       -27.1   --        455      228,564 um2 with partitions
route-4    75475f8   cce_top        routed ECO    -38.8     -11.0       -27.1   --        455      11 axi_clk delay cells to SLVT
signoff-2  e439e41   cce_partition  sign-off      -17.2     -0.34       2.3     --        0        fails: slack, electrical,
                                                                                                   mutants; audit timed out
route-5    ff9e314   cce_partition  clock tree    -35.5     -0.49       2.0     --        --       9,148 hold buffers
route-5    ff9e314   cce_partition  global route  -45.7     -0.05       8.9     3         --
route-5    ff9e314   cce_partition  routed        -8.0      -0.018      10.2    --        0        32,859, 63%, 1 hold buffer
                                                                                                   trimmed
route-5    ff9e314   cce_top        clock tree    -88.7     -32.7       0.8     --        --       1,622 hold buffers
route-5    ff9e314   cce_top        global route  -84.6     -247.2      -19.1   6         --       10,359 more hold buffers
route-5    ff9e314   cce_top        routed        -31.7     -6.3        0.9     --        0        6,773 hold buffers trimmed
route-6    680e889   cce_partition  clock tree    -22.4     -0.04       4.1     --        --       reserve held by repair
route-6    680e889   cce_partition  global route  -40.4     -0.04       2.1     9         --
route-6    680e889   cce_partition  routed        0.8       0           7.0     --        0        33,021, 63%, reserve 351.0 ps
route-6    680e889   cce_top        clock tree    -69.8     -89.7       0.8     --        --       6,453 hold buffers
route-6    680e889   cce_top        global route  -84.9     -162.5      0.8     2         --       8,147 more hold buffers
route-6    680e889   cce_top        routed        -37.1     -9.6        -11.1   --        0        4,120 hold buffers trimmed
route-7    12b33d1   cce_partition  global route  -43.8     -0.49       2.4     1         --
route-7    12b33d1   cce_partition  routed        -5.1      -0.028      -2.0    --        0        33,304, 64%, reserve 339.0 ps
route-7    12b33d1   cce_top        global route  -71.3     -168.7      -6.4    9         --
route-7    12b33d1   cce_top        routed        -47.1     -64.3       -7.2    --        0        1,307 hold buffers trimmed
signoff-8  12b33d1   cce_partition  sign-off      -2.8      -0.003      pass    --        --       see section 2.23
=========  ========  =============  ============  ========  ==========  ======  ========  =======  ==============================

2 Records
=========

2.1 synth-1: first synthesis and the lane count
-----------------------------------------------

The first synthesis of the partition at ``LANES`` = 4 gave 173,040 cells with
29,673 register bits, against 72,000 planned. At ``LANES`` = 2 it gave
117,080. By the sizing rule of the specification (section 10) ``LANES`` is 2.
The excess comes from the registers. An ASAP7 flip-flop has only an inverted
output and no enable, so each register bit costs about three cells (flop,
inverter, hold multiplexer). Clock-gate inference took the 4-lane count to
151,052 in a trial and is not adopted yet. At 2 lanes the partition is
still above the 110,000 cells that one sign-off run fits on this machine.

2.2 place-1 and place-2: partition at four and two lanes
--------------------------------------------------------

At 4 lanes the partition needed a 270 x 262 um die and missed by 64.8 ps,
mostly on unregistered uses of ``net_restore_ready`` and the skid buffer's
valid. The offset loop first missed by 115 ps while its fence held only the
named registers. Fencing the logic that feeds only the loop brought it to
0 ps, and moving repair buffers out of the fence before legalization took the
partition from -167 ps to -58.8 ps. At 2 lanes the core is 233.9 x 227.1 um
(59.5% after placement) and the worst slack is -30.6 ps, within the -33 ps
aim. Lines of the report::

    worst setup slack -30.6 ps, target -33.0 ps, total -966 ps
    g_compress_lane[0].u_lane.c1_high_zero[0]$_DFFE_PP_/D  617.93  648.54  -30.60

2.3 place-2: top
----------------

The top missed by 342.6 ps. The worst paths were ``rst_n`` to
``mf_link_up`` (combinational through the partition), and the configuration
bus to partition 3, 700 um from the bridge (-257 ps). The fixes that followed
are a pin register on ``mf_link_up`` and one register stage each way on each
partition's configuration bus. The reset synchronizer's test bypass is now
built from kit cells, because synthesis had added a consensus term that case
analysis could not cut (-150 to -200 ps on the AXI4-Lite outputs).

2.4 place-3: after the top fixes
--------------------------------

This run is on the commits that add the configuration-bus stages and the
``mf_link_up`` register. The top improved from -342.6 to -154.4 ps. The
failing endpoints by group are listed below.

=============================================  ========  =========
Endpoints                                      Count     Worst ps
=============================================  ========  =========
``mf_wr_data`` of partition 0 at the port      164       -154.4
partition 0 fabric pipe, both sides            270       -136.0
configuration bridge state                     9         -136.1
``rst_n`` to partitions 0 and 3                2         -114.5
partition 1 fabric pipe                        10        -91.1
index SRAM inputs from the AXI4-Lite side      54        -58.6
=============================================  ========  =========

Partition 0 is mirrored and lies about 600 um from the west notch edge, so
one pipe stage is not enough; a second stage on partition 0 (F becomes 4 in
specification section 9.3) and a pipelined reset to each partition are the
next fixes. The partition fell from -30.6 to -49.6 ps on the same C1 paths
behind ``u_save_ingress.g_two_lanes.phase_q``, whose fan-out should be
copied per lane. The setup reserve into the C4 size and mode registers is
101.5 ps against 250 ps (``scripts/report_reserve.tcl``), limited by the
packer's ``hold_q`` enable, not by the data path where the raw-fallback change
lands.

2.5 place-4 and place-5: the top's long routes
-----------------------------------------------

The fixes after place-3 are in commits 9d981b6 and 5e00923: two fabric pipe
stages each way for partitions 0 and 1, one reset register per partition at
the top, the bridge's core half registering the held access on arrival with
two stages to each partition, a request register per partition beside the
index banks, a local copy of the held address for the index's read
multiplexer, per-word copies of the ingress phase and per-lane copies of the
C4 hold. Repair's longest unbuffered wire went from 60 to 180 um, since the
tool warns that shorter limits add delay. The bench passes every run; the
latency figure rose from 10 to 11 cycles with the request register.

===============  ==========  ==========  ===========
Level            place-3     place-4     place-5
===============  ==========  ==========  ===========
cce_partition    -49.6 ps    -9.6 ps     -2.0 ps
cce_top          -154.4 ps   -98.0 ps    0.0 ps
reserve into C4  101.5 ps    146.4 ps    272.8 ps
===============  ==========  ==========  ===========

place-4's last top path was the bridge's address into the index read
multiplexer (32 endpoints, -98.0 ps), which place-5 cut with the local copy.
Both levels then met the -33 ps aim, and the reserve met 250 ps.

2.6 cts-1 and route-1: first clock tree and routes of the partition
-------------------------------------------------------------------

On commit 5e00923 the tree reached 400 to 411 ps of insertion with 10.8 ps
of skew, and setup fell to -42.5 ps, 1,007 of the misses on
``net_restore_ready`` into the 1024 enables of the restore port register.
Every port path loses about 40 ps there, because the port budget counts
from the late-derated mean arrival and the register captures on the
early-derated tree (5% of 400 ps each way). Four tree trials in a scratch
folder (skew limit 60 ps with larger clusters, SLVT cells allowed, larger
buffers, longer buffer spacing) gave -54.3, -50.1, -45.8 and -52.8 ps, so
the tree's settings were not the cause. The fix was in the RTL (commit
7495368): the port's data register got a clock gate of its own, so that
ready meets one gate, and the ingress head select got one copy per word.
route-1 routed this database in detail in about a minute with no violations.

2.7 route-2: partition to GDS
-----------------------------

On commit 7495368 the partition met placement (0.0 ps), reached -16.4 ps
after the tree (at high effort) and -41.1 ps at global route, routed with no
violations and was repaired on the routed layout. The first extraction read
the fast corner without wires (hold -21.9 ps); writing the SPEF and reading
it back for both corners gave the figures below. Lines of the final report::

    worst setup slack -24.6 ps, total -40 ps
    worst hold slack 9.6 ps, total 0 ps
    u_restore_egress.u_data_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)  808.86  833.50  -24.64 (VIOLATED)
    u_regs.access_wdata[27]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)  986.12  994.81   -8.69 (VIOLATED)

Three endpoints miss: the new clock gate's enable, whose clock arrives about
250 ps before the registers', and two bits of the configuration write data
behind ``cfg_valid``. The layout has 0 unrouted nets, 63% utilization,
116,318 synthesized cells and 147,109 standard cells with the tree and
buffers (0.05% SLVT). The clock report gives 402.5 to 415.4 ps at SS with
12.9 ps of skew over registers (21.7 ps with the SRAMs) and 29.4 ps of clock
pin slew at TT. The final netlist is equivalent to the RTL (scan_en and
test_mode at 0, scan outputs left out), the reserve into C4 is 260.6 ps, and
the scan shift check passed on the placed netlist.

2.8 route-2: top
----------------

The top on the routed partition's views met placement (0.0 ps). The first
tree left axi_clk at 71 ps against 483 to 839 ps on clk, whose tree waits
for the partitions' 400 ps of insertion, and missed by 626.5 ps on paths
between the two clocks. The flow now delays the axi_clk root by a chain of
32 buffers to the clk registers' mean (892 against 878 ps), after which the
worst miss is -93.8 ps on the network inputs into partition 3: with about
880 ps of insertion the late and early derates take about 90 ps from every
port path. Hold repair put 7,393 buffers on these inputs, most of them in the
15 um port strip, and global routing overflowed by about 28,800 tracks at the
strip's ends and at the partitions' pins (GRT-0116); the detailed router
reported that pins lie behind the partitions' obstructions and went from
149,337 to 524,506 violations in two passes. The top now routes on with the
overflow and stops after three passes, so that it reaches GDS and sign-off
with these listed misses. The next work is the pin access of the abstract
and a shorter top tree.

2.9 route-2: flat timing across the hierarchy
---------------------------------------------

``scripts/flat_timing.tcl`` linked the top's final netlist with the
partition's in all four copies and read each copy's SPEF by path with the
top's own (``make flat-timing FLAT_VIEWS=final``). The results are below.

======  ======  ===========  ==========
Mode    Corner  Setup (ps)   Hold (ps)
======  ======  ===========  ==========
func    SS      -164.0       12.9
func    FF      59.2         -8.6
shift   SS      796.3        12.9
shift   FF      901.8        -8.6
======  ======  ===========  ==========

The worst setup paths end at the ingress pin registers of partitions 3 and 0
behind the top's network inputs, and the worst hold paths at the top's
memory-fabric outputs. Lines of the reports::

    u_partition_3/u_save_ingress.pin_data_q[745]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1367.13 1531.18 -164.04 (VIOLATED)
    u_partition_0/u_save_ingress.pin_data_q[840]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1370.49 1504.63 -134.14 (VIOLATED)
    mf_wr_data[1003] (output)             509.31  500.71   -8.59 (VIOLATED)

2.10 signoff-1: whole sign-off of the partition
-----------------------------------------------

``signoff run signoff/cce_partition.toml -j 2`` ran on the route-2 layout
(RTL of commit 7495368, flow of commit 10ddbff). The items that failed are below; every other check passed
or had nothing to judge.

===========  ======================================================================
Check        Lines of the report
===========  ======================================================================
electrical   slew/func/SS: 26 pins over; worst load_slew236635/A 0.4296 ns (at
             most 0.32), u_unpacker.g_fine[0][1][2]$_DFFE_PP_/SE; the same in shift
electrical   port_buffers: 47 ports meet logic with no buffer or pad between:
             net_save_data[257], net_save_data[260] and 45 more
slack        setup/func/SS: -0.012762 ns, net_restore_ready to
             u_restore_egress.u_data_gate.u_icg/ENA; 2 of 48897 endpoints miss
gatesim      fails from seed2, ones: cce_index.sv:180: Assertion failed in
             cce_tb.dut.u_index.g_bank[3] (20 of 40 netlist runs)
mutants      all: 83.333 % (at least 85), 25 of 30 caught
===========  ======================================================================

The run passed lock, size, structure, design, crossings, grid, LVS,
placement, equivalence, power, IR drop, parasitics, corners, coverage, the
bench, routing and DRC. Its remaining checks had not reported when these
records were written. The mutant run used the bench before the link-up and
index checks of commit b96f857, with which the top's mutant run catches 27
of 30 (90%).

The slew misses are on one branch of the scan enable's buffer tree, and the
port buffers were taken out by timing repair on paths that met. Both are for
a repair round on the routed layout. Sign-off's extraction reads the setup
miss as -12.8 ps against -24.6 ps by the flow's.
The gate-level runs of the bench on the partition's netlists failed from
the all-ones start state and from random seed 2 (20 of 40 runs), each at time
0 on the index's assertion that a bank sees no partition read and write in
one cycle: such a start state shows the synchronized reset as released
before the synchronizers clear, so the assertion is armed with unknown
request registers. The runs from seeds 1 and 3 passed.

2.11 route-3: partition after signoff-1
----------------------------------------

The RTL change after the freeze is commit 0ce936c: the index's bank access
assertion is armed only once a clock edge has seen reset, with signoff-1's
gate-level failures as its reason; the synthesized logic is unchanged
(116,318 cells). The flow changes answer signoff-1's electrical misses: the
partition keeps a buffer at every port through every repair
(``repair(keep_port_buffers)``), and repair on the global routes also
buffers the nets under case analysis, with a slew margin of 25%
(``repair(route_slew_margin)``), since a first rebuild still left two clock
gates' test enables at 0.349 ns against 0.32 ns at sign-off's extraction.
The LEF is now written with its layers closed except within 3 um of the
edge, so that the top reaches the pins. Lines of the final report::

    worst setup slack -21.0 ps, total -450 ps
    worst hold slack 2.5 ps, total 0 ps
    u_restore_egress.u_data_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)  ...  -21.0 (VIOLATED)

Global routing left 6 tracks of overflow; the detailed router ended with 0
violations and 0 unrouted nets. The clock report on the extracted layout
(``make clock-report CLOCK_STAGE=11_finish``) gives 431.6 to 456.1 ps at SS,
24.5 ps of skew over registers (25.4 ps with the SRAMs) and 40.4 ps of clock
pin slew at TT; the SLVT share is 0.03%, the reserve into C4 272.2 ps. The
final netlist is equivalent to the RTL and the scan shift check passes.

2.12 route-3: top
-----------------

Three faults of the top's layout were found in run route-2 and in two
repeats of it on the route-3 partition (not listed in the table), from the
router's report and pictures of the die's corners:

* The partition's LEF closed every layer over the whole block, so the top's
  router met the pins behind obstructions. Written with ``-edge_detail 3``,
  global overflow fell from 28,820 to 14,060 and 16,892 tracks in the two
  repeats.
* The port buffers of the strip's ends were legalized into the 4 um side
  margins beside the outer partitions, and the routes between them and the
  strip held 24,000 of the 36,313 violations left after three passes. The
  side margins now lose their rows, as the channels do.
* The router takes the notch of the L-shaped die as an obstruction: every
  notch pin touching the edge was a short, and at 0.048 um inside it each
  still broke the wide-metal spacing of 0.072 um (4,440 violations). The
  notch pins now stand 0.08 um inside the edge.

With these, global routing overflowed by 464 tracks and the detailed router
ran to its end: 6,320 violations after the first pass, 455 when the count
stopped falling (348 of them metal spacing on M5 between the top's wires
and the partitions' south pins). Hold repair added 6,938 buffers at the
tree and 2,514 on the routes, against 7,393 and more in route-2; no routed
repair runs on a layout with router violations. Lines of the final report::

    worst setup slack -83.1 ps, total -11630 ps
    worst hold slack -27.1 ps, total -16123 ps
    u_config_bridge.access_addr_core[13]$_DFF_P_/D (SDFHx4_ASAP7_75t_L) 1365.70 1448.79  -83.10 (VIOLATED)
    u_partition_3/net_restore_ready (cce_partition)  503.76  476.69  -27.07 (VIOLATED)

The setup misses are the configuration bridge's crossing from axi_clk into
clk: the axi_clk root is delayed to the clk registers' mean latency as the
placement estimates give it (875 ps at SS), but the routed clk registers
lie at 797.7 to 839.8 ps (mean 827.4 ps), and hold buffers behind the
bridge's multiplexers add about 280 ps to these paths. The clock report on
the extracted top fails its own skew limit: 86.2 ps at SS and 68.7 ps at TT
over registers, SRAMs and the partitions' insertion (limit 60 ps), with
42.1 ps among the top's registers at SS. The hold misses are the network
inputs into the partitions, whose window between setup at SS and hold at
FF is too narrow for hold buffers: in a repeat's tree the top's registers
and the partitions' registers were balanced at SS, but at FF the
partitions' registers came about 40 ps after the top's. The final netlist is equivalent to the RTL, the scan shift
check passes and the floorplan check passes 62 of 62 items.

2.13 route-4: the axi_clk root on the routed top
------------------------------------------------

The routed-repair stage now trims the delay chain at the axi_clk root on the
extracted layout, by changing chain cells to the faster flavour of the same
footprint, which needs no new routing (commit 75475f8). On the route-3 top
11 of the 29 cells became SLVT; the axi_clk registers' mean went from 914.4
to 870.1 ps against clk's 868.8 ps (late derates on), and the worst setup
slack from -83.1 to -38.8 ps::

    axi_clk follows clk: 914.4 ps to 870.1 ps against 868.8 ps, 11 of 29 delay cells made faster (BUFx4_ASAP7_75t_SL)
    u_config_bridge.access_addr_core[13]$_DFF_P_/D (SDFHx4_ASAP7_75t_L) 1365.70 1404.51  -38.81 (VIOLATED)
    mf_wr_data[1046] (output)            1233.07 1270.92  -37.85 (VIOLATED)

The clock report on the extracted top gives the clk registers 797.7 to
839.8 ps (mean 827.4 ps) and the axi_clk registers 826.7 to 829.4 ps at SS.
The SLVT share is 0.02%. The final netlist is equivalent to the RTL, the
scan shift check and the routed check pass (with the listed misses).

2.14 route-4: flat timing
-------------------------

``make flat-timing FLAT_VIEWS=final`` on the route-3 partition and the
route-4 top:

======  ======  ===========  ==========
Mode    Corner  Setup (ps)   Hold (ps)
======  ======  ===========  ==========
func    SS      -64.1        10.2
func    FF      110.3        -11.5
shift   SS      800.1        10.2
shift   FF      906.0        -11.5
======  ======  ===========  ==========

On route-3 the func SS figure was -83.1 ps, on the bridge's crossing. Lines
of the reports::

    u_partition_3/u_save_ingress.pin_data_q[475]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1433.92 1498.00  -64.08 (VIOLATED)
    u_partition_3/u_restore_egress.net_restore_last$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  575.07  563.61  -11.46 (VIOLATED)

Flat timing reads the partitions' registers behind the network inputs
worse than the top's own timing on the partition's view does. A likely
cause, not checked path by path, is that flat timing also derates the
partitions' own 400 ps trees, which the view's arcs carry underated.

2.15 signoff-2: whole sign-off of the partition
-----------------------------------------------

``signoff run signoff/cce_partition.toml -j 3 --record`` ran on the route-3
partition for 2 hours 49 minutes and ended in SIGNOFF FAIL. It passed lock,
size, design, structure, crossings, placement, equivalence, LVS, grid, the
bench, rtl, macros, parasitics, corners, coverage, power, IR drop, routing
and DRC. The gate-level runs now pass from every start state; their only
failing item was the pending row that asked for its own removal. The other
results are below.

===========  ======================================================================
Check        Lines of the report
===========  ======================================================================
slack        setup/func/SS: -0.017211 ns, idx_rd_resp_valid to
             u_index_port.restore_rec_record[7]; 40 of 48897 endpoints miss
electrical   slew/func/SS: 3 pins over; worst u_restore_gate.u_icg/SE 0.3675 ns
             (at most 0.32), the same in shift
mutants      all: 83.333 % (at least 85), 25 of 30 caught
audit        clocks, sdc, constrained, exceptions: error run: openroad had not
             finished after 60 minutes (func/SS, then shift/SS)
===========  ======================================================================

Port buffers, which signoff-1 failed, now pass. The slew misses are the two
top clock gates' test enables. Their driver, a gate that functional mode
holds constant behind scan_en and test_mode, stands 200 um away, and repair
leaves such nets alone. A trial of repair on the global routes with the case
analysis lifted brought that slew from 207 to 121 ps at the flow's own
extraction, but moved the top's routed figures to -63.4 ps setup and 630
router violations, so it is not in the flow yet. The five surviving mutants
are the buffer's follow write, the packer's urgent and row-count logic, its
record offset advance and the unpacker's queue write. The figures of the run
are in ``runs/signoff.csv``, which ``--record`` wrote. The partition's
configuration now sets ``patience = 3`` for the audit.

2.16 bench-4: checks on the return of write credits
---------------------------------------------------

signoff-2 left five of the partition's 30 mutants alive. Two phases were
added to the credits run on every partition (commit 0547d97). In the first,
one or two RAW rows wait in the four-row window while the write credits are
out; such rows leave straight from the window, so the first line must
follow the first returning credit by the same delay either way. In the
second, a stream just below RAW size part-fills the ring while the credits
are out; the save must keep full rate, and the drain must send a line in
every cycle while rows wait and credits are in hand. Each check was seen to
fail on its mutant in a scratch copy of the RTL and passes on the RTL.

=============  ===========  ===========
Mutant run     Before       After
=============  ===========  ===========
cce_partition  25 of 30     28 of 30
cce_top        27 of 30     28 of 30
=============  ===========  ===========

The two survivors, in the unpacker's queue slot 5 and the packer's
first-field enable, changed no output in any sequence tried, but are not
proved equivalent. The control mutant that holds ``row_ready[1] &&
row_ready[2]`` at 1 still survives in the partition's run. The figures come
from ``signoff run --only mutants`` at each level; no whole run has used
this bench yet.

2.17 signoff-3 to signoff-5: whole sign-off of the top
-----------------------------------------------------

``signoff run signoff/cce_top.toml -j 10 --record`` (signoff-3) started on
the route-4 top and the route-3 partition. It passed lock, size, structure,
equiv, design, rtl, the bench, coverage, mutants and placement, and failed
every gate-level run at time 0 on the save ingress assertion
(cce_save_ingress.sv:259) in the partitions' RTL. After about an hour, with
DRC at 322 of its 931 windows, the machine ran out of memory and the kernel
ended the sign-off command's own process at 46.5 GB; the run wrote no
report.

The top's netlist, started random or all ones, shows the partitions' reset
as released before their RTL registers were cleared, which armed the
partition modules' assertions too early. Commit d8e6d7e arms them after a
clock edge has seen reset, outside synthesis; the partition's synthesized
netlist is byte for byte the same.

signoff-4 is the same run at ``-j 6`` on the same layouts, with that commit
and the bench of bench-4. Its results at the time of writing are below.

===========  ======================================================================
Check        Result
===========  ======================================================================
passed       lock, size, structure, design, equiv, rtl, bench, coverage,
             placement, mutants, power
gatesim      20 of 20 runs pass; the one failing item asked for the pending row's
             removal, which followed
===========  ======================================================================

The other checks had not reported when the session's time ran out: DRC
had checked 190 of its 931 windows in 25 minutes, and the sign-off process
held about 20 GB. The run was stopped there, so the top still has no
complete whole sign-off run.

signoff-5 is the same run again at ``-j 6`` (commit 0c7756c), started first
in the session. Beside it ran the trials of section 2.18 (up to about 4 GB
each), an audit-only run of the partition (``--only
clocks,sdc,constrained,exceptions``, 3.5 to 5 GB) and, for its last minute, a
CI run in a clean checkout. It passed lock, size, structure, design, equiv,
rtl, coverage, the bench, the gate-level runs (20 of 20), mutants,
crossings (4 of 4) and placement (4 of 4). DRC began 50 minutes in, with all
931 windows cut in 9 minutes. The sign-off command's own Python process
held 18.9 GB at 25 minutes, 22.1 GB when DRC began and 25.2 GB at 56
minutes, then rose to 38.2 GB within the next minute, and the kernel ended
it at 40.3 GB of its own (06:20 UTC), with 67 windows checked; the run wrote
no report. The other processes then held about 7 GB of the machine's 47 GB.

The 71 window reports that were written count 63,605 markers of the rules
that the sign-off command takes as stock. Beyond those they hold M4.S.2
(256), GCUT.AUX.1 (86), M4.W.5 (74), M2.A.1 (14), V6.S.1-2-3 (11), V4.S.1-2-3
(7), V5.S.1-2-3, M6.S.2, V1.M2.EN.2 and M5.W.5 (4 each), read by a script
that counted the categories of ``drc/window*.lyrdb``; this is no sign-off
result, and route-4 is the layout whose router left 455 violations.

2.18 trial-5a to trial-5d: partition edge, hold trim, clock gates, budgets
--------------------------------------------------------------------------

These trials ran in build folders of their own while signoff-5 read the
route-3 partition and route-4 top. Their thread counts (4 to 6) differ from
CI's 8, so their figures judge the changes; route-5 gives the figures of the
committed flow.

The 348 M5 spacing violations of route-4 lay at the partitions' south pins.
The partition's LEF, written with shapes grown by the tool's default factor,
had one M5 obstruction from x = 3.0 to 233.2 um and y = 0 to 0.18 um over the
pins and the routes that leave them. Written as drawn near the edge
(commit 6a44b7a), the top of trial-5a (route-3 partition, 5 threads) globally
routed with 4 tracks of overflow (was 464) and detailed-routed with 0
violations (was 455). Routed repair, which runs only on a clean route, then
mended hold (-7.1 ps to +0.5 ps) but ended setup at -77.3 ps, on partition
3's network inputs.

Those inputs carried four hold buffers each. On the extracted layout the
hold slack at FF through them was 35.7 ps (net_save_data[382]), while setup
at SS missed by 84.3 ps: on the global routes' estimates the partition's
clock pin stood 135 ps after the launching register at FF, 167 ps once
extracted. Commit b1b6eb2 takes such buffers out on the routed layout before
the repair rounds. On trial-5a that took out 2,893 buffers and cut total
negative setup slack from -107.0 ns to -44.2 ns at unchanged hold.

Trial-5b is the partition with a second repair on the global routes with
scan_en and test_mode free (commit c7feb7a): the two clock gates' test
enables came to 121 and 117 ps at the flow's extraction (207 ps in route-3;
signoff-2 read 367.5 ps). Trial-5c adds the clock gate flavour swap
(commit da85c34) and the 380 ps input budget of the cfg_ and idx_ ports
(commit ff9e314, from a new synthesis); trial-5d is the top on trial-5c's
views.

========  =============  ==============================  ============  ========  ==============
Run       Level          Stage                           WNS (ps)      TNS (ns)  Hold (ps)
========  =============  ==============================  ============  ========  ==============
trial-5a  cce_top        routed, before repair           -87.3         -107.0    -7.1
trial-5a  cce_top        after the hold trim             -77.8         -44.2     -7.1
trial-5a  cce_top        routed repair                   -77.3         -49.9     0.5
trial-5b  cce_partition  routed repair                   -23.4         -0.035    2.5
trial-5c  cce_partition  clock tree                      -35.5         -0.49     2.0
trial-5c  cce_partition  global route (3 tracks over)    -45.7         -0.05     8.9
trial-5c  cce_partition  routed repair                   -5.6          -0.006    10.2
trial-5c  cce_partition  final (after fill)              -8.0          -0.018    10.2
trial-5d  cce_top        global route (6 tracks over)    -84.6         -247.2    -19.1
trial-5d  cce_top        routed, before repair           -101.8        -41.0     -35.0
trial-5d  cce_top        after the hold trim             -20.1         -6.3      -35.0
trial-5d  cce_top        routed repair and final         -31.7         -6.3      0.9
========  =============  ==============================  ============  ========  ==============

Every trial routed with 0 router violations. In trial-5c only the restore
data gate's enable (-8.0 ps, now SLVT) and three network input registers
(-1.5 ps) miss; the enables of the clock gates' test inputs read 43 and 37 ps
of slew. In trial-5d the trim took out 6,773 of the 11,981 hold buffers of
the tree and global-route stages. The misses left are network inputs of
partitions 1 to 3 (net_save_valid -31.7 ps, net_restore_ready,
net_save_data).

Why those inputs stay tight was read from trial-5a's extracted top. The
launching reference is the register nearest the top's mean (884.9 ps at SS,
471.4 ps at FF, late), and the capturing registers behind partition 3's pin
sit at 426 + 410 ps at SS but 304 + 273 ps at FF. The top's branch to the
partition pin and the partition's branch to its south pin registers carry
more wire than the top's chain of delay buffers, so they scale by about 1.6
from FF to SS against about 1.9, and the pin registers are clocked about
100 ps after the reference at FF while about 50 ps before it at SS (derates
included; an input delay on a reference pin gets no reconvergence credit).
Hold buffers, which scale by 2.1 to 2.5, cannot then meet both. Options
that were worked through, and not taken in this round: trees of another
flavour (a few ps), SLVT hold buffers (about 10 ps), and a register at the
top's network pins (a change of the plan's latency).

2.19 route-5: both levels with the flow of commit ff9e314
--------------------------------------------------------

Both levels ran from synthesis to GDS in a clean checkout of commit ff9e314
at the CI's 8 threads, and gave the same figures as trial-5c and trial-5d,
which ran at 4 and 6 threads. The own checks were run on this build in the
CI's order (check-routed, equiv-final, check-floorplans, scan-sim, xcheck),
and all pass. The partition's synthesis changed with the new input budget.

====================================  ==========================  ==========================
Own check (route-5)                   cce_partition               cce_top
====================================  ==========================  ==========================
Router violations, unrouted nets      0, 0                        0, 0
Global overflow (incremental)         3 tracks                    6 tracks
Routed setup, hold (flow extraction)  -8.0 ps, +10.2 ps           -31.7 ps, +0.9 ps
Clock skew at SS (own limit 60 ps)    32.8 ps                     69.6 ps (registers, SRAMs
                                                                  and partitions' insertion)
Clock skew at TT, pin slew at TT      23.7 ps, 31.5 ps            55.8 ps, 32.2 ps
SLVT share (limit 28%)                0.04%                       0.03%
Equivalence of final netlists         proved                      proved
Scan shift simulation, reset check    pass                        pass
====================================  ==========================  ==========================

Flat timing of the final netlists with their extracted parasitics
(``make flat-timing FLAT_VIEWS=final``):

======  ======  ===========  ==========
Mode    Corner  Setup (ps)   Hold (ps)
======  ======  ===========  ==========
func    SS      -31.7        5.2
func    FF      122.0        -0.7
shift   SS      753.1        5.2
shift   FF      883.7        -0.7
======  ======  ===========  ==========

The flat setup miss is partition 1's save ingress count register behind
net_save_valid, the same input as the top's own worst path; the flat hold
miss is partition 1's pin register of net_save_data[765]. Against route-4,
flat setup went from -64.1 to -31.7 ps and flat hold from -11.5 to -0.7 ps.

2.20 signoff-6: whole sign-off of the route-5 partition, stopped
---------------------------------------------------------------

``signoff run signoff/cce_partition.toml -j 4 --record`` ran on the route-5
partition (commit ff9e314, in a clean checkout) and was stopped after 32
minutes, once trial-6 showed a layout that closes the flow's own setup
(section 2.21), so that the whole run could go to that layout instead. By
then it had passed lock, size, design, structure, crossings, grid,
placement, LVS, the bench, rtl, macros, coverage, equiv, parasitics, corners
and power. Its other results:

===========  ======================================================================
Check        Lines of the report
===========  ======================================================================
electrical   13 of 14 items pass; the failing item asks for the removal of the
             pending row cce_partition:electrical, under which nothing fails: the
             clock gates' test enables now meet the slew limit
slack        35 of 36 items pass; setup/func/SS: -0.000205 ns, net_restore_ready to
             u_restore_egress.u_data_gate.u_icg/ENA, 1 of 48897 endpoints
===========  ======================================================================

The sign-off command's timing reads this partition 7.8 ps better than the
flow's own extraction (-8.0 ps). An audit-only run on the route-3 partition
(``--only clocks,sdc,constrained,exceptions``) was stopped after 84 minutes
to free memory for the other runs; its audit in func at SS had written its
port entries (3,377) and was in its pair phase, against the 180 minutes
that patience = 3 allows.

2.21 route-6: the setup reserve held by repair
----------------------------------------------

Route-5's partition kept only 204.7 ps of setup slack into the C4 size and
mode registers on its extracted layout, against the 250 ps of the
specification (section 4.2); it had 243 ps at placement. Commit 680e889
raises the setup uncertainty at those registers' clock pins by 280 ps while
repair runs. Trial-6 (partition, 6 threads) and route-6 (both levels, 8
threads, commit 680e889, clean checkout) gave the same partition.

====================================  ==========================  ==========================
Own check (route-6)                   cce_partition               cce_top
====================================  ==========================  ==========================
Router violations, unrouted nets      0, 0                        0, 0
Global overflow (incremental)         9 tracks                    2 tracks
Routed setup, hold (flow extraction)  +0.8 ps, +7.0 ps            -37.1 ps, -11.1 ps
Reserve into C4 (own limit 250 ps)    351.0 ps                    --
Clock skew at SS (own limit 60 ps)    30.0 ps                     63.9 ps (registers, SRAMs
                                                                  and partitions' insertion)
Clock skew at TT, pin slew at TT      24.5 ps, 30.8 ps            55.1 ps, 29.8 ps
SLVT share (limit 28%)                0.04%                       0.02%
Equivalence of final netlists         proved                      proved
Scan shift simulation, reset check    pass                        pass
Floorplan check                       pass                        pass
====================================  ==========================  ==========================

Flat timing of the final netlists (``make flat-timing FLAT_VIEWS=final``):

======  ======  ===========  ==========
Mode    Corner  Setup (ps)   Hold (ps)
======  ======  ===========  ==========
func    SS      -57.9        14.3
func    FF      118.7        -1.8
shift   SS      782.4        14.3
shift   FF      895.9        -1.8
======  ======  ===========  ==========

The partition now meets setup and hold in the flow. The top is worse than
route-5's on the new partition views: the worst paths are again network
inputs (net_save_data[639] and [602] of partitions 0 to 2, -37.1 ps), and
the repair rounds undid the round that mended hold (-11.1 ps to +0.1 ps)
because setup then fell to -52.8 ps and total setup slack to -61.1 ns. Flat
timing's worst setup path is partition 2's pin register of
net_save_data[602] (-57.9 ps); its worst hold path is a fabric pipe register
of the top (-1.8 ps). Inside the partition these inputs carry hold buffers
for the partition's own budget (minimum input delay 0 at the partition's
mean) while their hold slack there is 26.4 ps at FF, so each level pads the
same path.

Trial-7 (not adopted) mended the top's hold after the rounds with repair
that may break setup: routed hold +5.5 ps, setup -59.8 ps (total -96.6 ns);
flat timing then read +9.2 ps of hold at FF but -82.8 ps of setup at SS
(total -207.4 ns). The flat hold miss of route-6 is 1.8 ps, so that trade
was not taken.

2.22 signoff-7: whole sign-off of the route-6 partition
------------------------------------------------------

``signoff run signoff/cce_partition.toml -j 5 --record`` ran on the route-6
partition (commit 680e889, clean checkout) for 87 minutes and ended in
SIGNOFF FAIL. It passed lock, size, structure, design, placement, crossings,
equiv, the bench, LVS, rtl, grid, coverage, parasitics, corners, power,
macros, IR drop, the gate-level runs (20 of 20), DRC (3 of 3) and mutants.
The constraint audit finished inside the 180 minutes that patience = 3
allows. The run read the pending list of its commit. Its figures are in
``runs/signoff.csv``, which ``--record`` wrote.

===========  ======================================================================
Check        Lines of the report
===========  ======================================================================
clocks,      each fails only on its pending row, under which nothing failed any
exceptions,  more (the rows described signoff-2's audit time-out and signoff-2's
constrained, slew misses); all else in these checks passes
electrical
slack        setup/func/SS: -0.002196 ns, net_save_data[597] to
             u_save_ingress.pin_data_q[597]; 5 of 48897 endpoints miss, by 0.004365
             ns in all (the flow's extraction read +0.8 ps)
sdc          input_delay/func: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 88 more:
             [0, 0.38] ns against the mean clock arrival at SS (min at most 0, max
             at least 0.4)
===========  ======================================================================

The sdc miss is commit ff9e314's own: the partition's locked limits give the
cfg_ and idx_ inputs at least 0.4 ns of the top's side, so the 380 ps budget
broke them. Commit 85ce3a5 reverts it, and the partition's routed repair now
keeps 5 ps of setup in hand (commit 12b33d1), since the sign-off command read
this partition 3.0 ps worse than the flow.

An ``--only`` run of the top on the route-6 layouts (macros, grid, routing,
ir, corners, parasitics, slack, clocks, electrical, goals and power; DRC and
LVS left out for the memory they took in signoff-5) was stopped at 68
minutes, when route-7 began to overwrite its inputs. Grid, power,
parasitics and corners passed. Its other results:

===========  ======================================================================
Check        Lines of the report
===========  ======================================================================
slack        setup/func/SS: -0.034851 ns, net_save_data[2687] to
             u_partition_2/net_save_data[639]; 992 of 19628 endpoints miss, by 5.77
             ns in all. hold/func/FF and hold/shift/FF: -0.01232 ns,
             mf_rd_resp_data[45] to u_fabric_pipe_0.rd_resp_data[557]; 3701 of
             19624 endpoints miss, by 21.38 ns in all; at TT 25 endpoints, at SS 2
             (net_save_data into partition 2)
electrical   port_buffers: 1 ports meet logic with no buffer or pad between:
             s_axi_arvalid
===========  ======================================================================

The top's hold misses at FF lie on the memory-fabric read data into partition
0's fabric pipe as well as on the network inputs; the flow's own report
listed the network inputs first. The top keeps no port buffers through repair
(repair(keep_port_buffers) 0), and repair took out the one at s_axi_arvalid.

2.23 route-7 and signoff-8: the locked input budget again
--------------------------------------------------------

Route-7 is commit 12b33d1 (400 ps input budget, 5 ps of setup kept in hand
on the routed partition) at 8 threads in a clean checkout. With the budget
back, synthesis gives route-5's netlist again, and the partition no longer
meets timing in the flow: setup -5.1 ps on the index write outputs, hold
-2.0 ps after fill (+2.2 ps before it), 0 router violations, 1 track of
overflow, 64% utilization, reserve into C4 339.0 ps. The top: setup -47.1 ps,
hold -7.2 ps, 0 router violations, 9 tracks of overflow; extracted clock
skew 63.6 ps at SS and 53.0 ps at TT; flat timing -67.2 ps setup at SS and
-13.3 ps hold at FF in func. check-routed passes at both levels with the
misses listed. Equivalence, scan and floorplan checks were not run by hand
on route-7; CI runs them.

``signoff run signoff/cce_partition.toml -j 8 --record`` (signoff-8) on the
route-7 partition had, at the time of writing (about 25 minutes in), passed
lock, size, structure, design, the bench, crossings, coverage, equiv, rtl,
placement, LVS, grid, the gate-level runs (20 of 20), power, parasitics,
electrical (13 of 13), corners, mutants and macros, with slack open on one
endpoint:

    OPEN  slack  setup/func/SS: -0.002847 ns (at least 0), cfg_wdata[13] to
                 u_regs.access_wdata[13]$_DFFE_PP_/D; 1 of 48897 endpoints miss

The hold misses of the flow's extraction are not among the sign-off
command's. DRC, IR drop and the constraint audit had not reported when the
session's time for runs ended.

2.24 Not run
------------

The LANES = 4 build fails its credits run and gives 3.42 restore sectors per
cycle in the workload run; both are listed misses of a build that is not the
one laid out.
