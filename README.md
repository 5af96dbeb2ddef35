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

![Routed top phonolite_mac, fifth try, before its ECO stage](runs/phonolite_mac_route_fifth.png)

The design is **not signed off**. On a new build machine both levels were
built again by `make` from the committed files on 14 threads: the partition
through its ECO stage and views (`make abstract-bank`, 1 h 15 min, the same
routed database as its fourth pass, `runs/bank_route_fourth.rst`), and the top
on those views through its ECO stage to both levels' hand-off views (`make
views`, 1 h 45 min to the routed top and 1 h 37 min from there,
`runs/top_route.rst`, fifth try). The partition's whole `signoff` run ended
OPEN with 26 checks passed and only clocks open. The top's whole run on its
final database passed 22 checks, DRC among them, with setup met (+14.6 ps).
Hold (-5.7 ps at FF), one M6 short between two `fetch_rsp_data` pins (LVS and
routing), clocks, levels and the bench's write rate are open. Flat timing over
both levels meets setup in every mode and misses hold by 3.1 ps at FF. The
open items are listed in `signoff/pending` and below. The RTL is frozen at its
content of commit 92416ae (specification, RTL freeze).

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
| Placed cells | about 104,000 | 162,192 routed standard cells with tree and repair buffers, counted by the targets script | `runs/targets.rst`, fifth try |
| Setup WNS at SS, partition | 0 | +2.2 ps | `runs/bank_route_fourth.rst`, rebuild (flow 819070e) |
| Hold WNS, partition | 0 | +2.5 ps | `runs/bank_route_fourth.rst`, rebuild |
| Partition DRC, LVS, equivalence, crossings, gate simulation, electrical | clean | pass in the whole run | `runs/bank_route_fourth.rst` |
| Partition utilization | 54% | 52.9% placed, 55.71% routed | `runs/bank_route_fourth.rst`, `runs/targets.rst` |
| Clock slew at TT | 60 ps | partition 92.1 ps on 83 pins (open) | `runs/bank_route_fourth.rst` |
| Port register skew, partition | 44.4 ps | 46.8 ps on one register (open) | `runs/bank_route_fourth.rst` |
| Static IR drop | 2% (0.5% partition, 1.5% top) | partition 0.35% | `runs/bank_route_third.rst` |
| Top setup WNS at SS | 0 | +14.6 ps | `runs/top_route.rst`, fifth try after the ECO stage (flow 6558b90) |
| Top hold | 0 | -3.7 ps at FF in `func`, -5.7 ps in `shift` at FF (open; was -75.1 ps) | `runs/top_route.rst`, fifth try |
| Top DRC, LVS, routing, static IR drop | clean, 1.5% share | DRC and IR pass; one M6 short between `fetch_rsp_data[18]` and `[380]` fails LVS and routing (open) | `runs/top_route.rst`, fifth try |
| Top slew | 320 ps | passes in the whole run | `runs/top_route.rst`, fifth try |
| Port register skew, top | 44.4 ps | 65.9 ps at SS (open) | `runs/top_route.rst`, fifth try |
| Register clock latency at SS | at most 595 ps, skew 100 ps | `clk` 606.8 ps over both levels (open), skew 162.9 ps with the partitions' SRAM clock pins (open); `reg_clk` 104.2 ps, skew 3.2 ps | `runs/targets.rst`, fifth try |
| Static drop, partition plus top | 2% | 0.430% + 1.543% = 1.956% | `runs/targets.rst`, fifth try |
| Flat timing, both levels | no negative slack | setup met in every mode (+1.0 ps at SS), hold -3.1 ps at FF inside `bank_2` (open) | `runs/top_route.rst`, fifth try |

## What is open

- Top hold: -3.7 ps at FF in `func` (`fetch_valid` to the table's read
  address) and -5.7 ps in `shift` at FF (`reg_req` to the register port, 14
  endpoints). The new repair offset for the register domain's shift inputs
  took the fourth try's -75.1 ps to -6.6 ps, and the ECO stage took it to
  -5.7 ps. Flat timing misses hold by 3.1 ps at FF inside a partition.
- Top routing and LVS: one M6 short between `fetch_rsp_data[18]` and
  `fetch_rsp_data[380]` at the south edge pins. The ECO stage's routes left it
  at their iteration limit.
- The top's ECO stage stopped twice on DRT-1231 (a pin without access point
  on a net it had not touched). Each stop now lists the net, and make runs the
  step again, which costs about 20 minutes a stop.
- Clocks at both levels: port register skew at the top (66.9 ps against 44.4;
  the gates of fetch lanes 0 and 1 are fed through 14 delay buffers of their
  own, a cause found but not yet fixed) and in the partition (one register,
  46.8 ps), clock slew at TT (partition 92.1 ps on 83 pins, top 120.8 ps on
  one pin), and the skew over both levels with the partitions' SRAM clock
  pins (162.9 ps against 100).
- SRAM setup margin against 45 ps: the partition's write inputs 5.8 ps, the
  table's inputs 1.0 ps and outputs 16.6 ps (fifth try, `runs/targets.rst`).
- The top's `clk` insertion delay, 606.8 ps against 595. It rose from 583.2 ps
  in the fourth try.
- The bench's write rate, 99% against 100%.
- Placed cells, 161,549 routed standard cells against the plan's 104,000.
- `make signoff` and `make views` have not yet run end to end in one
  invocation. The hours below come from separate invocations of their stages.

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
| `make route-bank`, `make eco-bank` | the partition to GDS, then the ECO stage on the routed database and once more on its result |
| `make route-top`, `make eco-top` | the top on the partition's views, to GDS and through the ECO stage |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/views` |
| `make signoff` | both levels from a clean checkout, a whole `signoff` run of each with `--record`, and the checks below |
| `make scan-sim` | scan shift simulation through every chain of both levels' final netlists |
| `make flat-timing` | both levels' netlists and parasitics in one `sta` session a mode and corner |
| `make targets` | SLVT share, insertion and skew, SRAM path slack, utilization, aspect, channels, chains, placed cells, static drop |

Each project check has a `-demo` target that passes only when the check fails
on a broken input. Measured on 14 threads on a new machine, with at most a
four-thread sign-off run beside each stage: `make abstract-bank` took 1 h 15 min
(detailed routing 34.5 min, the ECO stage 17.7 min, three views 3.5 min). The
top took 1 h 45 min to its routed GDS (synthesis, floorplan and placement
8 min, tree 9 min, global routing 5 min, detailed routing 60 min, final report
and GDS 3 min). `make views` then took 1 h 37 min from the routed top. That
time covers three runs of the ECO stage (19, 20 and 27 minutes, two of them
stopped by DRT-1231), the slew step (24 minutes), the final report, GDS and
views. The partition's whole `signoff` run took 15 minutes on 4 threads. The
top's run took 54 minutes on 4 threads before the ECO stage and 21 minutes on
10 threads after it (DRC most of it). Flat timing took 24 minutes.
`make signoff` runs these in sequence. From these stages it should take about
5 to 5.5 hours on 14 threads. That figure is an estimate, not a
measurement. `make views` adds three timing views a level, a few minutes each.
Pass `FLOW_CORES=14` to pin the thread count, since routing repeats exactly
only at a fixed count.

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
