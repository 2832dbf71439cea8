.. ===========================================================================
.. specification.rst
.. Function, format, pipeline, clocks and floorplan of the engine
.. ===========================================================================

============================================
Hibonite-CCE Context-Save Compression Engine
============================================

1 Design
========

Hibonite-CCE compresses GPU preemption images (register files, shared memory
and state) on their way to memory and expands them on the way back. It serves
one half of the GPU memory system and is built in ASAP7 for 1.5 GHz at the SS
corner (0.63 V, 100 C).

The block has two hardened levels. ``cce_top`` holds four copies of
``cce_partition``, the group index, the AXI4-Lite slave and the configuration
bus. A partition moves one 1024-bit beat (four 32-byte sectors, one group) per
cycle in each direction. It works in one direction at a time, and the four
partitions are independent, so some can save while others restore.

The main figures are given in the table below.

=============================  ==================================================
Item                           Value
=============================  ==================================================
Core clock ``clk``             1.5 GHz (666.7 ps)
AXI4-Lite clock ``axi_clk``    750 MHz, ``clk`` divided by 2, rising edges aligned
Scan shift                     200 MHz on both clocks
Lanes per partition            ``LANES`` = 4 or 2 (section 10)
SRAMs                          8 x ``fakeram_256x128`` per partition,
                               8 x ``fakeram_256x64`` at the top
Stream length                  at most 512 groups (64 KB) per save
Index                          2,048 records of 64 bits (512 per partition)
=============================  ==================================================

2 Data format
=============

2.1 Sectors and groups
----------------------

A beat of ``net_save_data`` or ``net_restore_data`` is one group of four
sectors. Sector k occupies bits 256k+255 to 256k, and word w of a sector
occupies bits 32w+31 to 32w of the sector. Groups of a stream are numbered
from 0 in the order in which they are accepted.

The sector at position k of group g is coded against the sector at position k
of group g-1, its reference. The reference of group 0 is all zero.

2.2 Modes
---------

Each sector is coded in one of the seven modes below. A payload is a whole
number of 4-bit units.

====  =======  ======================================================  ============================
Code  Mode     Payload, in unit order                                  Size in units
====  =======  ======================================================  ============================
0     RAW      words 0 to 7                                            64
1     DELTA4   mask, then for each word 0 to 7 its field               2 + sum of field sizes
2     DELTA8   as DELTA4 with 8-bit fields                             2 + sum of field sizes
3     DELTA16  as DELTA4 with 16-bit fields                            2 + sum of field sizes
4     BASE4    mask, word 0, then for each word 1 to 7 its field       10 + sum of field sizes
5     BASE8    as BASE4 with 8-bit fields                              10 + sum of field sizes
6     BASE16   as BASE4 with 16-bit fields                             10 + sum of field sizes
====  =======  ======================================================  ============================

For a DELTA mode the difference of word w is ``word[w] - reference[w]``; for a
BASE mode it is ``word[w] - word[0]``. Both are taken modulo 2^32. A
difference fits a field of f bits when it sign-extends from its low f bits.
A word whose difference fits is stored as the low f bits of the difference
(f/4 units). A word whose difference does not fit is escaped and stored as the
plain 32-bit word (8 units).

The mask is 8 bits, stored as two units (unit 0 holds mask bits 3 to 0, unit
1 bits 7 to 4). Mask bit w is 1 when word w is escaped. In BASE modes word 0
is always stored plain as the base, and mask bit 0 is 0.

Within a field or a plain word, the least significant unit comes first. A
32-bit word is therefore stored as units holding bits 3:0, 7:4, up to 31:28.

2.3 Mode choice
---------------

Each lane computes the sizes of the six coded modes, takes the smallest, and
codes the sector in that mode when the smallest size is below 64. Otherwise
the sector is stored RAW with size 64. Among coded modes of equal size the
lowest code is taken. The largest coded size is 66 units. Only 21 sizes can
occur (10, 17, 18, 24, 30, 31, 34, 36, 38, 42, 45, 46, 48, 50, 52, 54, 58, 59,
60, 62 and 64), so a coded sector is never larger than 62 units.

Examples of sector sizes are given below.

=====================================================  ======  ====
Sector                                                 Mode    Size
=====================================================  ======  ====
all zero, reference all zero                           DELTA4  10
all zero, no reference word near zero                  BASE4   17
eight random words                                     RAW     64
one word differs from its reference by over 4 bits     DELTA4  17
=====================================================  ======  ====

2.4 Packed stream
-----------------

The payloads of a stream are packed back to back at increasing unit offsets,
in the order group 0 sector 0, group 0 sector 1, and so on. The packed stream
is cut into rows of 1024 bits (256 units). Unit u of a row occupies bits
4u+3 to 4u. Each row is written to memory as two 64-byte lines, the line with
units 0 to 127 first. The last row of a stream is padded with zero units, so
the stream occupies ``2 x ceil(units / 256)`` lines from its base line
address. Line addresses count modulo 2^34. The packed stream carries no mode
or size.

2.5 Index record
----------------

Each group has a 64-bit index record, laid out as in the table below.

