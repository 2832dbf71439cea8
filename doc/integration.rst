.. ===========================================================================
.. integration.rst
.. Outline, pins, clocks, budgets and views for chip integration
.. ===========================================================================

===============================
Hibonite-CCE Integration Notes
===============================

1 Design
========

The engine is delivered as one hardened block, ``cce_top``, which holds four
hardened ``cce_partition`` blocks, the group index and the AXI4-Lite slave.
Chip integration places ``cce_top`` once per half of the GPU memory system,
feeds its supplies from above M7 and connects its network, memory-fabric,
AXI4-Lite, clock, reset and test ports. The function of the ports and
registers is specified in doc/interface.rst and the design in
doc/specification.rst.

Every figure below names the run that made it (runs/README.rst). The
layouts behind the hand-off views are the partition of run route-22 and
the top of run route-25; figures of older layouts name their runs. The base partition is
signed off on route-22 (signoff-13, SIGNOFF PASS); the top has no whole
sign-off run. The open misses stand in signoff/pending.

2 Outline
=========

2.1 Top
-------

The top is a rectangle without its northeast corner, which is left to the
memory-fabric hub. The die outline, the same on route-11a, route-21, route-22,
route-24 and route-25, is given below, in um, from the origin anticlockwise.

======  ===========  ===========  ==================================
Vertex  x (um)       y (um)       Corner
======  ===========  ===========  ==================================
1       0.000        0.000        southwest
2       986.958      0.000        southeast
3       986.958      256.500      east end of the notch's south edge
4       592.218      256.500      notch corner
5       592.218      466.560      north end of the notch's west edge
6       0.000        466.560      northwest
======  ===========  ===========  ==================================

The bounding box is 986.958 x 466.560 um and the notch 394.740 x 210.060 um.
The core is the outline moved 2.16 um inwards on every edge, the notch edges
included, and its rows are 0.270 um high. The four partitions stand along
the south edge with the lower-left corners below, with channels of 10.008 um that hold no
cells and a 15 um strip of port buffers under them.

===============  ===========  ===========  ===========
Instance         x (um)       y (um)       Orientation
===============  ===========  ===========  ===========
u_partition_0    6.048        15.168       MY
u_partition_1    252.288      15.168       MY
u_partition_2    498.528      15.168       R0
u_partition_3    744.768      15.168       R0
===============  ===========  ===========  ===========

2.2 Partition
-------------

The partition's die is 236.232 x 229.230 um with a core of 231.876 x
224.910 um. The outline is frozen (runs/README.rst, section 2.28), and
route-10 is laid out in it. It is not rotated at the top, and
partitions 0 and 1 are mirrored so that every control corner faces the
centre.

3 Pins
======

3.1 Top pin sides
-----------------

The pins, placed alike on route-11a, route-21, route-22, route-24 and route-25, lie
on the edges listed below. Partition k owns bits Wk to W(k+1)-1 of each bus of width 4W
(doc/interface.rst, section 1).

===========================================  ===========  ==================================  ======
Ports                                        Edge         Span                                Layers
===========================================  ===========  ==================================  ======
``net_save_*``, ``net_restore_*``            south        x = 9.1 to 978.0 um                 M5
``mf_*`` of partitions 2 and 3               notch south  x = 599.6 to 734.7 um (2),          M5
                                                          748.2 to 980.9 um (3)
``mf_*`` of partitions 0 and 1               notch west   y = 361.6 to 463.5 um (0),          M4, M6
                                                          262.9 to 361.5 um (1)
``clk``                                      notch south  x = 595.740 um, 3.5 um from the     M5
                                                          notch corner
``s_axi_*``                                  west         y = 346.9 to 364.0 um               M4, M6
``axi_clk``, resets, ``scan_en``, test mode  west         y = 344.2 to 344.7 um               M4, M6
``scan_*`` chains 32 to 35                   west         y = 343.0 to 344.0 um               M4, M6
``scan_*`` chains 0 to 7                     west         y = 247.5 to 249.6 um               M4, M6
``scan_*`` chains 8 to 15                    notch west   y = 259.6 to 261.7 um               M4, M6
``scan_*`` chains 16 to 23                   notch south  x = 596.3 to 598.4 um               M5
``scan_*`` chains 24 to 31                   notch south  x = 744.8 to 747.0 um               M5
``VDD``, ``VSS``                             area         straps over the whole outline       M7
===========================================  ===========  ==================================  ======

3.2 Top pin order
-----------------

