Top route
=========

First try
---------

The top of RTL commit ``92416ae`` at 32 chunks was placed and routed on the
views of the partition's second route (`Partition route, second pass
<bank_route_second.rst>`_), with its mean register latency of 244.7 ps at SS.
The ORFS steps of ``place-top`` and ``route-top`` were called by hand with the
partition's ``base`` results in place of its ECO results, which did not route.
The flow of commit ``70750b4`` built the clock tree and everything after it.
The build machine was replaced during detailed routing, which ended the run
and lost its results; what stands below is what the logs had shown until
then.

Placement
~~~~~~~~~

The top placed with 25,034 cells (3,973 scan flops) at -6.8 ps of setup slack
(TNS -20.0 ps) at SS. The register-domain chain now ends on
``u_reg_reset/sync_stage[1]``. Before commit ``512da34`` the first-stage
pattern never matched the database's escaped names, and the chain ended on
``sync_stage[0]``.

Clock tree
~~~~~~~~~~

The tree took five tries, each stopped in the clock tree step.

.. list-table::
   :header-rows: 1

   * - Try
     - Outcome
     - Change
   * - 1
     - the macro branch of the second clock pin of a table macro had the
       first one's name and was not created
     - branch buffers named by pin (``182632a``)
   * - 2
     - delay buffers bypassed while the mean of all registers stayed above the
       partitions' mean (472.6 ps) took the ungated registers to about 360 ps
       and left the gated ones at 520 to 565 ps; hold repair stopped at 5,913
       buffers with -125 ps left (RSZ-0060)
     - each delay buffer bypassed only while the registers below it are late
       (``e4dbc43``)
   * - 3
     - registers at 450 to 584 ps, but table macro 0 was fed from the buffer
       above a partition's clock pin, at 218 ps
     - a buffer feeding a partition is no leaf, and each macro pin stays on
       its own clock port's tree (``17aa480``)
   * - 4
     - macro pins at 459 to 472 ps against a register mean of 484 ps; hold
       repair stopped at 5,887 buffers with -78 ps left, on the write inputs
       into the gated write registers, which sit up to 100 ps after the mean
     - repair may add hold buffers up to 60% of the cells (``70750b4``)
   * - 5
     - 6,480 hold buffers, setup -44.1 ps and hold +9.1 ps on placement
       estimates
     -

The worst hold path of try 4 shows the cause::

   u_register_port/answer_data[11]$_SDFFCE_PN0P_/SI  581.13  445.78  -135.35

The scan input is timed from the mean arrival, 426 ps early, while the flop's
leaf buffer alone takes 116 ps over a long wire and clocks it at 562 ps.

Global and detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing had no overflow (20.6% of M2 to M7). Repair there left setup
at -6.7 ps on 63 endpoints within its margin and added 827 hold buffers, for
hold at +10.0 ps.
Detailed routing had reached its second iteration (10,989 and then 2,130
violations) when the machine was replaced.

Second try
----------

The top of RTL commit ``92416ae`` at 32 chunks was placed and routed again on
the new build machine with the flow of commit ``c8cfd21``, by the ORFS steps
of ``place-top`` and ``route-top`` called by hand, on views of the partition
written from its global route (`Partition route, third pass
<bank_route_third.rst>`_; mean register latency 282.7 ps at SS, against
270.6 ps on the routed partition). The partition's routed ``base`` layout
was merged into the GDS.

Placement
~~~~~~~~~

A first placement on this machine showed ``scan_in`` ports that drove the
partitions' ``scan_in`` pins with no buffer, 418 ps of slew on 58 fF::

   1   58.4  418.5  391.3 1388.4 ^ scan_in[29] (in)
             908.0    0.0 1388.4 ^ bank_2/scan_in[7] (attribute_bank)

``func`` holds ``scan_in`` by case analysis, and ``buffer_ports`` skips such
inputs, so ``flow/pre_resize.tcl`` now gives each ``scan_in`` port a buffer
(``c8cfd21``). The top then placed with 25,230 cells (3,973 scan flops, 38
``scan_in`` buffers), 81.9% of the core with the macros, at setup -33.0 ps
(TNS -139.6 ps) at SS, and ``make check-floorplan`` passed every item (die
1.200, channel 10.752 um, chains of 784 and 53 flops).

Clock tree
~~~~~~~~~~

75 leaf buffers were moved to their sinks. The ungated trunk took no trim
(ungated registers 622.2 ps against a mean of 622.0 ps), and 18 delay buffers
above registers alone were bypassed to bring the registers from 622.0 ps to
562.6 ps against the partitions' mean sink arrival of 558.5 ps. The table
macros' clock pins came at 532 to 545 ps. Repair added 5,297 hold buffers and
left setup at -88.4 ps and hold at +9.8 ps on placement estimates.

Global route
~~~~~~~~~~~~

No overflow (20.2% of M2 to M7). Repair ended at setup -104.0 ps on
``u_register_port/reg_rdata[29]`` SI from ``scan_in[5]`` and added 531 hold
buffers, for hold at +10.0 ps. That path is an artefact of the repair
constraints: ``flow.sdc`` times every ``scan_in`` against ``clk`` from the
mean arrival (642 ps), while chain 5 belongs to the register domain, whose
crossing bound of 888.8 ps then counts the clock latency into the data. In
``func`` sign-off holds ``scan_in`` and in ``shift`` the register domain runs
on ``clk``, so sign-off does not time this path; the repair constraints should
give chain 5's input its own clock.

Detailed route
~~~~~~~~~~~~~~

Detailed routing ran on 6 threads beside the partition's detailed routing and
did not converge::

   violations 10,319, 1,494, 1,302, 140, 90, 76, 74, 66, 66

The report after the fifth iteration shows where: 32 end-of-line keep-outs,
17 shorts, 16 spacing and 11 cut and end-of-line faults, on the write port's
pins at the north edge of the spine (``write_data`` against ``write_data`` on
M4, M5 and M7 at y = 293.5 um, the die's edge being 293.76 um) and on
``fetch_rsp_data`` pins at the south edge against a VDD strap on M5::

   srcs: net:fetch_rsp_data[172] net:VDD
   bbox = (157.0310, 0.2470) - (157.0330, 0.3710) on Layer M5
   srcs: net:write_data[515] net:write_data[219]
   bbox = (152.1600, 293.5090) - (152.1840, 293.6110) on Layer M5

These are pin-access faults of the 1,068 write pins that the plan puts in the
69.5 um of the spine's north edge at one track apart, and of pins placed on an
M5 supply strap's track; more iterations do not remove them. The run was
stopped in its ninth iteration, at about 7 minutes an iteration with 55 of the
64 allowed still to come, and detailed routing was started again from the
same global route with ``DETAILED_ROUTE_END_ITERATION=12`` on 12 threads, so
that the layout is written with its faults counted. The pins need room: two
tracks apart or a second layer pair, and no pin on a supply strap's track, at
the next placement of the top.

The bounded detailed route took 1 h 40 min on 12 threads and ended after its
twelfth iteration with 21 violations; on 12 threads the router took another
course than on 6 (10,319, 1,494, 1,302 and then down to 28, 26, 26 and 21).
All of them lie at the write port's pins on the north edge (y = 293.4 to
293.7 um) and at one ``fetch_rsp_data`` pin on the south edge::

   10 Metal Spacing, 6 Short, 3 Lef58EolKeepOut, 2 Lef58CutSpacingTable
   15 write_data against VDD, 5 write_data against write_data,
    1 fetch_rsp_data against VDD

Fill, the flow's final report and GDS followed (``do-finish``, ``do-gds``
with the partition's routed ``base`` GDS merged). The flow's own figures, on
its extraction and the repair constraints, were setup -60.6 ps at SS on the
register-domain scan input artefact above (every other endpoint met, the
table macros' read address with +2.6 ps), hold -18.7 ps at FF on
``u_register_port/answer_data[9]`` SI, register latency 201.5 ps (partition
clock pins) to 640.5 ps (top registers) at SS, and a worst static drop of
16.8 mV with the flow's feed over every top strap.

.. image:: phonolite_mac_route.png
   :width: 400

Sign-off
~~~~~~~~

``signoff run signoff/phonolite_mac.toml -j 13 -D variant=base -D
bank_views=build/flow/attribute_bank/abstract_base -D
bank_gds=build/flow/attribute_bank/results/asap7/attribute_bank/base/6_final.gds
--record`` judged this layout with the routed partition's views and GDS in
43 minutes (drc alone ran from the 17th minute to the 43rd) and ended
``SIGNOFF FAIL``: 11 checks passed, 13 failed and 5 stayed open (levels,
because the partition's run is not PASS, and the write-rate goal among them).
It added the top's figures to ``runs/signoff.csv`` (power 198.2 mW).

.. list-table::
   :header-rows: 1

   * - Class
     - Checks
     - Result
   * - passed
     - lock, placement, size, design, equiv, grid, coverage, bench, power,
       gatesim, mutants
     - 
   * - passed, their pending rows now removed
     - parasitics, corners, crossings, exceptions, constrained, sdc
     - each failed only because its row from before the route had nothing
       left to cover
   * - structure
     - unread inputs
     - 25 inputs that the register port ignores by its specification
       (``reg_addr`` bits 1:0, ``reg_wdata`` bits 31:9); now listed under
       ``[[allow]]`` with that reason, for the next run
   * - timing
     - slack
     - setup -1.3 ps at SS on 5 table-macro read-address inputs; hold -10.7
       ps at SS from the partitions' ``read_data`` to the fetch crossbar (the
       views the top was built on gave the partition 12 ps more latency than
       its routed layout has), -18.7 ps at FF on register-domain scan inputs,
       -489 ps in ``shift`` on the register-domain chain from ``scan_in[5]``
   * - clocks
     - clocks
     - port register skew 82.1 ps at SS (limit 44.4 ps), 389 ps in
       ``shift`` on the register domain (limit 250 ps); clock slew at TT
       109.9 ps on 3 pins
   * - electrical
     - electrical
     - slew up to 442 ps on 19 write-ingress pins; 32 ``scan_out`` ports of
       the partitions' chains with no port buffer
   * - power
     - ir
     - static drop 2.53% (VDD) and 2.43% (VSS) at the table macros, against
       the top's share of 1.5%
   * - layout
     - routing, lvs, drc, macros
     - the 21 router faults and 6 shorts at the die's edges; 5 of M5.AUX.3
       (M5 may not bend) and 1 of V4.S.1-2-3 at the same pins, on 216 of
       the die's 1,080 windows; the partition
       LEF in the database (from its global route) differs from the routed
       partition's LEF in 10 obstruction layers
   * - logic
     - rtl
     - 548 RTL registers and 240 netlist registers found no partner by name
       (two-dimensional arrays), and their next states, 6 ``reg_rdata``
       outputs and 36 table-macro inputs were then not matched; the
       synthesis-against-layout comparison (equiv) passed

The register-domain chain misses hold in ``shift`` because the repair
constraints hold ``scan_mode`` and time ``scan_in[5]`` against ``clk`` from
the mean arrival, so no hold repair saw that chain with the register domain on
``clk``, where its registers are clocked up to 907 ps at SS.

Third try
---------

The top of RTL commit ``a767f60`` at 32 chunks, with the top synthesis of
``75948eb`` (register arrays kept as registers) and the flow of ``dfc7852``
(pins clear of M5 strap ends, M5 and M6 straps at 2.7 um and M7 at 5.4 um,
the register domain's shift clock balanced and its chain repaired at that
clock, port buffers on the partition-driven outputs), was placed and routed
by the ORFS steps called by hand on the views of the partition's third
routed pass, beside the partition's make chain.

- Placement: 100 strap spans excluded from the pins, 32 port buffers on
  partition-driven outputs, ``make check-floorplan`` passed every item.
- Clock tree: 5,493 hold buffers; the shift clock step bypassed 27 delay
  buffers and brought the register domain in ``shift`` from 1,000.9 ps to
  570.6 ps against a ``clk`` mean of 547.9 ps; ``scan_in[5]`` was then timed
  29.0 ps after ``reg_clk`` at the multiplexer and took 26 hold buffers.
- Global route: no overflow (M5 31.9%, M6 9.5%, M7 9.7%).
- Detailed route on 7 threads, 2 h 28 min, converged to zero::

     10929 1846 1403 100 33 33 14 14 6 6 6 3 3 1 1 1 1 4 4 1 1 0

  The faults of the middle iterations sat at the south edge near
  x = 191 um (``fetch_rsp_data`` pins) and at the east edge on M6 by the
  supply straps (``scan_out``), not at the north edge.

.. image:: phonolite_mac_route_third.png
   :width: 400

Sign-off of seven checks (``--only slack,clocks,electrical,ir,routing,macros,rtl``,
``-D variant`` pointed at these results) was started at the end of the
session. Read before the session's end: macros and rtl passed (their
pending rows are removed: the LEF now matches, and no register lacks a
partner); electrical fails on 8 write-ingress pins at up to 375.5 ps of
slew (the 32 ``scan_out`` ports now pass); slack fails by -8.2 ps of setup
and -5.2 ps of hold in ``func``, and by -63.6 ps of hold in ``shift`` on
``reg_write`` into the register port, while the -489 ps on the register
domain's chain is gone. ir and routing then passed as well (the drop
within the top's 1.5% share on the new grid, no router fault), and their
pending rows are removed; the clocks result had not come when the session's
records were written and is not recorded. No whole run, DRC or LVS was
made on this try.

Fourth try, built by make
-------------------------

The top of RTL commit ``92416ae`` at 32 chunks, built by ``make route-top
FLOW_CORES=12`` from the committed files of commit ``366e7ff`` on the views of
the partition's fourth pass (``build/flow/attribute_bank/abstract``, mean
register latency 252.9 ps), from synthesis to GDS in 3 h 19 min, beside a
three-thread trial of the slew step below. Changes against the third try:
pins kept clear of the M6 straps' ends on the east and west edges (123 strap
spans excluded on the four edges), and the register port's data inputs timed
for hold from the point where ``shift`` launches them (``doc/constraints.rst``).

- Floorplan and placement: ``make check-floorplan`` passed every item (die
  352.5 x 293.8 um, channel 10.75 um, spine 69.6 um, 1,706 ports on their
  edges, 6 chains, the longest 784 flops, the register domain's chain 53).
- Clock tree: 5,128 hold buffers in the first repair; the shift clock step
  bypassed 25 delay buffers and brought the register domain in ``shift`` from
  948.5 ps to 544.4 ps against a ``clk`` mean of 535.3 ps; ``scan_in[5]`` and
  the register port's inputs were then timed 42.6 ps after ``reg_clk`` at the
  multiplexer, and the second repair added 17 hold buffers. Setup -44.6 ps
  at SS on placement parasitics.
- Global route: no overflow (M2 17.6%, M3 37.5%, M4 12.0%, M5 31.3%, M6
  8.8%, M7 10.8%); repair left setup at -5.8 ps and hold at +10.0 ps on
  estimated parasitics, with 487 hold buffers.
- Detailed route on 12 threads, 2 h 31 min, to zero violations in 42
  iterations::

     11788 1994 1358 76 15 14 14 ... 1 1 0

  The last faults were metal spacing and two M2 shorts between
  ``fetch_rsp_data`` pins on the south edge and VSS, and spacing on the
  chunk allocator's gated clock nets.
- Final report (flow's extraction): setup +20.4 ps at SS, hold -0.07 ps at
  SS and -13.3 ps at FF, static drop 1.13% of VDD at the top's cells.
  31,697 standard cells besides 3,684 taps (9,536 repair buffers, 3,973
  scan flops), 4,116 um2 of cells.

.. image:: phonolite_mac_route_fourth.png
   :width: 400

Sign-off of the fourth try (``signoff run signoff/phonolite_mac.toml -j 6
-D variant=base --record``, the whole run on the database before the ECO
stage, 74 minutes beside the ECO stage's detailed route)::

   SIGNOFF FAIL phonolite_mac (not signed off): 22 passed; failed: drc, lvs; open: slack, clocks, electrical, levels, goals

- drc and lvs: every layout item passed. They failed only because their
  pending rows had nothing left to cover, and the rows are removed: the top's
  GDS is clean against the deck and matches its netlist for the first time.
- Passed besides: placement, size, design, structure, equiv, grid,
  parasitics, corners, crossings, routing, macros, coverage, power, ir, bench,
  gatesim, exceptions, constrained, sdc, rtl, mutants.
- slack (open): setup is met in every mode and corner (+6.1 ps at SS). Hold
  misses by 4.6 ps at FF in ``func`` and ``bist`` (6 endpoints,
  ``prim_id[8]`` to ``u_primitive_queue/port_id[8]``), and by 75.1 ps in
  ``shift`` at SS (17 endpoints; 29 at FF) on the register domain's inputs
  from the ports: ``bist_start`` to ``u_bist_start_sync/sync_stage[0]``,
  ``reg_wdata`` to ``request_clear``, and ``scan_in[5]``. The repair
  constraints count these from a fixed offset, 42.6 ps after ``reg_clk`` at
  the multiplexer, without the 5% derates that ``shift`` applies to about
  450 ps of ``clk`` tree ahead of both launch and capture; ``bist_start`` was
  left out of the new constraint, although it is sampled in the register
  domain.
- electrical (open): slew at SS up to 375.3 ps against 320 on 8 pins
  (``scan_in_buffer_36``, ``place4978`` and write-ingress drivers on long
  nets).
- clocks (open): port register skew 62.6 ps at SS against 44.4 (393 of
  1,647 port registers; ``u_fetch_crossbar`` lane registers at up to 536 ps
  against a mean of 474 ps), 48.2 ps at TT and 49.3 ps at FF; clock slew at TT
  81.3 ps on one pin (``u_chunk_allocator/error_set[3]``).
- levels (open): the partition's run is not PASS (its clocks check); goals
  (open): the bench's write rate, 99% against 100%.

A slew step after the ECO stage (``flow/eco_slew.tcl``: ``repair_design`` on
the extracted parasitics, legalization of the new cells only, a local route)
was tried on the third try's database with three threads: it resized 12 cells
and added 6 buffers on 28 nets. Its detailed route stopped once on DRT-1231
(no access point on an untouched scan-enable pin), went on after that net's
wires were destroyed, and had not converged (513 violations after its first
iteration) when it was stopped to free the cores. A shift-hold repair that read
``shift.sdc`` in the same session was tried on the fourth try's database
without routing and taken out: under ``shift.sdc`` with both corners loaded,
the flow's session read -507.9 ps of hold, against sign-off's -75.1 ps, and
227 endpoints kept failing after 1,333 buffers. That difference is not
explained.

``make eco-top FLOW_CORES=6`` (the ECO stage and then the slew step) was
started on this database. The ECO stage's timing read setup +20.4 ps and hold
-13.3 ps on the flow's extraction; it removed no hold buffer, added 173 hold
buffers and swapped 4 cells to LVT (setup +15.2 ps, hold +6.0 ps), and
rerouted 320 nets. Its detailed route converged in five iterations (843,
280, 266, 16, 0 violations), and its final report read setup +9.1 ps at SS
and hold +3.2 ps at FF. The stage took about 1 h 40 min on 6 threads beside the
sign-off run. The slew step then stopped at once: it read ``6_final.sdc``,
which the final report does not write (a later ORFS copy step does). It now
reads the ECO stage's ``6_1_fill.sdc``, but it has not been run again, so the
ECO stage's database has no GDS and no sign-off run yet.

Fifth try, built by make on a new machine
-----------------------------------------

The build machine was replaced between sessions. The partition was rebuilt
first (``make abstract-bank FLOW_CORES=14``, `Partition route, fourth pass
<bank_route_fourth.rst>`_, with the same routed database and views as the
fourth pass). The top of RTL commit ``92416ae`` at 32 chunks was then built by
``make views FLOW_CORES=14`` from the committed files of commit ``d4e5d93``,
whose only change against the fourth try is in the repair constraints
(``constraints/phonolite_mac/flow.sdc``, ``doc/constraints.rst``): the
register domain's shift inputs count from an offset that takes the
early launch and the late capture under ``shift``'s derates, and
``bist_start`` is launched from ``clk`` as ``shift`` launches it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 8 min
     - 1,706 ports, 6 chains (``build/flow/phonolite_mac/scan_map.txt``)
   * - clock tree and repair
     - 9.2 min
     - 5,461 hold buffers in the first repair; the shift clock step
       bypassed 25 delay buffers and brought the register domain in
       ``shift`` from 943.2 ps to 545.3 ps against a ``clk`` mean of 533.7
       ps; ``scan_in[5]`` and the register port's inputs were then timed
       1.6 ps after ``reg_clk`` at the multiplexer (9.5 ps at SS, 1.6 ps at
       FF, against a single 42.6 ps before), and the second repair added 65
       hold buffers; setup -45.2 ps on placement parasitics
   * - global route and repair
     - 4.9 min
     - no overflow (M2 17.6%, M3 37.7%, M4 12.2%, M5 30.9%, M6 8.7%, M7
       11.5%); setup -2.3 ps, hold -6.0 ps at the table's read address
   * - detailed route
     - 60 min
     - 11,101, 1,850, 1,375, 77, 31 ... 3, 2, 1 violations; it stopped at
       its iteration limit with one M7 spacing fault between
       ``fetch_rsp_data[18]`` and VSS at the south edge (y = 0.3 um)
   * - fill, final report, GDS, picture
     - 3 min
     - flow's extraction: setup -29.0 ps at SS (``write_meshlet[1]`` to
       ``u_write_ingress/write_ready``), hold -6.3 ps at SS and -0.5 ps at
       FF; static drop 1.06% (VDD) and 1.34% (VSS) at the top's cells

The chain to the routed top took 1 h 45 min on 14 threads with no other run
(``make`` started 22:14:41 and the base GDS was written at 23:40).

.. image:: phonolite_mac_route_fifth.png
   :width: 400

A sign-off run of three checks on this database (``signoff run
signoff/phonolite_mac.toml -j 3 -D variant=base --only
slack,clocks,electrical``) read:

- Hold in ``shift``: -6.3 ps at SS (a chunk allocator scan path), -3.0 ps at
  TT and -6.6 ps at FF (``reg_req`` to ``u_register_port/reg_rdata[29]``, 21
  endpoints, 60 ps in all), against -75.1 ps at SS on 17 register-domain
  inputs in the fourth try. The new offset closes most of that miss; the
  rest is left to the ECO stage.
- Setup -29.3 ps at SS in ``func`` and ``bist`` on 30 endpoints, all behind
  ``write_meshlet[1]``: the port's buffer stood 128 um from its pin among its
  loads, so the port's own driver (``BUFx2``, as the constraints give every
  input) drove 34 fF of wire in 140 ps. 24 input ports had their buffer over
  60 um from the pin. A trial with the buffer at the pin (placement
  parasitics for every net) read +21.8 ps there; hold through that port fell
  by 20 ps, and through the table's ``fetch_prim`` inputs by up to 13 ps.
- Hold in ``func`` -5.2 ps at FF (``fetch_prim[4]`` to the table's read
  address, 9 endpoints) and -6.3 ps at SS; slew up to 363.3 ps at SS on 9
  pins (write-ingress drivers, ``place4977``, ``scan_in_buffer_11``).

The ECO stage then stopped ten minutes into its detailed route on DRT-1231
(no access point on ``u_fetch_crossbar/g_lane[1].lane_register[106]/SI``, a
pin of a net that the stage had not touched). The top's ECO stage now runs
the shared stage through ``flow/eco_top.tcl``, which routes again past
DRT-1231 with the retry that the slew step had (``flow/route_retry.tcl``),
and the slew step first moves the buffers of input ports that miss 30 ps of
setup and keep 30 ps of hold to their pins (on this database
``write_meshlet[1]`` and ``write_meshlet[3]``). The partition's ECO stage is
unchanged, so the partition was not rebuilt.

Sign-off of the fifth try (``signoff run signoff/phonolite_mac.toml -j 4
-D variant=base --record``, the whole run on the database before the ECO
stage, 54 minutes beside the ECO stage)::

   SIGNOFF FAIL phonolite_mac (not signed off): 23 passed; failed: routing; open: slack, clocks, electrical, levels, goals

- Passed: lock, placement, size, structure, design, equiv, grid, crossings,
  lvs, macros, parasitics, corners, bench, coverage, power, ir, gatesim,
  constrained, exceptions, sdc, rtl, mutants, drc (the deck on 216 of 1,080
  windows, as it draws them).
- routing (failed, now a pending row): the one M7 spacing fault between
  ``fetch_rsp_data[18]`` and VSS at (191.06, 0.33) um that detailed routing
  left at its iteration limit.
- slack, electrical, clocks (open): as read above, with setup -29.3 ps, hold
  -6.6 ps; port register skew 66.9 ps at SS against 44.4 (289 of 1,647
  registers, ``u_fetch_crossbar`` lane 0 and 1 registers at up to 538.6 ps
  against a mean of 471.6 ps), 50.8 ps at TT and 51.5 ps at FF; clock slew
  at TT 120.8 ps on one pin (``u_write_ingress/group_blocked``).
- levels and goals (open): the partition's run is OPEN on its clocks, and the
  bench's write rate is 99% against 100%.

Cause of the port register skew, read on the tree database with placement
parasitics: the clock gates of fetch lanes 0 and 1 are fed through 14 delay
buffers of their own (``u_fetch_crossbar/delaybuf_36_clk`` to ``_49``, about
266 ps) and reach the gates at 560 ps against 503 ps for lane 2 and 477 ps
for the primitive queue's gates; their 256 registers sit 63 ps after the
``clk`` mean. Trimming that chain at the tree step, as the flow already
trims the ungated trunk, is the next change; it has not been tried.

ECO stage: the first make run (commit ``308c6cb``) went past DRT-1231 by
routing again in the same session, and stuck at 507 violations for 20
iterations (499 of them M2 spacing between the gated clock nets'
double-spaced wires and the rails, on nets that it had not touched); it was
stopped. From commit ``6558b90`` a step that meets DRT-1231 lists the net
and stops, and make runs the step again from its input with the listed nets
rerouted. ``make views FLOW_CORES=14`` then took 1 h 37 min from the routed
top to both levels' views in ``build/views``:

- ECO stage, three runs (19, 20 and 27 minutes): each removed no hold
  buffer, added 29 hold buffers and swapped 25 cells to LVT (flow's figures
  setup -28.9 ps, hold +4.3 ps), and rerouted 58 nets. The first run stopped
  on DRT-1231 at ``u_fetch_crossbar/g_lane[1].lane_register[106]/SI`` and the
  second at ``u_chunk_allocator/g_meshlet[2].vertices_q[2]/SE``. The third
  rerouted both nets and routed 462, 254, 253, 2 and then 1 violation to its
  24-iteration limit.
- Slew step (24 minutes): it moved the buffers of ``write_meshlet[1]``
  (setup -29.0 ps) and ``write_meshlet[3]`` (+7.4 ps) 128 um to their pins,
  and repair_design found 50 slew violations on the extracted parasitics. It
  resized 21 cells and added 6 buffers on 29 nets (the write-ingress
  inverters, ``scan_in_buffer_11``, ``place4977``). Its route went 705, 176,
  172, 4 and then 1 to its limit.
- Final report (flow's extraction): setup +15.2 ps at SS (the table's
  ``wen_in``), hold +7.4 ps at SS and +1.3 ps at FF; static drop 1.06% (VDD)
  and 1.35% (VSS). 32,340 standard cells besides 3,684 taps (10,189 repair
  buffers, 3,973 scan flops). One router fault is left: an M6 short between
  ``fetch_rsp_data[380]`` and ``fetch_rsp_data[18]`` at the south edge
  (190.8, 0.08 um), at the pins beside the M7 fault of the routed database.

Sign-off after the ECO stage (``signoff run signoff/phonolite_mac.toml -j 10
--record``, the whole run on the final database, 21 minutes beside flat
timing)::

   SIGNOFF FAIL phonolite_mac (not signed off): 22 passed; failed: lvs, electrical; open: routing, slack, clocks, levels, goals

- Passed: lock, placement, size, structure, design, equiv, parasitics,
  corners, grid, crossings, bench, coverage, macros, power, ir, gatesim,
  constrained, exceptions, sdc, rtl, mutants, drc.
- electrical (failed only on its pending row): slew, capacitance and fanout
  pass at every corner, so the slew step cleared the 9 pins; the row is
  removed.
- slack (open): setup is met in every mode and corner (+14.6 ps at SS, was
  -29.3 ps). Hold misses by 3.7 ps at FF in ``func`` (``fetch_valid`` to the
  table's read address, 3 endpoints), 2.3 ps in ``bist``, and 5.7 ps in
  ``shift`` at FF (``reg_req`` to ``u_register_port/reg_rdata[29]``, 14
  endpoints, 32 ps in all).
- lvs (failed, now a pending row) and routing (open): the M6 short between
  ``fetch_rsp_data[18]`` and ``fetch_rsp_data[380]`` at the south edge.
- clocks (open): port register skew 65.9 ps at SS, 51.6 ps at TT, 52.2 ps
  at FF; clock slew at TT 120.6 ps on ``u_write_ingress/group_blocked``.
- levels and goals (open): as before the ECO stage.

Flat timing on this database and the rebuilt partition (``make flat-timing
CHECKS_THREADS=2``, 24 minutes beside the sign-off run)::

    mode  corner  setup_wns_ps  hold_wns_ps  hold_violators  result
    func      SS          1.01         8.00               0    PASS
    func      FF        149.78        -3.11              12    FAIL
    bist      FF        149.78        -3.11              12    FAIL
   shift      SS        465.12         8.00               0    PASS
   shift      FF        645.68        -3.11              13    FAIL

Every mode passes setup. Hold misses by 3.11 ps at FF inside a partition
(``bank_2/write_data_q[68]``), where the partition alone reads +2.5 ps. This
is the 4 to 6 ps that flat timing reads worse than the block alone. The
fourth try read setup -8.2 ps, hold -5.0 ps and -66.5 ps in ``shift``.

Sixth try, on the partition's fifth pass
----------------------------------------

The top of RTL commit ``92416ae`` at 32 chunks was built by ``make views
FLOW_CORES=14`` from the committed files of commit ``01c0fa5`` on the
partition's fifth-pass views (`Partition route, fifth pass
<bank_route_fifth.rst>`_, second ECO pass). Its ECO stage ran with
``flow/eco.tcl`` of commit ``90f9415``, which only renames clock copies where
a name is taken and changes nothing on a first run. Against the fifth try:

- The tree step matches delay buffers that the tree builder placed inside a
  module (``u_fetch_crossbar/delaybuf_36_clk``), so the block balance
  bypassed five of the 14 ahead of fetch lanes 0 and 1 (their 256 registers
  stood at 619.2 ps before, on placement parasitics), one above 48 chunk
  allocator registers and one above 32 more.
- The ECO stage sources the flow's constraints on the routed parasitics,
  aims hold at 12 ps, splits clock leaves over 60 ps of slew at SS after its
  other edits, and lists once the nets of violations left at its iteration
  limit. The slew step repairs hold to 12 ps on the ECO stage's extraction
  before its own edits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 9 min
     - as in the fifth try
   * - clock tree and repair
     - 12 min
     - 5,298 hold buffers in the first repair (5,461 in the fifth try); setup
       -41.7 ps on placement parasitics (-45.2 ps); the shift clock step
       bypassed all 27 delay buffers ahead of the multiplexer and left the
       register domain in ``shift`` at 578.3 ps against a ``clk`` mean of
       545.6 ps (the fifth try: 545.3 against 533.7 ps)
   * - global route and repair
     - 4 min
     - no overflow (M2 17.9%, M3 37.3%, M4 11.8%, M5 31.7%, M6 8.6%, M7
       11.1%); setup +11.6 ps and hold +10.0 ps (-2.3 and -6.0 ps)
   * - detailed route
     - 45 min
     - 11,215, 1,833, 1,225, 74, 29 ... 2, 1, 0 violations, clean in 16
       iterations (the fifth try stopped at its limit with one)
   * - fill, final report, GDS, picture
     - 2.5 min
     - flow's extraction: setup +14.8 ps at SS, hold -15.1 ps at FF
       (``prim_vertex_2`` inputs to ``u_primitive_queue/port_vertices``)

The chain to the routed top took 1 h 12 min on 14 threads (``make`` started
06:54:40, the base GDS was written at 08:06), against 1 h 45 min for the
fifth try.

A sign-off run of two checks on this database (``signoff run
signoff/phonolite_mac.toml -j 3 -D variant=base --only clocks,slack``) read:

- Port register skew 44.9 ps at SS against 44.4, on one register
  (``u_fetch_crossbar/fetch_rsp_valid``); the fifth try had 65.9 ps on 290.
- Clock slew at TT 211.2 ps on 2 pins (``u_register_port/bist_fail_any``, a
  register hung on an upper net of the register tree), which the ECO stage's
  clock step takes.
- Setup +31.6 ps at SS. Hold -15.0 ps at FF in ``func`` (``prim_vertex_2[1]``
  to ``u_primitive_queue/port_vertices[11]``, 11 endpoints), and -58.9 ps in
  ``shift`` at FF (``u_register_port/request_select[0]`` to
  ``serve_select[0]``, 24 endpoints).

The ``shift`` miss comes from the tree step. In ``shift`` the register
domain runs on ``clk`` through its clock multiplexer, and with every delay
buffer ahead of the multiplexer bypassed the domain still stood 33 ps after
the ``clk`` mean, so paths from ``clk`` registers into it miss hold. The
flow's constraints time that crossing in ``func`` only, between ``clk`` and
``reg_clk``, so neither the tree step's repair nor the ECO stage sees it, and
reading ``shift``'s constraints after the flow's in one session is refused by
the constraints helper (an input delay with a reference pin cannot be
replaced). A hold repair on ``shift``'s constraints needs a step of its own.

.. image:: phonolite_mac_route_sixth.png
   :width: 400

The ECO stage and the slew step then took 1 h 3 min, and ``make views``
ended at 09:09:19 after 2 h 15 min in all:

- ECO stage, two runs (28 and 20 minutes): each read setup +16.0 ps and hold
  -13.6 ps on the flow's constraints sourced afresh, added 350 hold buffers,
  swapped 4 cells to LVT, and buffered 2 registers on upper nets of the
  register tree (``clknet_2_0_0_clk_regs``, ``clknet_2_1_0_clk_regs``); 657
  nets were rerouted. The first run stopped on DRT-1231 at
  ``u_chunk_allocator/g_meshlet[21].chunks_q[9]/SI`` (net
  ``u_reference_counter/_0337_``, which the stage had not touched); the second
  rerouted that net and went 1,113, 301, 281 and 0 violations.
- Slew step (23 minutes): it read setup -16.7 ps and hold -4.4 ps at FF on
  the ECO stage's extraction, added 76 hold buffers to 12 ps, moved the buffer
  of ``write_meshlet[1]`` 129 um to its pin, and resized or added 94 cells on
  slew; its route went 679, 184, 177, 3 and 0.
- Final report (flow's extraction): setup -16.8 ps at SS at the table's
  ``raddr_in[0]``, hold +11.1 ps at FF. 32,279 standard cells besides 3,684
  taps, 4,156 um2. No router violation is left, so the listing of violation
  nets had nothing to do.

Sign-off after the slew step (``signoff run signoff/phonolite_mac.toml -j 8
--record``, the whole run on the final database, 24 minutes beside flat
timing)::

   SIGNOFF FAIL phonolite_mac (not signed off): 23 passed; failed: routing, lvs; open: slack, clocks, levels, goals

- Passed: lock, placement, size, structure, design, equiv, grid, crossings,
  parasitics, electrical, corners, coverage, macros, power, gatesim, bench,
  ir, constrained, exceptions, sdc, rtl, mutants, drc.
- routing and lvs (failed only on their pending rows): the south-edge short
  is gone and both checks pass, so the rows are removed.
- clocks (open): clock slew passes at TT (was 120.6 ps on one pin). Port
  register skew is 50.0 ps at SS against 44.4 on one of 1,647 registers
  (``u_fetch_crossbar/fetch_rsp_valid``); the fifth try had 65.9 ps on 290.
- slack (open): setup -17.8 ps at SS in ``func`` and ``bist`` (``fetch_prim[1]``
  to ``u_primitive_table/u_table_ram_1`` ``raddr_in[0]``, 2 endpoints). Hold
  is met in ``func`` and ``bist``, and misses by 58.9 ps at FF in ``shift``
  (``u_register_port/request_select[0]`` to ``serve_select[0]``, 14 endpoints),
  as on the routed database. The ECO stage's 12 ps hold target put hold
  buffers on the table's read address, which had both margins short, and
  took setup there from +31.6 ps to -17.8 ps.
- levels and goals (open): the partition's run misses setup by 0.15 ps, and
  the bench's write rate is 99% against 100%.

.. list-table::
   :header-rows: 1

   * - Item
     - Fifth try
     - Sixth try
   * - Setup at SS
     - +14.6 ps
     - -17.8 ps
   * - Hold, ``func`` at FF
     - -3.7 ps
     - met
   * - Hold, ``shift`` at FF
     - -5.7 ps
     - -58.9 ps
   * - Port register skew at SS
     - 65.9 ps, 290 registers
     - 50.0 ps, 1 register
   * - Clock slew at TT
     - 120.6 ps, 1 pin
     - passes
   * - Router faults, LVS
     - one M6 short
     - none
   * - Chain to the routed top
     - 1 h 45 min
     - 1 h 12 min

Flat timing on this database and the partition's fifth pass (``make
flat-timing CHECKS_THREADS=2``, 22 minutes beside the sign-off run)::

    mode  corner  setup_wns_ps  hold_wns_ps  hold_violators  result
    func      SS        -32.75        12.08               0    FAIL
    func      FF        143.20        -6.44              85    FAIL
    bist      SS        -32.75        12.08               0    FAIL
   shift      SS        343.33       -13.29               7    FAIL
   shift      FF        577.89       -59.24              99    FAIL

Setup misses at the table's read address as in the top's run, 15 ps worse
flat. Hold misses by 6.4 ps at FF inside ``bank_1`` (``write_data_q[22]``),
where the partition alone reads +5.9 ps, and in ``shift`` as above. Not done:
the ``shift`` hold repair and a hold target that spares the table's read
address; both need a new top build.

Seventh try, on the partition's sixth pass
------------------------------------------

The top was built by ``make views FLOW_CORES=10`` from the committed files of
commit ``fb84629`` on the signed-off partition's views (`Partition route,
sixth pass <bank_route_sixth.rst>`_). Against the sixth try:

- ECO hold buffers spare setup (``flow/eco_hold.tcl``): an endpoint at 6 ps
  of hold or more gets a buffer only while its setup slack, less 50 ps a
  buffer, stays at 10 ps.
- The slew step gives each ``clk`` port register more than 36.4 ps over the
  port registers' mean a clock buffer of its own, fed from above its leaf,
  where its setup slack is 100 ps or more.
- A last ECO step repairs hold under ``shift``'s constraints
  (``flow/eco_shift.tcl``), sparing the setup slack that the flow's
  constraints leave, read just before in a session of its own
  (``flow/eco_setup_slack.tcl``). A trial on the sixth try's final database
  put 77 buffers on the 14 endpoints behind
  ``u_register_port/request_select`` and read ``shift`` hold +12.0 ps, with
  a clean detailed route.

The first start (commit ``a14c773``) was stopped twice. Its detailed route
was killed by the kernel for memory (signal 9, 13 minutes in), while the
partition's sign-off run and a trial of the slew step ran beside it. The
second start showed at its tree step::

   shift clock: clk registers 486.8 ps, 53 register-domain registers in shift 958.5 ps
   shift clock: 0 buffers bypassed, register domain in shift 958.5 ps, clk registers 486.8 ps

The placement repair had put a wire buffer (``u_reg_clock_mux/wire6816``,
BUFx10) between the tree builder's delay chain and the clock multiplexer's
shift input, and the step took only a delay or tree buffer as that pin's
driver. It was stopped, and commit ``fb84629`` walks past such buffers to
the nearest delay buffer on the chain that feeds the pin alone (25 of them;
the next ones up also feed two other sinks).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 5 min
     - as in the sixth try
   * - clock tree and repair
     - 8 min
     - 4,641 hold buffers in the first repair, 165 in the second; setup
       -39.4 ps on placement parasitics; the shift clock step bypassed 25
       delay buffers and left the register domain in ``shift`` at 564.3 ps
       against a ``clk`` mean of 487.6 ps
   * - global route and repair
     - 4.7 min
     - no overflow (M2 17.2%, M3 36.5%, M4 12.1%, M5 32.6%, M6 8.8%, M7
       11.8%)
   * - detailed route
     - 47 min
     - 8,712, 1,515, 1,167, 69, 30 ... 2, 1, 0 violations
   * - fill, final report, GDS, picture
     - 2.5 min
     - flow's extraction: setup -3.65 ps at SS
       (``u_chunk_allocator/range_select[17]``), hold -9.41 ps at FF
       (``u_fetch_pipeline/lookup_attr[2]``)

The chain to the routed top took 1 h 8 min on 10 threads (``make`` started
14:25:14, the base GDS was written at 15:33).

A sign-off run of two checks on this database (``signoff run
signoff/phonolite_mac.toml -j 3 -D variant=base --only clocks,slack --out
build/signoff_top_base_s8``, 20 minutes beside the ECO stage) read:

- Setup -1.4 ps at SS (``write_meshlet[1]`` to
  ``u_chunk_allocator/range_select[17]``, 2 endpoints). Hold -12.5 ps at FF in
  ``func`` (``fetch_attr[2]`` to ``u_fetch_pipeline/lookup_attr[2]``, 34
  endpoints) and -10.3 ps in ``shift`` on the same path; the register
  domain's crossings no longer miss in ``shift``.
- Port register skew 47.6 ps at SS against 44.4 on one register
  (``u_fetch_crossbar/fetch_rsp_valid``, 484.4 ps against a mean of 436.8).
- Clock slew 188.2 ps at TT on ``u_register_port/bist_fail_any``, a register
  hung on an upper net of the register tree, which the ECO stage's clock step
  takes.

.. image:: phonolite_mac_route_seventh.png
   :width: 400

The first ECO chain (commit ``fb84629``) ran the ECO stage and the slew step
and was stopped in its shift step:

- ECO stage (27 minutes with its final report): it read setup -1.5 ps and
  hold -11.9 ps on the flow's constraints sourced afresh, added 490 hold
  buffers on 450 endpoints, spared 4 table read-address inputs whose setup
  slack could not pay for a buffer (hold 8.4 to 11.6 ps, setup 65 to 99 ps),
  swapped no cell, and buffered one register on an upper net of the register
  tree (``clknet_2_3_1_clk_regs``); 942 nets rerouted, router 1,208, 299,
  295, 6, 2, 2, 0. Final report: setup -2.76 ps
  (``u_chunk_allocator/range_select[17]``), hold +17.7 ps.
- Slew step: 36 port registers more than 36.4 ps over the port registers'
  mean (463.3 ps on the flow's reading) each got a clock buffer fed from the
  net above their leaf, ``fetch_rsp_valid`` among them; 138 hold buffers on
  92 endpoints; the buffers of ``write_meshlet[1]`` and ``write_meshlet[3]``
  moved 130 um to their pins. The final report then read setup -68.9 ps at
  ``bank_3/rst_n`` and hold -15.7 ps at FF.

A session on that result with the flow's constraints showed the cause::

       9   41.52   54.73   39.44  364.77 ^ clkbuf_2_0_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
      52  155.28  183.81   72.97  437.74 ^ clkbuf_2_0_1_clk_regs/Y (BUFx12f_ASAP7_75t_L)
       3   12.98   31.50  189.17  626.91 ^ clkbuf_leaf_50_clk_regs/Y (BUFx12f_ASAP7_75t_L)
                                  -68.88   slack (VIOLATED)    (u_core_reset/sync_stage[1] to bank_3/rst_n, SS)
                                  -80.84   slack (VIOLATED)    (beat_data[333] to u_fetch_pipeline/entry_attr[0] SI, FF)

The 36 new buffers hung on ``clknet_2_0_1_clk_regs``, which then drove 52
sinks and 155 fF at 184 ps of slew, and every leaf below it came out up to
189 ps slower. The step read those arrivals without parasitics on the
changed net, so it could not see this. The clock edit was taken out (commit
``0a4b232``), and ``make views FLOW_CORES=14`` ran the ECO chain again from
the routed database.

Second ECO chain (``make views FLOW_CORES=14`` from commit ``0a4b232``,
started 16:52:58):

- ECO stage: the same edits and result as in the first chain (the stage's
  inputs had not changed): 490 hold buffers, setup -2.76 ps and hold
  +17.7 ps on the final report.
- Slew step (28 minutes): 38 hold buffers on 38 endpoints, 2 endpoints
  spared for their setup slack, the buffers of ``write_meshlet[1]`` and
  ``write_meshlet[3]`` moved to their pins, 64 cells added, resized or
  moved, 128 nets rerouted, router 709, 149, 142 ... 0. Final report: setup
  +0.68 ps at SS (table ``raddr_in[1]``), hold +4.34 ps at FF.
- Shift step: ``shift``'s constraints read hold -3.13 ps at FF; 14 hold
  buffers on 12 endpoints took it to +12.0 ps, none spared.

The chain ended at 18:26:42 after 1 h 34 min on 14 threads (ECO stage 29
minutes, slew step 26, setup slack session 3, shift step 28, final report,
GDS and views the rest). The final database has 31,898 standard cells besides
3,684 taps, 4,125 um2; the flow's final report read setup +0.46 ps at SS
(table ``raddr_in[1]``) and hold +5.45 ps at FF.

Sign-off after the shift step (``signoff run signoff/phonolite_mac.toml -j 10
--record``, the whole run on the final database, beside flat timing, the scan
shift simulation and the targets script)::

   FAIL  slack        54 of 55 items passed, 133 s
           fail pending/*: nothing fails under the pending row phonolite_mac:slack: remove the row
   OPEN  clocks       15 of 21 items passed, 806 s
           fail port_skew/func/SS/clk: 0.04859 ns (at most 0.04444), u_fetch_crossbar/fetch_rsp_valid$_SDFF_PN0_/CLK at 0.4836, mean 0.435; 1 of 1647 port registers over

- slack: setup and hold met in every mode and corner, ``shift`` included;
  only the pending row failed, and it is removed. The table's read address,
  which the sixth try missed by 17.8 ps, met with its hold buffers spared,
  and the ``shift`` hold miss of 58.9 ps is gone.
- clocks (open): clock slew passes; port register skew 48.6 ps at SS, 45.7 ps
  at TT and 44.9 ps at FF against 44.4 ps, on ``fetch_rsp_valid`` alone.
- levels: the partition's whole run is SIGNOFF PASS.
- goals (open): the bench's write rate, 99% against 100%.
- Every other check passed, drc and levels among them: lock, placement, size, design,
  structure, grid, electrical, parasitics, corners, crossings, equiv,
  macros, power, bench, gatesim, coverage, routing, ir, lvs, rtl,
  constrained, exceptions, sdc, mutants.

The run took 26 min 46 s (DRC last, 1,606 s, 3 of 3 items passed)::

   SIGNOFF FAIL phonolite_mac (not signed off): 26 passed; failed: slack; open: clocks, goals; not applicable: frozen, antenna, rebuilt, faults, record

With the slack row removed, the top's open checks are port register skew on
one register and the bench's write rate; DRC and levels pass as well.

.. list-table::
   :header-rows: 1

   * - Item
     - Sixth try
     - Seventh try
   * - Setup at SS
     - -17.8 ps
     - met
   * - Hold, ``func`` at FF
     - met
     - met
   * - Hold, ``shift`` at FF
     - -58.9 ps
     - met
   * - Port register skew at SS
     - 50.0 ps, 1 register
     - 48.6 ps, 1 register
   * - Clock slew at TT
     - passes
     - passes
   * - Standard cells besides taps
     - 32,279
     - 31,898

The targets script on this database and the partition's sixth pass (``make
scan-sim targets``, 10 minutes): scan shift passes through all 38 top chains
and 8 partition chains; insertion delay now passes (537.6 ps at the top and
534.9 ps in a partition, against 595); skew over both levels is 133.7 ps
against 100 (from 403.9 ps at a partition SRAM clock pin to 537.6 ps); the
table SRAMs' input margin is -13.4 ps and output margin 30.3 ps against 45
ps; the partition SRAMs' margins pass (58.2 and 216.3 ps); static drop
1.959% against 2%; 163,386 standard cells over four partitions and the top.

Flat timing on this database and the partition's sixth pass (``make
flat-timing``, 31 minutes beside the sign-off run) failed 5 of 9 mode and
corner runs::

   FAIL func SS: negative setup slack -13.43 ps at u_primitive_table/u_table_ram_0/u_macro/raddr_in[1]
   FAIL func FF: negative hold slack -0.20 ps at bank_1/write_data_q[112]$_DFF_P_/D
   FAIL shift FF: negative hold slack -0.20 ps at bank_1/write_data_q[112]$_DFF_P_/D

Sign-off at the top read the same table input as met (+0.46 ps on the
flow's extraction), and flat timing reads it 13.9 ps worse; the cause of that
difference has not been traced. Inside the partitions hold is 0.20 ps short
flat, against +4.8 ps in the partition alone, which matches the 4 to 6 ps that
flat timing has read worse inside a block on earlier tries.
