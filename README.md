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

The design is **not signed off**. Both levels were built by `make` from the
committed files: the partition through its ECO stage and views (`make
abstract-bank`, 3 h 41 min, `runs/bank_route_fourth.rst`), and the top on
those views to GDS (`make route-top`, 3 h 19 min on 12 threads,
`runs/top_route.rst`, fourth try). The partition's whole `signoff` run passed
25 checks with only clocks open. The top's whole run, on its database before
the ECO stage, passed 22 checks, DRC and LVS among them, with setup met; hold
(4.6 ps at FF, 75.1 ps in scan shift), clocks, electrical, levels and the
bench's write rate are open. The open items are listed in `signoff/pending`
and below. The RTL is frozen at its content of commit 92416ae
(specification, RTL freeze).

## Targets

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Fetch rate, collision-free, writes offered every cycle | 100% | 100% | bench `workload`, commit bf8992e |
| Write rate during that fetch stream | 100% | 99% (open) | bench `workload`, commit bf8992e |
| Fetch latency without collision | at most 8 cycles | 6 | bench `workload`, commit bf8992e |
| March C- over 20 macros, start to done | at most 3,000 cycles | 2,585 | bench `bist`, commit bf8992e |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 19 of 20 | `runs/mutants_first.rst`, commit 16ab8d1 |
| SLVT share of cells | at most 25% | 0% at both levels | routed layouts built by make, `runs/targets.rst` |
| Scan chains | 8 a partition, 6 at the top, at most 800 flops | partition 8 chains, longest 718; top 5 of 784 and 1 of 53 | routed layouts built by make, `runs/targets.rst` |
| Placed cells | about 104,000 | 161,549 routed standard cells with tree and repair buffers (4 x 32,457 + 31,721 counted by the targets script) | routed layouts built by make, `runs/targets.rst` |
| Setup WNS at SS, partition | 0 | +0.6 ps | `runs/bank_route_fourth.rst` (flow 819070e) |
| Hold WNS, partition | 0 | +2.6 ps | `runs/bank_route_fourth.rst` |
| Partition DRC, LVS, equivalence, crossings, gate simulation, electrical | clean | pass in the whole run | `runs/bank_route_fourth.rst` |
| Partition utilization | 54% | 52.9% placed, 55.71% routed | `runs/bank_route_fourth.rst`, `runs/targets.rst` |
| Clock slew at TT | 60 ps | partition 92.1 ps on 83 pins (open) | `runs/bank_route_fourth.rst` |
| Port register skew, partition | 44.4 ps | 46.8 ps on one register (open) | `runs/bank_route_fourth.rst` |
| Static IR drop | 2% (0.5% partition, 1.5% top) | partition 0.35% | `runs/bank_route_third.rst` |
| Top setup WNS at SS | 0 | +6.1 ps | `runs/top_route.rst`, fourth try (flow 366e7ff) |
| Top hold | 0 | -4.6 ps at FF in `func`; -75.1 ps in `shift` on 17 register-domain inputs (open) | `runs/top_route.rst`, fourth try |
| Top DRC, LVS, routing, static IR drop | clean, 1.5% share | pass in the whole run | `runs/top_route.rst`, fourth try |
| Top slew | 320 ps | 375.3 ps on 8 pins at SS (open) | `runs/top_route.rst`, fourth try |
| Port register skew, top | 44.4 ps | 62.6 ps at SS (open) | `runs/top_route.rst`, fourth try |
| Register clock latency at SS | at most 595 ps, skew 100 ps | `clk` 583.2 ps over both levels, skew 148.1 ps with the partitions' SRAM clock pins (open); `reg_clk` 105.4 ps, skew 2.8 ps | `runs/targets.rst` |
| Static drop, partition plus top | 2% | 0.430% + 1.543% = 1.956% | `runs/targets.rst` |
| Flat timing, both levels | no negative slack | setup -8.2 ps at SS, hold -5.0 ps at FF, -66.5 ps in `shift` (open) | `runs/targets.rst` |

## What is open

- Top hold in scan shift, -75.1 ps on the register domain's inputs from the
  ports (`bist_start`, `reg_wdata`, `scan_in[5]`). The repair constraints
  time them from a fixed offset without the derates that `shift` applies to
  the `clk` tree ahead of launch and capture, and leave `bist_start` out.
  A repair that read the shift constraints in the flow's session was tried and
  taken out: that session read -507.9 ps where sign-off reads -75.1 ps, which
  is not explained.
- Top hold in `func` at FF, -4.6 ps on 6 endpoints, and slew on 8 pins. The
  top's ECO stage routed to zero violations (flow's figures: setup +9.1 ps,
  hold +3.2 ps). The slew step after it stopped on a missing constraints
  file and was fixed but not run again, so `make eco-top` has not finished
  and the ECO'd top has no GDS or sign-off run.
- Clocks at both levels: port register skew at the top (62.6 ps against
  44.4) and in the partition (one register, 46.8 ps), clock slew at TT
  (partition 92.1 ps on 83 pins, top 81.3 ps on one pin), and the skew over
  both levels with the partitions' SRAM clock pins (148.1 ps against 100).
- SRAM setup margin against 45 ps: the partition's write inputs 5.8 ps, the
  table's inputs -1.5 ps and outputs 22.1 ps (`runs/targets.rst`).
- Flat timing: setup -8.2 ps at SS into a partition, hold -5.0 ps at FF.
- The bench's write rate, 99% against 100%.
- Placed cells, 161,549 routed standard cells against the plan's 104,000.
- `make signoff` and `make views` have not run end to end; the hours below
  come from their stages' runs.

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
on a broken input. Measured by stage, each beside other runs: `make
abstract-bank` took 3 h 41 min on 8 threads (detailed routing 2 h, the ECO
stage 57 min, three views a few minutes); `make route-top` took 3 h 19 min on
12 threads (synthesis 1 min, floorplan and placement 13 min, tree 16 min,
global routing 10 min, detailed routing 2 h 31 min, final report and GDS
5 min); the top's whole `signoff` run took 74 minutes on 6 threads (DRC most
of it), the partition's 21 minutes; flat timing took about 45 minutes. `make
signoff` runs these in sequence with the top's ECO stage (not yet timed end to
end); from these stages, an estimate and not a measurement, it needs about 9 to
10 hours on this machine; `make views` adds
three timing views a level, a few minutes each. Neither has been run end to
end.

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