Each network pin lies straight under the partition pin that it feeds, so
the order along the south edge is the partitions' own. Within a partition,
sector j of both streams lies under lane column j, with save and restore
bits alternating, and the handshakes sit at the partition's centre (x =
123.8 to 124.5 um for partition 0). Because partitions 0 and 1 are mirrored,
their bits run from east to west (``net_save_data[0]`` at x = 239.244 um,
``net_save_data[1023]`` at 9.228 um), while those of partitions 2 and 3 run
from west to east.

On the notch's south edge each of partitions 2 and 3 has, from west to east,
its eight scan chains and then its fabric pins in the order of its own
north-edge pins, which stand over the partition. On the notch's west edge
partition 0 has the upper half and partition 1 the lower half, each with its
westmost partition pin highest, so that the routes turning east do not
cross. Partition 1's scan chains lie at the foot of that edge. On the west
edge the AXI4-Lite ports sit in the middle of the arm, with the address
channels highest and the write data lowest, and the clocks, resets and test
ports just below them. Neighbouring pins on the west edge and on the
notch's west edge alternate between M4 and M6, and those of the west edge
stand 0.144 um apart.

3.3 Partition pins
------------------

The partition's pins of route-10 are listed below. The top connects to
them and they are not reached from outside the top.

===============================================  =====  ==============================  =====
Ports                                            Edge   Span                            Layer
===============================================  =====  ==============================  =====
``net_*``                                        south  x = 3.0 to 233.2 um             M5
``mf_*``                                         north  x = 3.1 to 233.1 um             M5
clock, reset, scan, ``cfg_*`` and ``idx_*``      west   y = 191.4 to 226.1 um, at the   M4
                                                        northwest corner
``VDD``, ``VSS``                                 area   straps                          M6
===============================================  =====  ==============================  =====

4 Clocks and resets
===================

4.1 Clocks
----------

Both clocks are inputs of the top and are timed together as one synchronous
system. The GPU clock controller divides ``axi_clk`` from ``clk`` with rising
edges aligned, and it must keep them so at the pins, because every path
between the two domains is a one-cycle ``clk`` path. The clocks of each mode
are given below.

===========  ===========  ===========  ==================================
Clock        ``func``     ``shift``    Relation
===========  ===========  ===========  ==================================
``clk``      666.7 ps     5000 ps      core clock, 1.5 GHz
``axi_clk``  1333.4 ps    5000 ps      ``clk`` / 2, rising edges aligned,
                                       and equal to ``clk`` in shift
===========  ===========  ===========  ==================================

On route-25 at SS the top's tree reaches its own ``clk`` registers 494.5 ps
after the ``clk`` pin on average, with 42.3 ps of skew, and the partitions'
registers at 459.7 to 518.3 ps. ``axi_clk`` is delayed at its root by a
chain of SLVT cells to match, and its registers are reached at 495.6 ps. At
FF the ``clk`` registers are reached at 339.7 ps on average and the
``axi_clk`` registers at 310.9 ps; the skew over all clocks is 58.5 ps at
SS, 56.8 ps at TT and 57.1 ps at FF. The figures come from the clock report
of the final layout, with extracted parasitics and derates off
(runs/README.rst, section 2.64). The timing views
carry this insertion delay in their arcs, so the chip times the engine from
its clock pins.

4.2 Resets
----------

Both resets are active low and assert asynchronously at their pins. Each is
released through a synchronizer in every domain that uses it, so the pins
need no timing against the clocks beyond the bound of the constraints. The
minimum low times below are those of doc/specification.rst, section 7.2.

=============  ====================  ==========================================
Reset          Minimum low time      Domain
=============  ====================  ==========================================
``rst_n``      16 ``clk`` cycles     core clock, partitions included
``axi_rst_n``  8 ``axi_clk`` cycles  AXI4-Lite slave and the bridge's core half
=============  ====================  ==========================================

After ``rst_n`` rises, ``mf_link_up`` of partitions 2 and 3 rises on the 8th
rising edge of ``clk`` and that of partitions 0 and 1 on the 10th. The hub
sends its initial credits only after it sees ``mf_link_up`` high.

5 Port budgets
==============

5.1 Top
-------

The top's budgets are the external delays that its constraints and its
sign-off limits (signoff/cce_top.limits.toml, signoff/cce_top.toml) allow
outside the block, counted from the mean clock arrival at the top's
registers. In the shipped constraints they count from the clock pin of a
named register near that mean (section 8.4). The minimum is 0 ps on every
port. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output
loaded with 4 fF.

