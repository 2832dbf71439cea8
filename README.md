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

![Routed partition (run route-10)](runs/cce_partition_routed.png)

## Targets and results

The design is **not signed off**. Both levels are routed to GDS at full size
with no router violation (run route-7). The RTL is frozen at commit 7495368;
the changes since (commits 0ce936c and d8e6d7e) touch simulation assertions
only. Figures name their run in runs/README.rst; routed timing is
the flow's own extraction.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 666.7 ps | -5.1 ps setup, -2.0 ps hold routed (flow); sign-off -2.8 ps setup on 1 endpoint, hold met (route-6 met both in the flow with a 380 ps budget that the locked limits forbid) | route-7, signoff-8 |
| Core clock at SS, top | 666.7 ps | -47.1 ps setup, -7.2 ps hold routed; flat -67.2 ps setup, -13.3 ps hold | route-7 |
| Placed slack, both levels | no worse than -33 ps | partition 0.0 ps, top -3.8 ps | route-6 |
| Save throughput | 4 sectors per cycle (2 to 4 lanes accepted) | 2.00 at LANES = 2 | bench-3 |
| Restore throughput | 4 sectors per cycle | 2.00 at LANES = 2 (3.42 at LANES = 4, a listed miss) | bench-3 |
| Restore latency | at most 11 cycles | 11 | bench-3 |
| Partition cells | 72,000 planned | 116,318 at LANES = 2 | route-2 |
| Partition utilization | 63% | 64% routed | route-7 |
| SLVT share | at most 28% | 0.04% (partition), 0.02% (top) routed | route-6 |
| Reserve into C4 size and mode registers | 250 ps | 339.0 ps routed (extracted; route-5 had 204.7 ps) | route-7 |
| Clock skew, partition | balanced, slew within 60 ps at TT | 30.0 ps over registers and SRAMs at SS, 30.8 ps slew at TT (extracted) | route-6 |
| Clock skew, top | balanced to the partitions' insertion | 63.6 ps at SS, 53.0 ps at TT with the partitions' insertion (own limit 60 ps; SS is a listed miss) | route-7 |
| Router violations | none | partition 0, top 0 (incremental global overflow 1 and 9 tracks) | route-7 |
| Coverage of lines and branches | 90% | 100% and 100% at both levels | bench-3 |
| Equivalence of final netlists | proved | both levels equivalent | route-6 |
| Whole sign-off run | SIGNOFF PASS | partition: signoff-8 on route-7 passed 22 checks (DRC, LVS, IR drop, gate-level runs, electrical among them) with slack open at -2.8 ps on 1 endpoint when stopped, the constraint audit unreported; signoff-7 on route-6 passed 21 checks including DRC, IR and the audit; top: no whole run has finished, since the sign-off command's own process outgrew the machine's 47 GB in DRC (a 'tool:' row); an --only run on route-6 without DRC and LVS found setup -34.9 ps and hold -12.3 ps | signoff-8, signoff-7, signoff-5 |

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

Misses stand in signoff/pending. The partition's whole sign-off run on
route-6 (signoff-7) passed 21 checks and missed setup by 2.2 ps; its other
failures were its own commit's input budget (380 ps against the locked 0.4
ns, since reverted) and stale pending rows. On route-7, with the locked
budget, signoff-8 read setup -2.8 ps on one cfg_ input before it was
stopped unfinished. At the top, the network inputs into the
partitions leave no window between setup at SS and hold at FF for hold
buffers (runs/README.rst, section 2.18): route-6 misses setup by 37.1 ps and
hold by 11.1 ps in the flow, and the sign-off command's timing reads -34.9 ps
and -12.3 ps, the hold misses also on memory-fabric read data into partition
0's fabric pipe. Its extracted tree has 63.9 ps of skew at SS (own limit 60
ps), and s_axi_arvalid lost its port buffer in repair. The top's whole
sign-off has not finished: in signoff-3 and signoff-5 the sign-off command's
own process grew past 40 GB during DRC and the kernel ended it; the router's
own count (0 violations) stands in. The save and restore goals of 4.0
sectors per cycle misstate the requirements, which accept 2 lanes.
