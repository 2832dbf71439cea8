.. ============================================================================
.. release-notes.rst
.. Release notes of Hibonite-CCE
.. ============================================================================

==========================
Hibonite-CCE Release Notes
==========================

1 Release 1.0
=============

Release 1.0 has not been made. It is made from a clean checkout of the
release commit, with an empty build folder, by ``make signoff``, ``make
signoff-eco`` and ``make handoff``, and its record goes into runs/README.rst
with each run's verdict, wall time and memory. Until then this file lists
what the release holds and what stands open on main, and names the runs
behind each figure; no figure below comes from a release run.

2 What ships
============

Both revisions ship, because the raw-fallback change awaits the driver
team's approval of the register map (doc/integration.rst, section 9).

==========  ===================================================================
Revision    Content
==========  ===================================================================
base        the RTL with the restore path's repair (commit 8d8f08f), the
            base partition (route-22) and the top (route-25) laid out on it
eco         the raw-fallback change (``FALLBACK`` field N at offset 0x28 of
            each partition's register bank), made as a functional ECO on the
            base's routed partition (eco-3); the top keeps the base's layout
            and takes the ECO partition's GDS and views
==========  ===================================================================

For each revision and each level (``cce_partition``, ``cce_top``), ``make
handoff`` writes into build/handoff/REVISION/LEVEL/ the GDS, the netlist,
the SPEF of each corner (SS, TT, FF), the LEF, the Liberty view of each
corner and the SDC of each mode (``func``, ``shift``), with a manifest that
names the commit, each file's checksum and the stage that wrote it
(doc/integration.rst, section 8).

3 Sign-off status
=================

=======================  =========================================  ==========================
Level and revision       Status                                     Run
=======================  =========================================  ==========================
partition, base          SIGNOFF PASS on route-22, 28 checks        runs/README.rst, 2.61
                         passed (signoff-13), on a GDS that         and 2.64
                         carried the stream's dates; the flow now
                         streams the same layout with zero dates,
                         a file that no run has read
partition, eco           SIGNOFF PASS on eco-3, 29 checks passed    runs/README.rst, 2.63
                         (signoff-eco-4), on a GDS with the         and 2.64
                         stream's dates, as above
top, base                not signed off: no whole run               runs/README.rst, 2.64
top, eco                 not signed off: the whole run on route-24  runs/README.rst, 2.64
                         (top-eco) was ended by the memory guard
                         after 17 checks had passed
=======================  =========================================  ==========================

4 Listed misses
===============

The misses stand in signoff/pending, each with its figure and cause. On main
at the time of writing:

- ``lanes4_credits``: the credits run fails at LANES = 4; the drain idles
  about 250 cycles with write credits while urgent ring writes take every
  cycle. LANES = 2 is the built configuration and passes.
- ``lanes4_restore_throughput``: 3.42 sectors per cycle at LANES = 4, below
  4; the build at LANES = 2 gives 2.00 as designed.
- ``cce_top:routing``: the routing check's first pass read 111 markers of
  one net each in the top's own wiring on route-20, not yet judged at the
  check's other tile sizes; route-25 has not been checked.
- ``cce_top_signoff_run``: the top's whole sign-off run has not been made.
- ``network_ports_west``: the GPU network ports stand on the south edge
  alone, where the requirements ask for the south and west edges.
- ``cce_partition_clock_latency``: the partition's registers are clocked
  301.6 ps after its clock pin on average at SS, 1.6 ps over the budget of
  300 ps.
