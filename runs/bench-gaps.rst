.. ===========================================================================
.. bench-gaps.rst
.. Run record draft of the bench gaps of both revisions
.. ===========================================================================

bench-gaps: FALLBACK written in mid-save, mutants of the ECO lines, top mutants 11 and 21
-----------------------------------------------------------------------------------------

Three gaps were open after sections 2.29 and 2.33: no
run wrote ``FALLBACK`` during a save, the sign-off command's mutant draw
missed every line that the change adds, and the top's survivors 11 and 21
had neither a test nor a proof.

A write of ``FALLBACK`` sets ``fallback_write`` in
the register bank in the cycle after ``cfg_valid``, and N and each lane's
``fallback_steps_q`` load at the end of that cycle, the edge that raises
``cfg_ack``. The select between C3 and C4 reads ``fallback_steps_q``
directly, so every half group that passes from C3 to C4 at the first edge
that samples ``cfg_ack`` high, or later, is coded under the new N, and the
halves before it under the old one. ``mode_q`` and the centre copies load at
the same edge from the same select, so each sector is coded wholly under one
N. A group can be split, sectors 0 and 1 under the old N and 2 and 3 under
the new one, and its record carries each sector's own mode and size.
``eco/doc.patch`` now states this in specification section 11.3, with the
cycles from the AXI4-Lite port (slave takes the write in cycle w,
``cfg_valid`` in w + 7, ``cfg_ack`` and the first half under the new N in
w + 9) and from ``net_save_*`` (a half enters C1 in the cycle after its beat
is accepted or after the half before it, and passes to C4 three cycles
later), replacing "which sectors take the new value is free". The interface
table of ordering outcomes says the same.

The ``fallback`` run gains a phase (``fallback_writes_in_save``) in which
each partition in turn saves 24 groups of 58 to 62 units per sector at full
rate and, once 6 beats are in, writes N from 0 to 7, 7 to 1, 2 to 7 and 7 to
0. The first beats are offered 0 to 3 cycles after the start, so that the
change falls inside a group on three partitions and between groups on one,
and the run fails if either case goes untested. The bench records the cycle
in which the slave takes the write and the accept cycle of every beat,
derives the N of each half, and checks ``SAVE_UNITS``, ``SAVE_GROUPS``, every
line and every index record against its encoder with that N. It also checks
that the halves on both sides of the change are ones that the two values of
N code differently. The bench's ``ref_stream`` takes an N for each sector
(``add_coded``), and so does the model's ``save_stream`` (an int, or a list
of one N per stored sector, with ``fallback_change``); the unit test
``test_change_during_save`` moves the change over the edges case and
restores each stream (``make model-test-eco``: 47 tests pass). The run's
notes::

    NOTE partition 0: FALLBACK 0 to 7 taken in cycle 26026, sector 34 of 96 first under the new N
    NOTE partition 1: FALLBACK 7 to 1 taken in cycle 26930, sector 34 of 96 first under the new N
    NOTE partition 2: FALLBACK 2 to 7 taken in cycle 27834, sector 32 of 96 first under the new N
    NOTE partition 3: FALLBACK 7 to 0 taken in cycle 28740, sector 34 of 96 first under the new N

The bench's timing of the halves holds only while the save runs without a
hold, which the hub's fast credits give. A hold near the change would shift
it against that timing, so the phase depends on those credits.

A copy of the patched ``cce_partition.sv`` with three
faults chosen at run time (``+fault=N``) was built in the build folder and
not kept. Fault 1 passes ``fallback_write`` and the thermometer to the lanes
through one more register (N taken a cycle late), fault 2 decodes the write
from the partition's ``cfg_`` pins (a cycle early), and fault 3 masks the
lanes' write with ``!save_active`` (writes ignored during a save, while the
register still reads back the new N). Each fails the ``fallback`` run in the
new phase, and the copy without a fault passes:

=====  =======================================================================
Fault  First errors (partition 0)
=====  =======================================================================
1      ``SAVE_UNITS 0x00001775, expected 0x0000177d``; index record 8 is
       ``0x00f9bacfb3ca0783``, expected ``0x0100400fb3ca0783``
2      ``SAVE_UNITS 0x00001783, expected 0x0000177d``; ``line 15 differs``
3      ``SAVE_UNITS 0x00001677, expected 0x0000177d``; ``46 lines written,
       expected 48``
=====  =======================================================================

For the mutants, ``make eco-mutants`` (``scripts/eco_mutants.py``)
puts 105 mutants into the patched ``cce_compress_lane.sv`` and
``cce_partition_regs.sv``, each an inverted or stuck bit of one operator,
condition, constant or register, or a lost reset, on the lines that the
change adds. All go into one copy, chosen at run time, so the bench is built
once. With no mutant every run of the patched partition bench must pass;
each mutant then runs the runs in the design's order until one fails. A
mutant that passes every run is a survivor, unless its listed proof holds,
and the script exits non-zero on a survivor, a run that cannot run, or a
caught mutant whose proof also holds. The result is given below.

==========================================================  =======  ======  ==========
Lines                                                       Mutants  Caught  Equivalent
==========================================================  =======  ======  ==========
lane thermometer register: reset, reset value, write         11       8       3
lane thermometer bits read by the select                     14       8       6
lane size-64 branch (``fallback_high`` and its select)        7       1       6
lane select below 64 (``fallback_low``)                      13       13      0
lane ``fallback`` and the size and mode select               14       14      0
bank write decode (``fallback_write``)                       11       11      0
bank thermometer                                             23       16      7
bank field N: reset, write, read                             12       12      0
total                                                        105      83      22
==========================================================  =======  ======  ==========