=========  ===========  ==================================================
Bits       Field        Meaning
=========  ===========  ==================================================
16:0       ``start``    unit offset of the group from the start of the stream
19:17      ``mode0``    mode code of sector 0
26:20      ``size0``    size of sector 0 in units
29:27      ``mode1``    sector 1
36:30      ``size1``
39:37      ``mode2``    sector 2
46:40      ``size2``
49:47      ``mode3``    sector 3
56:50      ``size3``
63:57      reserved     written as zero
=========  ===========  ==================================================

A stream holds at most 512 groups, so its length in units needs 18 bits
(131,072 units for 512 RAW groups) while every start offset fits in 17.

3 Operation
===========

3.1 Save
--------

Firmware writes the base line address (``SAVE_BASE_LO``, ``SAVE_BASE_HI``) and
then sets ``CTRL.save_start``. An idle partition then clears its references,
its running offset and the status of the previous save, sets
``STATUS.save_busy`` and raises ``net_save_ready``. Each accepted beat is one
group. The beat with ``net_save_last`` high ends the stream, and
``net_save_ready`` then stays low until the next ``save_start``, so a second
stream never overwrites the first one's undrained rows or index records.

Beats past the 512th group are accepted and discarded. They set the sticky
``STATUS.overflow`` and write no index record. The partition writes one index
record for each stored group through ``idx_wr_*``. The ``last`` beat flushes
the partial final row, padded with zero units.

The save is complete when every row has left on ``mf_wr_*`` and every write
credit has returned, so that the partition again holds all 16 (section 3.4).
The partition then clears ``STATUS.save_busy``, sets ``STATUS.save_done`` and
holds the stream length in ``SAVE_UNITS`` and ``SAVE_GROUPS``. These three
registers take their new values at the 2nd rising edge of ``clk`` after the
one that samples the last write credit at the top's pins, and at the 4th for
partitions 0 and 1, whose credits pass the two stages of the fabric pipe.

3.2 Restore
-----------

Firmware writes the base line address (``RESTORE_BASE_LO``,
``RESTORE_BASE_HI``), the stream length (``RESTORE_UNITS``,
``RESTORE_GROUPS``), places the stream's index records at the top, and sets
``CTRL.restore_start``. The partition requests the stream's
``2 x ceil(RESTORE_UNITS / 256)`` lines on ``mf_rd_req_*``, reads the index
records of groups 0 to ``RESTORE_GROUPS - 1`` through ``idx_rd_*``, and
presents one group per beat on ``net_restore_*``, with ``net_restore_last`` on
the final group. ``net_restore_ready`` may be low in any cycle.
``RESTORE_UNITS`` may cover rows past the last restored group. Their lines
are requested and dropped.

The partition issues the read of group 0's index record only once its
prefetch window holds the first three rows of the stream, or all of its rows
when it has fewer. Later records are read ahead through a queue. The restore
is complete when the last beat has been accepted and every requested line has
arrived. The partition then clears ``STATUS.restore_busy`` and sets
``STATUS.restore_done``. ``STATUS`` takes its new value at the later of the
1st rising edge of ``clk`` after the one that takes the last beat at the top's
pins and the 2nd after the one that samples the last requested line there (the
4th for partitions 0 and 1).

The decoder takes each sector's mode and size from the record, and its
reference from the previously decoded sector of the same position. The data
are not checked against the record, so a wrong record gives wrong data
without an error.

3.3 Starts while busy
---------------------

A ``save_start`` or ``restore_start`` written while the partition is busy in
either direction, or a ``restore_start`` with ``RESTORE_GROUPS`` of 0 or above
512, is ignored and sets the sticky ``STATUS.start_error``. Setting both start
bits in one write counts as a start while busy.

3.4 Credits
-----------

Credits start at zero after reset. ``mf_link_up`` rises once the partition has
left reset and can count credits, and falls at the first clock edge after its
reset pin asserts, one cycle before the credit counters clear. The memory-fabric hub sends its initial credits only after it sees
``mf_link_up`` high: exactly 16 write credits and 16 read-request credits,
each as a one-cycle pulse, at the earliest in the cycle after it sees the
rise.

A write credit allows one line on ``mf_wr_*``. The hub returns it only once a
later read of that line sees the written data, so a save whose credits are
all back is in memory. A read-request credit allows one request on
``mf_rd_req_*``. The hub may return a read-request credit at any time after
its request, before or after the response. Responses return in request
order, one line each, and the partition requests only what its buffer can
hold, so a response is always accepted. The hub is in the core reset domain,
and no response to a request made before a reset arrives after it.

4 Partition pipeline
====================

4.1 Units
---------

The partition units are listed in data-flow order below.

==========================  ==================================================
Unit                        Function
==========================  ==================================================
``cce_save_ingress``        ``net_save_*`` port register and skid buffer
``cce_compress_lane``       reference register, 15 subtractors, fit flags,
                            candidate sizes, minimum, payload formatting
``cce_packer``              prefix offsets, lane shifters, 4-row staging window
``cce_offset_accumulator``  the one-cycle running-offset loop
``cce_buffer``              eight SRAM banks behind ``cce_sram_256x128``,
                            row-wide access arbiter, staging bypass
``cce_fabric_write``        drain of full rows to ``mf_wr_*``, write credits
``cce_fabric_read``         fill from ``mf_rd_*``, request credits
``cce_unpacker``            record queue, 3-row prefetch window, sector
                            extraction at prefix offsets
