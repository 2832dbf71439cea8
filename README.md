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

![Routed partition (run route-12)](runs/cce_partition_routed.png)

## Status

Two revisions ship: the base, and the raw-fallback change (`FALLBACK` field
N, specification section 11 as patched by eco/), made as a functional ECO on
the base's routed partition. The figures below come from the layouts of
main's flow: the partition of commit 4501dbf (route-12), which main
rebuilds unchanged, the top of commit 8d43c56 (route-14) on route-12's
views, and the ECO stage of commit ec5806d (eco-2); each names its run in
runs/README.rst. Both clock trees start with a planned trunk of SLVT buffers
(specification, section 7.1), which took the partition's mean clock latency
at SS from 414.2 to 295.8 ps. Routed timing is the flow's own extraction
unless a sign-off run is named.

- Base partition: **signed off** (SIGNOFF PASS, run signoff-11, on the new
  clock tree).
- ECO partition: **signed off** (SIGNOFF PASS, run signoff-eco-3, on eco-2).
- Top, both revisions: **not signed off**. The top meets in the flow (+3.1 ps
  setup, +7.2 ps hold) but misses by 8.4 ps in flat timing, and an --only
  run of the sign-off command (top14) reads -1.4 ps of setup on 10 save
  inputs; no whole run of the top was made on route-14, and its whole
  sign-off has not finished on this machine before (a 'tool:' row).
- Release 1.0 has **not** been made: `make signoff` and `make handoff` have
  not yet run from a clean checkout of a release commit.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 666.7 ps | base +8.5 ps setup, +6.1 ps hold (flow), +2.3 ps and +8.1 ps at sign-off; ECO +6.7 ps, +6.1 ps (flow), +2.8 ps and +7.5 ps at sign-off | route-12, signoff-11, eco-2, signoff-eco-3 |
| Core clock at SS, top | 666.7 ps | +3.1 ps setup, +7.2 ps hold (flow), also with the ECO views; flat -8.4 ps setup (save inputs), +6.9 ps hold in both modes | route-14, eco-2 |
| Clock latency at SS | plan: about 220 ps in the partition, 130 ps to its pins | 295.8 ps mean in the partition (budget moved to 300 ps, specification 9.4); 186 ps to the pins | route-12, route-14 |
| Save throughput | 2 sectors per cycle (locked goal; 2 lanes) | 2, also under N = 0, 2 and 7 and with N written in mid-save | goals-1, eco-bench, bench-gaps |
| Restore throughput | 2 sectors per cycle | 2, also under N = 0, 2 and 7 (3.42 at LANES = 4, a listed miss) | goals-1, eco-bench |
| Restore latency | at most 11 cycles | 11, also under N = 0, 2 and 7 | goals-1, eco-bench |
| Die area | partition at most 54,300 um2, top at most 461,500 um2 | 54,151 um2 (frozen outline), 460,475 um2 | route-12, goals-1 |
| Partition cells | 72,000 planned | 136,842 placed at LANES = 2 (115,135 synthesized) | route-12, signoff-11 |
| Utilization, SLVT share | 63%, at most 28% | 62%; 0.73% (partition) | route-12 |
| Reserve into the C4 size and mode registers | 250 ps in the base | 336.1 ps base; 45.7 ps left after the change | route-12, eco-2 |
| ECO size | at most 300 cells added or resized, 1% moved | 195 added, 8 resized in place, 0 moved; clock tree, pins and outline unchanged | eco-2, signoff-eco-3 |
| Clock skew, partition | balanced, slew within 60 ps at TT | 25.3 ps at SS, 21.9 ps at TT, 32.4 ps slew at TT; ECO 33.9 ps slew at TT | route-12, eco-2 |
| Clock skew, top | balanced to the partitions' insertion | 49.7 ps at SS, 43.5 ps at TT (own limit 60 ps) | route-14 |
| Router violations | none | 0 at both levels and in the ECO; global overflow before detailed routing 1 gcell edge of 1 track at each level (listed) | route-12, route-14, eco-2 |
| Coverage of lines and branches | 90% | 100% and 100% at both levels, both revisions | signoff-11, eco-bench |
| Mutants | 85% of 30, 70% of 20 in control | base: partition 28 of 30 (signoff-11); top 28 of 30, 19 of 20; ECO lines 83 caught and 22 proved of 105 | signoff-11, mutants-9f, bench-gaps |
| Equivalence of final netlists | proved | both levels and the ECO partition; a partition with gate copies in two steps (`make equiv-final`, `make equiv-eco`) | route-12, route-14, eco-2 |
| Scan shift through every chain | passes | 23,895 registers (base), 23,912 (ECO) | route-12, eco-2 |
| Whole sign-off run | SIGNOFF PASS | base partition PASS (28 checks); ECO partition PASS (29 checks); top: no whole run (--only: slack -1.4 ps open, electrical and corners pass) | signoff-11, signoff-eco-3, top14 |

