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