``cce_decompress_lane``     mask decode, field extraction, reference add,
                            reference register
``cce_restore_egress``      ``net_restore_*`` port register
``cce_index_port``          index records to and from the top
``cce_partition_regs``      register bank on the configuration bus
==========================  ==================================================

4.2 Save stages
---------------

The save stages are listed below. With ``LANES`` = 2 a group takes two
cycles: lane j serves positions j and j+2, keeps a reference register for
each, and the offset loop adds two sizes a cycle.

=====  ==========================================================================
Stage  Work
=====  ==========================================================================
I0     port register of ``net_save_*``, one skid entry
C1     head select, word minus reference and word minus base (15 subtractors
       a lane), keeping the low 16 bits and two upper-half flags of each
C2     fit flags for 4, 8 and 16 bits, the six candidate sizes
C3     minimum of the sizes and mode choice, registered in the lane
       (``best_size_q``, ``best_mode_q``)
C4     ``mode_q`` in the lane, and the size and mode copies at the centre
       (``size_copy_q``, ``mode_copy_q``), all loaded straight from C3
P1     running offset ``offset <= offset + size0 + size1 + size2 + size3``,
       lane start offsets, index record; payload items joined in the lane
P2     payload shifted by bits 2 to 0 of its start offset
P3     shift by bits 5 to 3 and placement by bits 7 and 6 into the staging
       window, full-row accounting
=====  ==========================================================================

A single registered hold freezes the whole save pipeline. A beat accepted in
cycle t is in the window at the end of cycle t+7, and its index record is
valid in cycle t+6.

The minimum is registered in C3 ahead of the size registers, outside the
offset loop. The raw-fallback change of section 11 lands between C3 and C4,
and the base layout keeps at least 250 ps of setup slack into the C4 size and
mode registers and their centre copies.

4.3 Offset loop
---------------

The running offset is 18 bits. Its loop is fixed at one cycle and no stage may
be added to it. The low 9 bits and the four sizes form one multi-operand sum,
which synthesis builds as a carry-save tree and one fast adder, so the
position within a row is on the fastest path. The high bits are a
carry-select stage: ``offset_q[17:8]`` and its increment come straight from
the register, and the carry out of the low bits picks one. The lane start
offsets are summed apart from the loop, from the same size copies.
The accumulator and the size copies are
placed in a region at the partition centre.

4.4 Restore stages
------------------

The restore path from the index bank to the network port is given below,
counted from the cycle in which the index bank samples the read address. The
index record locates its group, so the restore has no offset loop.

======  ======================================================================
Cycle   Work
======  ======================================================================
0       the index bank samples the read address, one cycle after the
        index's request register took it from the partition's pin
1       read data registered at the top
2       record in the partition's pin register; start and prefix offsets
        formed and written to the 6-entry record queue
3       queue head checked against the 3-row window, group issued, window
        slides by a row
4       the group's two rows picked and shifted in 16-unit steps
5       each lane's sector cut at its fine offset
6       mask count, field positions and field extraction
7       sign extension, reference or base add, reference registers written
8       ``net_restore_*`` port register
======  ======================================================================

With ``LANES`` = 2 a group is served in two halves, so its beat reaches the
port one cycle later.

The requirement is 11 cycles. Section 9.3 says how the bench measures it.

5 Buffer schedule
=================

The eight 256x128 banks form one ring of 256 rows of 1024 bits, the save
buffer in a save and the restore buffer in a restore. Every access is
row-wide, and the single port serves one row read or one row write a cycle.
Every stream starts at ring row 0.

In a save, the drain takes a full row straight from the staging window
whenever no older row waits in the ring. A row is written to the ring only
when the staging window would otherwise overflow, and once a row waits in the
ring every younger row goes through the ring too, so rows leave in order. The
drain sends one line a cycle. Once rows wait in the ring, younger rows
follow them into the ring in free port cycles, so the window does not become
urgent during a long RAW run. An urgent write has priority over a read.

In a restore, the fill passes rows into the unpacker's prefetch window while
it has room, and the ring holds the rest. Ring rows are read ahead. With
``LANES`` = 4 a 3-row queue in front of the window takes ring rows that the
window cannot take at once, because the one ring port, shared with the fill,
cannot otherwise follow a RAW run that takes a row every cycle (3.19 sectors
per cycle without it). With ``LANES`` = 2 a group takes two cycles and the
queue is not built. Only backlog uses the SRAM port, so
a run of five RAW groups between compressible ones, at 2:1 overall, keeps full
rate in both directions.

6 Top
=====

6.1 Units
---------

The top units are listed below.

=====================  ==========================================================
Unit                   Function
=====================  ==========================================================
``cce_axil_slave``     AXI4-Lite slave on ``axi_clk``
``cce_config_bridge``  synchronous handoff from ``axi_clk`` to ``clk``, the
                       configuration bus to the partitions and top registers
``cce_top_regs``       identification, configuration and scratch registers
``cce_index``          eight SRAM banks behind ``cce_sram_256x64``, four
                       partition ports and the AXI4-Lite port
``cce_fabric_pipe``    two register stages each way on the fabric routes of
                       partitions 0 and 1, credits included
