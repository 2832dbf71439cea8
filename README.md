# Hibonite-CCE

Hibonite-CCE is the context-save compression engine of one half of a GPU
memory system, built in ASAP7 for 1.5 GHz at SS. It codes each 32-byte sector
of a preemption image by delta or base-plus-offset fields, packs the results
at a running 4-bit offset into an SRAM ring, and streams them to the memory
fabric; on restore it locates each group through an index and expands it
again. The top `cce_top` holds four hardened `cce_partition` blocks (8 x
256x128 SRAMs each), the group index (8 x 256x64 SRAMs) and an AXI4-Lite
port. The specification is doc/specification.rst, the ports and registers
doc/interface.rst, and the review table doc/design_review.rst.
Chip integration and the hand-off views (`make handoff`) are described in doc/integration.rst.

![Routed partition (run route-10)](runs/cce_partition_routed.png)

## Targets and results

The partition is **signed off** (SIGNOFF PASS, run signoff-10 on route-10); the top and so the design are **not**. Both levels are routed to GDS at full size
with no router violation (partition route-10, top route-11a). The RTL is
frozen at commit 7495368; the changes since touch the bench and simulation
assertions only. Figures name their run in runs/README.rst; routed timing is
the flow's own extraction.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 666.7 ps | +7.4 ps setup, +6.2 ps hold routed (flow) | route-10 |
| Core clock at SS, top | 666.7 ps | -21.8 ps setup (restore data outputs), +5.6 ps hold routed; flat -43.7 ps setup (save inputs), +6.8 ps hold in both modes | route-11a |
| Placed slack, both levels | no worse than -33 ps | partition 0.0 ps, top 0.0 ps | route-10, route-11a |
| Save throughput | 2 sectors per cycle (locked goal; 2 lanes) | 2 | goals-1 |
| Restore throughput | 2 sectors per cycle | 2 (3.42 at LANES = 4, a listed miss) | goals-1 |
| Restore latency | at most 11 cycles | 11 | goals-1 |
| Die area | partition at most 54,300 um2, top at most 461,500 um2 | 54,151 um2 (frozen outline), 460,475 um2 | route-10, goals-1 |
| Partition cells | 72,000 planned | 116,318 at LANES = 2 | route-2 |
| Partition utilization | 63% | 63% routed | route-10 |
| SLVT share | at most 28% | 0.08% (partition), 0.00% (top) routed | route-10, route-11a |
| Reserve into C4 size and mode registers | 250 ps | 347.5 ps routed (extracted) | route-10 |
| Clock skew, partition | balanced, slew within 60 ps at TT | 38.4 ps at SS, 26.5 ps at TT, 33.5 ps slew at TT (extracted) | route-10 |
| Clock skew, top | balanced to the partitions' insertion | 91.0 ps at SS, 66.3 ps at TT with the partitions' insertion (own limit 60 ps, a listed miss) | route-11a |
| Router violations | none | partition 0, top 0; global overflow before detailed routing 4 and 33 gcell edges of 1 track (listed) | route-10, route-11a |
| Coverage of lines and branches | 90% | 100% and 100% at both levels | bench-3 |
| Mutants | 85% of 30, 70% of 20 in control | partition 28 of 30, 20 of 20; top 28 of 30, 19 of 20; two survivors proved equivalent by hand | mutants-9e, mutants-9f |
| Equivalence of final netlists | proved | both levels equivalent | route-10, route-11a |
| Whole sign-off run | SIGNOFF PASS | partition: SIGNOFF PASS, 28 checks passed (setup +8.7 ps, hold +7.3 ps, DRC, LVS, IR drop, the constraint audit, gate-level runs, mutants); top: no whole run has finished, since the sign-off command's own process outgrew the machine's 47 GB in DRC (a 'tool:' row), and this session's --only runs of route-11a were ended by the memory guard | signoff-10, signoff-5, section 2.31 |

## Test

    make test

runs `signoff run --only lock,design,bench` on both levels. CI (.ci/run) also
runs the model tests, mutants, the flow of both levels to GDS, the routed
check, equivalence of both final netlists, the early sign-off on the placed
designs, the floorplan check, the scan shift simulation and the four-state
reset check. `make lanes2` and `make lanes4` run the stream tests at each
lane count, and `make signoff` rebuilds every level and runs the whole
sign-off.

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
as written (section 2.30); a trial of its placement in the south strip, or a
shorter partition insertion, comes next. Global overflow before detailed
routing is 4 gcell edges at the partition's south handshake pins and 33 at
the top's notch corner, where the clock now enters; the detailed router
leaves no violation there.

The top's whole sign-off has not finished on this machine: in signoff-3 and
signoff-5 the sign-off command's own process grew past 40 GB during DRC and
the kernel ended it (a 'tool:' row). The sign-off command has not run the
top's DRC to completion; the router's own count and `make check-routed`
stand in. Two `--only` runs of the route-11a top beside the partition's run
were ended by this session's memory guard, and one alone passed placement,
grid and macros before it was stopped for this landing, so the top's sign-off
slack, electrical and clock figures of this layout are not available
(section 2.31). The partition's survivors 16
and 28 are proved equivalent by hand, outside the sign-off command, which
still counts them. The LANES = 4 misses stand.
