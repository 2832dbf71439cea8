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
rebuilds unchanged, the top of commit 41a1b16 (route-20) on route-12's
views, and the ECO stage of commit ec5806d (eco-2); each names its run in
runs/README.rst. Both clock trees start with a planned trunk of SLVT buffers
(specification, section 7.1), which took the partition's mean clock latency
at SS from 414.2 to 295.8 ps. Routed timing is the flow's own extraction
unless a sign-off run is named. Each layout is made at a pinned thread count
(tools/README.rst), and a clean build repeats route-12 byte for byte.

- Base partition: **signed off** (SIGNOFF PASS, run signoff-11, on the new
  clock tree).
- ECO partition: **signed off** (SIGNOFF PASS, run signoff-eco-3, on eco-2).
- Top, both revisions: **not signed off**; no whole sign-off run of the top
  has been made. The top meets in the flow (+4.8 ps setup, +10.8 ps hold)
  and in flat timing (+4.5 ps setup, +4.9 ps hold, route-20). On route-19,
  19 of the sign-off command's checks passed before the run was ended
  (top19); the partition abstract's pins now carry their own net's metal,
  which cured the routing check's end-of-line markers at the partitions'
  pins (runs/README.rst, section 2.54), and new M7 straps over the
  partitions' centre lines and M5 straps at the index channels' edges took
  the top's IR drop from 2.07% to 1.14% (route-19). The results of top20
  and top20-decks on route-20 are in runs/README.rst, section 2.58.
- Release 1.0 has **not** been made: `make signoff`, `make signoff-eco` and
  `make handoff` have not yet run from a clean checkout of a release
  commit.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 666.7 ps | base +8.5 ps setup, +6.1 ps hold (flow), +2.3 ps and +8.1 ps at sign-off; ECO +6.7 ps, +6.1 ps (flow), +2.8 ps and +7.5 ps at sign-off | route-12, signoff-11, eco-2, signoff-eco-3 |
