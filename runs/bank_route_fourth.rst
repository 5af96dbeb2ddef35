Partition route, fourth pass (built by make)
=============================================

The partition RTL of commit ``a767f60`` (unchanged since the RTL freeze) was
built by ``make abstract-bank FLOW_CORES=8`` from the committed files, for the
first time through every stage of the make chain: placement, clock tree,
global and detailed routing, fill, GDS, the ECO stage and the timing views,
one corner a session. Synthesis was current by its digest and was not redone.
The partition's placement and routing files were those of commit ``ffb7d78``
(the third pass's flow plus the ``scan_in`` port buffers of ``c8cfd21``); the
ECO stage was that of commit ``819070e``, which the chain read when it got
there. The top's trial ran beside it on 6 to 7 threads for most of the run,
and CI for 56 minutes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - floorplan
     - 1.8 min
     - die 141.5 x 141.5 um, M5 straps at 2.7 um
   * - placement
     - 8.2 min
     - 26,673 cells, 52.9% utilization, setup +24.5 ps at SS
   * - clock tree and repair
     - 5.5 min
     - ungated registers 292.3 ps against a mean of 300.4 ps, 4,141 hold
       buffers, setup +7.8 ps and hold -8.5 ps on placement estimates
   * - global route and repair
     - 15.8 min
     - no overflow, 890 hold buffers
   * - detailed route
     - 2 h 0 min
     - violations 21,853, 5,958, 5,323, 250, 6, 2, 1, 1, 0
   * - fill, final report, GDS, picture
     - 5 min
     - flow's figures on its extraction: setup -38.5 ps, hold -5.9 ps
   * - ECO stage
     - 57 min
     - see below
   * - ECO final report, GDS, three timing views
     - 6 min
     - mean register latency 252.9 ps at SS

The whole chain took 3 h 41 min (``real 221m23s``).

ECO stage
---------

The ECO stage (``flow/eco.tcl``) read the routed database with the flow's
extraction and now first removes hold buffers on failing setup paths where
hold keeps its 10 ps margin without them (``819070e``). Tried on the third
pass's routed database, that step removed 174 buffers and took the stage's
estimate from -88.1 to -26.7 ps. On this pass::

   worst slack max -38.46, min -5.85        (routed, flow's extraction)
   hold buffer removal: pass 0, 7 removed; pass 1, 1 removed
   worst slack max -8.96, min -5.85
   eco: 90 hold buffers
   eco: 37 cells swapped to LVT
   worst slack max 1.56, min 6.02
   eco: 183 nets rerouted

Its detailed route stayed local this time: 1,030, 175, 134, 6, 3, 3 and 0
violations in 53 minutes on 8 threads, against 4,388 after a partial first
iteration in the third pass's ECO, which had no buffer removal. The
final database has 32,457 standard cells besides 3,149 taps and 50,039 fill
cells (9,029 of them repair buffers), 5,104 um2 of cells.

.. image:: attribute_bank_route_fourth.png
   :width: 400

Sign-off
--------

``signoff run signoff/attribute_bank.toml -j 6 --record`` on the ECO
database took 22 minutes and ended SIGNOFF FAIL with 25 checks passed.
Setup slack at SS is +0.6 ps and hold +2.6 ps, so the slack check's one
failing item is the pending row of the third pass, which nothing fails under
any more; the row is removed. Only the clocks check is open::

   fail port_skew/func/SS/clk: 0.046767 ns (at most 0.04444),
        u_march_engine/bist_fail[3]$_SDFFE_PP0P_/CLK at 0.236, mean 0.2828;
        1 of 473 port registers over
   fail slew/func/TT: 92.095 ps (at most 60),
        u_march_engine/bist_fail[3]$_SDFFE_PP0P_/CLK; 83 of 5738 pins over

(the same in ``bist``, and the slew in ``shift``). DRC, LVS, equivalence,
rtl, crossings, gate simulation, bench, coverage, mutants, power, the 0.5%
drop share, electrical, routing, macros and the constraint checks passed.
Against the third pass, setup went from -87.3 to +0.6 ps and hold from
-8.1 to +2.6 ps; the clock slew at TT got worse (90.7 ps on 45 pins to
92.1 ps on 83 pins), and the port register's distance from the mean fell
from 65.5 to 46.8 ps. The figures are in ``runs/signoff.csv``.

Not run on this pass: the scan shift simulation and the target script, which
read both levels' final netlists, since the top has not yet been built on
this partition.

Rebuild on a new machine, 14 threads
------------------------------------

The build machine was replaced between sessions, which emptied the build
folder. ``make abstract-bank FLOW_CORES=14`` rebuilt the partition from the
committed files of commit ``536aa19``, whose partition inputs (RTL, flow,
constraints, ECO stage) are those of ``819070e`` above, from synthesis to
the three timing views in 1 h 15 min, with a three-thread top trial beside it
for about 40 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 0.8 min
     - as above
   * - floorplan and placement
     - 5 min
     - as above
   * - clock tree and repair
     - 2.9 min
     - 4,141 hold buffers, as above
   * - global route and repair
     - 7.5 min
     - no overflow, 890 hold buffers, as above
   * - detailed route
     - 34.5 min
     - violations 21,853, 5,958, 5,323, 250, 6, 2, 1, 1, 0, as above
   * - fill, final report, GDS, picture
     - 3 min
     - the layout picture is byte for byte the fourth pass's
   * - ECO stage
     - 17.7 min
     - the same edits as above (8 hold buffers removed, 90 added, 37 cells
       to LVT, 183 nets rerouted); its detailed route took 999, 180, 133, 6,
       3, 3 and 0 violations
   * - ECO final report, GDS, three timing views
     - 3.5 min
     - mean register latency 252.9 ps at SS

The routed database before the ECO stage repeats the fourth pass at 14
threads as at 8: the same repairs and the same violation counts in every
detailed-route iteration. Only the ECO stage's local route took a different
course (999 against 1,030 violations after its first iteration). Most of the
time saved lay in detailed routing: 34.5 min here on 14 threads with no
other run, against 2 h on 8 threads beside a top trial and CI.

``signoff run signoff/attribute_bank.toml -j 4 --record`` on this database
took 15 minutes beside the top's placement and clock tree::

   SIGNOFF OPEN attribute_bank (not signed off): 26 passed; open: clocks

Setup slack at SS is +2.2 ps and hold +2.5 ps. The clocks check fails only
under its pending row: port register ``u_march_engine/bist_fail[3]`` 46.8 ps
before the mean at SS (limit 44.4) and clock slew at TT 92.1 ps on 83 of
5,738 pins (limit 60), in ``func`` and ``bist``, and the slew in ``shift``.
The verdict is OPEN rather than FAIL because no pending row is left without
a failure under it. The figures are in ``runs/signoff.csv``.