``cce_reset_sync``     reset synchronizers, one for each reset and clock
``cce_clock_gate``     clock gate wrapper, also used in the partitions
=====================  ==========================================================

6.2 Index
---------

Partition k owns bank 2k for its even groups and bank 2k+1 for its odd
groups, 512 groups in all, so its accesses alternate between its two banks and
never meet another partition's. Group g of partition k is row g/2 of bank
2k + (g mod 2). A partition's access has priority over an AXI4-Lite access to
the same bank, and a partition never uses one bank in two consecutive cycles,
so an AXI4-Lite access waits one cycle at most.

The banks have no write mask. A 32-bit write of a record's low word is held in
one holding register, and a write of its high word writes the whole record
from the holding register and the new high word.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

Each partition has one clock, ``clk``. The top has ``clk`` and ``axi_clk``,
both as inputs. The GPU clock controller divides ``axi_clk`` from ``clk``, so
both are timed together, and every path between them is a synchronous path of
one ``clk`` cycle. Each engine direction of a partition has its own clock gate
(``cce_clock_gate``), whose enable includes the reset. The data register of
the restore port has one more, enabled when a beat is loaded, because
``net_restore_ready`` must reach all 1024 bits within the port budget. Credit counters and
every pulse input (credits, read responses, index responses, configuration
answers) are on the free clock.

The clock tree of each level starts with a trunk from its clock input to
the middle of its sinks, with a buffer where a long wire needs a repeater or
where the wire divides, so that no buffer only adds delay. Every clock cell
is SLVT. Trunk wires keep one free track on each side, and their width is
the minimum, because the extraction rules give a wider wire the same
resistance and capacitance. The latencies are derived in section 9.4.

In the partition, a root buffer at the clock pin (northwest corner) drives a
trunk to the centre of the core, with a repeater about every 76 um and the
last buffer at the centre. From the centre, the flow's tree builder makes
balanced levels down to leaf clusters of at most 32 registers within 50 um.
The RTL keeps one clock gate for each gated group, and the layout splits it
into copies beside groups of at most 32 of its registers, each group at most
40 um across (half the perimeter of its box). A copy therefore drives its
registers directly and is clocked as a leaf buffer is, and its enable
reaches the copies through a buffer tree of its own. Each SRAM clock pin has
a leaf buffer of its own beside it, fed from the net of the nearest register
leaf. The levels are given below.

==================  ======================  ==============================
Level               Cell                    Placement
==================  ======================  ==============================
Root at the pin     ``BUFx12f``             at the clock pin
Trunk repeaters     ``BUFx12f``, 2          about 76 um apart, one free
                                            track on each side of the wire
Centre              ``BUFx12f``             at the centre of the core
Branch levels       ``BUFx6f`` to           the tree builder's, 4 levels
                    ``BUFx24``              below the centre
Gate copies         ``ICGx8DC``             beside at most 32 registers
Leaves              ``BUFx6f`` to           beside at most 32 registers
                    ``BUFx24``
SRAM leaves         as the register leaf    beside the SRAM clock pin
==================  ======================  ==============================

At the top, the clock enters at the foot of the notch. A trunk of three SLVT
``BUFx12f`` runs 117 um along the fabric strip to the point midway between
the four partition clock pins, and the tree builder's SLVT levels below it
reach the partition pins and the top's own registers and SRAMs (6,134 clock
pins in the west arm and the fabric strip), balanced against the
partitions' insertion as their timing views give it. The own registers are
to stand within 10 ps of the partitions' registers at SS and FF, so that the
port budgets' reference is the same register whether the top is timed flat
or on the partitions' views. ``axi_clk`` has the builder's tree from its own
port and is delayed at its root to follow ``clk``. The estimate of section
9.4 takes a fuller plan below the trunk: two arm buffers driving 128 um arms
west and east to the midpoints of the two pin pairs, and six branch buffers
of 123 um each, four to the partition pins and two to roots of the top's own
registers, which puts every partition pin 368.6 um of wire from the port.
The arms and branches are not built; the builder's levels stand in their
place.

7.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain.
Both assert asynchronously at their pins. Each reset passes through one
``cce_reset_sync`` in every clock domain that uses it: two flip-flops that
clear asynchronously and release synchronously, followed by two plain
flip-flops, so that assertion also reaches the logic synchronously. Control
flip-flops have a synchronous reset, and data registers have none. Port
gating and the bridge use only synchronized resets.

The partitions receive the synchronized core reset on their ``rst_n`` pins,
through one register of their own at the top, which placement puts on the
way to the far partitions. Each partition registers it at the pin and fans it
out through a second register level.

The reaction to each reset alone is given below.

=====================  ===========================================================
Event                  Effect
=====================  ===========================================================
``rst_n`` low          the control registers of the top and the partitions are
                       reset, and data registers, the index holding register
                       among them, keep their values. ``net_save_ready``,
                       ``net_restore_valid``, ``mf_wr_valid``,
                       ``mf_rd_req_valid`` and ``mf_link_up`` fall, and credits
                       are lost. An AXI4-Lite access to a partition, the top
                       registers or the index ends with SLVERR, while the reset
                       lasts and when it was already passed to the core domain.
                       The cycles around the assertion and the release are
                       given in doc/interface.rst, section 5. The AXI4-Lite
                       port stays up.
