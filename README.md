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

![Routed partition (run route-22)](runs/cce_partition_routed.png)

## Status

Two revisions ship: the base, and the raw-fallback change (`FALLBACK` field
N, specification section 11 as patched by eco/), made as a functional ECO on
the base's routed partition. The RTL of commit 8d8f08f repairs the
partition's restore path (rows past the last restored group are dropped, a
start clears the ring's read pipeline, and the count of lines in flight
holds every line the ring can hold), and the layouts were made again on it
from synthesis: the partition of route-22, the ECO stage's eco-3 and the
top of route-25, each named with its figures in runs/README.rst, sections
2.59, 2.62 and 2.64. Both
clock trees start with a planned trunk of SLVT buffers (specification,
section 7.1). Routed timing is the flow's own extraction unless a sign-off
run is named. Each layout is made at a pinned thread count
(tools/README.rst).

- Base partition: route-22 is **signed off**. Its whole sign-off run
  (signoff-13, commit 612a1d4) ended in SIGNOFF PASS with 28 checks
  passed: slack +6.5 ps setup at SS and +9.6 ps hold at FF, IR drop 1.34%
  of VDD and 1.35% of VSS, drc, lvs, routing, clocks, sdc, mutants (28 of
  30 and 19 of 20) and bench among them (runs/README.rst, section 2.61).
- ECO partition: eco-3 is **signed off**. Its whole sign-off run
  (signoff-eco-4, `-D variant=eco`, commit 28ad3dc) ended in SIGNOFF PASS
  with 29 checks passed: slack +7.4 ps setup at SS and +9.3 ps hold at FF,
  IR drop 1.34% of VDD and 1.35% of VSS, frozen (the ECO's cells against
  the base), bench (15 runs), gatesim, drc, lvs and routing among them.
  `make check-eco` passes on its report: 190 cells added and 8 resized of
  the limit of 300, none moved (runs/README.rst, section 2.63).
- Top, both revisions: **not signed off**; no whole sign-off run of the top
  has ended. Route-25 meets in the flow (+13.6 ps setup, +10.0 ps hold)
  and in flat timing (+8.6 ps setup in func at SS, +5.6 ps hold at FF),
  with no gcell edge over capacity and no router violation, and its final
  netlist is equivalent to the RTL. The skew over all clocks is 58.5, 56.8
  and 57.1 ps at SS, TT and FF, within the own limit of 60 ps. The whole
  run of the ECO revision on route-24 (top-eco) passed 17 checks, slack
  (42 of 42 items), gatesim, bench, equiv, crossings, mutants and grid
  among them, before the session's memory guard ended it; its drc windows
  showed the top's vias 24 nm from the partitions' own vias at their north
  pins (V4.S.1-2-3), which the flow's router could not see, since the
  partition's LEF carried no cut. Route-25 gives the router those cuts
  (runs/README.rst, section 2.64). The sign-off command's drc check on
  route-25 (top25-drc, `--only drc`) was ended at the stop after 540 of
  its 931 windows, without a verdict; 136 of those windows lie along the
  partitions' north edge, and none holds a V2.S to V9.S marker.
  On route-21 the sign-off command's IR and grid checks passed (0.70% of
  VDD, 0.66% of VSS, top21-ir); route-25 has the same grid and floorplan.
- Both partitions' runs read GDS files that carried the stream's dates.
  The flow now sets those dates to zero, so that a stream of an unchanged
  layout is the same file; the layouts are unchanged, but the files that
  the flow streams now have not been read by a sign-off run, and the top's
  level check needs runs on the same files (runs/README.rst, section 2.64).
- Release 1.0 has **not** been made: `make signoff`, `make signoff-eco` and
  `make handoff` have not yet run from a clean checkout of a release
  commit.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 666.7 ps | base +8.6 ps setup, +7.6 ps hold (flow), +6.5 ps and +9.6 ps at sign-off (signoff-13, SIGNOFF PASS); ECO +7.5 ps, +7.1 ps (flow), +7.4 ps and +9.3 ps at sign-off (signoff-eco-4, SIGNOFF PASS) | route-22, signoff-13, eco-3, signoff-eco-4 |
