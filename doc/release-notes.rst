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
base        the frozen RTL, the base partition (route-12) and the top
            (route-21) laid out on it
eco         the raw-fallback change (``FALLBACK`` field N at offset 0x28 of
            each partition's register bank), made as a functional ECO on the
            base's routed partition (eco-2); the top keeps the base's layout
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
partition, base          signed off (SIGNOFF PASS)                  signoff-11
partition, eco           signed off (SIGNOFF PASS)                  signoff-eco-3
top, base                not signed off: no whole run               runs/README.rst, 2.56
top, eco                 not signed off: no whole run               runs/README.rst, 2.56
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
- ``cce_partition_route_overflow``: 1 gcell edge of 1 track over capacity
  before detailed routing on route-12; the detailed router leaves 0
  violations.
- ``cce_top_route_overflow``: 1 track on each of 2 gcell edges over
  capacity before detailed routing on route-21, in the channel above
  partition 2; the detailed router leaves 0 violations.
- ``flat_timing_setup``: -2.1 ps in mode ``func`` at SS at the output
  ``net_restore_data[595]`` in flat timing of route-21; the top's flow reads
  +4.5 ps.
- ``cce_top:routing``: the routing check's first pass read 111 markers of
  one net each in the top's own wiring on route-20, not yet judged at the
  check's other tile sizes.
- ``cce_top_signoff_run``: the top's whole sign-off run has not been made.
