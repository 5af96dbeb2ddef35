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

![Routed partition attribute_bank, seventh pass after its last ECO step, signed off](runs/attribute_bank_route_seventh_final.png)

![Routed top phonolite_mac, twelfth try before its ECO chain, on the partition's final views](runs/phonolite_mac_route_twelfth.png)

The design is **not signed off**: the partition is, the top is not. The RTL
changed after the freeze for seven port rules that directed cases of the
bench's `ports` run found broken (specification, RTL freeze): the write
ingress, allocator, primitive queue, release queue, fetch pipeline and
register port at the top, and the macro port in the partition. Every bench
run, coverage (100% of lines and branches) and the mutant bars pass on the
changed RTL, and CI passes. Layout figures that name the top's ninth try or
the partition's sixth or an earlier pass were measured on the RTL before
these changes.

The partition `attribute_bank` is signed off on the current RTL: its whole
`signoff` run gave SIGNOFF PASS on the seventh pass after a last ECO step
(`make abstract-bank FLOW_CORES=10`, `runs/bank_route_seventh.rst`), with
setup +5.1 ps at SS and hold +3.6 ps at FF (estimates). The step
(`flow/eco_bank_final.tcl`) takes hold buffers off input paths that are
short of setup where at least 3 ps of hold stay; it closed the seventh
pass's 1.2 ps miss on two input registers.

The top's tenth try, on the seventh pass's views before that step, ran its
whole ECO chain (`runs/top_route_tenth.rst`). Its whole `signoff` run
failed: setup -36.2 ps at SS on 8 endpoints (`fetch_not_live`), port
register skew 96.9 ps against 44.4, the slew at one ECO clock buffer's
input 328.6 ps against 320, and the partition it was built on was not
signed off. Its setup misses and port skew come from upper clock tree nets
whose far leaves sat behind long wires. The tree step now splits such nets
(`flow/tree_split.tcl`). The eleventh try, on the partition's final views
(`runs/top_route_eleventh.rst`), came out of detailed routing at setup
-1.05 ps at SS and hold -13.6 ps at FF (estimates), against -25.2 and
-10.8 ps on the tenth.
The build machine was then replaced with its build folder. The partition
was rebuilt by one `make abstract-bank` with every recorded figure the
same, and signed off again. The eleventh try's tree, rebuilt the same, put
100 port registers more than 24.4 ps after their mean on placement
parasitics (60 beyond sign-off's 44.4 ps), so its ECO chain was not run.
The tree step now also feeds late port register subtrees from higher in
the tree (`flow/port_leaf_lift.tcl`), which left one such register,
`u_fetch_crossbar/fetch_rsp_valid` at +53.3 ps. The twelfth try, with that
step (`runs/top_route_twelfth.rst`), came out of detailed routing at setup
+0.88 ps at SS and hold -4.96 ps at FF (estimates), and its ECO chain was
started.
The ninth try's clock split (`flow/eco_clock.tcl`) names that layout's tree
buffers, so it is no longer a step of the build. It stays in the tree and
runs on the files of commit 7d23b0b.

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
| Setup WNS at SS, partition | 0 | +5.1 ps (estimate) | `runs/bank_route_seventh.rst`, seventh pass after its last ECO step (flow 246f257) |
| Hold WNS, partition | 0 | +3.6 ps (estimate) | `runs/bank_route_seventh.rst`, after the last ECO step |
| Partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `runs/bank_route_seventh.rst`, after the last ECO step |
| Partition utilization | 54% | 52.9% placed, 55.9% routed | `runs/bank_route_fifth.rst` |
| Clock slew at TT | 60 ps | partition 51.1 ps; passes at the top | `runs/bank_route_fifth.rst`, `runs/top_route.rst`, sixth try |
| Port register skew, partition | 44.4 ps | 29.2 ps at FF, 26.1 ps at SS (estimate) | `runs/bank_route_seventh.rst`, after the last ECO step |
| Static IR drop | 2% (0.5% partition, 1.5% top) | partition 0.35% | `runs/bank_route_third.rst` |
| Top setup WNS at SS | 0 | -36.2 ps in `func` and `bist` on 8 endpoints (open, estimate) | `runs/top_route_tenth.rst`, tenth try, last ECO step (flow 7c66c8b) |
| Top hold | 0 | met in `func`, `bist` and `shift` (+5.3 ps, estimate) | `runs/top_route_tenth.rst`, tenth try, last ECO step |
| Top DRC, LVS, routing, static IR drop | clean, 1.5% share | pass in the whole run (drop 1.23%) | `runs/top_route_tenth.rst`, tenth try, last ECO step |
| Top slew | 320 ps | 328.6 ps at one ECO clock buffer's input, `eco_clock_0/A` (open) | `runs/top_route_tenth.rst`, tenth try, last ECO step |
| Port register skew, top | 44.4 ps | 96.9 ps at SS, 97.9 at TT, 100.5 at FF (open, estimate) | `runs/top_route_tenth.rst`, tenth try, last ECO step |
| Register clock latency at SS | at most 595 ps, skew 100 ps | `clk` 592.2 ps at the top and 590.9 ps in a partition; skew 146.5 ps over both levels (open); `reg_clk` 110.1 ps, skew 3.9 ps | `runs/top_route.rst`, ninth try, last ECO step's second version |
| Static drop, partition plus top | 2% | 0.430% + 1.546% = 1.959% | `runs/top_route.rst`, ninth try, last ECO step's second version |
| Flat timing, both levels | no negative slack | setup -7.0 ps at SS in `func` and `bist` on 6 endpoints (open); hold met (+0.23 ps at FF); no pin over the slew limit (timing figures estimates) | `runs/top_route.rst`, ninth try, last ECO step's second version |

## What is open

- The top on the current RTL. The tenth try's whole sign-off run failed on
  setup (-36.2 ps), port register skew (96.9 ps), one clock buffer's input
  slew (328.6 ps) and the level of the partition that it was built on. The
  twelfth try, with the tree split and the leaf lift, on the signed-off
  partition, is routed with setup +0.88 ps and hold -4.96 ps at FF on its
  base; its ECO chain, whole sign-off run, flat timing and targets are to
  come. Its tree step leaves
  `fetch_rsp_valid` 53.3 ps after the port registers' mean on placement
  parasitics, beyond sign-off's 44.4 ps: the register sits by its port at
  the south edge, 80 um or more from any ungated leaf inside the step's
  window. The flat timing, register clock latency, static drop over both
  levels and placed-cell rows of the table above are of the ninth try, on
  the RTL at the freeze.
- The partition's tree has the same kind of net as the top's
  (`clknet_1_1__leaf_clk_regs`, 15 leaves, 76 ps to its far leaf at both
  SS and FF); the tree split is a top step only, since the partition is
  signed off and a change to its tree redoes it from the tree step.
- On the ninth try (RTL at the freeze): skew over both levels 146.5 ps
  against 100 (own target), flat timing setup -7.0 ps at
  `u_table_ram_0/raddr_in[1]`, and SRAM setup margin at the table against
  45 ps, inputs -7.0 ps and outputs -1.8 ps (own target, estimates).
- The bench's write rate during a fetch stream, 99% against 100%.
- Placed cells, 164,679 routed standard cells on the ninth try against the
  plan's 104,000.
- `make signoff` and `make views` have not yet run end to end in one
  invocation from a clean checkout. On this machine `make abstract-bank
  FLOW_CORES=10` took 4 h 4 min from an empty build folder in one
  invocation (detailed routing 55 minutes, the four ECO passes 2 h 16 min,
  the last ECO step 27 minutes); the top took 1 h 22 min from placement
  to its routed GDS on 10 threads (the eleventh try) and 2 h 27 min for
  its ECO chain on 14 (the tenth), so a build is taken over more than one
  session, each `make` going on from the last stage that ended.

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
| `make route-bank`, `make eco-bank` | the partition to GDS, then the ECO stage on the routed database, up to three times more on its result, and a last step on input paths short of setup |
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
