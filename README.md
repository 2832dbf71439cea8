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
rebuilds unchanged, the top of commit 9bd655f (route-21) on route-12's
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
  has been made. The top meets in the flow (+4.5 ps setup, +7.0 ps hold,
  route-21); flat timing misses by 2.1 ps at one output in func mode at SS
  (listed) and meets hold (+10.3 ps). On route-20 the sign-off command's
  slack, clocks (run to completion), exceptions, constrained, sdc,
  electrical, corners, parasitics, power, placement and macros checks
  passed (top20); on route-19, 19 checks had passed (top19). The partition
  abstract's pins now carry their own net's metal, which cured the routing
  check's end-of-line markers at the partitions' pins (runs/README.rst,
  section 2.54); the routing check has not yet run to its end, and its
  first pass read 111 markers in the top's own wiring (listed). New M7
  straps at the partitions' centre lines and M5 straps at the index
  channels' edges took the top's IR drop from 2.07% (route-18) to 0.70% of VDD and 0.66% of
  VSS (route-21, top21-ir: the IR and grid checks pass), now at index bank 0
  among the top's own cells; the partitions' centre lines drop almost nothing.
- Release 1.0 has **not** been made: `make signoff`, `make signoff-eco` and
  `make handoff` have not yet run from a clean checkout of a release
  commit.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 666.7 ps | base +8.5 ps setup, +6.1 ps hold (flow), +2.3 ps and +8.1 ps at sign-off; ECO +6.7 ps, +6.1 ps (flow), +2.8 ps and +7.5 ps at sign-off | route-12, signoff-11, eco-2, signoff-eco-3 |
| Core clock at SS, top | 666.7 ps | +4.5 ps setup, +7.0 ps hold (flow), +4.4 ps and +6.9 ps with the ECO views; flat -2.1 ps setup at `net_restore_data[595]` (listed), +10.3 ps hold; sign-off slack passed on route-19 and route-20 (top19, top20) | route-21, top19, top20 |
| Clock latency at SS | plan: about 220 ps in the partition, 130 ps to its pins | 295.8 ps mean in the partition (budget moved to 300 ps, specification 9.4); 172 to 175 ps to the pins at the top (`make clock-report`, flow extraction) | route-12, route-21 |
| Save throughput | 2 sectors per cycle (locked goal; 2 lanes) | 2, also under N = 0, 2 and 7 and with N written in mid-save | goals-1, eco-bench, bench-gaps |
| Restore throughput | 2 sectors per cycle | 2, also under N = 0, 2 and 7 (3.42 at LANES = 4, a listed miss) | goals-1, eco-bench |
| Restore latency | at most 11 cycles | 11, also under N = 0, 2 and 7 | goals-1, eco-bench |
| Pin sides | GPU network ports on the south and west edges, memory-fabric ports on the notch edges, AXI4-Lite on the west | network ports (8,216) all on the south edge under their partitions (specification, section 8; listed miss); memory-fabric ports on both notch edges; AXI4-Lite, clocks, resets and test ports on the west | route-21 |
| Die area | partition at most 54,300 um2, top at most 461,500 um2 | 54,151 um2 (frozen outline), 460,475 um2 | route-12, goals-1 |
| Partition cells | 72,000 planned | 136,842 placed at LANES = 2 (115,135 synthesized) | route-12, signoff-11 |
| Utilization, SLVT share | 63%, at most 28% | 62%; 0.73% (partition) | route-12 |
| Reserve into the C4 size and mode registers | 250 ps in the base | 336.1 ps base; 45.7 ps left after the change | route-12, eco-2 |
| ECO size | at most 300 cells added or resized, 1% moved | 195 added, 8 resized in place, 0 moved; clock tree, pins and outline unchanged | eco-2, signoff-eco-3 |
| Clock skew, partition | balanced, slew within 60 ps at TT | 25.3 ps at SS, 21.9 ps at TT, 32.4 ps slew at TT; ECO 33.9 ps slew at TT | route-12, eco-2 |
| Clock skew, top | balanced to the partitions' insertion | 56.4 ps across all clocks at SS, 43.6 ps at FF (own limit 60 ps); registers of `clk` 36.5 ps at SS; the sign-off command's clocks check passed on route-20 (16 of 16) | route-21 (`make clock-report`), top20 |
| Router violations | none | 0 at both levels and in the ECO by the flow's router; global overflow before detailed routing 1 gcell edge of 1 track in the partition and 2 at the top (listed); the sign-off command's rule check read no marker at the partitions' pins on route-19 and route-20 in the strips that it reached, and 111 of one net each in the top's own wiring in the first pass on route-20 (listed, not yet judged at the other tile sizes) (top19, top20) | route-12, route-21, eco-2, top19, top20 |
| Coverage of lines and branches | 90% | 100% and 100% at both levels, both revisions | signoff-11, eco-bench |
| Mutants | 85% of 30, 70% of 20 in control | base: partition 28 of 30 (signoff-11); top 28 of 30, 19 of 20; ECO lines 83 caught and 22 proved of 105 | signoff-11, mutants-9f, bench-gaps |
| Equivalence of final netlists | proved | both levels and the ECO partition; a partition with gate copies in two steps (`make equiv-final`, `make equiv-eco`) | route-12, route-21, eco-2 |
| Scan shift through every chain | passes | 23,895 registers (base), 23,912 (ECO) | route-12, eco-2 |
| IR drop, top | at most 1% | route-18: 2.07% at partition 3's centre line (top18); route-19: 1.14% of VDD at partition 1's centre line, own cells 0.70% (top19); route-20: 0.70% of VDD at index bank 0 (top20-ir, VSS not judged: the grid fault of route-20); route-21: **0.70% of VDD, 0.66% of VSS**, both at index bank 0, with the grid check passing (top21-ir) | top18, top19, top20-ir, top21-ir |
| Whole sign-off run | SIGNOFF PASS | base partition PASS (28 checks); ECO partition PASS (29 checks); top: no whole run (route-19: 19 checks pass; route-20: 13 pass, grid failed on a fault since fixed) | signoff-11, signoff-eco-3, top19, top20 |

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

