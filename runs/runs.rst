Layout runs
===========

Every run below was made with the ORFS steps of ``flow/flow.mk`` and the flow
settings of its time. Slack is the flow's own figure at the slow (setup) and
fast (hold) corners, with estimated parasitics up to global routing and the
flow's extraction after detailed routing. Area is the standard-cell area with
taps, without fill or macros, and DRC counts the router's violations. The
records named in the last column give the tool's lines, the diagnosis and the
figures before and after.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - ``attribute_bank`` first placement
     - ``f201531``
     - placement
     - -96.2 ps
     - -1,896.6 ps
     - 
     - 
     - 
     - 4,544 um2 (52.4% with the RAMs)
     - `Placement of both levels <placement.rst>`_
   * - ``attribute_bank`` spare row selection
     - ``a767f60``
     - placement
     - +26.3 ps
     - 0
     - 
     - 
     - 
     - 4,544 um2 (52.4% with the RAMs)
     - `Placement of both levels <placement.rst>`_
   * - ``phonolite_mac`` 64 chunks
     - ``f201531``
     - placement, stopped on a loop
     - -215.5 ps
     - -24.5 ns
     - 
     - 
     - 
     - 
     - `Placement of both levels <placement.rst>`_
   * - ``phonolite_mac`` 32 chunks
     - ``0aad239``
     - placement
     - -276.7 ps
     - -36.7 ns
     - 
     - 
     - 
     - 
     - `Placement of both levels <placement.rst>`_
   * - ``phonolite_mac`` one-hot table select
     - ``92416ae``
     - placement, on placed partition views
     - +5.8 ps
     - 0
     - 
     - 
     - 
     - 
     - `Placement of both levels <placement.rst>`_
   * - ``attribute_bank`` stock tree
     - ``f201531``
     - clock tree, stopped in hold repair
     - 
     - 
     - -34.5 ps
     - 
     - 
     - 
     - `Partition clock tree <bank_clock_tree.rst>`_
   * - ``attribute_bank`` macros on the ungated tree
     - ``f201531``
     - clock tree, stopped in hold repair
     - 
     - 
     - -29.6 ps
     - 
     - 
     - 
     - `Partition clock tree <bank_clock_tree.rst>`_
   * - ``attribute_bank`` trimmed trunk
     - ``f201531``
     - global route, stopped for the new RTL
     - -7.0 ps
     - -52.8 ps
     - +6.0 ps
     - 0
     - 
     - 
     - `Partition clock tree <bank_clock_tree.rst>`_
   * - ``attribute_bank`` routed
     - ``a767f60``
     - GDS and views
     - -34.3 ps
     - -583.6 ps
     - +1.8 ps
     - 0
     - 0
     - 5,059 um2 (55.0% with the RAMs)
     - `Partition route <bank_route.rst>`_
   * - ``attribute_bank`` tree diameter 25 um
     - ``a767f60``, flow ``5d8dabb``
     - global route, stopped
     - -61.0 ps
     - 
     - 
     - 0
     - 
     - 
     - `Partition route, second pass <bank_route_second.rst>`_
   * - ``attribute_bank`` routed, second pass
     - ``a767f60``, flow ``5d8dabb``
     - GDS and views
     - -25.7 ps
     - -43.5 ps
     - -3.7 ps
     - 0
     - 0
     - 52.9% placed
     - `Partition route, second pass <bank_route_second.rst>`_
   * - ``attribute_bank`` ECO
     - ``a767f60``, flow ``182632a``
     - detailed route, stopped at 506 violations
     - +5.0 ps (estimate)
     - 
     - -0.8 ps (estimate)
     - 
     - 506
     - 
     - `Partition route, second pass <bank_route_second.rst>`_
   * - ``phonolite_mac`` first try
     - ``92416ae``, flow ``70750b4``
     - detailed route, ended when the build machine was replaced
     - -6.7 ps (global route)
     - 
     - +10.0 ps (global route)
     - 0
     - 
     - 
     - `Top route <top_route.rst>`_
   * - ``attribute_bank`` leaves split at the tree step
     - ``a767f60``, flow ``f0720a6``
     - global route, stopped
     - -47.5 ps
     - 
     - 
     - 0
     - 
     - 52.9% placed
     - `Partition route, third pass <bank_route_third.rst>`_
   * - ``attribute_bank`` budgets read after the tree
     - ``a767f60``, flow ``7b8285f``
     - global route, stopped
     - -52.5 ps
     - -1,864.7 ps
     - -9.7 ps
     - 0
     - 
     - 52.9% placed
     - `Partition route, third pass <bank_route_third.rst>`_
   * - ``attribute_bank`` routed, third pass
     - ``a767f60``, flow ``b341c3e``
     - GDS, views and a whole sign-off run
     - -87.3 ps (sign-off)
     - -2,616 ps (sign-off)
     - -8.1 ps (sign-off, ``shift``)
     - 0
     - 0
     - 5,184 um2 (52.9% placed)
     - `Partition route, third pass <bank_route_third.rst>`_
   * - ``attribute_bank`` fourth pass, built by make
     - ``a767f60``, flow ``819070e``
     - GDS after the ECO stage, views and a whole sign-off run
     - +0.6 ps (sign-off)
     - 0
     - +2.6 ps (sign-off)
     - 0
     - 0
     - 5,104 um2 (52.9% placed)
     - `Partition route, fourth pass <bank_route_fourth.rst>`_
   * - ``phonolite_mac`` third try (pins, grid, shift clock)
     - ``a767f60``, flow ``dfc7852``
     - GDS on the third pass's partition views
     - see record
     - 
     - 
     - 0
     - 0
     - 
     - `Top route <top_route.rst>`_
   * - ``phonolite_mac`` fourth try, built by make
     - ``92416ae``, flow ``366e7ff``
     - GDS on the fourth pass's partition views and a whole sign-off run
     - +6.1 ps (sign-off)
     - 0
     - -4.6 ps at FF; -75.1 ps in ``shift`` (sign-off)
     - 0
     - 0
     - 4,116 um2
     - `Top route <top_route.rst>`_
   * - ``attribute_bank`` fourth pass rebuilt on 14 threads, new machine
     - ``a767f60``, flow ``819070e`` (files of ``536aa19``)
     - GDS after the ECO stage, views and a whole sign-off run
     - +2.2 ps (sign-off)
     - 0
     - +2.5 ps (sign-off)
     - 0
     - 0
     - 5,104 um2 (52.9% placed)
     - `Partition route, fourth pass <bank_route_fourth.rst>`_
   * - ``phonolite_mac`` fifth try, built by make on 14 threads
     - ``92416ae``, flow ``d4e5d93``
     - GDS before the ECO stage and a whole sign-off run
     - -29.3 ps (sign-off)
     - -223.6 ps (sign-off)
     - -6.3 ps at SS, -6.6 ps in ``shift`` at FF (sign-off)
     - 0
     - 1
     - 4,154 um2 (sign-off)
     - `Top route <top_route.rst>`_
   * - ``attribute_bank`` fifth pass, clock split in the ECO stage
     - ``a767f60``, flow ``01c0fa5``
     - GDS after two ECO passes, views and a whole sign-off run
     - -0.15 ps (sign-off)
     - -0.15 ps (sign-off)
     - +5.9 ps (sign-off)
     - 0
     - 0
     - 5,139 um2 (55.9%)
     - `Partition route, fifth pass <bank_route_fifth.rst>`_
   * - ``attribute_bank`` sixth pass, built by make
     - ``a767f60``, flow ``a14c773``
     - GDS after two ECO passes, views and two whole sign-off runs,
       SIGNOFF PASS
     - +5.5 ps (sign-off)
     - 0
     - +4.8 ps (sign-off)
     - 0
     - 0
     - 5,138.5 um2
     - `Partition route, sixth pass <bank_route_sixth.rst>`_
   * - ``phonolite_mac`` sixth try, on the fifth pass's views
     - ``92416ae``, flow ``01c0fa5``
     - GDS after the ECO stage and slew step, views and a whole sign-off run
     - -17.8 ps (sign-off)
     - -25.3 ps (sign-off)
     - met in ``func``; -58.9 ps in ``shift`` at FF (sign-off)
     - 0
     - 0
     - 4,156 um2
     - `Top route <top_route.rst>`_
   * - ``phonolite_mac`` seventh try, on the sixth pass's views
     - ``92416ae``, flow ``fb84629``, ``0a4b232``
     - GDS after the ECO stage, slew step and shift step, views, a whole
       sign-off run
     - met (sign-off)
     - 0
     - met (sign-off, every mode)
     - 0
     - 0
     - 4,125 um2
     - `Top route <top_route.rst>`_
   * - ``attribute_bank`` sixth pass, rebuilt from an empty build folder
     - ``92416ae``, flow ``1048342``
     - GDS after two ECO passes, views and a whole sign-off run, SIGNOFF
       PASS with the same figures
     - +5.5 ps (sign-off)
     - 0
     - +4.8 ps (sign-off)
     - 0
     - 0
     - 5,138.5 um2
     - `Partition route, sixth pass <bank_route_sixth.rst>`_
   * - ``phonolite_mac`` eighth try, on the rebuilt partition's views
     - ``92416ae``, flow ``d4917da``
     - GDS after the ECO stage, slew step and shift step, views, a whole
       sign-off run; port register skew passes
     - -5.8 ps (sign-off)
     - -5.8 ps (sign-off)
     - met (sign-off, every mode)
     - 0
     - 0
     - 4,138 um2
     - `Top route <top_route.rst>`_
   * - ``phonolite_mac`` eighth try, last ECO step
     - ``92416ae``, flow ``271d031``
     - two ECO hold buffers off the table's read addresses, final report,
       GDS, views; whole sign-off run cut off after its slack check
     - +12.5 ps (sign-off)
     - 0 (sign-off)
     - +3.1 ps (sign-off)
     - 0
     - 0
     - 
     - `Top route <top_route.rst>`_
   * - ``attribute_bank`` sixth pass, rebuilt on a machine half as fast
     - ``92416ae``, flow ``271d031``
     - GDS after two ECO passes, views, a whole sign-off run, SIGNOFF PASS
       with the same figures; views then written again as slew tables
     - +5.5 ps (sign-off)
     - 0
     - +4.8 ps (sign-off)
     - 0
     - 0
     - 5,138.5 um2
     - `Partition route, sixth pass <bank_route_sixth.rst>`_
   * - ``phonolite_mac`` ninth try, on the slew-table partition views
     - ``92416ae``, flow ``d65a2bd``
     - GDS after the whole ECO chain (built by make across two sessions), a
       whole sign-off run: slack and port register skew fail, goals open
     - -8.6 ps (sign-off)
     - -12.1 ps (sign-off)
     - +6.1 ps (sign-off)
     - 0
     - 0
     - 4,243.7 um2
     - `Top route <top_route.rst>`_
   * - ``phonolite_mac`` ninth try, clock split and last ECO step again
     - ``92416ae``, flow ``09a33a4``
     - GDS after two more ECO steps on the chain's result, a whole sign-off
       run: port register skew passes, setup open at one table SRAM's read
       address, goals open
     - -23.0 ps (sign-off)
     - -106.1 ps (sign-off)
     - +5.7 ps (sign-off)
     - 0
     - 0
     - 4,248.4 um2
     - `Top route <top_route.rst>`_
   * - ``phonolite_mac`` ninth try, last ECO step's second version
     - ``92416ae``, flow ``1926193``
     - GDS, a whole sign-off run: no check fails, setup open by 1.8 ps at
       one endpoint, goals open
     - -1.8 ps (sign-off)
     - -1.8 ps (sign-off)
     - +5.7 ps (sign-off)
     - 0
     - 0
     - 4,248.2 um2
     - `Top route <top_route.rst>`_
   * - ``attribute_bank`` seventh pass, current RTL
     - ``5389136``, flow ``f424e62``
     - GDS after four ECO passes, views, a whole sign-off run: slack fails
       by 1.2 ps at one input register, every other check passes
     - -1.2 ps (sign-off)
     - -1.3 ps (sign-off)
     - +3.4 ps (sign-off)
     - 0
     - 0
     - 4,949.7 um2
     - `Partition route, seventh pass <bank_route_seventh.rst>`_
   * - ``attribute_bank`` seventh pass with its last ECO step
     - ``5389136``, flow ``246f257``
     - GDS after the last step (hold buffers off ten input paths), views, a
       whole sign-off run: SIGNOFF PASS
     - +5.1 ps (sign-off)
     - 0 (sign-off)
     - +3.6 ps (sign-off)
     - 0
     - 0
     - 4,948.9 um2
     - `Partition route, seventh pass <bank_route_seventh.rst>`_
   * - ``phonolite_mac`` tenth try, on the placed partition's views
     - ``a22e9af``, flow ``5c0eadf``
     - placement, in a build folder of its own, to judge the new top paths
     - -93.1 ps
     - -482.7 ps
     - 
     - 
     - 
     - 
     - `Top route, tenth try <top_route_tenth.rst>`_
   * - ``phonolite_mac`` tenth try, on the seventh-pass views
     - ``a22e9af``, flow ``f424e62``
     - placement, tree, global and detailed route, GDS by ``make
       route-top``; global route read -62.7 ps (TNS -130.5 ps)
     - -25.2 ps
     - -44.2 ps
     - -10.8 ps
     - 0
     - 0
     - 
     - `Top route, tenth try <top_route_tenth.rst>`_
   * - ``phonolite_mac`` tenth try, ECO chain
     - ``a22e9af``, flow ``7c66c8b``
     - ECO stage, slew, shift and last steps, GDS by ``make eco-top``, a
       whole sign-off run: setup, port register skew, one clock pin's slew
       and the partition's level fail
     - -36.2 ps (sign-off)
     - -195.4 ps (sign-off)
     - +5.3 ps (sign-off)
     - 0
     - 0
     - 4,370.9 um2
     - `Top route, tenth try <top_route_tenth.rst>`_
   * - ``phonolite_mac`` eleventh try, tree split, on the partition's final
       views
     - ``a22e9af``, flow ``c1e0eb4``
     - placement, tree, global and detailed route, GDS by ``make
       route-top``; global route read -11.5 ps (TNS -16.7 ps)
     - -1.05 ps
     - -2.5 ps
     - -13.6 ps
     - 0
     - 0
     - 
     - `Top route, eleventh try <top_route_eleventh.rst>`_
   * - ``attribute_bank`` seventh pass with its last ECO step, rebuilt on a
       new machine
     - ``5389136``, flow ``80b0b2d``
     - views from an empty build folder by one ``make abstract-bank``, a
       whole sign-off run: SIGNOFF PASS, every figure as before
     - +5.1 ps (sign-off)
     - 0 (sign-off)
     - +3.6 ps (sign-off)
     - 0
     - 0
     - 4,948.9 um2
     - `Partition route, seventh pass <bank_route_seventh.rst>`_
   * - ``phonolite_mac`` eleventh try, rebuilt on a new machine
     - ``a22e9af``, flow ``80b0b2d``
     - placement, tree and global route with the eleventh try's figures;
       detailed route stopped for the leaf lift
     - -11.5 ps
     - -16.7 ps
     - +10.0 ps
     - 0
     -
     -
     - `Top route, twelfth try <top_route_twelfth.rst>`_
   * - ``phonolite_mac`` twelfth try, leaf lift
     - ``a22e9af``, flow ``87173b7``
     - tree, global and detailed route, GDS by ``make route-top``; global
       route read -21.8 ps (TNS -38.6 ps) and hold +3.9 ps
     - +0.88 ps
     - 0
     - -4.96 ps
     - 0
     - 0
     -
     - `Top route, twelfth try <top_route_twelfth.rst>`_
   * - ``phonolite_mac`` twelfth try, ECO chain
     - ``a22e9af``, flow ``aaf60fc``
     - ECO stage, slew, shift and last steps, GDS by ``make eco-top``, a
       whole sign-off run: every check passes, OPEN on the bench's write
       rate goal; flat timing misses by up to 7.5 ps
     - +5.7 ps (sign-off)
     - 0 (sign-off)
     - +6.5 ps (sign-off)
     - 0
     - 0
     - 4,197.2 um2
     - `Top route, twelfth try <top_route_twelfth.rst>`_
   * - ``attribute_bank`` seventh pass with its margin step
     - ``5389136``, flow ``a0dbf63``
     - margin step (29 threshold-voltage swaps, 216 hold buffers), GDS and
       views by ``make eco-bank`` and ``make abstract-bank``, a whole
       sign-off run: SIGNOFF PASS; SRAM input margin 56.9 ps
     - +3.7 ps (sign-off)
     - 0 (sign-off)
     - +4.2 ps (sign-off)
     - 0
     - 0
     - 4,964.7 um2
     - `Partition route, seventh pass <bank_route_seventh.rst>`_
   * - ``phonolite_mac`` twelfth try on the partition's margin step
     - ``a22e9af``, flow ``a0dbf63``
     - last ECO step again on the new views, GDS by ``make eco-top``, a
       whole sign-off run: every check passes, OPEN on the bench's write
       rate goal; flat timing meets hold and misses setup by 2.37 ps
     - +5.7 ps (sign-off)
     - 0 (sign-off)
     - +6.5 ps (sign-off)
     - 0
     - 0
     - 4,197.2 um2
     - `Top route, twelfth try <top_route_twelfth.rst>`_
