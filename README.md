# Phonolite-MAC

Phonolite-MAC is the mesh-shader attribute cache of one GPU shader core. Mesh
shaders write vertex attributes into 512 slots through a 1,024-bit write port,
primitive assembly records the slots of up to 1,024 primitives in a table of
four two-port SRAMs, and the rasterizer fetches one attribute of all three
vertices of a primitive per cycle. Per-chunk reference counts return slots to
the pool once no primitive or fetch uses them. The attribute data lives in
four hardened partitions (`attribute_bank`) of four 256x128 SRAMs each. The
block is built in ASAP7 for 1.125 GHz with memory BIST and scan at both
levels.

![Routed partition attribute_bank](runs/attribute_bank_route.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size, the partition is routed to GDS, and the open items are listed in
`signoff/pending` and below.

## Targets

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Fetch rate, collision-free, writes offered every cycle | 100% | 100% | bench `workload`, commit bf8992e |
| Write rate during that fetch stream | 100% | 99% (open) | bench `workload`, commit bf8992e |
| Fetch latency without collision | at most 8 cycles | 6 | bench `workload`, commit bf8992e |
| March C- over 20 macros, start to done | at most 3,000 cycles | 2,585 | bench `bist`, commit bf8992e |
| SLVT share of cells | at most 25% | 0% at both levels | first synthesis, `runs/synthesis_cells.rst` |
| Scan chains | 8 a partition, 6 at the top, at most 800 flops | partition 8 chains, longest 718 | placement, commit a767f60 |
| Cells (as synthesized) | about 104,000 | 123,589 at 32 chunks | first synthesis, `runs/synthesis_cells.rst` |
| Setup WNS at SS, partition | 0 | +26.3 ps placed; -34.3 ps routed (open) | routed partition, commit a767f60 |
| Partition DRC, LVS, equivalence, crossings | clean | pass in the whole run | routed partition, commit a767f60 |
| Partition utilization | 54% | 52.4% placed, 55.0% routed | routed partition, commit a767f60 |
| Placed setup WNS at SS, top | within 5% of the period before repair | +5.8 ps (estimate on placed partition views) | placement, `runs/placement.rst` |
| Insertion delay and skew | 595 ps, 100 ps | partition alone 167 to 293 ps from its clock pin; top not built | routed partition, commit a767f60 |
| SRAM path setup slack in `func` | 45 ps | not measured | |
| Static IR drop | 2% (0.5% partition, 1.5% top) | partition 1.09% by the flow's own analysis (open) | routed partition, commit a767f60 |

## What is open

The partition of commit a767f60 is routed with no router violation and has
had one whole `signoff` run (`runs/bank_route.rst`). It passed DRC, LVS,
equivalence, crossings, structure and the constraint checks, and failed setup
(-34.3 ps), hold in `shift` (-59.8 ps), slew on the unbuffered scan enable
(since fixed in placement, not rerun) and clock slew. The top is placed at
+5.8 ps before repair but not routed. The project's own scripts for scan shift,
four-state simulation, flat timing and the remaining targets are not written
yet, and RTL freeze is not declared. The bench's write rate is 99% against
100%, and 25 of 30 drawn mutants are caught against a bar of 26.
`signoff/pending` lists every failing check with its figure or reason.

## Tools

The project needs `signoff`, the sign-off command installed on the build
machine. Only its SIGNOFF PASS counts as signed off. It also uses the tools of
the machine image: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout, and, for `make model` only, the
Debian package `rumur`.

## Commands

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command: everything below marked CI |
| `make bench` (CI) | lock, design, testbench, coverage and mutants at both levels |
| `make place-bank` (CI) | the partition from RTL to global placement, with its checks |
| `make early` (CI) | `signoff run --early` on the placed partition and the synthesized top |
| `make check-floorplan` (CI) | floorplan and scan targets of the placed design |
| `make model` | the Murphi models of the chunk lifecycle and the count pipeline |
| `make route-bank` | the partition to GDS, then `make abstract-bank` for its views |
| `make place-top` | the top through placement on the routed partition's views |

## Documents

| Document | Contents |
| --- | --- |
| `doc/specification.rst` | the plan: units, pipeline, floorplan, clocks, power, budgets |
| `doc/interface.rst` | ports, registers, ordering and reset outcomes |
| `doc/constraints.rst` | constraints by mode, port budgets, exceptions |
| `doc/design_review.rst` | the review table |
| `doc/protocol_model.rst` | the Murphi models |
| `doc/testbench.rst` | the testbench and reference model |
| `runs/` | run table and records |
