# Hibonite-CCE

Hibonite-CCE is the context-save compression engine of one half of a GPU
memory system, built in ASAP7 for 1.5 GHz at SS. It codes each 32-byte sector
of a preemption image by delta or base-plus-offset fields, packs the results
at a running 4-bit offset into an SRAM ring, and streams them to the memory
fabric; on restore it locates each group through an index and expands it
again. The top `cce_top` holds four hardened `cce_partition` blocks (8 x
256x128 SRAMs each), the group index (8 x 256x64 SRAMs) and an AXI4-Lite
port. The specification is doc/specification.rst, the ports and registers
doc/interface.rst, the review table doc/design_review.rst, and what chip
integration needs is in doc/integration.rst.

![Routed partition (run route-10)](runs/cce_partition_routed.png)

## Status

Two revisions ship: the base, and the raw-fallback change (`FALLBACK` field
N, specification section 11 as patched by eco/), made as a functional ECO on
the base's routed partition. The figures below come from the layouts of
commit 2fcc96b's flow (partition route-10, top route-11a), which main
rebuilds unchanged, and from the ECO stage of commit b418170 (eco-1,
signoff-eco-2), which main also rebuilds unchanged; each names its run in
runs/README.rst. Routed timing is the flow's own
extraction unless a sign-off run is named.

- Base partition: **signed off** (SIGNOFF PASS, run signoff-10).
- ECO partition: **not signed off**. Its whole sign-off run (signoff-eco-2)
  passes 27 checks and fails two, both listed in signoff/pending: clock slew
  at TT (104.9 ps against 60 ps on the new registers of lane 1, which joined
  clock leaves over 100 um away), and the gate-level runs of the synthesized
  netlist from one random start state.
- Top, both revisions: **not signed off**. The top misses setup by 21.8 ps
  (22.1 ps with the ECO views) in the flow and by 43.7 ps in flat timing,
  and its whole sign-off has not finished on this machine (a 'tool:' row).
- Release 1.0 has **not** been made: `make signoff` and `make handoff` have
  not yet run from a clean checkout of a release commit.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 666.7 ps | base +7.4 ps setup, +6.2 ps hold; ECO +6.4 ps, +3.8 ps (routed, flow) | route-10, eco-1 |
| Core clock at SS, top | 666.7 ps | -21.8 ps setup (restore data outputs), +5.6 ps hold; flat -43.7 ps setup (save inputs), +6.8 ps hold in both modes; with the ECO views -22.1 ps, +4.7 ps | route-11a, eco-1 |
| Save throughput | 2 sectors per cycle (locked goal; 2 lanes) | 2, also under N = 0, 2 and 7 | goals-1, eco-bench |
| Restore throughput | 2 sectors per cycle | 2, also under N = 0, 2 and 7 (3.42 at LANES = 4, a listed miss) | goals-1, eco-bench |
| Restore latency | at most 11 cycles | 11, also under N = 0, 2 and 7 | goals-1, eco-bench |
| Die area | partition at most 54,300 um2, top at most 461,500 um2 | 54,151 um2 (frozen outline), 460,475 um2 | route-10, goals-1 |
| Partition cells | 72,000 planned | 116,318 at LANES = 2 | route-2 |
| Utilization, SLVT share | 63%, at most 28% | 63%; 0.08% (partition), 0.00% (top) | route-10, route-11a |
| Reserve into the C4 size and mode registers | 250 ps in the base | 336.6 ps base; 50.2 ps left after the change | route-10, eco-1 |
| ECO size | at most 300 cells added or resized, 1% moved | 262 added, 0 resized, 0 moved, clock tree, pins and outline unchanged | eco-1 |
| Clock skew, partition | balanced, slew within 60 ps at TT | base 38.4 ps at SS, 26.5 ps at TT, 33.5 ps slew at TT; ECO 104.9 ps slew at TT on lane 1's new registers (a listed miss) | route-10, signoff-eco-2 |
| Clock skew, top | balanced to the partitions' insertion | 91.0 ps at SS, 66.3 ps at TT (own limit 60 ps, a listed miss) | route-11a |
| Router violations | none | 0 at both levels and in the ECO; global overflow before detailed routing 4 and 33 gcell edges of 1 track (listed) | route-10, route-11a, eco-1 |
| Coverage of lines and branches | 90% | 100% and 100% at both levels, both revisions | bench-3, eco-bench |
| Mutants | 85% of 30, 70% of 20 in control | base: partition 28 of 30, 20 of 20; top 28 of 30, 19 of 20; ECO top 28 of 30, 19 of 20 | mutants-9e, mutants-9f, eco-bench |
| Equivalence of final netlists | proved | base: both levels; ECO partition against the patched RTL (`make equiv-eco`, 40 s) | route-10, route-11a, eco-1 |
| Scan shift through every chain | passes | 23,895 registers (base), 23,912 (ECO) | route-10, eco-1 |
| Whole sign-off run | SIGNOFF PASS | base partition PASS (28 checks); ECO partition: FAIL, 27 passed, clocks (slew 104.9 ps at TT) and gatesim (the synthesized netlist at start state seed 3) failed; top: no whole run has finished (the sign-off command's own process outgrew the machine's 47 GB in DRC) | signoff-10, signoff-eco-2, signoff-5 |

