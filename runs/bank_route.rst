Partition route
===============

The partition of commit ``a767f60`` was taken from synthesis to GDS with
``make -f flow/flow.mk route-bank FLOW_CORES=8``. It placed with 26,056 cells
(5,738 scan flops) at 52.4% utilization and +26.3 ps of setup slack at SS.

Clock tree and global route
---------------------------

The tree was built as set out in `Partition clock tree <bank_clock_tree.rst>`_.
The flow reported::

   clock gates: 33 swapped for ICGx4_ASAP7_75t_L
   ungated trunk: mean 295.1 ps, ungated registers 312.3 ps, 6 delay buffers of its own
   ungated trunk: delaybuf_23_clk bypassed, mean 293.3 ps, ungated registers 296.0 ps
   register tree: u_macro_port_0/u_sram/u_macro/clk at 262.6 ps, registers' mean 293.3 ps
   register tree: u_macro_port_3/u_sram/u_macro/clk at 226.6 ps, registers' mean 293.3 ps

These are late arrivals at SS, with the 5% derate and the input driver on
``clk``. Repair after the tree inserted 4,566 hold buffers and left setup at
-25.8 ps (TNS -782 ps). Global routing had no overflow (33.0% of M2 to M6), and
repair there removed 220 buffers, inserted 557 more for hold and ended at
-1.9 ps of setup slack.

Detailed route and the scan enable
----------------------------------

Detailed routing converged to no violation, but took 66 minutes::

   [INFO DRT-0199]   Number of violations = 19342.
   [INFO DRT-0199]   Number of violations = 4806.
   [INFO DRT-0199]   Number of violations = 4079.
   [INFO DRT-0199]   Number of violations = 193.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.

The antenna step after it then ran for over ten minutes, although ASAP7 has no
antenna rules, as it had after global routing::

   [WARNING GRT-0281] Net scan_en has a large fanout of 5780 terminals.
   [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.

A stack sample of the process showed it in
``ant::AntennaChecker::Impl::buildLayerMaps`` and ``ant::wiresToPolygonSetMap``,
building the polygons of one net. ``func.sdc`` holds ``scan_en`` at 0 by case
analysis, so no repair step ever buffered it, and it reached every scan flop
and clock gate as one routed net. That net also fails the capacitance and
slew limits in sign-off, where ``shift`` drives it.

The fix is ``flow/pre_resize.tcl``, which lifts the case analysis on
``scan_en`` for the ``repair_design`` of the placement step, so that the enable
gets a buffer tree like any other high-fanout net. The constraints after that
step are unchanged. This run was made before the fix.

Result
------

.. image:: attribute_bank_route.png
   :width: 400

The picture is the one that ``route-bank`` draws with ``flow/save_image.tcl``,
with the supply nets hidden.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, TNS at SS (flow extraction)
     - -34.3 ps, -583.6 ps
   * - setup WNS at FF
     - +94.1 ps
   * - hold WNS at SS, FF
     - +19.3 ps, +1.8 ps
   * - router violations
     - 0
   * - standard cells with taps
     - 5,059 um2, of which 8,161 repair buffers take 664 um2
   * - utilization with the RAMs
     - 55.0% of 19,410 um2
   * - clock tree path in the views (rise, SS)
     - 167.1 ps to 280.3 ps
   * - clock tree path in the views (rise, FF)
     - 114.0 ps to 186.4 ps

Setup lost 32 ps between global and detailed routing, on register paths of
the macro ports (``word_component`` inputs). The views were written with
``flow/abstract.tcl`` from ``6_final.odb`` and ``6_final.spef``, one corner a
session, and carry ``scan_out`` arcs from ``clk`` and from ``scan_en``.

Sign-off
--------

``signoff run`` was made on this layout with ``-j 8`` from a copy of
``signoff/attribute_bank.toml`` whose files point at ``build/flow_pnr``. It
took 11 minutes and ended ``SIGNOFF FAIL``. Its verdicts by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Checks
     - Result
   * - project, layout, decks
     - lock, placement, grid, macros, routing, lvs, drc
     - passed (drc on 45 of 225 windows)
   * - logic
     - size, structure, equiv, rtl, crossings
     - passed
   * - timing
     - corners, parasitics, sdc, constrained, exceptions
     - passed
   * - timing
     - slack
     - setup -34.3 ps at SS in ``func`` and ``bist`` (44 endpoints), hold
       -59.8 ps at SS in ``shift`` from ``scan_in[3]`` (8 endpoints)
   * - timing
     - clocks
     - slew at TT up to 84.9 ps against 60 ps on 53 clock pins below the
       macro ports' word gates
   * - timing
     - electrical
     - 5,780 ``SE`` pins at 129 ns of slew on the unbuffered ``scan_en``
   * - function
     - bench, gatesim, coverage, mutants, power, ir
     - could not run, because the configuration lacked the table macro model
       that the top's bench needs
   * - project
     - record
     - no recorded figures

Several checks that passed were also reported as failing, because their
pending rows no longer covered a miss. Those rows are removed.

The slow-corner setup slack equals the flow's own figure. The ``shift`` hold
misses are on the first stage of chains, whose ``scan_in`` pins ``func.sdc``
holds at 0, so the flow never sees them. They and the remaining setup misses
are the work of the ECO stage (``make -f flow/flow.mk eco-bank``), which was
not run on this layout.