The 83 are caught by ``fallback`` (33), ``workload`` (15), ``registers``
(12), ``credits`` (7), ``resets`` (7), ``vectors`` (6), ``fallback_resets``
(2) and ``random +seed=2`` (1), each the first run in the design's order
that fails. One, ``access`` stuck at 1 in ``fallback_write``, passed every
earlier run: the bank's access fields keep a write through a reset, so a
decode without the access bit takes the last ``FALLBACK`` write again when
the reset ends. ``fallback_resets`` now resets right after a write of
``FALLBACK`` and reads the reset value back, which fails with ``first
FALLBACK read after rst_n right after a write is 0x00000006, expected
0x00000002``.

The 22 equivalent mutants change the select only for best sizes that never
occur at C3, or only where the answer is RAW already. The minimum is one of
the candidate sizes, so C3 holds only the 21 sizes of specification section
2.3 and never 56, 57, 61 or 63, and a best size of 64 has mode RAW, so the
size-64 branch can only give RAW and 64. They are thermometer bits 3 (size 61), 5 (63) and 6
(size 64) in the lane's register, its reset value and the bank's
thermometer, the two constant steps of sizes 56 and 57, and every mutant of
``fallback_high`` and of the branch select stuck at 0. Each is proved with
SAT on a copy of the patched lane that holds the select twice, the second
with the mutant's change (or with the affected thermometer bit replaced by a
free input), both reading the same registers: after three advancing steps
from an arbitrary state, so that the C3 registers hold what the size logic
gives for any sector and reference, no state makes the two differ
(``sat -seq 4 ... -prove proof_mismatch 0 -prove-skip 3``, 5 s each). The
same proof fails with bit 2 or bit 4 made free, for mutant 20 (bit 4 stuck
at 0), and without the advancing steps, where a C3 size of 61 is free.

Of the top's survivors, the sign-off command words 11 as
``u_partition_1.rst_n_tree stuck at 0 in '!rst_n_tree'``: the operand is
forced to 0 ahead of the inversion (the mutated netlist in its mutants
folder of the partition's base sign-off does the same for mutant 8,
``groups_valid stuck at 0 in '!groups_valid'``), so the term is 1 and partition 1's save gate is always
enabled. Section 2.29 took it as the reset term removed, which was wrong.
Mutant 21 holds partition 0's save gate open through its test pin. Both
therefore keep a save clock running while no save runs. Specification
section 7.1 asks that each gate's enable include the reset, which a held-open
gate still meets, and no specified behaviour at the ports depends on the
gated registers standing still, so no bench check can see them. They are
power mutants.

``make save-gate-proof`` (``scripts/save_gate_proof.py``,
``tests/proofs/save_gate_miter.sv``) proves their function equal. Two copies
of the packer and its offset accumulator, the gated clock modelled as a
register enable (``save_start || save_active || !rst_n``, or always on), sit
behind one real save ingress. The lanes' choices and payloads of each copy
are free and agree where a stored token takes them, the buffer takes only a
row on offer, and a save starts only while the packer is idle. From the
reset state ABC's PDR proves every output that leaves the save domain equal
(hold, activity, rows offered and their ends, urgency, records, units and
groups), and the placement of every stored token at P1 and P2, in 25 s. A
copy whose enable misses ``save_start`` fails at step 1, and a cover run
reaches a whole save with an index record in 10 steps. Two parts rest on
argument and were not machine-checked. The lanes: from the save-start edge
to the fall of ``save_active`` both lanes are clocked alike, the holds and
the P1 placement are proved equal, and every value that a stored token
reads was written inside the save (``reference_q`` is cleared at the start
and loaded only from stored tokens), so a stored token's choice and payload
agree. The window: it is written only under ``p2_stored``, from the token's
payload and its proved placement, so the rows read from it agree.

The four-state reset check (``make xcheck``) was also run on a copy with the
reset term removed from the save gate's enable, the reading of section 2.29.
It passes (``XCHECK PASS``, 0 faults), so that check would not have caught
such a fault either. Why the unknown start state still clears the gated
registers there was not traced. ``signoff run signoff/cce_top.toml --only mutants`` was not run for
this record.

The commands and their results are given below, run on commit ab5d011
with the build folder ``build``.

==================================  ===============================================
Command                             Result
==================================  ===============================================
``make model-test-eco``             47 tests pass (46 before)
``make test-eco``, partition        lock 2 of 2, design 14 of 14, bench 15 of 15
``make test-eco``, top              lock 2 of 2, design 14 of 14, bench 16 of 16
``make test``                       partition bench 13 of 13, top bench 14 of 14,
                                    tb/ unchanged
``make eco-mutants``                105 mutants, 83 caught, 22 proved equivalent,
                                    3 min 54 s with the bench already built
                                    (6 min to build it, 4 threads)
``make save-gate-proof``            held open proved equal, fault found, save
                                    reached, 26 s in all
==================================  ===============================================

The ``fallback`` run ends at cycle 63,410 (59,792 before, 0.64 s) and
``fallback_resets`` at 11,528 (11,472), so the test phase grows by a few
seconds at most. The faulty copies were built again on the final patches
(commit 7f4764b) and fail with the same first errors.

A row for the table of runs::

    bench-gaps  ab5d011   both           RTL bench     n/a       n/a         --      --        --       N written in mid-save,
                                                                                                        ECO mutants 83 caught and 22
                                                                                                        proved, 11 and 21 proved