======================  ======  ============  ============================
Ports                   Mode    Clock         Input and output delay (ps)
======================  ======  ============  ============================
``net_*``               func    ``clk``       300
``mf_*``                func    ``clk``       235
``s_axi_*``             func    ``axi_clk``   660 of 1333.4
``scan_*``              func    ``clk``       100
every port              shift   own clock     2000 of 5000
======================  ======  ============  ============================

``rst_n`` and ``axi_rst_n`` are bounded by a maximum delay of 666.7 ps in
``func`` and 3000 ps in ``shift``, without clock latency, and have no hold
check.

5.2 Partition
-------------

The partition's budgets are derived from the top's in
doc/specification.rst, section 9.2, and are held in
signoff/cce_partition.toml. They are given below in ps, with a minimum of 0.

======================  ======  ============================
Ports                   Mode    Input and output delay (ps)
======================  ======  ============================
``net_*``               func    360
``mf_*``                func    295
``cfg_*``, ``idx_*``    func    380
``rst_n`` (input)       func    260
``scan_*``              func    300
every port              shift   2300
======================  ======  ============================

5.3 Timing status
-----------------

The results on the layouts behind the views are given below. Setup is at SS
and hold at FF, with 5% derates and the constraints' uncertainty.

===============  ==============  ==============  ==============================
Level            Setup (ps)      Hold (ps)       Run
===============  ==============  ==============  ==============================
cce_partition    +6.5            +9.6            signoff-13, SIGNOFF PASS
cce_top          +13.6           +10.0           route-25, flow extraction
both, flat       +8.6            +5.6            route-25, flow extraction
===============  ==============  ==============  ==============================

Flat timing reads both levels' final netlists with their extracted
parasitics, in both modes at SS and FF. The sign-off command's slack check
passed at every corner and mode on route-19 and route-20 (runs top19 and
top20), and on route-24 (top24, 42 of 42 items).

6 Power
=======

6.1 Power at the workload
-------------------------

The partition's power on the bench's sustained workload at TT, in mode
``func`` with ``clk`` at 666.7 ps, is given below (run signoff-10). The SRAM
share rests on the typical-only ``fakeram`` views and is an estimate.

=================  ==========
Group              Power (mW)
=================  ==========
SRAM macros        89.3
sequential         12.3
clock              6.2
combinational      1.6
total              109.5
=================  ==========

Leakage is 1.1 mW of the total. The four partitions of one engine come to
about 438 mW at the same workload, an estimate from the one measured
partition. The top, with each partition counted at the 116 mW of its own
run (signoff-11, route-12), draws 551.7 mW in the sign-off command's power
check on route-18 (run top18, an --only run; the top has no whole sign-off
run).

6.2 Static IR drop
------------------

The limit of 3% per rail is shared out between the levels, since their drops
add: 2.0% inside a partition and 1.0% at the top, with 7 mW for each
256x128 and 4 mW for each 256x64 SRAM. The results are given below.

=============  ======  ======  ================  ================================
Level          Rail    Limit   Drop              Run
=============  ======  ======  ================  ================================
cce_partition  VDD     2.0%    1.34% (9.41 mV)   signoff-13 (route-22)
cce_partition  VSS     2.0%    1.35% (9.43 mV)   signoff-13 (route-22)
cce_top        VDD     1.0%    0.70% (4.88 mV)   top21-ir (route-21)
cce_top        VSS     1.0%    0.66% (4.61 mV)   top21-ir (route-21)
=============  ======  ======  ================  ================================

The partition's drop is taken against its own M6 pin shapes as ideal
sources. The top's is taken against its M7 pin shapes as ideal sources,
with each partition's current fed into the M6 stripes of its abstract at
the partition's centre line. On route-21 a pair of M7 straps runs at every
partition's centre line, where the drop reads 0.0 mV, and the worst drop of
the top lies among its own cells, at index bank 0 (run top21-ir).
Route-22 keeps route-21's grid, and its drop has not been judged. The sum
per rail, the partition's worst and the top's worst taken together, is at
most 1.34% + 0.70% = 2.04% of VDD and 1.35% + 0.66% = 2.01% of VSS, within
the 3% per rail. The chip's grid down to the top's M7 pins adds to these.

7 Metal layers
==============

The layers of each level are given below, as the limits
(signoff/NAME.limits.toml) and the flow's settings state them.

