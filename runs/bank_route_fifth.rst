Partition route, fifth pass
===========================

The fourth pass's whole sign-off run had only its clocks check open: clock
slew at TT up to 92.1 ps on 83 of 5,738 pins (limit 60 ps), and
``u_march_engine/bist_fail[3]`` 46.8 ps before the port registers' mean at
SS (limit 44.4 ps). The routed database read::

   u_write_transpose/gen_group[3].gen_component[2].lane_data[29]  clock slew 92.0 ps at TT
     clkbuf_leaf_12_..capture_clock[14]/Y   slew 19.7 ps, 4 sinks, 115.9 um of wire
     clkbuf_1_1__f_..capture_clock[14]/Y    slew 52.9 ps, 7 sinks, 230.7 um of wire
   u_march_engine/bist_fail[3]            clock slew 92.1 ps at TT
     clknet_1_1__leaf_clk_regs              10 sinks, 9 of them leaf buffers, the register 56 um away

Of the 114 pins over 55 ps at TT, 108 hang on 11 write-transpose leaves (9
of them with 30 registers spread over up to 13 x 47 um), 3 on a macro port's
leaf, and 3 on upper nets of the trees beside leaf buffers. The clock tree step cannot split
those leaves without moving the write transpose's registers later: the third
pass tried groups of 30 um at the tree step and lost 70 ps of setup at global
routing.

Clock split in the ECO stage
----------------------------

The ECO stage (``flow/eco.tcl``) now reads each register clock pin's slew at
the slow corner on the flow's extraction. The signoff reading at SS runs about
7 ps above TT on these pins, so the stage takes 60 ps at SS as its limit. A
leaf buffer with a sink over that limit gets a copy on its own feed, and the
two split the sinks by location (two groups seeded with the sinks furthest
apart), so the registers keep their tree level. Registers over the limit on
an upper tree net get a buffer of their own beside them, which moves them a
level later. On the fourth pass's routed database the step split 19 leaves
and buffered 4 registers::

   eco: clock net clknet_leaf_5_u_write_transpose\/capture_clock\[1\], leaf split, 17 of 30 sinks moved to eco_clock_2
   eco: clock net clknet_1_1__leaf_clk_regs, registers buffered, 1 of 10 sinks moved to eco_clock_1
   eco: 23 clock nets split or buffered

First split
-----------

