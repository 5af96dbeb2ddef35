Top route, tenth try
====================

The tenth try lays the top out on the current RTL, which changed after the
freeze in the write ingress, the allocator, the primitive queue, the release
queue, the fetch pipeline and the register port (Phonolite-MAC
specification, RTL freeze). The flow files are those of the ninth try, less
its clock split (``flow/eco_clock.tcl``), which names that layout's tree
buffers and is no longer a step of ``make eco-top``.

Synthesis and the scan chains
-----------------------------

The top's own cells synthesized (``make synth-top``, commit ``a22e9af``)
to 4,044 flops, against 3,985 at the freeze. The changes add 32 write-side
open bits and 4 control flops in the allocator and the ingress, 17 queue
marks, 4 release reuse flags and, in the register port, a net 2 flops.
Stitched after placement, the five core chains hold 796, 795, 796, 796 and
796 flops and the register domain's chain 53, so every chain stays under
800 and the core has 21 flops left before a sixth core chain would be
needed.

Placement on the placed partition's views
-----------------------------------------

To judge the new top paths before the partition was routed, the top was
placed on the views of the placed partition (``make place-top`` with
``BANK_VIEWS`` pointing at ``make bank-views-placed``'s folder, in a build
folder of its own, 4 threads, 15:53 to 16:07). The placement report read::

   cells 25736 (scan flops 4032, SLVT 0.0%), taps and macros excluded
   setup WNS -93.1 ps, TNS -482.7 ps at the slow corner
   bank_3/write_mask[2] (attribute_bank)  787.07  880.21  -93.14 (VIOLATED)
   u_write_ingress/write_ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  839.40  867.93  -28.54 (VIOLATED)

The worst path runs from a meshlet's vertex count in the allocator through
the write lookup's lane range into a partition's write mask, the path that
led the ninth try's placement (-88.3 ps, ``bank_3/write_mask[0]``) and that
its tree step and routing closed. ``write_ready`` is new on the list: its
register now also compares an allocation accepted at the same edge with the
beat's meshlet, a path from the west allocation pins. These figures are
estimates on ideal clocks and the placed partition's views.

Placement on the partition's seventh-pass views
-----------------------------------------------

``make route-top FLOW_CORES=14`` started at 19:40 from the files of commit
``f424e62`` on the seventh pass's views (slew tables), with the top's
synthesized netlist of 15:41. Placement ended at 19:49::

   cells 25757 (scan flops 4032, SLVT 0.0%), taps and macros excluded
   utilization 81.9% (cells with taps 3690.7 um2, macros 81081.3 um2, core 103553.9 um2)
   setup WNS -97.3 ps, TNS -1570.4 ps at the slow corner
   bank_3/write_mask[2] (attribute_bank)  730.53  827.85  -97.33 (VIOLATED)

The worst path is the same write-mask path as on the placed views. The
routed partition's view charges its own clock tree (149.2 ps, ``macro clock
tree delay``) against the pin's clock, less a setup of -17.6 ps, so the
write-mask inputs are required 131.6 ps before the pin's clock edge, where
the placed partition's view asked 75.0 ps. The top's tree later brings the
partition pins' clock early to allow for this, which the ideal clocks of
placement leave out.

Tree step
---------

The tree step ended at 20:09, 20 minutes after placement. The block balance
step brought the registers' mean from 540.2 ps (ungated trunk) to 476.1 ps
against the partitions' sinks at 475.9 ps. The port register step moved 33
of 1,650 port registers and left 72 beyond its 24.4 ps tolerance around
their mean of 482.9 ps (the ninth try: 36 moved, 63 left); the late ones sit
in the release queue, the fetch pipeline and the primitive table's live
report at 572 to 589 ps, and the write ingress's early ones at 435 ps. After
the step's repair the flow read::

   worst slack max -112.27
   worst slack min -41.09
   tns max -2662.93

Global route
------------

Global route and its repair ended at 20:15 with no overflow (M3 the fullest
layer at 38.7%, 484,477 um of wire). The repair's last line read::

   final |       0 |     438 |      124 |      3 |    48 |    +0.0% |  -62.736 |  -100570.1 |     -130.5 |     60 | u_write_ingress/write_ready$_SDFF_PN0_/D

