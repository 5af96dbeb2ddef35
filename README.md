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

![Routed partition attribute_bank, seventh pass, on the current RTL](runs/attribute_bank_route_seventh.png)

![Routed top phonolite_mac, tenth try before its ECO chain, on the current RTL](runs/phonolite_mac_route_tenth.png)

The design is **not signed off**. The RTL changed after the freeze for seven
port rules that directed cases of the bench's `ports` run found broken
(specification, RTL freeze): the write ingress, allocator, primitive queue,
release queue, fetch pipeline and register port at the top, and the macro
port in the partition. Every bench run, coverage (100% of lines and
branches) and the mutant bars pass on the changed RTL, and CI passes.
Layout figures that name the top's ninth try or the partition's sixth or an
earlier pass were measured on the RTL before these changes.

The partition `attribute_bank` has been laid out again on the current RTL
(seventh pass, `make abstract-bank FLOW_CORES=10`,
`runs/bank_route_seventh.rst`). Its whole `signoff` run failed only
the slack check: setup misses by 1.2 ps (estimate) at SS on two endpoints,
the input register `write_data_q[54]` behind hold buffers on a clock leaf
with a long wire, and stands in `signoff/pending`. DRC, LVS, equivalence,
crossings, gate simulation, clocks and IR drop pass, and hold is met
(+3.4 ps, estimate). The sixth pass, on the RTL at the freeze, had given
SIGNOFF PASS (`runs/bank_route_sixth.rst`).