The top's open items (runs/README.rst, sections 2.49 to 2.58):

- Whole run: none has been made for either revision. Most of the memory is
  held in the sign-off command's own process: its DRC alone held about 16 GB while cutting the GDS into
  windows and 21.6 GB checking them at -j 8, and the other checks together
  13 to 22 GB at -j 6. Run beside each other they reached 42 to 44 GB, and
  the session's guards ended them (top19, top20-decks). One window takes
  52 s and 0.44 GB, so DRC alone at -j 12 needs about 95 minutes.
- DRC: no run has finished. In the 40 windows checked on route-18, the only
  marker beyond the rules that stock blocks break lies in the kit's SRAM
  abstract, between a signal pin and its own supply strip, which the
  command does not count.
- Routing: the end-of-line markers at the partitions' pins came from the
  abstract, which kept each pin's own metal as obstruction; the abstract
  now carries that metal in the pin's port, and the router's checker reads
  none there. The check's first pass read 111 other markers in 7 of its
  strips on route-20, nearly all of one net each in the top's own wiring;
  the command keeps only those that stand at two more tile sizes, and those
  passes had not run. OpenROAD's checker on the layout's own DEF read none
  of them at the places sampled. Listed as `cce_top:routing`.
- IR drop, now met on route-21: route-19 dropped 1.14% of VDD at
  partition 1's centre line,
  1.4 um from a strap; route-20 and route-21 put a pair of M7 straps at
  every centre line, ended at the partitions' channel so that the arm's
  grid is as before. Route-20's straps over partition 1 took the vias of a
  VSS M5 strap in the arm with them, which the sign-off command's grid
  check found; route-21 keeps them, and its grid and IR checks pass (0.70%
  of VDD, 0.66% of VSS, top21-ir). Closed for the base top; the ECO top,
  which keeps the base's grid, has not been run.
- Flat timing misses by 2.1 ps at the output `net_restore_data[595]` on
  route-21 (listed as `flat_timing_setup`); route-19 and route-20, which
  differ from it in the grid alone, met by 3.1 and 4.5 ps.
- Global overflow before detailed routing is 1 gcell edge in the partition
  and 2 at the top; the detailed router leaves no violation there.

The partition's survivors 16 and 28 are proved equivalent by hand, outside
the sign-off command, which still counts them; so are the top's 11 and 21
(`make save-gate-proof`, in CI). The LANES = 4 misses stand. Release 1.0
has not been made: `make signoff` and `make handoff` have not run from a
clean checkout of a release commit.
