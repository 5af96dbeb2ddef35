Partition route, sixth pass
===========================

The fifth pass's whole sign-off run had one setup miss left: -0.15 ps at SS
from ``write_data[119]`` to ``write_data_q[119]``, through three hold buffers,
where the flow's extraction read +0.04 ps. A session on that database with the
flow's constraints read the path's hold at +38.9 ps at FF, and the last hold
buffer (``hold9276``) at 17.7 ps of it::

   D setup 0.039413 hold 38.927139
   hold9276 Y setup 0.039413 hold 38.927139 arr_min 223.976791 A 208.888763

Changes
-------

Commit ``a14c773``:

- The ECO stage (``flow/eco.tcl``) takes hold buffers off paths within 5 ps
  of setup, not only off failing ones, where hold keeps the flow's 10 ps
  margin.
- The ECO steps share one hold-buffer procedure (``flow/eco_hold.tcl``). An
  endpoint at or above 6 ps of hold only lacks margin, and gets a buffer only
  while its setup slack, less 50 ps for each buffer, stays at 10 ps or more.
  The partition's target is 6 ps, so this changes nothing here; it is written
  for the top's 12 ps target.

Build
-----

``make abstract-bank FLOW_CORES=10`` from the files of commit ``a14c773``
took 50 min 24 s from the routed database before the ECO stage (the tree,
routing and that database repeat the fourth and fifth passes). Make's pass
loop stopped after the second pass, whose final report met setup and hold.

.. list-table::
   :header-rows: 1

   * - Pass
     - Edits
     - Router violations by iteration
     - Flow's reading after the pass
   * - first
     - 9 hold buffers removed, 113 added on 111 endpoints, 26 cells to LVT,
       22 leaves split or registers buffered, 291 nets rerouted
     - 2,324, 246, 176, 34, 4, 4, 0
     - setup -2.86 ps, hold -9.34 ps at FF, with the constraints sourced
       afresh
   * - second
     - 2 hold buffers removed, 366 added on 360 endpoints, 75 cells to LVT,
       no clock edit, 726 nets rerouted
     - 1,172, 256, 212, 6, 3, 3, 0
     - setup +5.01 ps (``write_data_q[14]``), hold +4.84 ps at FF (final
       report)

Sign-off
--------

The whole sign-off run on this database (``signoff run
signoff/attribute_bank.toml -j 4 --record``, 18 minutes beside the top's
routing) failed only on its pending row::

   FAIL  slack        54 of 55 items passed, 618 s
   SIGNOFF FAIL attribute_bank (not signed off): 26 passed; failed: slack

   {'name': 'pending/*', 'status': 'fail', 'text': 'nothing fails under the pending row attribute_bank:slack: remove the row'}

Setup was +5.5 ps and hold +4.8 ps, every other check passed, and the
``attribute_bank:slack`` row was removed from ``signoff/pending``. The second
whole run, with no pending row for the partition, is recorded below.

