Top route, eleventh try
=======================

The eleventh try lays the top out again on the partition's final views (the
seventh pass with its last ECO step, ``runs/bank_route_seventh.rst``),
with one change to the top's flow: the tree step splits upper tree nets
whose leaf buffers' arrival spreads by more than 20 ps
(``flow/tree_split.tcl``, commit ``c1e0eb4``). The tenth try's setup misses
and port register skew came from such nets (``runs/top_route_tenth.rst``).
The RTL and the top's synthesized netlist are the tenth try's.

Build
-----

``make route-top FLOW_CORES=10`` started at 23:33 from the files of commit
``c1e0eb4`` with the partition's final views (make redid placement, since
the views were newer than the tenth try's placement, and the tree step,
whose inputs had changed). Two whole sign-off runs shared the machine until
00:51.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Figures
   * - floorplan, placement, reports, picture
     - 23:41
     - setup -136.4 ps (TNS -1,736.8 ps) on ideal clocks, at
       ``bank_3/write_mask[2]`` as on the tenth try (-97.3 ps); 25,765 cells,
       utilization 81.9%
   * - tree and its repair
     - 23:53
     - five nets split, 6 port registers moved, 100 left beyond the step's
       24.4 ps tolerance; setup -53.7 ps, hold +9.6 ps, TNS -978.0 ps
   * - global route and repair
     - 23:58
     - no overflow (M3 the fullest layer at 39.0%, 480,177 um); setup
       -11.5 ps on 29 endpoints (TNS -16.7 ps), hold +10.0 ps
   * - detailed route
     - 00:50
     - 50.6 minutes on 10 threads (22.3 GB peak); 11,720, 1,976, 1,495, 97,
       3, 3 and 0 violations
   * - fill, final report, GDS, picture
     - 00:55
     -

The tree split's lines in the tree step's log::

   tree split: clknet_2_0_0_clk_regs spread 68.8 ps over 17 buffer loads; tree_split_0 at 174.0, 100.1 um takes 8 late loads
   tree split: clknet_2_1_0_clk_regs spread 29.7 ps over 14 buffer loads; tree_split_1 at 201.6, 55.5 um takes 1 late loads
   tree split: clknet_2_3_0_clk_regs spread 127.2 ps over 11 buffer loads; tree_split_2 at 229.6, 145.6 um takes 3 late loads
   tree split: clknet_2_3_0_clk_regs spread 93.5 ps over 8 buffer loads; tree_split_3 at 178.1, 214.8 um takes 1 late loads
   tree split: clknet_2_3_0_clk_regs spread 27.4 ps over 7 buffer loads; tree_split_4 at 175.8, 141.3 um takes 5 late loads
   tree split: 5 nets split

Against the tenth try, the tree step's repair ended at setup -53.7 ps
against -112.3 ps and hold +9.6 ps against -41.1 ps, and global route at
-11.5 ps against -62.7 ps. The port register step left more registers beyond
its own tolerance (100 against 72), but nearer the mean: the 100 sit at 500.0
to 533.6 ps against a mean of 472.8 ps, with no leaf within reach that
brings them nearer, where the tenth try's latest were left at 588 to 589 ps
against 484.9 ps.

The routed base
---------------

The flow's final report on the routed, extracted base (``6_final_slack.txt``,
``6_final_clock.txt``)::

   tns max -2.48
   bank_0/write_row[37] (attribute_bank) 1091.78 1092.83   -1.05 (VIOLATED)
   u_chunk_allocator/g_meshlet[10].chunks_q[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  462.76  460.27   -2.49 (VIOLATED)
   u_primitive_table/u_table_ram_0/u_macro/raddr_in[6] (fakeregfile_128x64)  379.36  365.78  -13.58 (VIOLATED)

that is, setup -1.05 ps at SS (TNS -2.5 ps), hold -2.5 ps at SS and
-13.6 ps at FF, against the tenth try's base at -25.2 ps (TNS -44.2 ps) and
-10.8 ps. ``clk`` latency at SS runs from 190.1 ps (``bank_0/clk``) to
529.1 ps. These are estimates on the typical-only macro views. The ECO
chain (``make eco-top FLOW_CORES=14``) was started on this database at
00:55.

.. image:: phonolite_mac_route_eleventh.png
   :width: 400

ECO chain
---------

The chain's first step, the shared ECO stage (``flow/eco_top.tcl``), ran
from 00:55 to 01:39, beside a CI run. It removed no hold buffer, added 473
on 445 endpoints (ten endpoints were left short of its 12 ps target for
their setup slack, the worst ``u_table_ram_0/raddr_in[5]`` at 6.8 ps),
swapped 5 cells to LVT, gave one register on ``clknet_2_0_0_clk_regs`` a
clock buffer of its own (``eco_clock_0``) and split one write-ingress leaf,
and rerouted 923 nets (router violations 1,414, 307, 297, 28, 0). The flow's
final report after the step::

   tns max -1.03
   u_primitive_table/u_table_ram_0/u_macro/raddr_in[6] (fakeregfile_128x64) 1226.56 1227.59   -1.03 (VIOLATED)
   u_chunk_allocator/g_meshlet[5].chunks_q[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  469.04  475.98    6.95 (MET)
   u_fetch_crossbar/fetch_rsp_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  370.19  363.12   -7.07 (VIOLATED)

that is, setup -1.03 ps at SS on one endpoint and hold -7.1 ps at FF, where
the tenth try's same step read -39.0 and -48.5 ps.

The slew step (``flow/eco_slew.tcl``, 01:42 to 02:11) read six pins over
the 320 ps slew limit on the ECO stage's extraction (the worst
``port_buffer_scan_out_29_/A`` at 340.5 ps), added 30 hold buffers on 26
endpoints, moved no input port buffer, mended the slew violations with 9
buffers and a resized inverter, and rerouted 75 nets (router violations 604,
149, 144, 0). Its final report::

   tns max -0.99
   u_primitive_table/u_table_ram_0/u_macro/raddr_in[6] (fakeregfile_128x64) 1226.83 1227.82   -0.99 (VIOLATED)
   u_chunk_allocator/g_meshlet[25].chunks_q[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  466.40  482.91   16.51 (MET)
   u_primitive_table/u_table_ram_0/u_macro/raddr_in[5] (fakeregfile_128x64)  380.40  386.95    6.55 (MET)

that is, setup -0.99 ps at SS and hold +6.6 ps at FF.

The register that the ECO stage gave its own clock buffer is
``u_fetch_crossbar/fetch_rsp_valid``, which sits by its port at the south
edge: ``eco_clock_0`` stands at (149, 3) um, 150 um of wire from the driver
of ``clknet_2_0_0_clk_regs`` at (193, 109). On the ECO stage's database the
flow's extraction reads 200.8 ps of slew at its input, where the tenth try's
sign-off read 328.6 ps at the same kind of buffer on the same register. On
placement parasitics (a trial in ``sta``), a repeater midway on that wire
took the slew at its input from 139.1 to 42.5 ps but clocked the register
7.2 ps later (553.4 to 560.6 ps, against a mean near 470 ps), so it would
mend the slew and not the register's port skew.