=============  ===============  ===============  ======================================
Level          Routing          Supply top       Supply pins
=============  ===============  ===============  ======================================
cce_partition  M1 to M6         M6               M6 straps, 0.288 um at 5.4 um pitch
cce_top        M1 to M7         M7               M7 straps, 0.544 um at 10.8 um pitch
=============  ===============  ===============  ======================================

Signals route from M2 and clock nets from M4. The top reaches the
partitions' M6 supply pins from its M7 straps. M8 and M9 are free for the
chip above the engine's outline.

8 Views
=======

8.1 Files
---------

``make handoff`` builds the views of both revisions under build/handoff/, in
a folder for each revision (base, eco) and level. The files of each level are
listed below.

===========================================  ================================================  ====================
File                                         Content                                           Stage
===========================================  ================================================  ====================
``LEVEL.gds``                                merged layout, the top with its partitions        GDS merge
``LEVEL.lef``                                abstract with pins and obstructions; each pin     abstract_ports,
                                             holds its own net's metal in the edge band        views_ports
``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``   timing model of each corner, one session a        abstract, views
                                             corner, from constraints without driving cells
``LEVEL.v``                                  final netlist, without fill and taps              finish
``LEVEL.spef``                               extracted parasitics, for SS, TT and FF           finish
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``      constraints of each mode with the port budgets    handoff_sdc
                                             resolved on the final database (section 8.4)
===========================================  ================================================  ====================

The partition's LEF and Liberty are the abstract that the top's own flow
reads (flow/abstract.tcl). The top's are written by flow/views.tcl, which
serves either level, and the top's LEF then has its notch opened (section
8.5). In both LEFs the metal that each pin's net has within the 3 um band
along the edges stands in the pin's port, and not as obstruction
(scripts/abstract_ports.py): a chip router that ends a wire on the pin then
ends it against the pin's own metal, as in the merged layout, and reads no
end-of-line marker there (runs/README.rst, section 2.54). The manifest (build/handoff/manifest, JSON) names the commit that
built the hand-off and whether the tree was clean, and for each file its
source in the build folder, the stage and log that wrote it, its size and
its SHA-256. For each SDC it also names the committed constraints that it
was resolved from and their Git blob. It names the ECO patches of the eco
revision too, and lists as findings the LEF pins that lie inside closed
layers. At the partition's SS corner, flow/views.tcl writes the same LEF and
Liberty as flow/abstract.tcl, byte for byte, on route-10.

8.2 Rebuilding
--------------

``make handoff PNR_THREADS=3`` builds the views from the routed layouts in
the build folder (build/LEVEL/ for the base, build/eco/LEVEL/ for the ECO),
which come from ``make layout`` at each level and from the ECO's own rules.
It writes the top's three corner views in one session each (about 15 s and
2.3 GB each on route-11a), opens the notch of the top's LEF, resolves the
constraints of each level, mode and revision in one OpenSTA session each
(section 8.4, 13 minutes for the eight files on two jobs, with route-10,
route-11a and their ECO revision), copies every file, and writes the
manifest. It stops, with nothing copied and no manifest written, on a
missing view, a view of another level or corner, a missing stage log, or
extraction rules with more than one RC model. ``HANDOFF_REVISIONS=base``
builds the base revision alone.

8.3 Parasitics at each corner
-----------------------------

The kit's extraction rules (rcx_patterns.rules of the ASAP7 platform) hold a
single RC model, so the kit has one RC corner. Each level is therefore
extracted once, and its one SPEF serves SS, TT and FF alike. The sign-off
command extracts the same way: signoff-10 read 228.7 pF of wire capacitance
at each of the three corners. The corners differ in their cells only.

8.4 Constraints
---------------

The project's constraints (constraints/LEVEL_MODE.sdc) count every port
budget from the mean clock arrival at the level's registers. They obtain it
from the port-budget procedures of the sign-off installation, which take as
the reference the register nearest that mean when the file is read. The
shipped SDC holds the same constraints as OpenSTA resolves them on the final
database of the layout, and flow/handoff_sdc.tcl writes it. The script reads
the level's final netlist and extracted SPEF with the Liberty of SS, TT and
FF in one session, reads the project's constraints with the procedures and
the clocks propagated, and writes them out with ``write_sdc``. The ECO top is
resolved with the ECO partition's timing views.