| Core clock at SS, top | 666.7 ps | +13.6 ps setup, +10.0 ps hold (flow), the same with the ECO views; flat +8.6 ps setup in func at SS, +5.6 ps hold at FF; the sign-off command's slack check passed, 42 of 42 items, on route-24 (top24, `--only`) and with the ECO partition (top-eco, stopped before its end), the partition timed by its views | route-25, eco-3, top24, top-eco |
| Clock latency at SS | plan: about 220 ps in the partition, 130 ps to its pins | 301.6 ps mean in the partition, 1.6 ps over the budget of 300 ps (specification 9.4; listed); 206 to 211 ps to the pins at the top (`make clock-report`, flow extraction) | route-22, route-25 |
| Save throughput | 2 sectors per cycle (locked goal; 2 lanes) | 2, also under N = 0, 2 and 7 and with N written in mid-save | goals-1, eco-bench, bench-gaps |
| Restore throughput | 2 sectors per cycle | 2, also under N = 0, 2 and 7 (3.42 at LANES = 4, a listed miss) | goals-1, eco-bench, lanes4-1 |
| Restore latency | at most 11 cycles | 11, also under N = 0, 2 and 7 | goals-1, eco-bench |
| Pin sides | GPU network ports on the south and west edges, memory-fabric ports on the notch edges, AXI4-Lite on the west | network ports (8,216) all on the south edge under their partitions (specification, section 8; listed miss); memory-fabric ports on both notch edges; AXI4-Lite, clocks, resets and test ports on the west | route-22 |
| Die area | partition at most 54,300 um2, top at most 461,500 um2 | 54,151 um2 (frozen outline), 460,475 um2 | route-22, goals-1 |
| Partition cells | 72,000 planned | 136,064 placed at LANES = 2, taps and fill left out (119,250 synthesized) | route-22 |
| Utilization, SLVT share | 63%, at most 28% | 62%; 0.89% of the partition's cells on the routed layout (0.20% before the clock tree) | route-22 |
| Reserve into the C4 size and mode registers | 250 ps in the base | 325.2 ps base; 95.1 ps left after the change | route-22, eco-3 |
| ECO size | at most 300 cells added or resized, 1% moved | 190 added, 8 resized in place, 0 moved (`make check-eco` on signoff-eco-4: PASS); clock tree, pins and outline unchanged | eco-3, signoff-eco-4 |
| Clock skew, partition | balanced, slew within 60 ps at TT | 39.4 ps at SS, 33.6 ps at TT, 36.7 ps slew at TT | route-22 |
| Clock skew, top | balanced to the partitions' insertion | 58.5 ps over registers, SRAMs and the partitions' insertion and across all clocks at SS, 56.8 ps at TT, 57.1 ps at FF (own limit 60 ps); registers of `clk` 42.3 ps at SS | route-25 (`make clock-report`) |
| Router violations | none | 0 at both levels and in the ECO by the flow's router; global overflow before detailed routing 0 in the partition and at the top; the sign-off command's rule check read no marker at the partitions' pins on route-19 and route-20 in the strips that it reached, and 111 of one net each in the top's own wiring in the first pass on route-20 (listed, not yet judged at the other tile sizes); its drc windows on route-24 read the top's vias 24 nm from the partitions' vias at their pins (V4.S.1-2-3, top-eco), which the router could not see until route-25 gave it the partition's cuts | route-22, route-25, eco-3, top19, top20, top-eco |
| Coverage of lines and branches | 90% | base partition: the coverage check passed with no uncovered point left (signoff-13); ECO: 100% and 100% on the bench before the repair (eco-bench) | signoff-13, eco-bench |
| Mutants | 85% of 30, 70% of 20 in control | base partition 28 of 30 and 19 of 20 (signoff-13; survivors 16, 28 and 108); top 28 of 30 and 19 of 20 (mutants-22, `make mutants`; survivors 11, 21 and 108); ECO lines 83 caught and 22 proved of 105 (`make eco-mutants` on the repaired RTL) | signoff-13, mutants-22, eco-mutants-22 |
| Equivalence of final netlists | proved | both levels and the ECO partition; a partition with gate copies in two steps (`make equiv-final`, `make equiv-eco`) | route-22, route-25, eco-3 |
| Scan shift through every chain | passes | 23,900 registers (base partition), 23,917 (ECO), 6,230 (top) | route-22, route-25, eco-3 |
| IR drop, top | at most 1% | route-21: **0.70% of VDD, 0.66% of VSS**, both at index bank 0, with the grid check passing (top21-ir); route-24 and route-25 have the same grid and have not been judged; route-18 had 2.07% at partition 3's centre line (top18) | top21-ir, top18 |
| Whole sign-off run | SIGNOFF PASS | base partition: **SIGNOFF PASS** on route-22, 28 checks passed (signoff-13); ECO partition: **SIGNOFF PASS** on eco-3, 29 checks passed (signoff-eco-4); top: no whole run (its slack check passed on route-24, top24) | signoff-13, signoff-eco-4, top24 |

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
the top's mutants 11 and 21; both run in CI. The sign-off command builds
the bench at the package's LANES = 2 only, so CI also runs every bench run
at LANES = 4 (`make lanes4`): its workload and credits runs fail as listed
misses (tests/lanes/misses.json, signoff/pending), and any other error in
any run fails the step. `make lanes4-mutants` puts faults into lines that
only LANES = 4 builds (tests/lanes/mutants.json) and fails on one that those
runs do not catch. CI stops at once when less
than 25 GB is free for build/, which the full run fills with about 12 GB.
Sign-off goes one revision a target, since one revision
takes most of a session here: `make signoff` builds the base revision,
stops at the first build step that fails with a message naming it, then
runs the partition's whole sign-off (-j 4) and the top's (-j 6, which needs
the partition's passed drc and lvs) and the project's own checks of the base
(`make own-checks-base`); `make signoff-eco` does the same for the ECO
revision, and `make signoff-all` both, one run after the other. A
partition's run holds 28 to 36 GB at its peak, so two side by side do not
fit in this machine's 47 GB (runs/README.rst, sections 2.60 and 2.61); the
base partition's whole run on route-22 took 2 hours 51 minutes at -j 10
(signoff-13), most of it in the constraint audit's two single-threaded
timing sessions. No whole run of the top has been made. `make handoff` builds the hand-off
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
Route-22's partition tree reads 301.6 ps, 1.6 ps over that budget (listed).
The GPU network ports stand on the south edge alone, where the
requirements ask for the south and west edges (listed; specification,
section 8).

The top's open items (runs/README.rst, sections 2.49 to 2.62):

- Whole run: none has been made for either revision. Most of the memory is
  held in the sign-off command's own process: its DRC alone held about 16
  GB while cutting the GDS into windows and 21.6 GB checking them at -j 8,
  and the other checks together 13 to 22 GB at -j 6. Run beside each other
  they reached 42 to 44 GB, and the session's guards ended them (top19,
  top20-decks). One window takes 52 s and 0.44 GB.
