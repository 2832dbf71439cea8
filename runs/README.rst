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
placement, and synthesis slack is the synthesis tool's own layout estimate.
Hold, overflow and DRC are not reached before routing.

=========  ========  =============  ============  ========  ==========  ====  ========  ===  =========================
Run        Commit    Level          Stage         WNS (ps)  TNS (ns)    Hold  Overflow  DRC  Area (um2), cells
=========  ========  =============  ============  ========  ==========  ====  ========  ===  =========================
synth-1    20b4029   cce_partition  synthesis     -78       n/a         --    --        --   34,396, 173,040 (LANES 4)
synth-1    20b4029   cce_partition  synthesis     -23       n/a         --    --        --   27,762, 117,080 (LANES 2)
place-1    20b4029   cce_partition  placement     -64.8     -41.7       --    --        --   40,284 (LANES 4)
place-1    20b4029   cce_top        placement     -438      -89         --    --        --   on the LANES 4 views
place-2    e69cbbd   cce_partition  placement     -30.6     -0.97       --    --        --   31,627, 121,968 cells
place-2    e69cbbd   cce_top        placement     -342.6    -26.6       --    --        --   7,422 own cells
place-3    9758330   cce_partition  placement     -49.6     -2.27       --    --        --   31,642, 120,490 cells
place-3    9758330   cce_top        placement     -154.4    -36.8       --    --        --   own cells
bench-2    9758330   both           RTL bench     n/a       n/a         --    --        --   save 2.00, restore 2.00,
                                                                                             latency 10 cycles
=========  ========  =============  ============  ========  ==========  ====  ========  ===  =========================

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

2.5 Not run
-----------

Clock tree synthesis, routing, GDS, the whole sign-off run, gate-level
simulation, coverage, equivalence of the placed netlist and the scan shift
simulation have not run on these layouts. Mutants ran once on the top's
bench (``signoff run --only mutants``): both items passed in 1,137 s.
