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

![Placed partition (run place-3)](runs/cce_partition_placed.png)

## Targets and results

The design is **not signed off**. Both levels are synthesized and placed at
full size; clock tree, routing and the whole sign-off run are still open.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS | 666.7 ps | partition -49.6 ps, top -154.4 ps at placement | place-3 (runs/) |
| Save throughput | 4 sectors per cycle (2 to 4 lanes accepted) | 2.00 at LANES = 2, 4.00 at LANES = 4 | bench-2, `make lanes4` |
| Restore throughput | 4 sectors per cycle | 2.00 at LANES = 2, 4.00 at LANES = 4 | bench-2 |
| Restore latency | at most 11 cycles | 10 (9 at LANES = 4) | bench-2 |
| Partition cells | 72,000 planned | 121,968 at LANES = 2 | synth-1, place-2 |
| Partition utilization | 63% | 60% after placement | place-3 |
| SLVT share | at most 28% | 3.9% (partition), 0.3% (top) | place-3 synthesis |
| Reserve into C4 size and mode registers | 250 ps | 101.5 ps | place-2 |
| Static IR drop, hold at FF, DRC, LVS | see the limits | not run | |

## Test

    make test

runs `signoff run --only lock,design,bench` on both levels. CI (.ci/run) also
runs the model tests, mutants, the flow of both levels to placement, the early
sign-off on the placed designs and the floorplan check. `make lanes2` and
`make lanes4` run the stream tests at each lane count.

## Tools

The project needs the `signoff` command, which is its sign-off, and the
tools named in tools/README.rst (synthesis, place and route, simulation and
equivalence), with OpenROAD, Verilator, Yosys and Python 3. The ASAP7 kit is
taken from the flow's platform folder.

## Open

Misses stand in signoff/pending. Clock trees, routing, GDS, hand-off views and
the whole sign-off run are not done. The top misses at placement on partition
0's fabric route, the configuration bridge and the reset to the far
partitions (runs/README.rst, section 2.4).