The top has not yet been laid out on the current RTL. Its placement on the
placed partition's views read setup -93.1 ps (estimate) before the tree,
into `bank_3/write_mask[2]`, as the ninth try's placement did (-88.3 ps),
whose routed base then came to -14.6 ps. The tenth try
(`runs/top_route_tenth.rst`) was started on the seventh pass's views and
is routed: its base read setup -25.2 ps (estimate) at SS at
`u_write_ingress/write_ready`, whose register now also compares an
allocation at the same edge with the beat's meshlet, and hold -10.8 ps at
FF, before its ECO chain (the ninth try's base: -14.6 ps). The chain's
first step read setup -39.0 ps and hold -48.5 ps at FF, at a scan input
behind one of its clock leaf splits, and its slew step setup -38.0 ps at
`fetch_not_live` and hold -24.0 ps at FF; the chain goes on in the next
build. A full top build takes longer than a session on this machine. The ninth try's
clock split (`flow/eco_clock.tcl`) names that layout's tree buffers, so it
is no longer a step of the build. It stays in the tree and runs on the
files of commit 7d23b0b.

## Targets

Timing figures that rest on the SRAM macros' timing arcs are estimates and
are marked so below. Both macros, `fakeram_256x128` and `fakeregfile_128x64`,
have one Liberty view of the kit (0.7 V, 25 C), which is used at SS and FF
under a 10% derate (Phonolite-MAC specification, Clocks, resets and modes).

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Fetch rate, collision-free, writes offered every cycle | 100% | 100% | bench `workload`, commit b8a222d |
| Write rate during that fetch stream | 100% | 99% (open) | bench `workload`, commit b8a222d |
| Fetch latency without collision | at most 8 cycles | 6 | bench `workload`, commit b8a222d |
| March C- over 20 macros, start to done | at most 3,000 cycles | 2,597 | bench `bist`, commit b8a222d |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 19 of 20 | `runs/mutants_first.rst`, commit b8a222d |
| SLVT share of cells | at most 25% | 0% at both levels | routed layouts built by make, `runs/targets.rst` |
| Scan chains | 8 a partition, 6 at the top, at most 800 flops | partition 8 chains, longest 718; top 5 of 784 and 1 of 53 | routed layouts built by make, `runs/targets.rst` |
| Placed cells | about 104,000 | 164,679 routed standard cells with tree and repair buffers (4 x 32,872 + 33,191), counted by the targets script | `runs/top_route.rst`, ninth try, last ECO step's second version |
| Setup WNS at SS, partition | 0 | -1.2 ps on 2 endpoints (open, estimate) | `runs/bank_route_seventh.rst`, seventh pass (flow f424e62) |
| Hold WNS, partition | 0 | +3.4 ps (estimate) | `runs/bank_route_seventh.rst` |
| Partition sign-off, every check | SIGNOFF PASS | 26 checks passed, slack failed (open) | `runs/bank_route_seventh.rst` |
| Partition utilization | 54% | 52.9% placed, 55.9% routed | `runs/bank_route_fifth.rst` |
| Clock slew at TT | 60 ps | partition 51.1 ps; passes at the top | `runs/bank_route_fifth.rst`, `runs/top_route.rst`, sixth try |
| Port register skew, partition | 44.4 ps | 20.5 ps (estimate) | `runs/bank_route_fifth.rst` |
| Static IR drop | 2% (0.5% partition, 1.5% top) | partition 0.35% | `runs/bank_route_third.rst` |
| Top setup WNS at SS | 0 | -1.8 ps in `func` and `bist` on 1 endpoint (open, estimate) | `runs/top_route.rst`, ninth try, last ECO step's second version (flow 1926193) |
| Top hold | 0 | met in `func`, `bist` and `shift` (+5.7 ps, estimate) | `runs/top_route.rst`, ninth try, last ECO step's second version |
| Top DRC, LVS, routing, static IR drop | clean, 1.5% share | pass in the whole run | `runs/top_route.rst`, ninth try, last ECO step's second version |
| Top slew | 320 ps | passes in the whole run and in flat timing at every mode and corner | `runs/top_route.rst`, ninth try after its clock split |
| Port register skew, top | 44.4 ps | 38.2 ps at SS, 40.1 at TT, 42.5 at FF (estimate) | `runs/top_route.rst`, ninth try, last ECO step's second version |
| Register clock latency at SS | at most 595 ps, skew 100 ps | `clk` 592.2 ps at the top and 590.9 ps in a partition; skew 146.5 ps over both levels (open); `reg_clk` 110.1 ps, skew 3.9 ps | `runs/top_route.rst`, ninth try, last ECO step's second version |
| Static drop, partition plus top | 2% | 0.430% + 1.546% = 1.959% | `runs/top_route.rst`, ninth try, last ECO step's second version |
| Flat timing, both levels | no negative slack | setup -7.0 ps at SS in `func` and `bist` on 6 endpoints (open); hold met (+0.23 ps at FF); no pin over the slew limit (timing figures estimates) | `runs/top_route.rst`, ninth try, last ECO step's second version |

## What is open

- The top on the current RTL: the tenth try is routed (setup -25.2 ps at
  SS, hold -10.8 ps at FF on its base), and its ECO chain, whole sign-off
  run, flat timing and targets are to come. Every
  top figure in the table above is of the ninth try, on the RTL at the
  freeze.
- Partition setup at SS: -1.2 ps at sign-off on two input registers
  (`write_data_q[54]`), whose clock leaf has a long wire and whose input
  paths carry hold buffers. A split of such leaves in the ECO stage is the
  next change.
- On the ninth try (RTL at the freeze): top setup -1.8 ps at
  `u_fetch_pipeline/fetch_ready`, skew over both levels 146.5 ps against
  100 (own target), flat timing setup -7.0 ps at
  `u_table_ram_0/raddr_in[1]`, and SRAM setup margin at the table against
  45 ps, inputs -7.0 ps and outputs -1.8 ps (own target, estimates).
- The bench's write rate during a fetch stream, 99% against 100%.
- Placed cells, 164,679 routed standard cells on the ninth try against the
  plan's 104,000.
- `make signoff` and `make views` have not yet run end to end in one
  invocation from a clean checkout. On this machine the partition's
  seventh pass took 4 h 17 min on 10 threads from an empty build folder,
  with one restart of its first ECO pass, and the top takes about seven hours
  from placement to its last ECO step, so a build is taken over more than
  one session, each `make` going on from the last stage that ended.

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
| `make unit` (CI) | unit test of the register port's BIST result pins, with a synchronizer that can resolve a cycle late |
| `make model` | the Murphi models of the chunk lifecycle and the count pipeline |
| `make route-bank`, `make eco-bank` | the partition to GDS, then the ECO stage on the routed database and once more on its result |
| `make route-top`, `make eco-top` | the top on the partition's views, to GDS and through the ECO stage |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/views` |
| `make signoff` | both levels from a clean checkout, a whole `signoff` run of each with `--record`, and the checks below |
| `make scan-sim` | scan shift simulation through every chain of both levels' final netlists |
| `make flat-timing` | both levels' netlists and parasitics in one `sta` session a mode and corner |
| `make targets` | SLVT share, insertion and skew, SRAM path slack, utilization, aspect, channels, chains, placed cells, static drop |

Each project check has a `-demo` target that passes only when the check fails
on a broken input. Measured from an empty build folder on 14 threads: `make
abstract-bank` took 1 h 42 min (synthesis and placement 6 min, tree 3 min,
global routing 7 min, detailed routing 35 min, two ECO passes 48 min, views
1 min), and the partition's whole `signoff` run 21 minutes on 4 threads. The
top then took 1 h 41 min from its placement to its routed GDS (tree step
23 min, of which the port register step's trials take most, detailed routing
61 min). Its ECO stage, slew step, shift step, final report, GDS and views
took 1 h 34 min on 14 threads in the previous build; the top's whole
`signoff` run took 27 minutes on 10 threads, flat timing 31 minutes and the
scan simulation and targets 10 minutes. From these stages `make signoff`
should take about 6 hours; these were separate `make` invocations, so that
is an estimate, not a measurement of one.
On a later machine of the same kind that ran about half as fast, `make
abstract-bank FLOW_CORES=14` took 3 h 43 min from an empty build folder
(detailed routing 73 min, the two ECO passes 1 h 36 min), so the top's
stages from the tree to the end of its ECO chain are make targets of their
own, and an invocation that is cut off goes on from the last one that
ended.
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
