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

![Routed partition attribute_bank, fourth pass](runs/attribute_bank_route_fourth.png)

The design is **not signed off**. The partition was built by `make
abstract-bank` from the committed files through every stage, the ECO stage
and its views (3 h 41 min, `runs/bank_route_fourth.rst`), and its whole
`signoff` run passed 25 checks with setup +0.6 ps and hold +2.6 ps; only its
clocks check is open. The top's third try routed to zero router violations
by ORFS steps called by hand on the previous partition views; a partial
sign-off of it is in `runs/top_route.rst`. The open items are listed in
`signoff/pending` and below. The RTL is frozen at its content of commit
92416ae (specification, RTL freeze).

## Targets

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Fetch rate, collision-free, writes offered every cycle | 100% | 100% | bench `workload`, commit bf8992e |
| Write rate during that fetch stream | 100% | 99% (open) | bench `workload`, commit bf8992e |
| Fetch latency without collision | at most 8 cycles | 6 | bench `workload`, commit bf8992e |
| March C- over 20 macros, start to done | at most 3,000 cycles | 2,585 | bench `bist`, commit bf8992e |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 19 of 20 | `runs/mutants_first.rst`, commit 16ab8d1 |
| SLVT share of cells | at most 25% | 0% at both levels | first synthesis, `runs/synthesis_cells.rst` |
| Scan chains | 8 a partition, 6 at the top, at most 800 flops | partition 8 chains, longest 718; top 5 of 784 and 1 of 53 | placement, flow of f0720a6 (partition) and c8cfd21 (top) |
| Placed cells | about 104,000 | 131,890 (4 x 26,665 + 25,230) | placement, flow of f0720a6 (partition) and c8cfd21 (top) |
| Setup WNS at SS, partition | 0 | +0.6 ps | `runs/bank_route_fourth.rst` (flow 819070e) |
| Hold WNS, partition | 0 | +2.6 ps | `runs/bank_route_fourth.rst` |
| Partition DRC, LVS, equivalence, crossings, gate simulation, electrical | clean | pass in the whole run | `runs/bank_route_third.rst` |
| Partition utilization | 54% | 52.9% placed | `runs/bank_route_third.rst` |
| Clock slew at TT | 60 ps | partition 92.1 ps on 83 pins (open) | `runs/bank_route_fourth.rst` |
| Port register skew, partition | 44.4 ps | 46.8 ps on one register (open) | `runs/bank_route_fourth.rst` |
| Static IR drop | 2% (0.5% partition, 1.5% top) | partition 0.35% | `runs/bank_route_third.rst` |
| Top setup WNS at SS | 0 | -1.3 ps, 5 table-macro inputs (open) | `runs/top_route.rst` (flow c8cfd21) |
| Top hold | 0 | -10.7 ps at SS in `func`; -489 ps in `shift` on the register-domain chain (open) | `runs/top_route.rst` |
| Top static IR drop | 1.5% share | 2.53% VDD, 2.43% VSS (open) | `runs/top_route.rst` |
| Top routing, LVS | clean | 21 router faults, 6 shorts at the pin edges (open) | `runs/top_route.rst` |
| Register clock latency at SS | at most 595 ps, skew 100 ps | top 201.5 ps (partition clock pins) to 640.5 ps (top registers), partition 214.9 to 364.9 ps below its pin (open) | `runs/top_route.rst`, `runs/bank_route_third.rst` |

## What is open

The partition's third routed pass has no router violation, and its whole
`signoff` run passed DRC, LVS, equivalence, gate simulation, coverage,
mutants, crossings, power, the 0.5% drop share, electrical and the constraint
checks. It fails setup by 87.3 ps on the write inputs, whose registers sit on
the ungated tree about 40 ps before the mean that the port budgets count
from and carry hold buffers; hold in `shift` by 8.1 ps on one scan input;
clock slew at TT on 45 pins; and the skew of one port register. The flow
balances the ungated branch to the mean on placement estimates after the
tree, and the next pass needs that balance on routed parasitics. The ECO stage
(`make eco-bank`) was started on this pass and stopped: its detailed route
did not stay local to the 79 changed nets. The top's whole run passed the
bench, equivalence, gate simulation, mutants, power, crossings and the
constraint checks; it misses the 1.5% drop share, hold (worst in `shift` on
the register-domain chain, which the repair constraints never saw on `clk`),
port-register skew, 21 router faults at the write port's pins, and the RTL
comparison, where two-dimensional registers found no partner by name
(`runs/top_route.rst`). The bench's write rate is 99% against 100%. The
project's own checks are listed below with their results in
`runs/scan_sim.rst` and `runs/targets.rst`.

## Tools

The project needs `signoff`, the sign-off command installed on the build
machine. Only its SIGNOFF PASS counts as signed off. It also uses the tools of
the machine image: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, OpenSTA
and Yosys, Verilator, Icarus Verilog, KLayout, and, for `make model` only, the
Debian package `rumur`.

## Commands

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command: everything below marked CI |
| `make bench` (CI) | lock, design, testbench, coverage and mutants at both levels |
| `make place-bank` (CI) | the partition from RTL to global placement, with its checks |
| `make early` (CI) | `signoff run --early` on the placed partition and the synthesized top |
| `make check-floorplan` (CI) | floorplan and scan targets of the placed design |
| `make xcheck` (CI) | four-state simulation of the RTL, no control output unknown after reset |
| `make model` | the Murphi models of the chunk lifecycle and the count pipeline |
| `make route-bank`, `make eco-bank` | the partition to GDS, then the ECO stage on the routed database |
| `make route-top`, `make eco-top` | the top on the partition's views, to GDS and through the ECO stage |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/views` |
| `make signoff` | both levels from a clean checkout, a whole `signoff` run of each with `--record`, and the checks below |
| `make scan-sim` | scan shift simulation through every chain of both levels' final netlists |
| `make flat-timing` | both levels' netlists and parasitics in one `sta` session a mode and corner |
| `make targets` | SLVT share, insertion and skew, SRAM path slack, utilization, aspect, channels, chains, placed cells, static drop |

Each project check has a `-demo` target that passes only when the check fails
on a broken input. On 8 threads the partition took about 2.5 minutes to
synthesize, 2.5 to floorplan, 9 to place, 6 for the tree, 26 for global
routing, 137 for detailed routing and 4 for fill and the final report in its
third pass, with the machine loaded by the top's run beside it (detailed
routing took 60 minutes alone in the second pass); its whole `signoff` run took
21 minutes on 6 threads. `make abstract-bank` ran end to end for the first time in 3 h 41 min on 8
threads beside other runs (detailed routing 2 h, ECO stage 57 min). `make
signoff` and `make views` have not yet been run end to end; their measured
hours are open.

## Documents

| Document | Contents |
| --- | --- |
| `doc/specification.rst` | the plan: units, pipeline, floorplan, clocks, power, budgets, RTL freeze |
| `doc/interface.rst` | ports, registers, ordering and reset outcomes |
| `doc/constraints.rst` | constraints by mode, port budgets, exceptions |
| `doc/design_review.rst` | the review table |
| `doc/protocol_model.rst` | the Murphi models |
| `doc/testbench.rst` | the testbench, reference model and known weaknesses |
| `runs/` | run table and records |
