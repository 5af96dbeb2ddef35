Partition route, seventh pass
=============================

The partition was laid out again because its RTL changed after the freeze:
the macro port now writes a partial row in two macro cycles, reading the old
word in the first and merging it from the macro's held read data in the
second (Phonolite-MAC specification, Write transpose and RTL freeze). The
change puts a path from each macro's read data to its own write data. The
flow files are those of the sixth pass, except that an ECO pass now runs
again when its detailed route stops on a pin without access point.

Build
-----

``make abstract-bank FLOW_CORES=10`` started at 15:22 from the files of
commit ``5389136`` (the partition's RTL as it stands now), on an empty build
folder. Its first ECO pass stopped twice on DRT-1231 at 17:12, after which
``flow/eco_bank.tcl`` and the pass loop in ``flow/flow.mk`` (commit
``f424e62``) were written and make was run again from the routed database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Time
   * - synthesis
     - 15:24
     - 2 min
   * - floorplan, placement, reports, picture
     - 15:31
     - 7 min
   * - clock tree and repair
     - 15:34
     - 3 min
   * - global route and repair
     - 15:42
     - 7.5 min
   * - detailed route
     - 16:46
     - 64 min (17.8 GB peak); 19,905, 5,803, 4,791, 273, 29, 3, 3 and 0
       violations
   * - fill, final report, GDS, picture
     - 16:50
     - 4 min
   * - first ECO pass, three runs, final report, GDS
     - 18:11
     - 58 min from the second start at 17:14

The base database met setup at SS on the flow's final report (+1.91 ps at
``write_data_q[194]``) and missed hold at FF by 15.8 ps
(``write_row_q[16]``), where the sixth pass's base had read setup -38.5 ps.
Placement had read setup -16.2 ps and global route -19.0 ps. The ECO stage
then needed all four of its passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Edits
     - Router violations by iteration
     - Flow's final report after the pass
   * - first (third run)
     - 321 hold buffers on 265 endpoints, 674 cells to LVT, 16 leaves split,
       634 nets rerouted
     - 2,382, 270, 226, 10, 0
     - setup -16.87 ps (``write_data_q[117]``), hold -18.42 ps at FF
   * - second
     - 5 hold buffers removed, 297 added on 292 endpoints, 320 cells to
       LVT, one leaf split, 597 nets rerouted
     - 1,786, 211, 193, 1, 0
     - setup -15.01 ps (``write_data_q[242]``), hold -6.48 ps at FF
       (``write_row_q[27]``)
   * - third
     - 6 hold buffers removed, 31 added on 29 endpoints, 70 cells to LVT,
       66 nets rerouted
     - 290, 63, 61, 5, 4, 0
     - setup -1.30 ps (``write_data_q[54]``), hold +6.10 ps at FF
   * - fourth
     - 10 cells to LVT, one net rerouted
     - 73, 41, 41, 3, 3, 0
     - setup -1.21 ps at SS (``write_data_q[54]``), hold +3.30 ps at FF
       (``write_data_q[142]``)

