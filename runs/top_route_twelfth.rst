Top route, twelfth try
======================

The twelfth try lays the top out on the partition's final views, rebuilt
on a new machine (``runs/bank_route_seventh.rst``, Rebuild on a new
machine), with one change to the top's tree step: the leaf lift
(``flow/port_leaf_lift.tcl``, commit ``87173b7``), which feeds late port
register subtrees from higher in the tree. The RTL, the synthesized netlist,
the placement and every other flow file are the eleventh try's
(``runs/top_route_eleventh.rst``).

The eleventh try rebuilt
------------------------

The build machine was replaced with its build folder, so ``make route-top
FLOW_CORES=10`` first rebuilt the eleventh try from the files of commit
``80b0b2d``, started at 06:37 once the partition's views were written. Its
figures matched the eleventh try's record: placement setup -136.4 ps
(TNS -1,736.8 ps, 25,765 cells, utilization 81.9%), the same five tree
splits, the tree step's repair at setup -53.65 ps, hold +9.58 ps and TNS
-978.0 ps, and global route at -11.49 ps on 29 endpoints (TNS -16.7 ps)
and hold +10.0 ps. Its detailed route was stopped at 07:25 for the change
below.

The port registers on its tree
------------------------------

The tree step's database of that rebuild (``4_cts.odb``) was read again in
OpenROAD with the flow's constraints, its clock wire model (M5) and
placement parasitics at SS. The port registers' mean was 472.6 ps; 100 of
1,650 lay more than 24.4 ps from it (the tree step's tolerance) and 60
more than 44.4 ps (sign-off's), all late. They hang below three upper tree
nets west of the spine's middle:

.. list-table::
   :header-rows: 1

   * - Upper net
     - Leaves with late port registers, input arrival
     - Port registers' mean arrival
   * - ``tree_split_net_0`` (``tree_split_0`` at 174.0, 106.4 um, output
       at 472.9 ps)
     - ``clknet_leaf_0``, ``_1``, ``_2``, ``_3``, ``_4``, ``_53``, 488 to
       491 ps
     - 525.7 to 531.4 ps
   * - ``clknet_2_2_0_clk_regs`` (output at 459.4 ps, 11 loads)
     - ``clknet_leaf_7``, ``_10``, ``_11``, ``_12``, ``_41``, 464 to 474 ps
     - 500.5 to 518.7 ps
   * - ``clknet_2_0_0_clk_regs`` (output at 477.4 ps)
     - ``clknet_leaf_23`` at 489.7 ps, and the register
       ``u_fetch_crossbar/fetch_rsp_valid`` on the net itself, 150 um away
     - 528.1 ps, and 533.5 ps

The leaves of ``clknet_2_3_0_clk_regs`` took their input at 453 to 456 ps,
and the write ingress's gated leaves at 414 to 431 ps. The lateness is in
the upper nets' wires and loads, above any leaf that the port register step
could move a register to.

The leaf lift, tried on that database (a script outside the repository that
sources the step), gave the late sinks of one upper net a buffer of their
own, fed from one or two levels higher, one net a round:

.. list-table::
   :header-rows: 1

   * - Round
     - Lift
     - Port registers beyond 24.4 ps, furthest
   * - before
     -
     - 100, +60.9 ps
   * - 0
     - the five late leaves of ``clknet_2_2_0_clk_regs`` from
       ``clknet_0_clk_regs``
     - 55, +64.7 ps
   * - 1
     - the six late leaves of ``tree_split_net_0`` from
       ``clknet_0_clk_regs``
     - 8, +67.9 ps
   * - 2 to 5
     - one leaf each of ``tree_split_net_4`` and ``clknet_2_3_0_clk_regs``,
       ``fetch_rsp_valid`` alone, then ``clknet_leaf_23``
     - 1, +39.8 ps (``fetch_rsp_valid``)

Setup read -53.8 ps against -52.9 ps and hold -20.8 ps against +14.2 ps on
that database, which had already had the tree step's last hold repair. A
first version that lifted every late group of a round at once, register
groups on leaves included, reached +25.3 ps but made 25 buffers and took
9 minutes; the version in the flow makes one lift a round. A trial that
gave ``fetch_rsp_valid`` two buffers in a row, at a third and two thirds of
the way from its feed, read +58.1 ps against +48.0 ps for one buffer, and
was dropped.

Build
-----

``make route-top FLOW_CORES=10`` went on at 07:25 from the files of commit
``87173b7``, from the tree step.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Figures
   * - tree and its repair
     - 07:43
     - five nets split as before; the leaf lift made six lifts in seven
       rounds and took the port registers beyond 24.4 ps from 106 to 3
       (furthest +66.5 to +53.3 ps); the port register step then moved 2
       and left ``fetch_rsp_valid`` at +53.3 ps; setup -57.15 ps (TNS
       -815.5 ps), hold +6.70 ps
   * - global route and repair
     - 07:49
     - no overflow (M3 the fullest layer at 38.6%); setup -21.8 ps on 62
       endpoints (TNS -38.6 ps) at ``u_write_ingress/write_ready``, hold
       +3.9 ps
   * - detailed route
     - 08:47
     - 58 minutes on 10 threads (24.2 GB peak), with a CI run beside it for
       20 minutes; violations 11,386, 1,947, 1,454, 118, 13, 1, 1 and 0
   * - fill, final report, GDS, picture
     - 08:52
     -

Global route read 10.3 ps more setup miss than the eleventh try's at the
same endpoint, against a port register spread that the tree step now reads
within 24.4 ps but for one register. ``fetch_rsp_valid`` is the open risk
for sign-off's port skew: it sits by its port, 80 um or more from any
ungated leaf whose registers lie inside the port register step's window.

The routed base
---------------

The flow's final report on the routed, extracted base (``6_final_slack.txt``)::

   tns max 0.00
   u_write_ingress/write_ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1245.58 1244.70    0.88 (MET)
   u_chunk_allocator/g_meshlet[4].vertices_q[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  465.96  467.97    2.01 (MET)
   u_write_ingress/beat_comp[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  323.02  318.06   -4.96 (VIOLATED)

that is, setup +0.88 ps at SS with no endpoint missing, hold +2.0 ps at SS
and -4.96 ps at FF, against the eleventh try's base at -1.05 ps
(TNS -2.5 ps) and -13.6 ps. These are estimates on the typical-only macro
views.

.. image:: phonolite_mac_route_twelfth.png
   :width: 400

On the global route database, with global route's parasitics at SS,
``fetch_rsp_valid`` read 97.0 ps of clock slew, against sign-off's 60 ps
at TT, and the ECO stage leaves a clock net of one sink as it is. The slew
step now moves such a register midway toward its tree buffer
(``flow/eco_lone_register.tcl``, commit ``aaf60fc``) where 50 ps of setup
stay through it; on that database with placement parasitics the move took
its clock slew from 138.2 to 45.5 ps, clocked it 35 ps earlier, and left
setup above 288 ps through it and hold at its input +192.5 ps.

ECO chain
---------

``make eco-top FLOW_CORES=14`` was started on the routed base at 08:53,
with the slew step's move.

The chain's first step, the shared ECO stage (``flow/eco_top.tcl``), ran
from 08:53 to 09:38, beside a CI run. It removed no hold buffer, added 429
on 414 endpoints (eight endpoints were left short of its 12 ps target for
their setup slack), swapped 11 cells to LVT, split two leaves
(``clknet_leaf_10_clk_regs``, 30 of 32 sinks to ``eco_clock_0``, and a
write-ingress leaf), and rerouted 849 nets (router violations 1,269, 299,
279, 10, 2, 2, 0). The flow's final report after the step::

   tns max -2.94
   u_write_ingress/write_ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1246.11 1249.06   -2.94 (VIOLATED)
   u_chunk_allocator/g_meshlet[10].chunks_q[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  463.67  442.94  -20.73 (VIOLATED)
   u_chunk_allocator/g_meshlet[10].chunks_q[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  289.90  276.80  -13.10 (VIOLATED)

that is, setup -2.94 ps at SS on one endpoint, and hold -20.7 ps at SS and
-13.1 ps at FF at a scan input, where the eleventh try's same step read
-1.03 ps and -7.1 ps at FF. The stage splits leaves after its hold edits,
and the slew step reads hold again on the routed parasitics.

The slew step started at 09:40. On the ECO stage's extraction it read
79.8 ps of clock slew at ``fetch_rsp_valid`` and moved it midway toward
``leaf_lift_3``, with setup through it at 314.2 and 597.2 ps, beside two
input port buffers moved to their pins.
The step (09:40 to 10:10) added 59 hold buffers on 43 endpoints, mended
17 slew violations, and rerouted 146 nets (router violations 888, 175,
170, 2, 0). Its final report::

   tns max 0.00
   u_write_ingress/write_ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1246.38 1239.52    6.85 (MET)
   u_write_ingress/group_meshlet[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  465.55  477.96   12.41 (MET)
   u_primitive_table/u_table_ram_0/u_macro/raddr_in[3] (fakeregfile_128x64)  392.01  398.60    6.59 (MET)

that is, setup +6.85 ps at SS and hold +6.6 ps at FF, against the eleventh
try's slew step at -0.99 ps and +6.6 ps.

The shift step started at 10:11 and was cut off with the session. In the
next session, on the same build folder, ``make eco-top FLOW_CORES=14`` was
run again with ``-o`` for every digest, so that it went on from the slew
step's database (``eco/steps/2_slew``):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Figures
   * - setup slack
     - 10:57 to 10:58
     - setup +6.85 ps; 16,052 pins written with their setup slack for the
       shift step
   * - shift
     - 10:58 to 11:31
     - hold in shift mode -12.32 ps before, 30 hold buffers on 14 endpoints,
       +12.03 ps after; 44 nets rerouted (router violations 117, 110, 111,
       4, 0); setup +6.77 ps at SS
   * - last step
     - 11:32 to 12:05
     - no hold buffer removed; 5 hold buffers on 4 endpoints, 10 endpoints
       left short of its 12 ps target for their setup slack (the table
       macros' read address and enable pins, hold +6.8 to +9.0 ps at FF,
       setup +47 to +56 ps); 9 nets rerouted (router violations 132, 105,
       106, 7, 0)
   * - final report, GDS, picture
     - 12:05 to 12:13
     - static IR drop 1.07% on VDD, 1.10% on VSS

The flow's final report of the last step::

   tns max 0.00
   u_write_ingress/write_ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1246.36 1239.72    6.64 (MET)
   u_write_ingress/group_meshlet[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  465.68  478.03   12.35 (MET)
   u_primitive_table/u_table_ram_0/u_macro/raddr_in[3] (fakeregfile_128x64)  392.01  398.60    6.59 (MET)

that is, setup +6.64 ps at SS, hold +12.35 ps at SS and +6.59 ps at FF on
the flow's extraction. These are estimates on the typical-only macro views.

.. image:: phonolite_mac_route_twelfth_eco.png
   :width: 400

Sign-off
--------

``signoff run signoff/phonolite_mac.toml -j 14 --record`` on the last
step's database (12:13 to 12:39) passed every check but one: ``slack``
failed only because nothing failed under the pending row for the top's
slack, which still named the tenth try. The row was taken out and the whole
run repeated (12:39 to 13:01)::

   PASS  slack        54 of 54 items passed, 101 s
   PASS  clocks       21 of 21 items passed, 546 s
   PASS  drc          3 of 3 items passed, 1239 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_write_rate_pct: 99 (at least 100) [open: 99% with fetches in list streams taking macro cycles first; the goal is 100%]
   SIGNOFF OPEN phonolite_mac (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the top passes on the current RTL, on the signed-off
partition. The verdict is OPEN, not PASS, for the bench's write rate during
a fetch stream (99% against 100%), a goal that is open on the RTL as it
stands and that no layout changes.

.. list-table::
   :header-rows: 1

   * - Item
     - Tenth try, last ECO step
     - Twelfth try, last ECO step
   * - Setup at SS
     - -36.2 ps on 8 endpoints (``fetch_not_live``)
     - +5.7 ps (``alloc_meshlet[3]`` to ``write_ready``)
   * - Hold
     - +5.3 ps
     - +6.5 ps at FF (a table macro's read address)
   * - Port register skew
     - 96.9 ps at SS
     - passes (below 44.4 ps at every corner)
   * - Worst slew at SS
     - 328.6 ps at ``eco_clock_0/A``
     - 252.4 ps at a data pin (limit 320)
   * - Static IR drop, VDD
     - 1.23%
     - 1.23%
   * - Cell area
     - 4,370.9 um2
     - 4,197.2 um2
   * - Power
     - 193.8 mW
     - 193.1 mW

The port skew figure beside the check comes from ``make probe-top-ports``
on the same database (the flow's extraction, SS alone loaded): 1,650 port
registers with a mean clock arrival of 446.9 ps, the furthest
``u_primitive_table/fetch_live_prim[2]`` at +34.8 ps, none beyond 44.4 ps.
``u_fetch_crossbar/fetch_rsp_valid``, moved by the slew step, no longer
leads the list. Timing through the table macros is an estimate, because
they have only a typical timing view.

Flat timing, targets, scan shift and X check
--------------------------------------------

``make scan-sim``, ``make xcheck``, ``make flat-timing`` and ``make
targets`` were run on the same database and the signed-off partition
(12:39 to 13:14, beside the second sign-off run). The scan shift
simulation passed on all 38 chains of the top (6 of its own and 8 in each
partition) and on the partition alone, and the X check passed (12 outputs
known in 941 samples after reset).

Flat timing failed on 5 of its 9 sessions, each by less than 8 ps. Every
session annotated every net and clocked all 27,004 registers::

    mode  corner  setup_wns_ps  setup_tns_ps  setup_violators  hold_wns_ps  hold_tns_ps  hold_violators  slew_violators
    func      SS         -1.17         -1.17                1        14.56         0.00               0               0
    func      FF        163.07          0.00                0        -0.08        -0.08               2               0
   shift      FF        596.65          0.00                0        -7.52      -143.35              50               0
   FAIL func SS: negative setup slack -1.17 ps at u_write_ingress/write_ready$_SDFF_PN0_/D
   FAIL func FF: negative hold slack -0.08 ps at bank_0/u_write_transpose/gen_group[0].gen_component[2].lane_data[155]$_DFF_P_/SI
   FAIL shift FF: negative hold slack -7.52 ps at fetch_rsp_data[17]

``bist`` reads as ``func`` at every corner, and the other sessions pass.
The two port misses come from the port budgets' reference. The
constraints place each budget at the register whose clock arrival is
nearest the mean. Sign-off takes that mean over the top's registers and
the partitions' views, while a flat session takes it over every register of
both levels, whose partition registers arrive later. In ``shift`` at FF the
flat reference is a partition register at 278.6 ps, while the fetch
crossbar's lane registers that drive ``fetch_rsp_data`` are clocked at 230.5
ps, so the output's hold budget is 7.5 ps short. In ``func`` the same
outputs pass by 3.6 ps. Sign-off's setup at ``write_ready`` (+5.7 ps) reads
-1.17 ps flat for the same reason. The hold miss inside the partition
(-0.08 ps at ``bank_0``, -0.01 ps at ``bank_2``, on a scan input) is the
partition's own path, 3.7 ps worse flat than the partition's +3.6 ps alone.
None of the three was mended. An ECO on the top changes the first two, and
the third needs a partition ECO, its sign-off and new views.

Targets failed 4 of 30 rows::

   FAIL clock_skew all clk: 134.1 against 100.0 ps (407.5 to 541.7 ps, earliest bank_0/u_macro_port_3/u_sram/u_macro/clk)
   FAIL sram_setup_slack attribute_bank input: 42.8 against 45.0 ps (16 macros, 2208 pins timed, 0 held constant, 0 untimed, worst bank_0/u_macro_port_2/u_sram/u_macro/we_in)
   FAIL sram_setup_slack phonolite_mac input: 4.8 against 45.0 ps (4 macros, 544 pins timed, 32 held constant, 0 untimed, worst u_primitive_table/u_table_ram_0/u_macro/raddr_in[4])
   FAIL sram_setup_slack phonolite_mac output: 26.2 against 45.0 ps (4 macros, 256 pins timed, 0 held constant, 0 untimed, worst u_primitive_table/u_table_ram_0/u_macro/rdata_out[21])

.. list-table::
   :header-rows: 1

   * - Target
     - Ninth try (RTL at the freeze)
     - Twelfth try
   * - ``clk`` insertion at SS, both levels
     - 592.2 ps
     - 541.7 ps (partition 521.9 ps)
   * - ``clk`` skew over both levels
     - 146.5 ps
     - 134.1 ps
   * - ``reg_clk`` insertion and skew
     - 110.1 ps, 3.9 ps
     - 106.2 ps, 4.5 ps
   * - SRAM setup margin, partition inputs
     - passed (partition's sixth pass)
     - 42.8 ps
   * - SRAM setup margin, table inputs and outputs
     - -7.0 ps, -1.8 ps
     - 4.8 ps, 26.2 ps
   * - static drop, partition plus top
     - 0.430% + 1.546% = 1.959%
     - 0.487% + 1.327% = 1.793%
   * - placed cells
     - 164,679
     - 154,792
   * - scan chains
     - longest 784 at the top
     - longest 796 at the top, 718 in the partition

SLVT share is 0% at both levels, and utilization, aspect ratio, channels
and the scan rows pass. The SRAM margins are estimates on the macros'
typical views.

On the partition's margin step
------------------------------

The partition's margin step (``runs/bank_route_seventh.rst``, Margin step)
changed its GDS and moved its timing views by about 0.02 ps, with its LEF
unchanged. The top's last ECO step now waits on the views' content and its
GDS merge on the partition's GDS (``flow/flow.mk``), so ``make eco-top
FLOW_CORES=14`` with ``-o`` for every other digest ran the last step again
on the chain's result (15:39 to 16:11) and then the final report, the GDS
and the picture (to 16:15). The step made the same edits as before (no hold
buffer removed, 5 hold buffers on 4 endpoints, 9 nets rerouted, router
violations 132, 105, 106, 7, 0), and the final report equalled the earlier
one to 0.01 ps: setup +6.64 ps at SS, hold +6.59 ps at FF.

The whole sign-off run on it (``signoff run signoff/phonolite_mac.toml -j 8
--record``, 16:15 to 16:47)::

   PASS  slack        54 of 54 items passed, 137 s
   PASS  clocks       21 of 21 items passed, 779 s
   PASS  drc          3 of 3 items passed, 1901 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN phonolite_mac (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The figures are those of the run before (setup +5.697 ps, hold +6.511 ps),
with power 193.11 mW against 193.06.

Flat timing (``make flat-timing``, 16:16 to 16:35) now holds the clock gates
open before the constraints are read, so that in ``shift`` the port
budgets' mean counts the registers behind the gates, as sign-off's does.
With the gates shut when the mean was taken, it left out the fetch
crossbar's lanes, the write ingress's beat registers and every other gated
register, and its reference in ``shift`` at FF was a partition register at
278.6 ps; on the twelfth try's databases before the margin step the change
alone took hold at ``fetch_rsp_data[17]`` in ``shift`` at FF from -7.52 to
+3.06 ps and left ``func`` as it was. On the current databases::

    mode  corner  setup_wns_ps  setup_tns_ps  setup_violators  hold_wns_ps  hold_tns_ps  hold_violators  slew_violators
    func      SS         -2.37         -2.37                1        16.10         0.00               0               0
    func      FF        163.74          0.00                0         2.75         0.00               0               0
   shift      FF        610.47          0.00                0         2.75         0.00               0               0
   FAIL func SS: negative setup slack -2.37 ps at u_write_ingress/write_ready$_SDFF_PN0_/D
   FAIL bist SS: negative setup slack -2.37 ps at u_write_ingress/write_ready$_SDFF_PN0_/D

``bist`` reads as ``func`` at every corner, and ``shift`` passes at SS and TT.
Hold passes in all nine sessions, worst +2.75 ps at ``fetch_rsp_data[17]``
at FF in each mode; the partition's scan inputs are no longer among the
worst. Setup at ``write_ready`` at SS, a path from ``alloc_meshlet[3]``,
reads -2.37 ps against -1.17 before: its reference, the register nearest
the mean over both levels, is now
``bank_3/u_write_transpose/gen_group[0].macro_stored[7]``, clocked at
475.0 ps. It stays open.

Targets (``make targets``, 16:35 to 16:41) failed 3 of 30 rows::

   FAIL clock_skew all clk: 134.1 against 100.0 ps (407.6 to 541.7 ps, earliest bank_0/u_macro_port_3/u_sram/u_macro/clk)
   FAIL sram_setup_slack phonolite_mac input: 3.6 against 45.0 ps (4 macros, 544 pins timed, 32 held constant, 0 untimed, worst u_primitive_table/u_table_ram_0/u_macro/raddr_in[4])
   FAIL sram_setup_slack phonolite_mac output: 26.2 against 45.0 ps (4 macros, 256 pins timed, 0 held constant, 0 untimed, worst u_primitive_table/u_table_ram_0/u_macro/rdata_out[21])

The partition's SRAM inputs now have 56.9 ps and its outputs 210.7 ps. The
table's read address has 3.6 ps against 4.8 before, since it too is timed
from the flat reference. Placed cells are 155,656 (the 216 hold buffers in
each partition), and the static drop 1.796%. The scan shift simulation
(``make scan-sim``) passed on all 38 chains and the X check (``make
xcheck``) passed (12 outputs known in 941 samples).

A margin step for that setup miss was tried on this database and not kept.
Each path from an input under 12 ps of setup at SS on the flow's extraction
had its cells sized up one drive strength at a time, where the step's own
timing read a gain. It sized ``input98``, the port buffer of
``alloc_meshlet[3]``, from ``BUFx2`` to ``BUFx3`` and rerouted its two nets
(17:06 to 17:45 on 14 threads); the step's timing before routing read
``write_ready`` above 12 ps, and the final report read +8.10 ps against
+6.64 ps. The path is bound by wire: the west pin at y = 144.5 um feeds two
``BUFx6f`` wire buffers at x = 30 and 92 um and the port buffer at 160 um,
169 ps from the pin to the port buffer's output at SS, and the larger port
buffer loads the 68 um wire ahead of it more. Flat timing would have read
about -0.9 ps there, so the database before the trial was restored (its
final report and GDS written again from it) and the step is not part of the
flow.
