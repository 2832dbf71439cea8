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

![Routed partition (run route-2)](runs/cce_partition_routed.png)

## Targets and results

The design is **not signed off**. Both levels are routed to GDS at full size;
the partition is routed clean, the top is not (see Open). The RTL is frozen at
commit 7495368. Figures name their run in runs/README.rst; routed timing is
the flow's own extraction.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 666.7 ps | -24.6 ps setup routed (3 endpoints), hold +9.6 ps at FF | route-2 |
| Core clock at SS, top | 666.7 ps | -139.1 ps setup, -7.9 ps hold routed; flat -164.0 ps setup, -8.6 ps hold | route-2 |
| Placed slack, both levels | no worse than -33 ps | partition -2.0 ps, top 0.0 ps | place-5 |
| Save throughput | 4 sectors per cycle (2 to 4 lanes accepted) | 2.00 at LANES = 2 | bench-3 |
| Restore throughput | 4 sectors per cycle | 2.00 at LANES = 2 (3.42 at LANES = 4, a listed miss) | bench-3 |
| Restore latency | at most 11 cycles | 11 | bench-3 |
| Partition cells | 72,000 planned | 116,318 at LANES = 2 | route-2 |
| Partition utilization | 63% | 63% routed | route-2 |
| SLVT share | at most 28% | 0.05% (partition), 0.0% (top) routed | route-2 |
| Reserve into C4 size and mode registers | 250 ps | 260.6 ps routed, 272.8 ps placed | place-5, route-2 |
| Clock skew, partition | balanced, slew within 60 ps at TT | 12.9 ps over registers, 21.7 ps with SRAMs, 29.4 ps slew | route-2 |
| Router violations | none | partition 0, top 119,544 | route-2 |
| Coverage of lines and branches | 90% | 100% and 100% at both levels | bench-3 |
| Equivalence of final netlists | proved | both levels equivalent | route-2 |
| Whole sign-off run | SIGNOFF PASS | partition fails on electrical, slack, gate-level runs and mutants (all listed); top not run | signoff-1 |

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

Misses stand in signoff/pending. The top's routes do not converge: global
routing overflows at the partitions' pins and in the south port strip, where
hold repair puts thousands of buffers on the network inputs, and the detailed
router stops after three passes with 119,544 violations. The top's port
paths lose about 90 ps to the derates on 880 ps of clock insertion. The next
work is the pin access of the partition's abstract, a shorter top tree and
the hold budget of the network inputs. The partition's whole sign-off run
fails on a branch of the scan enable tree, on port buffers that repair took
out, on one setup path of 12.8 ps, on netlist runs from two start states and
on mutants (83.3% on the bench before its last two checks); the top's whole
sign-off run has not run. The save and restore goals of 4.0
sectors per cycle misstate the requirements, which accept 2 lanes.