``axi_rst_n`` low      the AXI4-Lite slave is reset, ``s_axi_awready``,
                       ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
                       ``s_axi_rvalid`` fall, and the core half of the bridge is
                       cleared, so no answer from before the reset is returned
                       after it. An access that already reached a partition
                       completes there. Saves and restores go on.
=====================  ===========================================================

After ``rst_n`` rises, ``mf_link_up`` of partitions 2 and 3 rises on the 8th
rising edge of ``clk`` with ``rst_n`` high, counting the first as 1, and that
of partitions 0 and 1 on the 10th, behind the two stages of the fabric pipe.

The minimum reset lengths below cover the synchronizers, the partition's
reset registers and every pipeline and handshake that the reset clears.

=============  ====================  ============================================
Reset          Minimum low time      What it covers
=============  ====================  ============================================
``rst_n``      16 ``clk`` cycles     4 synchronizer stages, the top's partition
                                     reset register, 2 partition reset levels,
                                     the pipelines and clock gates
``axi_rst_n``  8 ``axi_clk`` cycles  4 synchronizer stages in each domain, the
                                     bridge handshake
=============  ====================  ============================================

7.3 Modes
---------

The modes are ``func`` and ``shift``. In ``shift`` the clock controller drives
both clock ports at 200 MHz, ``scan_en`` and ``test_mode`` are high, clock
gates are transparent and the reset synchronizers are bypassed. Chains never
mix clocks and never end on the first stage of a synchronizer. A partition
has 8 chains and the top 4 of its own (3 on ``clk``, 1 on ``axi_clk``).

8 Floorplan
===========

The top outline is a rectangle without its northeast corner (40% of the
width, 45% of the height), which holds the memory-fabric hub. Its size follows
from the partition's in section 8.1. The four partitions stand side by
side along the south edge with 10 um channels that hold no cells. Network
ports lie on the south edge under their partitions, behind a 15 um strip of
port buffers. The requirements place them on the south and west edges. They
are kept to the south edge because each partition's network pins lie on its
own south edge under its lanes, so a port below them reaches its pin across
the strip alone. A port on the west edge would carry its bit up to 980 um
along the strip, past the ports of the other partitions, and spend the
port's share of the cycle in wire. This departure is listed as a miss. Memory-fabric ports lie on the two notch edges and AXI4-Lite
ports on the west edge. The core clock enters at the foot of the notch, the
point of the edge nearest the four partitions' clock pins (section 7.1).
Partitions 0 and 1 are mirrored (MY), so that every partition has its
control corner nearest the centre. The west arm holds the index bank pairs
beside their partitions' control corners, the AXI4-Lite slave, the
configuration bus and the fabric pipes.

Inside a partition the network pins are on the south edge, with the 256-bit
slice of each sector under its lane. The lanes stand as columns in the south
half, the packer and unpacker span the middle with the offset accumulator at
the centre, and the SRAMs stand in a row in the north half as four mirrored
pairs that share one pin channel each. The fabric pins are on the north edge,
and the control pins (``cfg_``, ``idx_``, clock, reset, scan) at the
northwest corner. Partitions route on M1 to M6 and the top on M1 to M7.

8.1 Die outline
---------------

The partition's core is sized for the utilization of 63% on the routed
layout. The synthesized cells (16,687 um2) and the area that the scan swap
adds (1,742 um2) are grown by 15% for the clock tree, repair and hold
buffers still to come, which gives 21,193 um2. With the eight SRAMs
(11,236 um2) and 0.8% of the core for taps, the core is
(21,193 + 11,236) / (0.63 - 0.008) = 52,136 um2, laid out as 231.9 x 224.9 um
at an aspect of 0.97 on whole rows, inside a die of 236.2 x 229.2 um with
2.16 um margins. The routed layout of run route-1 reaches 63%.

The top is as wide as the four partitions, three channels of 10.0 um and a
side margin of 6.0 um at each end, 987.0 um. The notch's south edge lies
above the 15 um port strip, the partitions and a 12 um fabric strip, at
256.5 um, which is 55% of the height, so the die is 466.6 um high and the
notch 394.7 x 210.1 um. The top's own cells (2,287 um2 after synthesis) and
its eight index banks fill a small part of the west arm, so the arm's size is
set by the notch ratio rather than by area. These sizes replace the
estimates of the plan (216 x 210 um partitions, a 906 x 430 um top), which
were made for a partition of 42,000 cells.

9 Budgets
=========

9.1 Timing
----------

Setup uncertainty is 20 ps and hold uncertainty 8 ps, with a 5% OCV derate on
cells and nets and 10% on the SRAMs, whose views are typical-only (figures
through them are estimates). The top's port delays are 300 ps on ``net_``,
235 ps on ``mf_`` and 660 ps on ``s_axi_``.

The stage budget per threshold voltage is derived from the SS Liberty of the
scan flip-flop ``SDFHx1`` (clock-to-QN between a 20 ps clock slew with
2.9 fF and a 40 ps slew with 5.8 fF, setup at 20 ps slews). Each stage loses
20 ps of uncertainty, about 30 ps of derate and 20 ps of skew besides the
flip-flop's own delay and setup, as in the table below.