| Core clock at SS, top | 666.7 ps | +3.7 ps setup, +9.1 ps hold (flow), also with the ECO views; flat +2.2 ps setup, +9.1 ps hold in both modes; sign-off +3.1 ps setup, +6.3 ps hold | route-18, top18 |
| Clock latency at SS | plan: about 220 ps in the partition, 130 ps to its pins | 295.8 ps mean in the partition (budget moved to 300 ps, specification 9.4); 186 ps to the pins on route-14, not measured again on route-18 | route-12, route-14 |
| Save throughput | 2 sectors per cycle (locked goal; 2 lanes) | 2, also under N = 0, 2 and 7 and with N written in mid-save | goals-1, eco-bench, bench-gaps |
| Restore throughput | 2 sectors per cycle | 2, also under N = 0, 2 and 7 (3.42 at LANES = 4, a listed miss) | goals-1, eco-bench |
| Restore latency | at most 11 cycles | 11, also under N = 0, 2 and 7 | goals-1, eco-bench |
| Die area | partition at most 54,300 um2, top at most 461,500 um2 | 54,151 um2 (frozen outline), 460,475 um2 | route-12, goals-1 |
| Partition cells | 72,000 planned | 136,842 placed at LANES = 2 (115,135 synthesized) | route-12, signoff-11 |
| Utilization, SLVT share | 63%, at most 28% | 62%; 0.73% (partition) | route-12 |
| Reserve into the C4 size and mode registers | 250 ps in the base | 336.1 ps base; 45.7 ps left after the change | route-12, eco-2 |
| ECO size | at most 300 cells added or resized, 1% moved | 195 added, 8 resized in place, 0 moved; clock tree, pins and outline unchanged | eco-2, signoff-eco-3 |
| Clock skew, partition | balanced, slew within 60 ps at TT | 25.3 ps at SS, 21.9 ps at TT, 32.4 ps slew at TT; ECO 33.9 ps slew at TT | route-12, eco-2 |
| Clock skew, top | balanced to the partitions' insertion | 49.7 ps at SS, 43.5 ps at TT (own limit 60 ps); not measured again on route-18, whose tree is built by the same steps | route-14 |
| Router violations | none | 0 at both levels and in the ECO by the flow's router; global overflow before detailed routing 1 gcell edge of 1 track in the partition and 2 at the top (listed); the sign-off command's rule check of the top: 18,177 end-of-line markers at the partitions' pins in the strips read before it was stopped | route-12, route-18, eco-2, top15 |
| Coverage of lines and branches | 90% | 100% and 100% at both levels, both revisions | signoff-11, eco-bench |
| Mutants | 85% of 30, 70% of 20 in control | base: partition 28 of 30 (signoff-11); top 28 of 30, 19 of 20; ECO lines 83 caught and 22 proved of 105 | signoff-11, mutants-9f, bench-gaps |
| Equivalence of final netlists | proved | both levels and the ECO partition; a partition with gate copies in two steps (`make equiv-final`, `make equiv-eco`) | route-12, route-18, eco-2 |
| Scan shift through every chain | passes | 23,895 registers (base), 23,912 (ECO) | route-12, eco-2 |
| IR drop, top | at most 1% | 2.07% (VDD) and 2.09% (VSS) at partition 3's centre line, where the sign-off command takes the partition's current; 1.46% in the index channel (top15); route-18: 2.07% at partition 3, 1.16% among the top's own cells (top18) | top15, top18 |
| Whole sign-off run | SIGNOFF PASS | base partition PASS (28 checks); ECO partition PASS (29 checks); top: no whole run (--only on route-15: 20 checks pass, slack open at -1.0 ps, IR drop 2.07% fails, routing markers; route-18: slack, power, electrical, corners and parasitics pass, IR drop fails) | signoff-11, signoff-eco-3, top15, top18 |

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
the top's mutants 11 and 21; both run in CI. CI stops at once when less
than 25 GB is free for build/, which the full run fills with about 12 GB.
Sign-off goes one revision a target, since one revision
takes most of a session here: `make signoff` builds the base revision,
stops at the first build step that fails with a message naming it, then
runs the partition's whole sign-off (-j 4) and the top's (-j 6, which needs
the partition's passed drc and lvs) and the project's own checks of the base
(`make own-checks-base`); `make signoff-eco` does the same for the ECO
revision, and `make signoff-all` both, with the two partition runs side by
side. Their wall time and memory are not yet measured on this machine: no
whole run of the top has been made (runs/README.rst, section 2.56). `make handoff` builds the hand-off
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
227 um from the centre, and the trunk alone takes about 90 ps at SS.

The top's open items, from top15 on route-15 and top18 on route-18
(runs/README.rst, sections 2.49 to 2.51):

- Slack: the sign-off command's extraction gives the clock nets about 10%
  more capacitance than the flow's, which moves the top's own registers (the
  port budgets' reference) later than the partitions' pins and cost the save
  inputs 16.1 ps against the flow on route-15. The flow now keeps 25 ps of
  setup in hand at the partitions' clock pins. On route-18 slack passes at sign-off (+3.1 ps setup, +6.3 ps hold, top18).
- IR drop: the sign-off command takes each partition's 116 mW into the M6
  stripes of its abstract at the partition's centre line, so the drop there
  follows the distance to the nearest M7 strap (5.0 um at partition 3). M7
  straps over the centre lines cost 17.5 to 29.8 ps on the `mf_wr_data`
  outputs in the trials and were not kept. Route-18 drops 2.07% at partition 3 and 1.16% at a clock buffer in the index channels, against 1%.
- Routing: the router's rule check in the sign-off command reads
  Lef58EolKeepOut markers where the top's wires end on the partitions' M5
  and M4 pins, against the metal that the partition's abstract keeps as
  obstruction behind and beside the pins; the flow's router counts none.
  Not resolved.
- DRC: at -j 2 the top's DRC held about 12 GB. At 40 windows in 13
  minutes it needs about five hours alone, and it was stopped (top18-drc).
  The router's own count (`make check-routed`) stands in, and no whole run
  of the top has been made.
- Global overflow before detailed routing is 1 gcell edge in the partition
  and 2 at the top; the detailed router leaves no violation there.

The partition's survivors 16 and 28 are proved equivalent by hand, outside
the sign-off command, which still counts them; so are the top's 11 and 21
(`make save-gate-proof`, in CI). The LANES = 4 misses stand. Release 1.0
has not been made: `make signoff` and `make handoff` have not run from a
clean checkout of a release commit.
