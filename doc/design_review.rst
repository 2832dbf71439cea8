.. ===========================================================================
.. design_review.rst
.. Review findings of the plan and how each is covered
.. ===========================================================================

===========================
Hibonite-CCE Design Review
===========================

1 Scope
=======

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. A second reading of the plan added the cases S1 to
S5. Each finding below gives the failing case, its severity, the fix taken
into the specification (or the reason for none) and the bench run or layout
run that covers it. Bench runs are named by their ``+test`` argument.

2 Findings
==========

The findings of the first review are listed below.

====  ============================================  ========  ==============================================  ===========================
Case  Failing case                                  Severity  Fix                                             Covered by
====  ============================================  ========  ==============================================  ===========================
R1    Five RAW groups among zero groups (2.04:1)    high      The drain takes full rows from the staging      ``workload`` prints both
      stall a single-port buffer that writes and              window while no older row waits in the ring;    throughput figures, which
      reads every row: 3.71 sectors per cycle.                the fill feeds the prefetch window; only        must be 4.00
                                                              backlog uses the SRAM port.
R2    LANES = 3 leaves no lane with the previous    medium    ``LANES`` is 2 or 4.                            ``make lanes2``: the stream
      sector of its own position.                                                                             runs at LANES = 2 against
                                                                                                              the model
R3    The kit's SRAM models OR a write into the     medium    Own SRAM models that replace the word, named    ``roundtrip``: save,
      old word; the index banks have no write                 to sign-off; the index holds a low-word write   restore, save, restore and
      mask.                                                   and writes the record with the high word.       every index word over AXI
R4    A shut clock gate hides the reset, and        high      Gate enables include the reset; credit          ``credits``; four-state run
      credits returned to a gated counter are                 counters and pulse inputs on the free clock.    from reset
      lost.
R5    An AXI access in flight at a core reset       high      SLVERR as soon as the core reset is seen; the   ``resets``: a reset in each
      never completes; after an AXI reset the                 bridge's core half cleared by either reset.     cycle of a write and a read
      next access can take the old answer.
R6    Initial credits sent while the partition is   high      ``mf_link_up``; the hub sends credits only      ``credits``: earliest-legal
      still in reset are lost.                                after it sees it high.                          credits, reset in mid-save
R7    Group 512 overwrites group 0's record.        medium    512 groups at most, later beats discarded,      ``lengths``: 1, 512 and 513
                                                              sticky overflow, 18-bit length.                 groups
R8    Stage budget assumed a 45 ps clock-to-        medium    Per-Vt budgets from the SS Liberty, every       placed timing at SS;
      output; extraction needs three cycles.                  partition port registered at its pin, index     ``latency``
                                                              pairs beside the control corners.
R9    A 60 ps reserve cannot hold the raw-fallback  medium    Superseded by S1.                               see S1
      compare and select.
====  ============================================  ========  ==============================================  ===========================

The cases of the second reading are listed below.

====  ============================================  ========  ==============================================  ===========================
Case  Failing case                                  Severity  Fix                                             Covered by
====  ============================================  ========  ==============================================  ===========================
S1    The change's compare and select take 200 to   high      The C3 minimum is registered in a stage of its  placed timing into the C4
      250 ps, and 150 ps of slack into the size               own ahead of the C4 size and mode registers,    size and mode registers and
      registers leaves the frozen layout short by             outside the offset loop. The base keeps at      their centre copies, at
      50 to 100 ps.                                           least 250 ps of slack into C4.                  every stage
S2    A second stream offered right after ``last``  high      ``net_save_ready`` stays low after ``last``     ``roundtrip`` and
      overwrites the first one's undrained rows               until firmware sets ``save_start`` again,       ``registers``: a beat
      and index records.                                      which it does after reading the index.          offered after ``last``
S3    Asynchronous reset assertion reaches          high      Each reset passes through two further plain     ``resets`` at minimum length
      synchronous logic of a running domain at                flip-flops in every domain that uses it, and    and in each cycle of a
      any phase.                                              port gating and the bridge use only the         transfer
                                                              synchronized resets.
S4    The top's IR analysis sees only the 256x64    medium    The top's analysis loads each partition with    top IR analysis (sign-off
      macros and none of the partitions' power.               the power of the partition's own sign-off run;  ``ir``), once the top is
                                                              the M7 straps are sized for it.                 routed
S5    Nothing defines when saved data is visible    high      The hub sends exactly 16 write credits and      ``credits`` and
      in memory; a restore can read stale lines.              returns one only when later reads see the       ``roundtrip`` with a hub
                                                              line; a save completes only with all credits    that delays visibility
                                                              back.
====  ============================================  ========  ==============================================  ===========================