====  ==============  ========  ==================================
Vt    Clock to QN     Setup     Left for logic and wire (ps)
====  ==============  ========  ==================================
RVT   97 to 125 ps    36 ps     666.7 - 125 - 36 - 70 = 436 (430)
LVT   73 to 94 ps     24 ps     666.7 - 94 - 24 - 70 = 479 (475)
SLVT  59 to 76 ps     20 ps     666.7 - 76 - 20 - 70 = 501
====  ==============  ========  ==================================

9.2 Partition port budgets
--------------------------

Every partition port is registered at its pin. The partition's budgets
follow from the top's port delays plus the top's own port buffer and wire,
and are counted, like the top's, from the mean clock arrival at the
registers. They are given below in picoseconds (minimum 0 in every case).

==================  ==========  ==================================================  =========
Ports               Top delay   Top's own share                                     Partition
==================  ==========  ==================================================  =========
``net_``            300         port buffer 30, 15 to 20 um of wire, 20 of offset   360
``mf_``             235         60 for partitions 2 and 3, which run straight to    295
                                the notch edges (0 and 1 have the fabric pipe)
``cfg_``, ``idx_``  registers   clock to output 130 and 250 of wire                 380
``rst_n``           register    the synchronizer's output; ``mf_link_up`` follows   260 (in)
                                it in the same cycle, with 295 out and 90 inside
``scan_`` (func)    100         up to 200 of scan routing                           300
every port (shift)  2000        up to 300 to partition 3's control corner           2300
==================  ==========  ==================================================  =========

9.3 Throughput and latency figures
----------------------------------

The top bench prints ``FIGURE save_sectors_per_cycle`` and ``FIGURE
restore_sectors_per_cycle``, each the lowest over the four partitions, counted
over a window in which the source offers a beat in every cycle (save) or the
sink is ready in every cycle (restore).

The two rates are measured with a fast hub in the bench. Counted between the
``clk`` edges that sample them at the top's pins, a write credit follows its
line by 1 cycle, a read response follows its request by 3 cycles, and a
read-request credit follows the response by 1 cycle. A longer read latency
can lower the restore rate, because a hub that returns each request credit
only after its response allows at most 16 lines in flight.

It prints ``FIGURE restore_latency_cycles``, the largest over the four
partitions. The bench cannot see the index read, so it counts from the cycle
in which the response beat that completes the prefetch (section 3.2) is
presented at the top's ``mf_rd_resp_*`` port, to the cycle in which the first
``net_restore_valid`` is high at the port, less the fabric entry delay F: 2
cycles for partitions 2 and 3 (pin register and window write), and 4 for
partitions 0 and 1 (with the two stages of the fabric pipe). The figure
therefore includes the three cycles in which the record read is issued, and
bounds the latency of section 4.4 from above.

9.4 Clock latency
-----------------

A port path is timed from the register nearest the mean clock arrival and
shares none of its clock path with it, so it pays about 13% of the clock
latency at SS: 5% for the late launch, 5% for the early capture and about
3% because the early analysis loads each pin with the low end of its
capacitance range. The latency of each level is therefore derived from the
kit's data. Every figure in this section is an estimate from ``make
clock-budget BUDGET_BUILD=<build>`` (``scripts/clock_budget.py``) on the
routed partition of run route-10 and the routed top of run route-11a, which
give the geometry and the extracted capacitance of the clock wire now in
place. Measured figures will come from the layout runs of the trees of
section 7.1.

The rising delay and output slew of the candidate clock cells at a 20 ps
input slew are given below, from the SS and FF Liberty (ps, delay / slew).

==================  ======  ======  ===========  ===========  ===========
Cell                Corner  Input   10 fF        20 fF        60 fF
                            (fF)
==================  ======  ======  ===========  ===========  ===========
``BUFx12f`` LVT     SS      2.26    23.1 / 16.3  28.0 / 26.5  46.2 / 68.4
``BUFx12f`` SLVT    SS      2.34    19.2 / 14.9  23.3 / 23.7  38.8 / 60.4
``BUFx16f`` LVT     SS      2.26    24.8 / 15.3  28.8 / 23.3  43.2 / 56.3
``BUFx16f`` SLVT    SS      2.34    20.9 / 14.4  24.2 / 21.2  36.6 / 50.2
``BUFx24`` LVT      SS      2.27    28.5 / 16.1  31.5 / 22.3  42.8 / 47.7
``BUFx24`` SLVT     SS      2.35    24.4 / 15.7  26.9 / 21.2  36.5 / 43.7
``ICGx5`` LVT       SS      2.13    34.7 / 30.8  45.6 / 53.5  87.0 / 146.2
``ICGx5`` SLVT      SS      2.20    28.7 / 27.0  37.8 / 46.5  72.8 / 126.8
``BUFx12f`` SLVT    FF      2.83    12.3 / 9.2   14.6 / 13.9  22.8 / 34.2
``BUFx24`` SLVT     FF      2.84    16.8 / 11.3  18.2 / 14.7  24.0 / 29.0
``ICGx5`` SLVT      FF      2.59    17.5 / 14.5  22.0 / 24.2  39.3 / 64.2
==================  ======  ======  ===========  ===========  ===========

