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
