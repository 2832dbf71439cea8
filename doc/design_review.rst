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
R2    LANES = 3 leaves no lane with the previous    medium    ``LANES`` is 2 or 4.                            ``make lanes2`` and
      sector of its own position.                                                                             ``make lanes4``: every
                                                                                                              bench run at LANES = 2
                                                                                                              and at 4 against the model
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

The clock plan (specification, sections 7.1 and 9.4) was given to a fresh
reviewer with the requirements and the plan alone. Finding R10 is the
plan's own, from the closure runs. The findings are listed below.

====  ============================================  ========  ==============================================  ===========================
Case  Failing case                                  Severity  Fix                                             Covered by
====  ============================================  ========  ==============================================  ===========================
R10   Clock latency had no budget: each port path   high      A latency budget per level (specification       route-12 and route-14 clock
      pays about 13% of 600 ps at SS, and the top             9.4); the trees of section 7.1 are built:       arrival tables (295.8 ps in
      missed by 20.8 ps on its port paths and 43.7            trunks of SLVT buffers, gate copies at the      the partition at SS, 414.2
      ps flat.                                                leaves.                                         on route-10); route-14 flow
                                                                                                              and flat timing
C1    The budget of 9.4 (501 ps) replaces the       high      Section 9.4 gives the built partition's         route-12 port slack,
      plan's 350 ps without the port budgets being            measured latency (295.8 ps at SS) and moves     signoff-11 slack; route-14
      derived again.                                          its budget to 300 ps; the partition's port      port slack in the flow
                                                              budgets (9.2) stand and are met.
C2    The derivation's pin positions imply          high      None: the outline is the specification's        ``make check-floorplans``;
      partitions of 236 um and a top wider than               section 8.1, sized from the 63% utilization of  die area in the README
      906 um.                                                 the synthesized cells, and is the one of
                                                              route-10 and route-12.
C3    No port path is shown to close at either      high      The partition's port paths are reported on      route-12 port slack,
      level.                                                  route-12 and signed off; the top's meet in the  signoff-11; route-14 port
                                                              flow on route-14 and miss flat timing by 8.4    slack and flat timing
                                                              ps on the save inputs (listed).
C4    The tree of the derivation is not the tree    high      Section 9.4 gives the built tree's stages       route-12 clock report (free
      of 7.1, and a gate copy that drives 32                  beside the model; the tree builder balances     and gated branches 4 ps
      registers is slower than a buffer leaf.                 the copies against the buffer leaves; the ECO   apart at SS); ECO layout
                                                              may add four registers over a leaf's 32.        slew 33.9 ps at TT
C5    Only direction gates and the restore data     high      The gates are the specification's (7.1). Each   route-12: 20.5 ps of setup
      gate; the data gate's enable comes from an              copy takes its gate's enable and test enable    from net_restore_ready;
      unregistered port; no test enable stated.               nets, and the enable path from                  ``make scan-sim`` through
                                                              net_restore_ready is timed to the copies.       every chain; signoff-11
                                                                                                              timing in shift
C6    The offset loop's registers may hang from     high      None taken: the loop lies in its region under   route-12 and signoff-11
      different branches below the centre.                    the SRAM row, and its paths are timed with the  setup at SS (the loop not
                                                              tree in place.                                  reported apart)
C7    The top's own registers are not balanced to   medium    The top's trunk ends midway between the         route-14 clock report (49.7
      the partitions' registers, and top-to-                  partition pins and the builder balances the     ps of skew at SS); flat
      partition paths share little clock.                     own registers to the partitions' insertion;     timing
                                                              they stand about 8 ps early at SS, against 5
                                                              ps planned (open).
C8    No tree for axi_clk; a delay line at its      medium    axi_clk gets the builder's tree from its own    route-14 clock_follow
      root cannot track clk from SS to FF.                    port and follows clk by delay cells whose       reports; flat timing at SS
                                                              flavour the routed repair trims; tracking       and FF
                                                              across corners is read in flat timing.
C9    An SRAM leaf fed from a register leaf may     medium    The flow feeds each SRAM leaf from the nearest  route-12
      sit behind a gate, and cannot be trimmed.               free-clock register leaf, never behind a gate;  reports/sram_clocks.rpt and
                                                              SRAM pins arrive 8.8 ps after the registers at  clock report; signoff-11
                                                              SS.                                             gatesim
C10   The figures describe trees that are not       medium    Section 9.4 keeps the model as an estimate and  route-12 and route-14 clock
      built, and the FF wire delays do not follow             gives the measured partition at SS, TT and FF;  reports at SS, TT and FF;
      from one extraction.                                    both trees are now built.                       SLVT share 0.73%
====  ============================================  ========  ==============================================  ===========================