The second whole run (``signoff run signoff/attribute_bank.toml -j 4
--record``, 17 min 38 s beside the top's routing) passed::

   SIGNOFF PASS attribute_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The partition is signed off at its targets: DRC, LVS, equivalence,
crossings, gate simulation, clocks, electrical, slack, IR drop and mutants
all pass.

.. list-table::
   :header-rows: 1

   * - Item
     - Fifth pass
     - Sixth pass
   * - Setup at SS
     - -0.15 ps (``write_data[119]``)
     - +5.5 ps
   * - Hold at FF
     - +5.9 ps
     - +4.8 ps
   * - Standard cells (besides 3,149 taps)
     - 32,875
     - 32,872 (final report's cell type table)
   * - Cell area
     - 5,138.8 um2
     - 5,138.5 um2
   * - Power (sign-off's figure)
     - 37.12 mW
     - 37.12 mW

The picture is the final database, drawn by ``flow/save_image.tcl``:

.. image:: attribute_bank_route_sixth.png
   :width: 400

Rebuild from an empty build folder
----------------------------------

The build folder was empty at the start of the next session, so ``make
abstract-bank FLOW_CORES=14`` rebuilt the partition from the files of
commit ``1048342``, whose partition inputs are those of ``a14c773``. It took
1 h 42 min on 14 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Time
   * - synthesis
     - 20:06:50
     - 1 min
   * - floorplan, placement, reports, picture
     - 20:11:48
     - 5 min
   * - clock tree and repair
     - 20:14:46
     - 3 min
   * - global route and repair
     - 20:21:22
     - 6.6 min
   * - detailed route
     - 20:56:39
     - 35 min (19.6 GB peak)
   * - fill, final report, GDS, picture
     - 20:59:21
     - 3 min
   * - ECO stage, two passes, final reports, GDS
     - 21:47:33
     - 48 min (21.0 GB peak in the first pass's detailed route)
   * - views, one session a corner
     - 21:48
     - 1 min

The base database read setup -38.5 ps at ``write_data_q[201]`` on the
flow's final report. The ECO passes made the same edits as above (first
pass: 9 hold buffers removed, 113 added on 111 endpoints, 26 cells to LVT;
second pass: 2 removed, 366 added on 360 endpoints, 75 cells to LVT, 726
nets rerouted) and the same readings (-2.86 and -9.34 ps after the first,
+5.01 and +4.84 ps after the second).

A whole sign-off run on the rebuilt database (``signoff run
signoff/attribute_bank.toml -j 4 --record``, 21 minutes beside the top's
placement) passed with the same figures, so ``runs/signoff.csv`` did not
change::

   SIGNOFF PASS attribute_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup_slack_ns=0.005502 hold_slack_ns=0.004837 cell_area_um2=5138.5 power_mw=37.117

Rebuild on a slower machine
---------------------------

The build folder was empty again, on a machine of the same kind that ran
about half as fast. ``make abstract-bank FLOW_CORES=14`` from the files of
commit ``271d031`` (the partition's inputs unchanged since ``a14c773``) took
3 h 43 min, with the project's CI run beside it for its first 35 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Time
   * - synthesis
     - 05:47:42
     - 2 min
   * - floorplan, placement, reports, picture
     - 06:01:26
     - 14 min
   * - clock tree and repair
     - 06:07:20
     - 6 min
   * - global route and repair
     - 06:24:28
     - 17 min
   * - detailed route
     - 07:41:03
     - 76 min, 73 min of it in the router (19.8 GB peak); 21,853 to 0
       violations in 9 iterations
   * - fill, final report, GDS, picture
     - 07:47:25
     - 6 min
   * - ECO stage, two passes, final reports, GDS
     - 09:23:38
     - 1 h 36 min (21.0 GB peak)
   * - views, one session a corner
     - 09:28:58
     - 5 min

The base database read setup -38.46 ps at ``write_data_q[201]``, and the ECO
passes made the same edits as before (9 hold buffers removed, 113 added on
111 endpoints, 26 cells to LVT, 291 nets rerouted; then 2 removed, 366 added
on 360 endpoints, 75 cells to LVT, 726 nets rerouted), ending at setup
+5.01 ps (``write_data_q[14]``) and hold +4.84 ps on the flow's final report.

A whole sign-off run (``signoff run signoff/attribute_bank.toml -j 4
--record``, 09:41 to 10:24 beside the top's placement and tree step, its DRC
2,204 s) passed with the same figures, and ``runs/signoff.csv`` did not
change::

   SIGNOFF PASS attribute_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup_slack_ns=0.005502 hold_slack_ns=0.004837 cell_area_um2=5138.5 power_mw=37.117

A first start of that run was stopped at its routing check, which a stray
kill of the flow's processes had ended, and was not counted.

The views were then written again with setup and hold tables over the
input's transition (``flow/abstract_slew.tcl``, commit ``92adca6`` and the
next), under two minutes a corner: 1,396 constraint tables and 16 arc tables
(``scan_en`` to ``scan_out``) over 10 to 320 ps, and a 320 ps
``max_transition`` on each of the 349 data inputs. At ``read_row[3]`` the
slow view's rising setup time reads -95.6 ps at 10 ps of input transition and
-63.8 ps at 320 ps.