A stage of about 23 ps at SS is therefore a ``BUFx12f`` with at most about
10 fF (LVT) or 20 fF (SLVT), and the clock gate is the slowest cell of the
tree at any load. A register's clock pin (``SDFHx1``) takes 0.46 fF and an
SRAM's 25 fF.

The resistance and capacitance of the clock layers are read from the kit's
extraction rules, on test wires of 50 um between orthogonal wires on every
second track of the layers below and above. They are given below (ohm/um
and fF/um), with the spacing to a neighbour on each side in multiples of
the minimum, and the capacitance of the clock nets of route-10 (M4 to M6)
and route-11a (M7).

=====  ==========  ==========  ======  ======  ======  ==============
Layer  Width (nm)  R           C 1x    C 2x    C 3x    C, clock nets
=====  ==========  ==========  ======  ======  ======  ==============
M4     24          18.0        0.247   0.159   0.130   0.155
M5     24          19.0        0.250   0.160   0.131   0.138
M6     32          11.9        0.267   0.161   0.130   0.157
M7     32          12.5        0.267   0.163   0.130   0.110
=====  ==========  ==========  ======  ======  ======  ==============

The rules hold one width per layer, so a wire of the next legal width (120 nm
on M4 and M5, 160 nm on M6 and M7) extracts with exactly the resistance and
capacitance of a minimum wire, and twice the minimum width is not a legal
width at all. A wider clock wire therefore gains nothing at sign-off, and
only spacing is used. On the track grid a rule of twice the minimum spacing
leaves one free track on each side, which is the 3x column (0.13 fF/um).

Each stage is taken as the cell's delay at its net's whole load and its input
slew, plus the Elmore delay of its wire to the farthest pin, which is the
timer's own wire model, with a via stack at each end of the net. The slew at
the far end adds ln 9 times the Elmore delay in quadrature. On route-7's
trunk of nine single-load ``BUFx12f`` about 60 um apart this gives 28.7 to
30.2 ps a stage at SS and 19.6 to 20.7 ps at FF, against the 29.2 and
18.3 ps measured (runs/README.rst, section 2.25).

The partition's clock pin is at (0.04, 226.14) um, 229.6 um from the centre
and 462 um from the farthest register, and every register of a balanced
tree is clocked as late as that one. At the top the port is at (595.74,
256.38) um and the partition pins at x = 242.2, 488.5, 498.6 and 744.8 um
(y = 241.3 um), each 368.6 um of wire from the port on the tree of section
7.1. The stages of the partition's tree to a gated register are given below
(SLVT, ps).

======================  ========  =======  =======  =======  =======  =======
Stage                   Cell      Load     SS cell  SS wire  FF cell  FF wire
                                  (fF)
======================  ========  =======  =======  =======  =======  =======
Root at the pin         BUFx24    17.3     26.2     18.7     17.9     19.6
Trunk repeater          BUFx24    24.3     32.8     32.0     22.0     35.8
Centre arm              BUFx24    24.5     36.7     32.6     24.7     36.4
Quadrant arm            BUFx16f   16.9     30.3     13.5     19.9     15.5
Sub-quadrant arm        BUFx12f   14.8     23.6     8.6      15.2     9.9
Gate copy, 3 leaves     ICGx5     13.6     33.2     3.0      20.3     3.3
Leaf, 24 registers      BUFx12f   15.1     23.4     7.5      13.6     7.5
Pin to register                            206.1    115.8    133.6    128.0
======================  ========  =======  =======  =======  =======  =======

The stages of the top's tree to a partition pin are given below (SLVT, ps).
The port stage is the clock input's driving cell, as route-7 measured it.

======================  ========  =======  =======  =======  =======  =======
Stage                   Cell      Load     SS cell  SS wire  FF cell  FF wire
                                  (fF)
======================  ========  =======  =======  =======  =======  =======
Port                    --        2.6      21.3     0.5      11.3     0.6
Root at the port        BUFx24    20.0     26.8     19.7     18.4     21.3
Middle arm              BUFx24    23.7     33.0     26.6     22.1     29.2
Branch to the pin       BUFx24    18.6     33.8     17.7     22.6     18.6
Port to pin                                115.0    64.5     74.5     69.6
======================  ========  =======  =======  =======  =======  =======

The latency of each level is given below against the plan's budget and the
present trees: route-7's partition (runs/README.rst, section 2.25) and the
top's clock at the notch on route-7's placement (section 2.28), 206 to
222 ps to the pins at SS. The LVT column is the same trees with LVT cells.

======================  ===========  ===============  ===============  ===============
Path                    Plan, SS     SLVT, SS / FF    LVT, SS / FF     Present, SS / FF
======================  ===========  ===============  ===============  ===============
Port to partition pin   about 130    179.5 / 144.1    197.2 / 151.0    214 / 157
Pin to registers        about 220    321.9 / 261.6    365.2 / 277.5    388.4 / 238.8
Port to registers       about 350    501.4 / 405.7    562.5 / 428.5    602.4 / 395.8
======================  ===========  ===============  ===============  ===============