that is, setup -62.7 ps on 60 endpoints (-130.5 ps over the endpoints),
and the hold repair's last line +1.6 ps. The ninth try had read -175.3 ps
here. The worst endpoint is now ``write_ready``, whose register compares an
allocation accepted at the same edge with the beat's meshlet, a path from
the west allocation pins, and which the tree clocks early (435.5 ps against
the port registers' mean of 482.9 ps). Detailed routing started at 20:15 on
14 threads.

Detailed route and the routed base
----------------------------------

Detailed routing took 41 minutes on 14 threads (24.8 GB peak), with
11,313, 2,058, 1,426, 40, 3, 3 and 0 violations, and make wrote the GDS and
the picture at 20:59. The flow's final report on the routed, extracted base
(``6_final_slack.txt``, ``6_final_clock.txt``)::

   tns max -44.22
   u_write_ingress/write_ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1213.29 1238.49  -25.20 (VIOLATED)
   u_write_ingress/error_set[1]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)  524.60  526.22    1.62 (MET)
   u_write_ingress/lane_tail_lanes[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  394.08  383.24  -10.84 (VIOLATED)

that is, setup -25.2 ps at SS at ``write_ready`` (the ninth try's base:
-14.6 ps at ``fetch_ready``), hold +1.6 ps at SS and -10.8 ps at FF. ``clk``
latency at SS runs from 225.4 ps (``bank_0/clk``) to 578.8 ps. The static
drop reads 6.8 mV on VDD and 8.3 mV on VSS at SS. These are estimates on
the typical-only macro views. The ECO chain (``make eco-top``) was started
on this database at 21:01.

.. image:: phonolite_mac_route_tenth.png
   :width: 400

ECO stage
---------

The chain's first step, the shared ECO stage (``flow/eco_top.tcl``), ended
at 21:37 after 36 minutes. It removed 6 hold buffers, added 303 on 292
endpoints, swapped no cell to LVT, split or buffered 12 clock leaves and
rerouted 581 nets (router violations 1,205, 302, 279, 3, 2, 2, 0). Two
table read addresses stayed short of its 12 ps hold target for their setup
slack::

   eco_hold:   u_primitive_table/u_table_ram_2/u_macro/raddr_in[6] hold 7.4 ps, setup 53.4 ps
   eco_hold:   u_primitive_table/u_table_ram_0/u_macro/raddr_in[6] hold 8.3 ps, setup 39.4 ps

The flow's final report after the step::

   tns max -213.82
   u_fetch_pipeline/fetch_not_live$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1361.46 1400.49  -39.03 (VIOLATED)
   u_fetch_pipeline/lookup_prim[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  549.97  542.86   -7.11 (VIOLATED)
   u_fetch_pipeline/lookup_prim[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  395.65  347.17  -48.48 (VIOLATED)

Setup fell from -25.2 to -39.0 ps, now at ``fetch_not_live``, and hold at
FF from -10.8 to -48.5 ps at a fetch pipeline register's scan input. The
step's own estimate before routing had read setup -32.6 ps and hold +7.4
ps, so the hold miss comes with the routed clock splits, whose new leaf
nets the step times without parasitics, as on the partition's first split.
The slew step (``flow/eco_slew.tcl``) followed from 21:37 to 22:09. It added
109 hold buffers on 91 endpoints, moved 3 input port buffers to their pins,
mended 9 slew violations with 9 buffers and rerouted 223 nets (router
violations 576, 175, 176, 4, 0). Its final report::

   tns max -209.57
   u_fetch_pipeline/fetch_not_live$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1361.27 1399.31  -38.04 (VIOLATED)
   u_write_ingress/bank_write_attr[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  483.32  497.87   14.56 (MET)
   u_fetch_pipeline/entry_prim[18]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  399.69  375.71  -23.98 (VIOLATED)

Hold at FF came back from -48.5 to -24.0 ps, again at a fetch pipeline scan
input, and setup stands at -38.0 ps at ``fetch_not_live``. The shift step
started at 22:09; the session's time ran out before the chain could end,
and each step keeps its folder for the next ``make eco-top``.

The rest of the chain
---------------------

``make eco-top FLOW_CORES=14`` went on at 22:29 from the slew step's folder,
with the files of commit ``7c66c8b`` but for ``flow/eco_final.tcl``, whose
hold buffer removal had moved unchanged into ``flow/eco_removal.tcl`` by the
time the last step started (the step's log lists the same removal as
before: none). The setup reading for the shift step took one minute. The
shift step (``flow/eco_shift.tcl``, 22:30 to 22:55) read hold -24.0 ps under
the flow's constraints and added 27 hold buffers under shift's, which left
no endpoint short of its 12 ps target; it rerouted 46 nets (router
violations 136, 116, 116, 7, 0). The last step (``flow/eco_final.tcl``,
22:57 to 23:26) started from setup -38.1 ps and hold +8.4 ps at FF. It
removed no hold buffer, since none on a short path could go within 6 ps of
hold, found no shared segment to clear, buffered four slow edges
(``u_fetch_pipeline/lookup_prim[5]`` at 233 ps of slew, and three
placement buffers of the primitive and release queues at 138 to 218 ps),
added two branch hold buffers and two endpoint hold buffers, and rerouted
16 nets (router violations 215, 104, 104, 2, 0). Its final report::

   tns max -193.17
   u_fetch_pipeline/fetch_not_live$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1361.28 1397.48  -36.21 (VIOLATED)
   u_write_ingress/bank_write_attr[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  483.33  497.47   14.14 (MET)
   u_primitive_table/u_table_ram_2/u_macro/raddr_in[6] (fakeregfile_128x64)  355.49  363.80    8.31 (MET)

that is, setup -36.2 ps at SS (TNS -193.2 ps) and hold +8.3 ps at FF. Make
wrote the GDS and the picture at 23:28, 2 h 27 min after the chain's first
start.

.. image:: phonolite_mac_route_tenth_eco.png
   :width: 400

The chain cannot close the setup misses that remain, because they come from
the clock tree rather than the paths. On the slew step's database, read
again in ``sta`` with the flow's constraints and extraction, nine endpoints
missed setup at SS (-38.0 to -2.1 ps), all in the fetch pipeline, the write
ingress, the primitive queue and the release queue:

- ``fetch_not_live`` (-38.0 ps) and ``fetch_ready`` (-33.2 ps) start at
  ``u_fetch_pipeline/lookup_prim[5]``, clocked at 573.5 ps through
  ``clkbuf_leaf_24_clk_regs``, a leaf of three sinks whose input sits at the
  far end of ``clknet_2_0_0_clk_regs`` (20 loads, 81.8 fF) and comes
  140.5 ps after that net's driver; the capturing registers are clocked at
  464.5 ps, so the launch is 109 ps late, of which clock reconvergence
  gives back 60.4 ps.
- ``write_ready`` (-34.6 ps) captures the path from the input
  ``alloc_meshlet[4]``, whose budget counts from the register at the mean
  clock arrival (477.3 ps), on a register clocked at 366.6 ps through
  ``clkbuf_leaf_39_clk_regs``, 111 ps before it.

The same net leads the tree step's own estimate: on placement parasitics,
``clknet_2_0_0_clk_regs`` reached its 17 leaf buffers between 2.2 and
97.6 ps after its driver, and ``clknet_2_1_0_clk_regs`` its 16 between 6.1
and 37.2 ps. The ninth try had closed the port register skew there only by
a hand-made split of that net's driver (``flow/eco_clock.tcl``), which this
try no longer runs. The top's tree step now splits such nets itself
(``flow/tree_split.tcl``, the eleventh try).

Sign-off
--------

The whole run on the chain's result (``signoff run signoff/phonolite_mac.toml
-D bank_views=... -D bank_gds=... -j 3 --record``, 23:33 to 00:51), with
``bank_views`` and ``bank_gds`` pointing at copies of the seventh pass's
views and GDS, on which this try was built, since the partition's build
folder by then held its last step::

   FAIL  electrical   10 of 19 items passed, 787 s
           fail slew/func/SS: 1 pins over; worst eco_clock_0/A 0.3286 ns (at most 0.32)
   OPEN  slack        52 of 54 items passed, 788 s
           fail setup/func/SS: -0.036208 ns (at least 0), u_fetch_pipeline/lookup_prim[1]$_DFFE_PP_/QN to u_fetch_pipeline/fetch_not_live$_SDFF_PN0_/D; 8 of 9947 endpoints miss, by 0.1954 ns in all
   FAIL  clocks       15 of 21 items passed, 2052 s
           fail port_skew/func/SS/clk: 0.096893 ns (at most 0.04444), u_fetch_crossbar/fetch_rsp_valid$_SDFF_PN0_/CLK at 0.5403, mean 0.4434; 37 of 1650 port registers over
   FAIL  levels       0 of 1 items passed, 0 s
           fail attribute_bank: build/signoff/attribute_bank_s7/report.json says FAIL
   SIGNOFF FAIL phonolite_mac (not signed off): 24 passed; failed: clocks, electrical, levels; open: slack, goals; not applicable: frozen, antenna, rebuilt, faults, record

The slack check counted as open under the ninth try's pending row. DRC
(216 of 1,080 windows), LVS, equivalence with the synthesized netlist and
with the RTL, crossings, gate simulation, IR drop (1.23%), the bench,
coverage (100% of lines and branches) and mutants (29 of 30, 19 of 20) pass.
The electrical failure is the input of one clock buffer that the ECO
stage added for registers on an upper tree net (``eco_clock_0``), at
328.6 ps of slew at SS against 320. The levels check reads the seventh
pass's own run, which failed on its 1.2 ps. Hold is met in every mode
(+5.3 ps at FF in shift). The setup misses and the port register skew are
the clock tree's, as read above.

.. list-table::
   :header-rows: 1

   * - Item
     - Tenth try (current RTL)
   * - Setup at SS
     - -36.2 ps on 8 endpoints (TNS -195.4 ps)
   * - Hold
     - +5.3 ps (shift, FF)
   * - Port register skew
     - 96.9 ps at SS, 100.5 ps at FF (limit 44.4)
   * - Register clock latency at SS, skew
     - 443.9 ps, 148.0 ps
   * - Cells placed (sign-off's count), top cells' area
     - 34,645, 4,370.9 um2 (utilization 82.6%)
   * - Cells over both levels
     - 111,228
   * - Power (sign-off's figure)
     - 193.8 mW
   * - Static drop
     - 1.23%

Timing through the macros is an estimate, because both macros have only a
typical timing view.
