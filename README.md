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

![Routed partition attribute_bank, seventh pass after its margin step, signed off](runs/attribute_bank_route_seventh_margin.png)

![Routed top phonolite_mac, twelfth try after its ECO chain, every sign-off check passing](runs/phonolite_mac_route_twelfth_eco.png)

The design is **not signed off**. The partition is signed off (SIGNOFF
PASS). The top passes every check of its whole `signoff` run, and the
verdict is SIGNOFF OPEN for one goal, the bench's write rate during a fetch
stream (99% against 100%), which no layout changes. The RTL changed after
the freeze for seven port rules that directed cases of the bench's `ports`
run found broken (specification, RTL freeze): the write ingress, allocator,
primitive queue, release queue, fetch pipeline and register port at the
top, and the macro port in the partition. Every bench run, coverage (100%
of lines and branches) and the mutant bars pass on the changed RTL, and CI
passes. Layout figures that name the top's ninth try or the partition's
sixth or an earlier pass were measured on the RTL before these changes.

The partition `attribute_bank` gives SIGNOFF PASS on the seventh pass after
its last ECO step and a margin step (`make eco-bank`, `make abstract-bank`,
`runs/bank_route_seventh.rst`), with setup +3.7 ps at SS and hold +4.2 ps at
FF (estimates). The last ECO step (`flow/eco_bank_final.tcl`) takes hold
buffers off input paths that are short of setup where at least 3 ps of hold
stay. The margin step (`flow/eco_bank_margin.tcl`) moves the cells of the
worst SRAM input paths to low Vt for the 45 ps of SRAM setup margin, and
puts a hold buffer ahead of each endpoint under 10 ps of hold whose path
starts at a register (216 scan inputs), for the margin that flat timing
takes from hold inside the partition. Before the margin step the
partition was rebuilt once on a new machine from an empty build folder with
every recorded figure the same, and signed off again.