Make then wrote the three timing views, one session a corner, and ended at
19:39, 4 h 17 min after its first start (2 h 25 min from the second start,
58 minutes of it in the first pass's three runs).

The setup misses left after the second pass were all of one kind. On that
database (``6_final.odb`` and its SPEF read again in ``sta`` with the flow's
constraints), the worst setup path ran from the input ``write_data[242]``
through five BUFx2 (two of them ECO hold buffers) to ``write_data_q[242]``,
and the worst hold path from ``write_row[27]`` through six to
``write_row_q[27]``. Those port registers hang on leaves with long wires:
``clkbuf_leaf_11_clk_regs`` (30 sinks) took 95.5 ps at SS and 76.7 ps at
FF, where ``clkbuf_leaf_8_clk_regs`` took 41.2 and 25.6 ps, so the leaf's
delay is mostly wire and hardly scales between the corners. Its registers
are clocked about 53 ps after the ports' reference at FF, which calls for
hold delay that the SS setup budget of the input paths can barely carry.
The ECO stage's leaf split covers only the write-transpose leaves. A split
of the port registers' long leaves, as the ECO stage does for those, is the
next change for this level.

The picture is the final database, drawn by ``flow/save_image.tcl``:

.. image:: attribute_bank_route_seventh.png
   :width: 400

Sign-off
--------

The whole sign-off run on this database (``signoff run
signoff/attribute_bank.toml -j 4 --record``, 19:40 to 20:00 beside the top's
placement and tree step) failed only its slack check::

   FAIL  slack        52 of 54 items passed, 691 s
           fail setup/func/SS: -0.001247 ns (at least 0), write_data[54] to write_data_q[54]$_DFF_P_/D; 2 of 12040 endpoints miss, by 0.001329 ns in all
           fail setup/bist/SS: -0.001247 ns (at least 0), write_data[54] to write_data_q[54]$_DFF_P_/D; 2 of 12041 endpoints miss, by 0.001329 ns in all
   SIGNOFF FAIL attribute_bank (not signed off): 26 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

DRC, LVS, equivalence with the synthesized netlist and with the RTL,
crossings, gate simulation, clocks, electrical, IR drop and the bench all
pass. The setup miss is the input path that the flow's last report showed,
and it stands in ``signoff/pending`` as ``attribute_bank:slack``. Paths
through the macros are estimates, because the macro has only a typical
timing view.

.. list-table::
   :header-rows: 1

   * - Item
     - Sixth pass (RTL at the freeze)
     - Seventh pass (current RTL)
   * - Setup at SS
     - +5.5 ps
     - -1.2 ps (``write_data_q[54]``, 2 endpoints)
   * - Hold at FF
     - +4.8 ps
     - +3.4 ps
   * - Cells after synthesis (sign-off's count)
     -
     - 24,696
   * - Cell area
     - 5,138.5 um2
     - 4,949.7 um2
   * - Power (sign-off's figure)
     - 37.12 mW
     - 36.31 mW

Last ECO step
-------------

The two setup misses were input paths whose hold had room that the ECO
passes could not give back: they remove a hold buffer only where 10 ps of
hold stays (``HOLD_SLACK_MARGIN``) and add them below 6 ps, the margin by
which flat timing reads hold inside a block worse than the block alone. On
the fourth pass's database (``6_final.odb`` and its SPEF read again with the
flow's constraints), both registers hang on ``clkbuf_leaf_12_clk_regs``,
whose feed wire from ``clkbuf_1_1__f_clk_regs`` gives it 76.6 ps at SS and
76.0 ps at FF, so they are clocked 15.6 ps before the register at the mean
at SS and 54.3 ps after it at FF. Hold at FF then asks for about 70 ps of
buffers on the input path, which take about 160 ps at SS:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Buffers on the input path
     - Setup at SS
     - Hold at FF
   * - ``write_data_q[54]``
     - 8 BUFx2 (port buffer, four of the flow's, three of the ECO passes')
     - -1.2 ps
     - +15.9 ps
   * - ``write_data_q[23]``
     - 8 BUFx2, as above
     - -0.0 ps
     - +15.4 ps

A path from a partition input is judged at the top on the partition's
timing views, against the top's own drivers, where the top's ECO steps
hold to their own 12 ps target; the 6 ps margin for flat timing concerns
paths inside the block. A last step after the passes
(``flow/eco_bank_final.tcl``, commit ``246f257``) therefore removes, on
each path from an input within 5 ps of setup, the hold buffer whose removal
leaves the most hold slack, where at least 3 ps stay, against the 0.5 ps by
which the flow's extraction and sign-off read hold apart. The removal is the
top's last step's (``flow/eco_removal.tcl``, moved there unchanged from
``flow/eco_final.tcl``) with a filter on the path's start. The passes'
result is now kept in a folder of its own (``steps/passes``), from which the
last step starts.

``make eco-bank FLOW_CORES=10`` ran the step from 22:51 to 23:20 in a build
folder of its own (the top's ECO chain read the seventh pass's views at the
time), on the fourth pass's database copied into ``steps/passes``. It
removed ten hold buffers on ten input paths, with 4.7 to 6.9 ps of hold left
by its estimate, and rerouted ten nets (router violations 71, 36, 36, 3, 2, 2, 0)::

   eco bank final: write_data_q[54]$_DFF_P_/D setup -1.2 ps, eco_hold_31312021 removed (9.3 ps at FF), hold left about 6.6 ps
   eco bank final: write_data_q[23]$_DFF_P_/D setup -0.0 ps, eco_hold_31612024 removed (9.7 ps at FF), hold left about 5.7 ps
   eco bank final: 10 hold buffers removed

The flow's final report then read setup +4.73 ps at SS (``write_attr_q[1]``)
and hold +3.51 ps at FF (``write_data_q[142]``, a path the step did not
touch). ``make abstract-bank`` wrote the three views (23:22), whose LEF is
the same as the fourth pass's and whose mean register latency reads
213.5 ps against 213.1. The picture is the final database:

.. image:: attribute_bank_route_seventh_final.png
   :width: 400

Sign-off after the last step
----------------------------

The whole run (``signoff run signoff/attribute_bank.toml -j 2 --record``,
23:33 to 00:12, beside the top's eleventh try) passed every check but one:
the slack check failed only because nothing failed under the pending row
``attribute_bank:slack`` any more::

   FAIL  slack        54 of 55 items passed, 1374 s
           fail pending/*: nothing fails under the pending row attribute_bank:slack: remove the row

With the row removed, the whole run was made again
(``signoff run signoff/attribute_bank.toml -j 4 --record``, 00:14 to 00:37)::

   PASS  slack        54 of 54 items passed, 472 s
   PASS  drc          3 of 3 items passed, 1312 s
   PASS  mutants      2 of 2 items passed, 1402 s
   SIGNOFF PASS attribute_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The partition is signed off on the current RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - Fourth pass
     - After the last step
   * - Setup at SS
     - -1.2 ps (``write_data_q[54]``, 2 endpoints)
     - +5.1 ps (``write_attr[1]`` to ``write_attr_q[1]``)
   * - Hold at FF
     - +3.4 ps
     - +3.6 ps (``write_data[142]`` to ``write_data_q[142]``)
   * - Port register skew
     - 26.5 ps (``write_data_q[23]``)
     - 29.2 ps at FF, 26.1 ps at SS (``write_data_q[23]``)
   * - Cell area
     - 4,949.7 um2
     - 4,948.9 um2
   * - Power (sign-off's figure)
     - 36.31 mW
     - 36.30 mW
   * - IR drop
     - 0.35%
     - 0.35%

Timing through the macros is an estimate, because the macro has only a
typical timing view.

Rebuild on a new machine
------------------------

The build machine was replaced, and its build folder with it, so the
partition was built again from an empty build folder by one invocation,
``make abstract-bank FLOW_CORES=10``, from the files of commit ``80b0b2d``
(the same RTL and flow files as above; the pass loop now takes the first
pass's two DRT-1231 stops itself). It started at 02:29 and wrote the views
at 06:33, 4 h 4 min later, with a CI run beside it for 20 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Figures, against the first build above
   * - synthesis, floorplan, placement, reports, picture
     - 02:38
     - setup -16.2 ps at placement, as before
   * - clock tree, global route and repair
     - 02:46
     - setup -19.0 ps at global route, as before
   * - detailed route
     - 03:41
     - 55 minutes; violations 19,905, 5,803, 4,791, 273, 29, 3, 3 and 0, as before
   * - fill, final report, GDS, picture
     - 03:45
     - setup +1.91 ps (``write_data_q[194]``), hold -15.76 ps at FF, as before
   * - first ECO pass, three runs
     - 04:35
     - the first two runs stopped on DRT-1231, as before; the third's
       router violations 2,382, 270, 226, 10, 0 and setup -16.87 ps, as before
   * - second, third and fourth passes
     - 06:01
     - router violations as in the table above, pass by pass
   * - last ECO step
     - 06:28
     - router violations 71, 36, 36, 3, 2, 2, 0; setup +4.73 ps at SS
       (``write_attr_q[1]``), as before
   * - final report, GDS, picture, three views
     - 06:33
     - mean register latency 213.5 ps, as before

Every figure that the first build recorded came out the same, so the
layout is taken to be the one that was signed off; the whole sign-off run
below was made again on it, since its record went with the old build
folder.

The whole run on the rebuilt layout (``signoff run
signoff/attribute_bank.toml -j 4 --record``, 06:37 to 07:03, beside the
top's placement and tree step)::

   PASS  slack        54 of 54 items passed, 573 s
   PASS  clocks       15 of 15 items passed, 958 s
   PASS  drc          3 of 3 items passed, 1158 s
   PASS  mutants      2 of 2 items passed, 1221 s
   SIGNOFF PASS attribute_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its recorded figures (setup +5.102 ps, hold +3.607 ps, cell area
4,948.9 um2, power 36.304 mW) are those of the run above, so
``runs/signoff.csv`` did not change.

Margin step
-----------

Two of the project's own figures on this layout fell short: the targets run
read 42.8 ps of setup margin at the partition's SRAM inputs against the
45 ps of the requirements, and flat timing over both levels read hold
-0.08 ps at FF at a write-transpose scan input in ``bank_0`` (-0.01 ps in
``bank_2``).

Diagnosis, on the last ECO step's database with the flow's extraction, in
sessions of their own (``func`` at SS, ``func``, ``bist`` and ``shift`` at
FF):

* The worst SRAM input, ``u_macro_port_2/u_sram/u_macro/we_in`` at
  42.77 ps, is reached from ``read_attr_q[1]`` beside the spine edge through
  two wire buffers, the read path's row compare (``XOR2x2``, ``AND3x1``) and
  the macro port's write-enable logic (``BUFx2`` driving 12 loads at 82 ps
  of slew, ``INVx1`` driving 11 at 96 ps, ``OA211x2``), most of it in
  standard-Vt cells. The macro is clocked off ``clkbuf_0_clk_regs`` by a
  buffer of its own, 127.5 ps before the register at SS in flat timing,
  which leaves the path 731.6 ps after the register's clock edge, of which
  it took 688.8 ps. Thirteen more inputs were under 50 ps, all addresses or
  write enables of the same kind, the worst ``u_macro_port_1`` ``addr_in[7]``
  at 44.0 ps. The flow repairs setup to zero, and no step aimed at the
  45 ps.
* The hold miss at ``u_write_transpose/gen_group[0].gen_component[2].lane_data[155]``
  ``/SI`` read +5.26 ps alone on the flow's extraction (+3.6 ps at
  sign-off): a scan path from ``drain_mask[11]`` on the register tree to a
  register on a gated capture clock 31 ps later, behind one hold buffer.
  The ECO passes repaired hold to 6 ps, and 216 register-to-register
  endpoints, all scan inputs, were under 10 ps at FF in some mode. The
  others under 10 ps start at the partition's inputs and are judged at the
  top.

``flow/eco_bank_margin.tcl`` is the new last step of ``make eco-bank``
(``flow/flow.mk``), on the last ECO step's result, which is now kept in a
folder of its own. ``make eco-bank FLOW_CORES=8`` with ``-o`` for every
digest ran it (14:57 to 15:36):

.. list-table::
   :header-rows: 1

   * - Item
     - Figures
   * - threshold-voltage swaps
     - one round, 29 cells of the worst paths to low Vt (13 ``OA21x2``,
       5 ``OR3x1``, 4 ``BUFx2``, 3 ``AND3x1``, ``BUFx6f``, ``INVx1``,
       ``OA211x2``, ``XOR2x2``); SRAM input setup 42.77 to 56.87 ps
       (``u_macro_port_3`` ``addr_in[1]``), none under 50 ps
   * - hold buffers
     - 216 on 216 scan inputs in one pass, none spared for setup
   * - detailed route
     - 432 nets rerouted, router violations 1,162, 166, 148, 3, 0
   * - final report, GDS, picture
     - setup +4.65 ps at SS (``write_attr_q[1]``), hold +3.78 ps at FF
       (``write_data_q[142]``, a path from an input)

Read again on the result in the same kind of session: the SRAM inputs had
at least 56.85 ps at SS, and every register-to-register endpoint at least
9.53 ps of hold at FF in ``func`` and ``shift``.

``make abstract-bank`` (15:36 to 15:39) wrote the three views again. The
LEF is unchanged, so it was not replaced, and the Liberty arcs moved by
about 0.02 ps (mean register latency 213.6 ps against 213.5).

.. image:: attribute_bank_route_seventh_margin.png
   :width: 400

The whole sign-off run (``signoff run signoff/attribute_bank.toml -j 8
--record``, 15:36 to 15:51)::

   PASS  slack        54 of 54 items passed, 238 s
   PASS  clocks       15 of 15 items passed, 661 s
   PASS  drc          3 of 3 items passed, 778 s
   PASS  mutants      2 of 2 items passed, 846 s
   SIGNOFF PASS attribute_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its recorded figures: setup +3.675 ps, hold +4.188 ps, cell area
4,964.7 um2, power 36.318 mW (``runs/signoff.csv``).