The plan's budget cannot be met in this floorplan by the structure of the
trees. The wire alone costs 116 ps at SS on the partition's 462 um from the
northwest pin to the farthest register and 65 ps on the top's 369 um, and
it does not shrink at FF, because one extraction serves every corner. With
a stage every 115 um each stage takes 45 to 70 ps, far from 23 ps.
Route-7's partition tree (about 15 stages, 344 ps of cells and 44 ps of
wire at SS) lies close to the same optimum, since its single-load buffers
are repeaters at most 60 um apart: taking them out moves delay from the
cells into the wire, which gains little at SS and loses at FF. Most of the gain therefore
comes from the SLVT clock cells, about 1,500 in a partition, which is far
inside the 28% share. The latency budget is therefore about 180 ps to each
partition pin, from the SLVT estimate above, and 300 ps inside the
partition at SS, from the tree of section 7.1 as built, with the balance
rules below. Together they exceed the plan's 350 ps by about 130 ps, which
costs each of the top's port paths about 17 ps more than the plan allowed.

The free-clock registers come 9.9 ps (SS) and 5.7 ps (FF) before the gated
ones, the top's own registers 8.7 and 1.1 ps before them, and an SRAM 8.6
and 7.4 ps after a register of the same region. Each is trimmed at its own
region driver to within 10 ps of the partitions' gated registers at SS and
FF. Because wire does not scale with the corner, a branch balanced at SS
alone can be off at FF, so a trim keeps the branch's own mix of cells and
wire.

The gain of the port paths at 13% of the latency removed is given below
(ps, SLVT trees against the present ones).

==========  ======  =======  ======  =======  ======================
Level       Corner  Before   Plan    Less     Gain of each port path
==========  ======  =======  ======  =======  ======================
Partition   SS      388.4    321.9   66.5     8.6
Top         SS      602.4    501.4   101.0    13.1
Partition   FF      238.8    261.6   -22.8    -3.0
Top         FF      395.8    405.7   -9.9     -1.3
==========  ======  =======  ======  =======  ======================

On route-11a the save inputs and the restore outputs are 20.8 ps short
together at SS, and the SLVT trees give each of them about 13 ps, 26 ps
together. At FF the latency grows by 10 to 23 ps, because wire rises to
about half of it, and hold loses 1 to 3 ps. With LVT cells the same trees
gain only 3 to 5 ps a port path at SS and lose 4 to 5 ps at FF. Flat timing
of route-11a misses by 43.7 ps mostly because the top's own registers are
clocked about 45 ps before the partitions'; the 10 ps balance takes back
about 35 ps of that whatever the latency.

The partition's tree as built (section 7.1) differs from the tree of the
estimate above: its trunk has four ``BUFx12f`` about 76 um apart, and below
the centre the tree builder's levels end in gate copies and leaf buffers
that drive up to 32 registers each. Its latencies on the extracted layout
of run route-12 are given below (ps, derates off, mean over the 23,895
register clock pins, with the spread of all of them).

======  =============  ==========  ===========  =========================
Corner  Mean latency   Spread      Worst slew   route-10 (mean, spread)
======  =============  ==========  ===========  =========================
SS      295.8          24.5        44.8         414.2, 38.4
TT      233.0          21.9        32.4         303.6, 26.5
FF      201.3          20.8        26.7         241.3, 23.6
======  =============  ==========  ===========  =========================

Against route-10 the partition's latency falls by 118.4 ps at SS and by
40.0 ps at FF, so each port path gains about 15 ps at SS, and the hold
buffers on the port paths at FF need about 5 ps less. The partition's port
budgets (section 9.2) are counted from the mean arrival and stand
unchanged; route-12 meets them with at least 9.2 ps of setup at SS. On
these views the top's trunk of section 7.1 reaches the partition pins at
186 ps at SS (run route-14, against 206 to 222 ps on route-11a), and the
top's port paths meet on the views with at least 3.1 ps; timed flat, the
save inputs still miss by 8.4 ps.

10 Sizing
=========

The first synthesis of the partition at ``LANES`` = 4 is counted, and
``LANES`` is then set to whichever of 2 and 4 gives the count nearest 72,000.
``LANES`` is a parameter of ``cce_partition`` whose default comes from
``cce_pkg``. The format does not depend on it.

The counts of the first syntheses are given below (run ``synth-1`` of
runs/).

=======  ==========  ==============  ======================
LANES    Cells       Registers       Area (um2, with SRAMs)
=======  ==========  ==============  ======================
4        173,040     29,673          34,396
2        117,080     not recorded    27,762
=======  ==========  ==============  ======================

``LANES`` is therefore 2, and the planned size of the partition is corrected
to the measured count. The excess over the estimate comes mostly from
registers: an ASAP7 flip-flop has only an inverted output and no enable, so
each register bit costs about three cells, and the design holds about 24,000
register bits at ``LANES`` = 2. At ``LANES`` = 2 each partition moves two
sectors a cycle in each direction, and saves keep that rate at 2:1.

11 Raw-fallback change
======================

The change adds a 3-bit field N (reset 2) in the reserved word ``FALLBACK`` of
the partition register bank. A sector whose best size is at least 65 - N is
stored RAW. The compare and select sit between the C3 minimum and the C4 size
registers. The base revision reads the word as zero and ignores writes.