The top's twelfth try (`runs/top_route_twelfth.rst`), built by `make
route-top` and `make eco-top` on the partition's final views, passes every
sign-off check with setup +5.7 ps at SS, hold +6.5 ps at FF and every port
register within 34.8 ps of the mean at SS (estimates). Against the tenth
try, which failed setup, port register skew and one clock pin's slew, its
tree step splits upper clock nets whose far leaves sat behind long wires
(`flow/tree_split.tcl`) and feeds late port register subtrees from higher in
the tree (`flow/port_leaf_lift.tcl`), and its slew step moves a register
that sits alone on a long clock net toward its buffer
(`flow/eco_lone_register.tcl`). Its last ECO step was run again on the
partition's views after the margin step, with the same edits, and the whole
sign-off run again on the new partition with the same figures. Flat timing
over both levels meets hold and misses setup by 2.37 ps on one input path,
and three of the project's own targets are missed (below).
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
| SLVT share of cells | at most 25% | 0% at both levels | `runs/top_route_twelfth.rst`, twelfth try, last ECO step |
| Scan chains | 8 a partition, 6 at the top, at most 800 flops | partition 8 chains, longest 718; top 5, longest 796, and the register domain's chain of 53; shift simulation passes on all 38 chains | `runs/top_route_twelfth.rst`, twelfth try, last ECO step |
| Placed cells | about 104,000 | 155,656 routed standard cells with tree and repair buffers (4 x 30,830 + 32,336), counted by the targets script (open) | `runs/top_route_twelfth.rst`, on the partition's margin step |
| Setup WNS at SS, partition | 0 | +3.7 ps (estimate) | `runs/bank_route_seventh.rst`, seventh pass after its margin step (flow a0dbf63) |
| Hold WNS, partition | 0 | +4.2 ps (estimate) | `runs/bank_route_seventh.rst`, after the margin step |
| Partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `runs/bank_route_seventh.rst`, after the margin step |
| Partition utilization | 54% | 55.1% routed | `runs/top_route_twelfth.rst`, on the partition's margin step |
| Clock slew at TT | 60 ps | partition 51.1 ps; passes at the top | `runs/bank_route_fifth.rst`, `runs/top_route_twelfth.rst`, twelfth try, last ECO step |
| Port register skew, partition | 44.4 ps | 29.2 ps at FF, 26.1 ps at SS (estimate) | `runs/bank_route_seventh.rst`, after the last ECO step |
| Static IR drop | 2% (0.5% partition, 1.5% top) | partition 0.35% | `runs/bank_route_third.rst` |
| Top setup WNS at SS | 0 | +5.7 ps (estimate) | `runs/top_route_twelfth.rst`, twelfth try, last ECO step (flow aaf60fc) |
| Top hold | 0 | met in `func`, `bist` and `shift` (+6.5 ps at FF, estimate) | `runs/top_route_twelfth.rst`, twelfth try, last ECO step |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, the goals check open on the write rate | `runs/top_route_twelfth.rst`, twelfth try, last ECO step |
| Top DRC, LVS, routing, static IR drop | clean, 1.5% share | pass in the whole run (drop 1.23%) | `runs/top_route_twelfth.rst`, twelfth try, last ECO step |
| Top slew | 320 ps | 252.4 ps at SS | `runs/top_route_twelfth.rst`, twelfth try, last ECO step |
| Port register skew, top | 44.4 ps | passes at every corner; 34.8 ps at SS on the flow's extraction (estimate) | `runs/top_route_twelfth.rst`, twelfth try, last ECO step |
| Register clock latency at SS | at most 595 ps, skew 100 ps | `clk` 541.7 ps at the top and 521.9 ps in a partition; skew 134.1 ps over both levels (open); `reg_clk` 106.2 ps, skew 4.5 ps | `runs/top_route_twelfth.rst`, twelfth try, last ECO step |
| Static drop, partition plus top | 2% | 1.796% | `runs/top_route_twelfth.rst`, on the partition's margin step |
| SRAM setup margin in `func` at SS | 45 ps | partition inputs 56.9 ps, outputs 210.7 ps; table inputs 3.6 ps, outputs 26.2 ps (open, estimates) | `runs/top_route_twelfth.rst`, on the partition's margin step |
| Flat timing, both levels | no negative slack | hold met in all nine sessions (+2.75 ps at FF at `fetch_rsp_data[17]`); setup -2.37 ps at SS at `write_ready` in `func` and `bist` (open); no pin over the slew limit (estimates) | `runs/top_route_twelfth.rst`, on the partition's margin step |

## What is open

- The bench's write rate during a fetch stream, 99% against 100%. It is the
  one item that keeps the top's whole sign-off run at SIGNOFF OPEN, and it
  stands in `signoff/pending`. Fetches take each macro cycle first, so list
  streams that read one macro in every cycle hold that macro's writes back.
- Flat timing over both levels: setup at `write_ready`, on a path from
  `alloc_meshlet[3]`, reads -2.37 ps at SS in `func` and `bist`. The port
  budgets count from the register nearest the mean clock arrival, which a
  flat session takes over both levels' registers and sign-off over the
  top's own, where the same path passes. The path is bound by 160 um of
  wire from the west pin, and a larger port buffer on it gained 1.5 ps
  (`runs/top_route_twelfth.rst`). Hold passes in every flat session, by
  2.75 ps at the least.
- Own targets: skew over both levels 134.1 ps against 100, and SRAM setup
  margin against 45 ps at the table's inputs and outputs (3.6 and 26.2 ps,
  estimates).
- The top's shift step (`flow/eco_shift.tcl`) reads `shift`'s constraints
  in OpenROAD, where a clock gate whose SE is held at 1 passes no rising
  edge, so the registers behind the gates go untimed in that step. Sign-off
  times them and passes hold in `shift`, and flat timing holds the gates
  open, but the step itself repairs no hold there.
- The partition's tree has the same kind of net as the top's
  (`clknet_1_1__leaf_clk_regs`, 15 leaves, 76 ps to its far leaf at both
  SS and FF); the tree split is a top step only, since the partition is
  signed off and a change to its tree redoes it from the tree step.
- Placed cells, 155,656 routed standard cells against the plan's 104,000.
- `make signoff` and `make views` have not yet run end to end in one
  invocation from a clean checkout. On this machine `make abstract-bank
  FLOW_CORES=10` took 4 h 4 min from an empty build folder in one
  invocation (detailed routing 55 minutes, the four ECO passes 2 h 16 min,
  the last ECO step 27 minutes), and its margin step 39 minutes on 8
  threads; the top took 1 h 22 min from placement
  to its routed GDS on 10 threads (the eleventh try) and 2 h 34 min for
  its ECO chain on 14 (the twelfth, over two sessions), so a build is
  taken over more than one session, each `make` going on from the last
  stage that ended, with `-o` for every digest in `build/flow/digests`.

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
| `make route-bank`, `make eco-bank` | the partition to GDS, then the ECO stage on the routed database, up to three times more on its result, a last step on input paths short of setup, and the margin step on SRAM input setup and hold inside the partition |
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