In the first version (commit ``48325be``) the split came before the stage's
hold and setup edits. ``make abstract-bank FLOW_CORES=14`` (commit
``b91cf4d``) rebuilt the partition from its tree step, with the same routed
database as the fourth pass before the ECO stage, and the ECO stage added 297
hold buffers against 90, 178 of them on the split registers' scan inputs. A
sign-off run of its clocks and slack checks on that database (``signoff run
signoff/attribute_bank.toml -j 4 -D variant=eco_split1 --only clocks,slack``,
a copy of the ECO stage's results) read:

.. list-table::
   :header-rows: 1

   * - Item
     - Fourth pass
     - First split
   * - Clock slew at TT
     - 92.1 ps, 83 pins over
     - 57.1 ps, none over
   * - Port register skew at SS
     - 46.8 ps
     - 20.8 ps
   * - Setup at SS
     - +2.2 ps
     - -3.4 ps (``bist_mode_q`` to ``u_macro_port_3`` ``wd_in[5]``, 3
       endpoints)
   * - Hold at FF
     - +2.5 ps
     - -14.5 ps (write-transpose scan inputs, 88 endpoints)

The clocks check passed whole. The slack check failed for two reasons found
in the logs:

- The split's new clock nets have no parasitics until they are routed, so
  the stage timed their registers as clocked early, and its hold repair
  aimed at that timing. The routed result then missed hold on 88 scan
  inputs between split and unsplit leaves.
- The routed database's SDC keeps the reference register that the tree step
  chose for the port budgets (``at_mean_arrival``), and that register,
  ``u_write_transpose/gen_group[0].gen_component[2].lane_data[51]``, is on a
  split leaf. The flow's final report read setup -14.1 ps at the write
  inputs' registers, where the flow's constraints sourced afresh on the same
  parasitics read -3.6 ps.

Fixes (commits ``b3e5b45``, ``ee40d91``, ``01c0fa5``): the split follows the
hold and setup edits; the partition's ECO stage runs a second time on its own
routed and extracted result (``6_eco_second`` in ``flow/flow.mk``), where the
split registers have their routed parasitics; and the ECO stage and the top's
slew step source the flow's constraints on the routed parasitics instead of
reading the routed database's SDC.

Build and sign-off
------------------

``make abstract-bank FLOW_CORES=14`` from the files of commit ``01c0fa5``
took 41 min 46 s from the routed database before the ECO stage (the tree,
routing and that database repeat the fourth pass). The ECO stage's first pass
took 17 minutes, its second 21, and the final report, GDS and three views the
rest:

.. list-table::
   :header-rows: 1

   * - Pass
     - Edits
     - Router violations by iteration
     - Flow's reading after the pass
   * - first
     - 8 hold buffers removed, 113 added, 27 cells to LVT, 19 leaves split
       and 4 registers buffered, 289 nets rerouted
     - 2,493, 246, 173, 10, 0
     - setup -3.1 ps, hold -9.6 ps at FF (scan inputs between split and
       unsplit leaves), with the constraints sourced afresh
   * - second
     - 365 hold buffers, 72 cells to LVT, no clock edit, 721 nets rerouted
     - 1,339, 272, 207, 9, 2, 2, 0
     - setup -0.03 ps, hold +5.9 ps at FF

The whole sign-off run on this database (``signoff run
signoff/attribute_bank.toml -j 4 --record``, 20 minutes beside the top's
placement and tree)::

   SIGNOFF FAIL attribute_bank (not signed off): 25 passed; failed: slack, clocks

.. list-table::
   :header-rows: 1

   * - Item
     - Fourth pass
     - Fifth pass
   * - Clock slew at TT
     - 92.1 ps, 83 pins over
     - 51.1 ps, none over
   * - Port register skew at SS
     - 46.8 ps
     - 20.5 ps
   * - Setup at SS
     - +2.2 ps
     - -0.15 ps (``write_data[119]`` to ``write_data_q[119]``, one
       endpoint)
   * - Hold at FF
     - +2.5 ps
     - +5.9 ps
   * - Standard cells (besides 3,149 taps)
     - 32,463
     - 32,875
   * - Cell area, utilization
     - 5,104 um2
     - 5,139 um2, 55.9%
   * - Static drop
     - 0.35%
     - 0.33%

The clocks check failed only on its pending row, which nothing failed under,
so the row is removed. Every other check passed, DRC (no violation beyond the
stock markers), LVS, equivalence, crossings, gate simulation, electrical and
mutants among them. The one setup miss runs through three hold buffers on the
input ``write_data[119]`` (``hold12603``, ``hold9275``, ``hold9276``); the
flow read +0.04 ps on that path, and the ECO stage removes a hold buffer only
from a path that misses setup on the flow's reading, so no pass touched it. It
stands in ``signoff/pending`` as ``attribute_bank:slack``.

Third pass
----------

The flow's final report still read -0.03 ps, so make's pass loop started a
third pass. It stopped in the clock split: one more leaf
(``clknet_leaf_6_u_write_transpose/capture_clock[1]``, 29 sinks) read over
60 ps, and the copy's name ``eco_clock_net_0`` was taken by the first pass.
Commit ``90f9415`` gives the copies free names; a trial of the split on the
second pass's database then split that leaf (21 of 29 sinks). The third pass
was not run again, because the top's sixth try was already built on the
second pass's views and GDS. The databases, views and sign-off figures of this
record are those of the second pass, and ``make abstract-bank`` from the
committed files will run the third pass on top of them.

The picture is the second pass's database, drawn by ``flow/save_image.tcl``
as the route recipe draws the routed one:

.. image:: attribute_bank_route_fifth.png
   :width: 400

Still open for the partition: the 0.15 ps of setup on ``write_data[119]``. A
hold buffer removal that also takes paths within a few picoseconds of setup,
where hold keeps its margin, would reach it; it has not been written.