## Revisions

The frozen RTL, bench and scripts build the base; `make eco-src` applies
eco/*.patch (RTL, bench, model, specification and interface) to a copy under
`build/eco/src`. `make eco-partition` makes the change on the base's routed
database with `flow/functional_eco.tcl`, and `make eco-top` times the top
again with the ECO partition's views. The top keeps its layout: the ECO
partition's outline and pins equal the base's, and the obstruction shapes
that the change moved are checked against the top's routes
(`scripts/compare_abstract.py`, `flow/eco_abstract_drc.tcl`). `make
equiv-final` proves a base netlist against the frozen RTL and `make
equiv-eco` the ECO netlist against the patched RTL; a partition whose clock
gates stand in copies is proved in two steps, its netlist with the copies
folded back against the RTL and the layout's netlist against the folded one
(`scripts/merge_gate_copies.py`). The sign-off configurations take `-D
variant=eco`; the ECO's own size targets are checked by `make check-eco`
from the frozen check's figures.

## Test

    make test

runs `signoff run --only lock,design,bench` on both levels, and `make
test-eco` does the same for the ECO revision. CI (.ci/run) also runs the
model tests, mutants, the flow of both levels to GDS, the routed check,
equivalence of both final netlists, the early sign-off on the placed
designs, the floorplan check, the scan shift simulation, the four-state reset
check, the index check's reset guard (`make index-guard`), and the ECO's
bench, flow, proof and scan shift. `make eco-mutants` runs the mutants of
the lines that the change adds, and `make save-gate-proof` the proof behind
the top's mutants 11 and 21; neither is in CI. `make signoff` rebuilds every
level of both revisions, runs the whole sign-off of each and then the
project's own checks (`make own-checks`). `make handoff` builds the hand-off
views of both revisions with a manifest, and `make check-handoff-sdc` loads
each shipped SDC in a plain timing session without the sign-off command
(doc/integration.rst, section 8).

## Tools

The project needs the `signoff` command, which is its sign-off, and the
tools named in tools/README.rst (synthesis, place and route, simulation and
equivalence), with OpenROAD, KLayout, Verilator, Yosys and Python 3. The ASAP7
kit is taken from the flow's platform folder.

## Open

Misses stand in signoff/pending, each with its figure and cause. The
specification's section 9.4 moves the clock latency budget from the plan's
220 ps inside the partition to 300 ps, from the tree as built; the plan's
figure is not met because the clock pin lies in the northwest corner,
227 um from the centre, and the trunk alone takes about 90 ps at SS. The
top's planned trunk is built, and the top meets in the flow (route-14), but
it misses by 8.4 ps in flat timing on the save inputs, whose paths carry
three hold buffers inside the partition (124 ps at SS); the top's own
registers stand about 8 ps before the partitions' registers at SS, against
the plan's 5 ps.
Global overflow before detailed routing is 1 gcell edge at each level; the
detailed router leaves no violation there.

Only part of the top's sign-off ran on route-14 (top14: slack open at
-1.4 ps, electrical and corners passing, clocks stopped unfinished): the
partition's runs held the machine, and the top's must run alone. Its whole sign-off has not
finished on this machine before (in signoff-3 and signoff-5 the sign-off
command's own process grew past 40 GB during DRC, a 'tool:' row), and the
router's own count and `make check-routed` stand in for the top's DRC. The
partition's survivors 16 and 28 are proved equivalent by hand, outside the
sign-off command, which still counts them; so are the top's 11 and 21 (`make
save-gate-proof`). The LANES = 4 misses stand. Release 1.0 has not been
made: `make signoff` and `make handoff` have not run from a clean checkout
of a release commit.