- DRC: no run has finished. On route-22 (top22-decks, -j 12) the run cut
  the GDS into 931 windows in about 40 minutes and checked 35 in its first
  6 minutes beside other runs, and was stopped to make room for the
  partitions' runs. In the 40 windows checked on route-18, the only marker
  beyond the rules that stock blocks break lies in the kit's SRAM
  abstract, between a signal pin and its own supply strip, which the
  command does not count.
- Routing: the end-of-line markers at the partitions' pins came from the
  abstract, which kept each pin's own metal as obstruction; the abstract
  now carries that metal in the pin's port, and the router's checker reads
  none there. The check's first pass read 111 other markers in 7 of its
  strips on route-20, nearly all of one net each in the top's own wiring;
  the command keeps only those that stand at two more tile sizes, and those
  passes had not run. OpenROAD's checker on the layout's own DEF read none
  of them at the places sampled. Listed as `cce_top:routing`; route-24 has
  not been checked.
- IR drop: met on route-21 (top21-ir); route-24 keeps its grid and has not
  been judged.

The partition's survivors 16 and 28 are proved equivalent by hand, outside
the sign-off command, which still counts them; so are the top's 11 and 21
(`make save-gate-proof`, in CI). The LANES = 4 misses stand (`make lanes4`).
The sign-off command draws its mutants at LANES = 2 only, and `make
lanes4-mutants` holds one fault, in the fill queue of cce_buffer; how many
faults in the other lines that only LANES = 4 builds the bench catches is
not measured (runs/README.rst, section 2.65). Release 1.0
has not been made: `make signoff` and `make handoff` have not run from a
clean checkout of a release commit.