## Revisions

The frozen RTL, bench and scripts build the base; `make eco-src` applies
eco/*.patch (RTL, bench, model, specification and interface) to a copy under
`build/eco/src`. `make eco-partition` makes the change on the base's routed
database with `flow/functional_eco.tcl`, and `make eco-top` times the top
again with the ECO partition's views, whose LEF is the base's, so the top's
layout stays. `make equiv-final` proves a base netlist against the frozen
RTL and `make equiv-eco` the ECO netlist against the patched RTL. The
sign-off configurations take `-D variant=eco`; the ECO's own size targets
are checked by `make check-eco` from the frozen check's figures.

## Test

    make test

runs `signoff run --only lock,design,bench` on both levels, and `make
test-eco` does the same for the ECO revision. CI (.ci/run) also runs the
model tests, mutants, the flow of both levels to GDS, the routed check,
equivalence of both final netlists, the early sign-off on the placed
designs, the floorplan check, the scan shift simulation, the four-state reset
check, the index check's reset guard (`make index-guard`), and the ECO's
bench, flow, proof and scan shift. `make signoff`
rebuilds every level of both revisions, runs the whole sign-off of each and
then the project's own checks (`make own-checks`). `make handoff` builds the
hand-off views of both revisions with a manifest (doc/integration.rst,
section 8), and `make check-handoff-sdc` times each shipped SDC in plain
OpenSTA against the project's constraints (section 8.4).

## Tools

The project needs the `signoff` command, which is its sign-off, and the
tools named in tools/README.rst (synthesis, place and route, simulation and
equivalence), with OpenROAD, KLayout, Verilator, Yosys and Python 3. The ASAP7
kit is taken from the flow's platform folder.

## Open

Misses stand in signoff/pending, each with its figure and cause. At the top,
the save inputs and the restore data outputs face each other across the
port budgets' reference and are 20.8 ps short together on route-11a
(runs/README.rst, section 2.28): the flow reads -21.8 ps on the restore
outputs, and flat timing -43.7 ps on the save inputs, whose flat reference is
a partition register about 45 ps later than the top's own. The same offset
gives the top 91.0 ps of clock skew at SS with the partitions' insertion. A
register stage for the save inputs at the top was reviewed and not adopted
as written (section 2.30). Global overflow before detailed routing is 4 gcell
edges at the partition's south handshake pins and 33 at the top's notch
corner; the detailed router leaves no violation there.

The top's whole sign-off has not finished on this machine: in signoff-3 and
signoff-5 the sign-off command's own process grew past 40 GB during DRC and
the kernel ended it (a 'tool:' row), and it was not tried again on the ECO
top in this session. The router's own count and `make check-routed` stand in
for the top's DRC. The partition's survivors 16 and 28 are proved equivalent
by hand, outside the sign-off command, which still counts them. The LANES =
4 misses stand.

The ECO stage joins lane 1's new registers to clock leaves 105 to 154 um
away, which gives them 104.9 ps of clock slew at TT; placing each new
register beside its leaf comes next. The ECO partition's sign-off run
signoff-eco-2 also stops every gate-level run of
the synthesized netlist at its third clock edge from start state seed 3, on
the index's assertion that a bank takes no write and read in one cycle. By
reasoning, not confirmed by a trace, the reset synchronizer's two plain
assert stages start from a random state and can show the core reset
released for one cycle, which the assertion's guard in the frozen RTL takes
as a reset seen; the base carries the same guard. The ECO top has no
sign-off run of its own. Release 1.0 has not been made.