Every ``set_input_delay`` and ``set_output_delay`` of the shipped file gives
its budget as a number, with ``-reference_pin`` on the clock pin of one
register for each clock. That register is the one nearest the clock's mean
arrival at all three corners together. The header of the file names the
generator, the layout, the corners and each clock's reference register with
its early and late arrival at each corner. The file sources nothing, and it
loads with the shipped netlist, SPEF and Liberty, at the top with the
partition's timing views of the same revision. The check below reads every
file in plain OpenSTA, and OpenROAD read the ECO top's ``func`` file without
a warning too. It keeps every constraint of the project's, one port a line
and without the comments, so the reasons for the exceptions and the case
analysis are read in constraints/.

``make check-handoff-sdc`` reads each shipped SDC in plain OpenSTA with the
hand-off's own netlist, SPEF and Liberty. The session runs in a mount
namespace in which an empty folder covers the sign-off installation, so the
file can reach nothing outside itself. A second session reads the project's
constraints with the procedures on the same views. A file fails in the
cases below.

* A line that is not a comment sources a file, or names the sign-off
  installation or its procedures.
* Reading the file gives a warning or an error.
* A slack differs from the second session's by more than 0.01 ps.

The slacks compared are the worst setup and hold slack of every port over
the three corners, and, at each corner, the worst path of the three inputs
and three outputs with the least setup slack and of those with the least
hold slack. The check ends on the line ``check-handoff-sdc: N passed, M
failed``. ``HANDOFF_CHECK`` names another hand-off folder and
``SDC_CHECKS`` a part of the list (``base/cce_top_func``).

8.5 Limits of the views
-----------------------

The views have these limits, which integration must allow for:

* The top's LEF gives the bounding box as its size, since the kit's
  technology LEF defines no overlap layer for an L-shaped outline, so a
  placer that puts the hub in the notch must take the outline of section 2.1
  from the DEF or the GDS. The notch itself holds no obstruction, and a band
  of 3 um along its two edges keeps the shapes as drawn, as the box's edges
  do, so that the 4,441 pins on the notch edges (every ``mf_*`` pin, ``clk``
  and the scan ports of partitions 1 to 3) are reached from the notch. The
  abstract as the router writes it closes the layers up to the box instead,
  over those pins, so the hand-off opens the notch from it and from a copy
  with every shape as drawn (scripts/notch_lef.py). ``make check-notch``
  routes six chip nets from ports beyond the notch to pins on both notch
  edges. Its recorded run used the view of route-11a, on which they route
  with no violation on the opened LEF, while global routing fails on the
  closed one.
* The budgets of the shipped SDC name a register of the shipped netlist as
  their reference, so the file serves that netlist alone. A netlist with
  other register names needs the constraints resolved again.
* The shipped SDC takes one reference register for all three corners. The
  sign-off reads the project's constraints in one session per corner, each
  with the register nearest the mean at that corner, so its reference can
  be another register, nearer the mean at that corner. The header gives the
  arrival of the shipped reference at each corner.
* The timing of every path through an SRAM rests on the typical-only
  ``fakeram`` views with a 10% derate, and is an estimate.
* The top's views are written from route-25, which is not signed off
  (section 5.3).

9 Revisions
===========

9.1 Base and raw fallback
-------------------------

Both revisions ship, because the raw-fallback change awaits the driver
team's approval of the register map. The ECO revision is built on the base's
routed databases with its floorplan and clock tree frozen, so its outline,
pins and budgets are the base's. Its RTL change is the patch in eco/, and
the manifest's checksums show which views differ. The ECO revision's
layouts come from its own rules in build/eco/, and ``make handoff`` stops
while they are missing.

9.2 Register map
----------------

The revisions differ in one word of each partition's register bank, at
offset 0x28 (AXI4-Lite address 0x1028 + 0x100 x k for partition k), as given
below.

==========  ============  ======  =====  ==============================================
Revision    ``FALLBACK``  Access  Reset  Behaviour
==========  ============  ======  =====  ==============================================
base        reserved      RO      0      reads zero, writes are ignored
eco         2:0 ``N``     RW      2      a sector whose best size is at least 65 - N
                                         units is stored RAW; bits 31:3 read zero
==========  ============  ======  =====  ==============================================

N = 0 and N = 1 leave every choice as in the base revision, where a sector
is stored RAW when no coded size is below 64 units. The reset value N = 2
also stores RAW only what the base revision does, because no coded sector
has 63 units (doc/specification.rst, section 2.3). N = 3 is the smallest
value that changes the choice, storing a best size of 62 units RAW.
