.. ===========================================================================
.. gatesim-seed3.rst
.. Draft record of the seed-3 gate-level miss
.. ===========================================================================

2.37 gatesim-seed3: the index check's reset guard at start state seed 3
-----------------------------------------------------------------------

In signoff-eco-2 every run of the synthesized ECO netlist from start state
seed 3 stopped on the index's check that a bank takes no write and read in
one cycle. The run repeats with the gate-level check's own build (the
``.cmd`` file beside its log). A print module bound into the bench, in a
copy of that build, read the signals 0.134 ns before each rising edge of
``clk``. The columns are the bench's ``rst_n``, the core synchronizer's
``release_stage`` and ``assert_stage``, the index's ``rst_n``, the top's
partition reset register, partition 0's ``rst_n_pin`` and ``rst_n_tree``,
its request registers (write valid and group bit 0, read valid and group
bit 0), the index's request registers, and bank 1's two hits and the old
guard's ``reset_seen``.

::

    == ECO synthesized netlist, seed 3
    TRACE before edge 1 (0.334 ns) | 0 11 01 0 | 1 0 1 | 1 1 1 0 | 0 1 0 1 | 0 1 0
    TRACE before edge 2 (1.001 ns) | 0 00 11 1 | 0 1 0 | 1 1 1 1 | 0 0 1 0 | 0 0 1
    TRACE before edge 3 (1.668 ns) | 0 00 10 1 | 1 0 1 | 0 1 0 1 | 1 1 1 1 | 1 1 1
    [2000] %Error: cce_index.sv:191: Assertion failed in cce_tb.dut.u_index.g_bank[1]: 'assert' failed.

The synchronizer starts with its output stage low, the stage before it high
and both release stages high. The bench holds ``rst_n`` low from time 0,
but no falling edge reaches the release stages before the first clock edge,
which clears them. The index's reset therefore reads low at edge 1, high at
edges 2 and 3 and low from edge 4 on. The old guard took the one low edge
as a reset seen. Partition 0's ``rst_n_tree`` started high, so its request
registers kept their start state through edge 1 (a write of an odd group
and a read of an odd group), the index loaded both at edge 2, and at edge 3
the reset read high, the guard was armed and bank 1 had both hits.

The logic runs from its start state for these edges as the specification
intends. Section 7.2 asserts the reset through two plain stages, and the
shortest reset of 16 cycles covers them. In silicon the release stages clear
while ``rst_n`` is low, which leaves two such edges, not three. The fault
lay in the check's guard, not in the design.

The simulator draws each start value from the seed and the signal's name.
The top's synchronizers therefore start alike in every netlist at seed 3,
while the partition's registers carry names that the netlist generates. In
the base's synthesized netlist partition 0's ``rst_n_tree`` started low and
cleared the requests at edge 1, so the index loaded none:

::

    == base synthesized netlist, seed 3
    TRACE before edge 1 (0.334 ns) | 0 11 01 0 | 1 0 0 | 1 0 1 1 | 0 1 0 1 | 0 1 0
    TRACE before edge 2 (1.001 ns) | 0 00 11 1 | 0 1 0 | 0 0 0 1 | 0 0 0 1 | 0 0 1
    TRACE before edge 3 (1.668 ns) | 0 00 10 1 | 1 0 1 | 0 0 0 1 | 0 0 0 1 | 0 0 1
    BENCH PASS

The base carried the same guard and passed by its draw alone. The latency
run at seeds 1 to 24, on the synthesized builds of the base's sign-off
folder (route-10's netlist, SHA-256 86d15a4b) and of signoff-eco-2, failed
at seed 3 of the ECO netlist only.

The guard in ``rtl/cce_index.sv`` now arms the check only after the index's
reset has been low on four edges in a row. That clears the top's partition
reset register, the partition's two reset levels and its request registers,
while a start state shows at most three edges before the held reset arrives.
The change lies in simulation-only code of the frozen file, which both
revisions share. ``make index-guard`` (``tests/unit/cce_index_guard_tb.sv``)
replays the seed-3 sequence on the index alone, and its collide run shows
that the armed check still stops a write and a read of bank 1 after a full
reset.

The figures before and after the change are listed below.

==============================================  ======================  ======================
Figure                                          before (7f28066)        after (a765d5c)
==============================================  ======================  ======================
gatesim runs, ECO partition                     12 of 24                24 of 24
gatesim runs, base partition                    20 of 20                20 of 20
ECO synthesized netlist at seed 3               fails at edge 3         12 of 12 runs pass
``make index-guard``, start run                 fails at 2.5 ns         passes
``make index-guard``, collide run               stopped by the check    stopped by the check
equivalence, top final netlist                  EQUIVALENT              EQUIVALENT, 6 s
equivalence, partition final netlist            EQUIVALENT              EQUIVALENT, 41 s
==============================================  ======================  ======================

The gatesim figures after the change come from ``signoff run
signoff/cce_partition.toml -D variant=eco -j 3 --only gatesim`` (so-gatesim,
1110 s) and the same without the variant (so-gatesim-base, 987 s), on the
synthesized netlists and DEFs of signoff-eco-2 and route-10. Each run covers
seeds 1 to 3 and all ones. so-gatesim still ends in FAIL on its item
``pending/*``, which reads ``nothing fails under the pending row
cce_partition-eco:gatesim: remove the row``. The before figures are
signoff-eco-2's and the base's sign-off folder's.

The proofs ran in the build folder on route-10's and route-11a's final
netlists against the changed RTL. The top's reference netlist, made from
that RTL, is equal byte for byte to the one made before the change, so the
netlists of both levels stand. The ECO partition's RTL does not hold the
index, and its proof was not run again. On the changed RTL, ``--only
bench,coverage`` on the base top passed 14 of 14 bench items with 1,187 of
1,187 lines and 548 of 548 branches, and ``--only bench`` on the ECO
partition passed 15 of 15. The whole sign-off of either revision, the
mutants and the base partition's bench were not run again.
