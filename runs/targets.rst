Flat timing and target checks
=============================

``make flat-timing`` times both levels as one design, and ``make targets``
measures the targets that sign-off does not judge. Both read the final results
of each level, which are named by make variables, and both were first run
before the top was routed. The partition figures below are those of its routed
database. Every top figure rests on a stand-in for the top's final results and
is an estimate.

Inputs of this run
------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Make variable
     - This run
   * - partition ``6_final.{v,spef,odb}``
     - ``BANK_RESULTS``
     - routed partition of commit ``a767f60``, see `Partition route
       <bank_route.rst>`_
   * - top ``6_final.{v,spef,odb}``
     - ``TOP_RESULTS``
     - placed top of commit ``92416ae`` with a trial clock tree, below
   * - scan maps
     - ``BANK_SCAN_MAP``, ``TOP_SCAN_MAP``
     - the maps that those two runs wrote
   * - top constraints
     - ``FLAT_SDC_DIR``
     - ``constraints/phonolite_mac``

The top had neither a clock tree nor routing. Its ``3_place.odb`` was read in
a scratch OpenROAD session with the slow Liberty and the routed partition's
slow view, given a stock tree (``clock_tree_synthesis`` with
``BUFx12f_ASAP7_75t_L``, clusters of 30 within 25 um, ``set_wire_rc -clock
-layer M5``) and legalized, without timing repair. The session then wrote
``6_final.odb``, a netlist without the physical-only cells and the parasitics
of ``estimate_parasitics -placement`` into ``build/checks_targets/dev/top``.
That tree is not the project's, so the top's clock, slack and drop figures
only show that the checks run.

Flat timing
-----------

Each mode (``func``, ``bist``, ``shift``) is timed at each corner (SS, TT, FF)
in an ``sta`` session of its own with two threads. The session reads the
corner's LVT, RVT and SLVT Liberty and the macros' typical views, links the
top from its netlist and ``attribute_bank`` from the partition's netlist, reads
the top's SPEF and the partition's SPEF once for each copy with ``read_spef
-path bank_N``, and then the top's SDC of the mode with ``::clock_tree_built``
set. A session took 2 to 5 minutes at about 152,000 standard cells. The
summary fails on negative setup or hold slack, on a pin whose slew exceeds its
library limit, on a session that stopped or
ran past ``CHECKS_TIMEOUT`` (3,600 s), on an error or a
warning outside a short list in its log (missing files and a SPEF that does
not match its netlist show up there), on a net with loads but without
parasitics, on a register whose active clock edge never arrives, and on any
line of its own reports that it cannot parse. The slew check was added after
the eighth top try. The partition's timing views carry no slew limit on their
inputs, so neither the top's repair nor its sign-off bounds the slew there,
and the first flat session with the check (``func`` at SS, eighth try's top
before its ECO stage) found 88 pins over 320 ps, the worst at 599.1 ps on the
partition's scan input buffer ``bank_1/hold12596/A``.

Two settings are added to the top's constraints in these sessions:

- The partition's RAMs get the 10% derate of the partition's own constraints,
  which are not read in flat timing.
- In ``shift``, ``scan_en`` holds every clock gate's SE at 1. OpenSTA then
  passes only the falling clock edge through the gate's conditional arc, and
  every register behind a gate goes untimed (5,097 of 5,738 SI pins of the
  partition alone were unconstrained). SE is set to 0 on the gates alone (186
  of them), which leaves the enable unknown and passes both edges. This adds
  the enable's own gating checks, which can only make the result stricter.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - ``func``
     - SS
     - -282.0 ps
     - -15.19 ns
     - -119.4 ps
     - -69.53 ns
   * - ``func``
     - TT
     - +73.6 ps
     - 0
     - -86.2 ps
     - -53.21 ns
   * - ``func``
     - FF
     - +164.9 ps
     - 0
     - -67.7 ps
     - -47.67 ns
   * - ``bist``
     - SS
     - -282.0 ps
     - -14.90 ns
     - -119.4 ps
     - -69.34 ns
   * - ``bist``
     - TT
     - +73.6 ps
     - 0
     - -86.2 ps
     - -52.49 ns
   * - ``bist``
     - FF
     - +164.9 ps
     - 0
     - -67.7 ps
     - -45.73 ns
   * - ``shift``
     - SS
     - +180.6 ps
     - 0
     - -572.3 ps
     - -82.61 ns
   * - ``shift``
     - TT
     - +370.0 ps
     - 0
     - -422.3 ps
     - -63.67 ns
   * - ``shift``
     - FF
     - +478.4 ps
     - 0
     - -338.0 ps
     - -58.45 ns

Every session annotated all nets and clocked all 26,945 registers. The 905
drivers without parasitics were the tree builder's dummy loads and top input
ports that drive nothing. The worst paths are the top's own::

   bank_3/write_mask_q[6]$_DFF_P_/D    1320.46 1602.49 -282.03 (VIOLATED)
   u_fetch_pipeline/fetch_ready$_SDFF_PN0_/D   1332.54 1443.70 -111.16 (VIOLATED)

The first is a partition input launched in the top, and hold fails in the top's
write ingress and, in ``shift``, at the register domain's synchronizers. Both
follow from the trial tree, which was not balanced and got no timing repair.
Paths inside a partition take their clock from the partition's pin and move
little with the top's tree. The RAM write data below reads the same flat and
alone.

Targets
-------

``scripts/targets/targets.py`` runs three measurements and writes
``build/checks_targets/targets.tsv``. ``layout.tcl`` reads each level's
``6_final.odb`` in OpenROAD. ``clock_sram.tcl`` is a flat ``sta`` session as
above, in ``func`` at SS. ``ir_drop.tcl`` runs ``analyze_power_grid`` on each
level. A figure that cannot be measured is a failure.

.. list-table::
   :header-rows: 1

   * - Target
     - Measured as
     - Limit
   * - SLVT share
     - cells named ``*_SL`` over standard cells without taps, fill and decap,
       at each level and over four partitions and the top
     - at most 25%
   * - insertion delay
     - late arrival at SS in ``func``, with the constraints' derates, at every
       register and macro clock pin of both levels, read by flat timing from
       the ideal edge at the clock port
     - at most 595 ps
   * - skew
     - spread of those arrivals for each clock over both levels
     - at most 100 ps
   * - SRAM paths
     - setup slack at every input and through every output of the 16
       ``fakeram_256x128`` and 4 ``fakeregfile_128x64``, in ``func`` at SS
       with the derates. An untimed pin fails.
     - at least 45 ps
   * - utilization
     - standard cells with taps, without fill and decap, plus the RAMs, over
       the partition's core area
     - 54% within 2 points
   * - aspect ratio
     - width over height of the top's die
     - 1.2 within 0.05
   * - channels
     - gap between facing blocks (partitions and macros) with nothing between
       them. A gap inside the spine, between the two partition columns, is
       part of the spine and is only listed.
     - at most 12 um
   * - scan chains
     - from the scan maps: length, count, last flop not a first synchronizer
       stage, and at the top exactly one ``reg_clk`` chain as long as the
       ``reg_clk`` registers that flat timing finds
     - at most 800 flops, 8 and 6 chains
   * - placed cells
     - standard cells without taps, fill and decap, four partitions and the top
     - 104,000, reported only
   * - static drop
     - partition's own worst drop plus the top's drop at the partition
       instances' supply terminals, worse of VDD and VSS
     - at most 2% of 0.7 V

The drop analysis takes cell power from OpenSTA at TT with its default
activity, 3 mW for each ``fakeram_256x128`` and 1 mW for each
``fakeregfile_128x64``, and at the top the partition's own total for each
partition instance. Each level is fed along its top-layer straps
(``-source_type STRAPS``), as the level above joins it, and M8 and M9 get the
extraction rules' resistance. The partition's power will drop once the bench's
activity is read instead of the default.

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Figure
     - Result
   * - SLVT share
     - partition, top, all
     - 0%, 0%, 0% (LVT and RVT only)
     - pass
   * - utilization
     - partition
     - 55.01% (4,967 + 92 + 5,618 um2 over 19,410 um2)
     - pass
   * - aspect ratio
     - top
     - 1.200 (352.512 x 293.760 um)
     - pass
   * - channels
     - partition, top
     - 10.00 um, 10.75 um, with spine gaps of 26.4 and 69.6 um
     - pass
   * - placed cells
     - all
     - 152,079 (4 x 31,593 + 25,707), +46.2%
     - reported
   * - insertion delay, ``clk``
     - all
     - 635.4 ps at ``u_table_ram_2`` (``rclk``), partition sinks up to
       595.5 ps
     - fail (trial tree)
   * - skew, ``clk``
     - all
     - 183.1 ps (452.3 to 635.4 ps)
     - fail (trial tree)
   * - insertion delay and skew, ``reg_clk``
     - top
     - 104.6 ps, 1.5 ps
     - pass
   * - SRAM setup slack, inputs
     - partition
     - +17.1 ps at ``u_macro_port_1`` ``wd_in[5]``
     - fail
   * - SRAM setup slack, outputs
     - partition
     - +117.0 ps
     - pass
   * - SRAM setup slack, inputs and outputs
     - top
     - -18.9 ps, -111.2 ps
     - fail (unrepaired top)
   * - scan chains
     - partition
     - 8 chains of 717 or 718 flops
     - pass
   * - scan chains
     - top
     - 6 chains, longest 784, ``reg_clk`` chain of 53 flops, chain 5 ending
       on ``u_reg_reset/sync_stage[0]``
     - fail
   * - static drop
     - partition, top at the partitions, sum
     - 0.94%, 2.45%, 3.38%
     - fail

Three results stand apart from the stand-in top:

- The partition's RAM write data has 17.1 ps of setup slack against 45 ps.
  The partition timed alone with its own constraints gives the same figure
  at the same pin, so it is the routed partition's own.
- The top's register-domain chain ends on the first stage of the register
  reset synchronizer. The flow's ``SCAN_SYNC_FIRST_STAGE`` pattern
  (``*sync_stage?0?*``) does not match the database's names, which escape
  their brackets (``sync_stage\[0\]``), so the stitcher never moved it.
- The partition alone drops 0.94% at 51.8 mW, above its share of 0.5%, and
  leaves 1.06% for the top before the sum reaches 2%.

Demonstrations
--------------

``make flat-timing-demo`` and ``make targets-demo`` feed each check a doctored
input or limit, and pass only if the check fails on it and names the reason
expected. Both passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Doctored input or limit
     - Failure reported
   * - flat timing, slack
     - ``func.sdc`` with a 500 ps period
     - ``negative setup slack -670.83 ps at bank_3/write_mask_q[6]``
   * - flat timing, slew (added later, see below)
     - ``func.sdc`` with ``set_max_transition 20`` on the design
     - ``512747 pins over the slew limit, worst
       bank_0/u_write_transpose/gen_group[1].gen_component[1].u_capture_gate/u_icg/ENA
       at 312.4 ps``
   * - flat timing, inputs
     - top results without ``6_final.spef``
     - ``FLAT_TOP_SPEF ... is missing``
   * - flat timing, annotation
     - top SPEF with 10 nets left out
     - ``10 nets without parasitics, _13_/Y first``
   * - flat timing, reports
     - ``slack.rpt`` with a renamed field
     - ``unparsed line in slack.rpt``
   * - SLVT share
     - partition database with every third cell swapped to SLVT
     - 33.33% at the partition, 27.70% in all
   * - utilization, aspect ratio, channels
     - limits of 70%, 1.5 and 5 um
     - 55.01%, 1.200, 10.75 um
   * - insertion delay, skew
     - limits of 100 ps and 1 ps
     - 635.4 ps, 183.1 ps
   * - SRAM paths
     - ``func.sdc`` with a 500 ps period
     - -371.7 ps at the partition's inputs
   * - scan chains
     - partition map with chain 0 at 900 flops
     - 900 against 800
   * - placed cells
     - no top database
     - not measured
   * - static drop
     - 300 mW for each ``fakeram_256x128``
     - 67.4%

The slew row was added with the flat timing check's slew limit. Its demo
first ran with ``make flat-timing-demo CHECKS_THREADS=1
CHECK_TOP_RESULTS=build/flow/phonolite_mac/results/asap7/phonolite_mac/base``
on the top's ninth try, routed, before its ECO stage, under the sixth
partition pass (commit ``306c953``, 16 minutes beside that try's ECO chain).
All five flat timing demos failed as expected. On that run the other rows
read: slack -406.39 ps at ``u_release_queue/release_entry_valid[0]``,
``FLAT_TOP_SPEF ... is missing``, ``10 nets without parasitics, _13_/Y
first`` and ``unparsed line in slack.rpt``. With the 20 ps limit the same
session also read setup -17.59 ps at that endpoint under the real period;
that figure is the routed base's, before its ECO stage, and the flat timing
check proper has not run on the ninth try.

Not run
-------

No final database of either level existed. Flat timing on the routed top, the
top's insertion delay and skew, its SRAM paths and the top's share of the drop
must be read again on those. The drop used OpenSTA's default activity, not
the bench's.

Run on the routed layouts of both levels
----------------------------------------

``make targets`` was run on the partition's third routed pass and the top's
routed second try (``CHECK_BANK_RESULTS`` and ``CHECK_TOP_RESULTS`` set to
the ``base`` results) and failed 9 of its 30 rows::

   FAIL utilization attribute_bank: 56.12 against 54.0 +- 2.0 % (cells 5183.54 + taps 91.82 + macros 5617.92 um2 over a core of 19410.06 um2)
   FAIL insertion_delay attribute_bank clk: 601.0 against 595.0 ps (22968 sinks, latest bank_3/u_write_transpose/gen_group[1].gen_component[1].lane_data[73]$_DFF_P_/CLK)
   FAIL insertion_delay phonolite_mac clk: 637.5 against 595.0 ps (3924 sinks, latest u_fetch_crossbar/g_lane[2].lane_register[26]$_DFF_P_/CLK)
   FAIL insertion_delay all clk: 637.5 against 595.0 ps (26892 sinks, latest u_fetch_crossbar/g_lane[2].lane_register[26]$_DFF_P_/CLK)
   FAIL clock_skew all clk: 187.4 against 100.0 ps (450.1 to 637.5 ps, earliest bank_0/u_macro_port_3/u_sram/u_macro/clk)
   FAIL sram_setup_slack attribute_bank input: 20.1 against 45.0 ps (16 macros, 2208 pins timed, 0 held constant, 0 untimed, worst bank_0/u_macro_port_3/u_sram/u_macro/wd_in[42])
   FAIL sram_setup_slack phonolite_mac input: 6.7 against 45.0 ps (4 macros, 544 pins timed, 32 held constant, 0 untimed, worst u_primitive_table/u_table_ram_3/u_macro/raddr_in[0])
   FAIL sram_setup_slack phonolite_mac output: 13.9 against 45.0 ps (4 macros, 256 pins timed, 0 held constant, 0 untimed, worst u_primitive_table/u_table_ram_0/u_macro/rdata_out[21])
   FAIL ir_drop partition and top: 2.657 against 2.0 % (18.60 mV of 700 mV, worse rail)

The scan rows passed at both levels (longest chains 718 and 784 flops, the
register domain on its own chain of 53, no chain ending on a synchronizer's
first stage), as did the partition's read-side SRAM slack (172.5 ps). The
routed partition's utilization counts the tree and repair buffers, which
took it from 52.9% placed to 56.1%. ``make flat-timing`` was started after
these rows and had not finished when that session's records were written; its
run follows.

Flat timing on the routed layouts of both levels
------------------------------------------------

``make flat-timing`` was run on the same two layouts, the partition's third
routed pass (its ``6_final.v`` and ``6_final.spef``, kept beside the build
before the partition was rebuilt) under the top's routed second try
(``CHECK_TOP_RESULTS`` the top's ``base`` results), with two threads. The nine
sessions took 46.7 minutes in all, 4 to 8 minutes each with two other flows
running, and the check failed with 11 failures. Every session read all
parasitics (0 nets with loads but without parasitics) and clocked all 26,945
registers::

    mode  corner  setup_wns_ps  setup_tns_ps  setup_violators  hold_wns_ps  hold_tns_ps  hold_violators  registers  result
    func      SS        -41.99      -1387.01              144       -15.67      -358.13              68      26945    FAIL
    func      TT         89.39          0.00                0       -11.21       -91.59              27      26945    FAIL
    func      FF        135.41          0.00                0       -18.70      -404.55             114      26945    FAIL
    bist      SS        -41.99      -1387.01              144       -15.67      -358.13              68      26945    FAIL
    bist      TT         89.39          0.00                0       -11.21       -91.59              27      26945    FAIL
    bist      FF        135.41          0.00                0       -18.70      -404.55             114      26945    FAIL
   shift      SS        229.08          0.00                0      -505.96    -18012.41             116      26945    FAIL
   shift      TT        411.39          0.00                0      -373.12    -13451.19              75      26945    FAIL
   shift      FF        514.59          0.00                0      -295.47    -11289.55             166      26945    FAIL

What the failures are:

- Setup at SS, -42.0 ps, is on paths from the top into the partitions, such as
  ``u_fetch_pipeline/entry_valid[0]`` to ``bank_0/read_valid_q`` and the
  partitions' RAM write-word registers (``u_macro_port_*``). Each level alone
  met its own budget on these paths (the top's worst was -1.3 ps, the
  partition's misses were on its write inputs), so the two levels' budgets
  for the top-to-partition crossing do not add up to the period with the
  clock arrivals of these two layouts.
- Hold, -15.7 to -18.7 ps in ``func`` and ``bist``, is on the fetch crossbar's
  lane registers behind the partitions' read data at SS, the same paths that
  the top's sign-off run found at -10.7 ps on the views of the partition's
  global route, and on the register port's ``answer_data`` scan inputs at FF.
- Hold in ``shift``, -506 ps at SS, is the register domain's chain from
  ``scan_in[5]``, which the top's sign-off run found at -489 ps.

The top flow since changed for the last two (the register domain's shift
clock is balanced and its chain repaired at that clock), and the top is to be
built on the routed partition's views; flat timing has to be run again on
those layouts.

Flat timing on the layouts built by make
----------------------------------------

``make flat-timing`` was run again on the partition's fourth pass (its ECO
stage's ``6_final.v`` and ``6_final.spef``) under the top's fourth try, built
by ``make route-top`` (``CHECK_TOP_RESULTS`` the top's ``base`` results,
before its ECO stage). Every session read all parasitics and clocked all
26,945 registers; the check failed with 11 failures::

    mode  corner  setup_wns_ps  setup_tns_ps  setup_violators  hold_wns_ps  hold_tns_ps  hold_violators  registers  result
    func      SS         -8.19        -14.42                3        -0.44        -0.44               1      26945    FAIL
    func      TT        105.90          0.00                0        -0.21        -0.21               1      26945    FAIL
    func      FF        157.72          0.00                0        -5.01        -6.78               2      26945    FAIL
    bist      SS         -8.19        -12.89                2        -0.44        -0.44               1      26945    FAIL
    bist      TT        105.90          0.00                0        -0.21        -0.21               1      26945    FAIL
    bist      FF        157.72          0.00                0        -5.01        -6.78               2      26945    FAIL
   shift      SS        514.47          0.00                0       -66.50      -350.67              16      26945    FAIL
   shift      TT        616.37          0.00                0       -65.11      -436.00              18      26945    FAIL
   shift      FF        668.95          0.00                0       -61.32      -450.83              25      26945    FAIL

What the failures are:

- Setup at SS, -8.2 ps on 3 endpoints, ends at ``bank_1/read_row_q[5]``
  inside a partition: the top-to-partition crossing that missed by 42 ps on
  the previous layouts now misses by 8 ps.
- Hold in ``func`` and ``bist``, -0.4 ps at SS and -5.0 ps at FF, is on scan
  inputs (``SI``) of the chunk allocator's meshlet registers, within the
  4 to 6 ps by which flat timing reads hold worse than a level alone.
- Hold in ``shift``, -66.5 ps at SS, is on the register domain's inputs from
  the ports (``u_bist_start_sync/sync_stage[0]`` first), the same misses that
  the top's sign-off run finds at -75.1 ps (`Top route <top_route.rst>`_,
  fourth try). The
  register-domain chain's -506 ps is gone.

Targets on the layouts built by make
------------------------------------

``make targets`` on the same two layouts (partition fourth pass after its
ECO stage, top fourth try before its ECO stage) failed 4 of its 30 rows::

   FAIL clock_skew all clk: 148.1 against 100.0 ps (435.1 to 583.2 ps, earliest bank_0/u_macro_port_3/u_sram/u_macro/clk)
   FAIL sram_setup_slack attribute_bank input: 5.8 against 45.0 ps (16 macros, 2208 pins timed, 0 held constant, 0 untimed, worst bank_0/u_macro_port_3/u_sram/u_macro/wd_in[5])
   FAIL sram_setup_slack phonolite_mac input: -1.5 against 45.0 ps (4 macros, 544 pins timed, 32 held constant, 0 untimed, worst u_primitive_table/u_table_ram_2/u_macro/wen_in)
   FAIL sram_setup_slack phonolite_mac output: 22.1 against 45.0 ps (4 macros, 256 pins timed, 0 held constant, 0 untimed, worst u_primitive_table/u_table_ram_0/u_macro/rdata_out[53])

Passed: SLVT share 0% at both levels; partition utilization 55.71% of the
core, routed, against 54 +- 2%; top aspect 1.200; channels 10.00 um
(partition) and 10.75 um (top) against at most 12; insertion delay of
``clk`` 572.8 ps in the partition and 583.2 ps over both levels, and of
``reg_clk`` 105.4 ps, against at most 595; ``reg_clk`` skew 2.8 ps; every
scan row (longest chains 718 and 784 flops, the register domain on its own
chain of 53, no chain ending on a synchronizer's first stage); the static
drop of a partition plus the top, 0.430% + 1.543% = 1.956% against 2%.
Placed cells read 161,549 against the plan's 104,000 (informational: the
routed databases' standard cells with the tree and repair buffers). The
``clk`` skew counts the partitions' SRAM clock pins, which their register
tree clocks about 150 ps before the top's latest register.

Targets and scan shift on the fifth try
---------------------------------------

``make targets CHECKS_THREADS=4`` (5 minutes) and ``make scan-sim`` (2.5
minutes) were run on the final databases of the rebuilt partition and of the
top's fifth try after its ECO stage (`Top route <top_route.rst>`_, fifth
try). The scan shift simulation passed: 38 chains at the top in 896 shift
cycles and 8 in each partition in 830, with no mismatch and no unknown.
Targets: 6 of 30 rows fail::

   FAIL insertion_delay phonolite_mac clk: 606.8 against 595.0 ps (latest u_write_ingress/lane_tail_lanes[2])
   FAIL insertion_delay all clk: 606.8 against 595.0 ps
   FAIL clock_skew all clk: 162.9 against 100.0 ps (444.0 to 606.8 ps, earliest bank_1/u_macro_port_3/u_sram/u_macro/clk)
   FAIL sram_setup_slack attribute_bank input: 5.8 against 45.0 ps (worst bank_0/u_macro_port_3/u_sram/u_macro/wd_in[5])
   FAIL sram_setup_slack phonolite_mac input: 1.0 against 45.0 ps (worst u_primitive_table/u_table_ram_2/u_macro/wen_in)
   FAIL sram_setup_slack phonolite_mac output: 16.6 against 45.0 ps (worst u_primitive_table/u_table_ram_1/u_macro/rdata_out[20])

Against the fourth try, the top's ``clk`` insertion rose from 583.2 to
606.8 ps and now misses its 595 ps limit; the skew over both levels rose from
148.1 to 162.9 ps. The table's input margin rose from -1.5 to 1.0 ps, and its
output margin fell from 22.1 to 16.6 ps. Passed: SLVT share 0% at both
levels, ``reg_clk`` insertion 104.2 ps with 3.2 ps of skew, static drop
0.430% + 1.543% = 1.956% against 2%, and the rest as before. Placed cells
read 162,192 against the plan's 104,000 (informational).

Targets and scan shift on the sixth try
---------------------------------------

``make scan-sim`` and ``make targets CHECKS_THREADS=3`` were run on the
partition's fifth pass and the top's sixth try (`Top route <top_route.rst>`_,
sixth try). The scan shift simulation passed on all 38 chains at the top and
8 in each partition. Targets: 6 of 30 rows fail::

   FAIL insertion_delay attribute_bank clk: 600.6 against 595.0 ps (latest bank_2/u_write_transpose/gen_group[0].gen_component[1].lane_data[195])
   FAIL insertion_delay phonolite_mac clk: 605.9 against 595.0 ps (latest u_register_port/serve_clear[1])
   FAIL insertion_delay all clk: 605.9 against 595.0 ps
   FAIL clock_skew all clk: 144.7 against 100.0 ps (461.2 to 605.9 ps, earliest bank_3/u_macro_port_3/u_sram/u_macro/clk)
   FAIL sram_setup_slack phonolite_mac input: -32.8 against 45.0 ps
   FAIL sram_setup_slack phonolite_mac output: 39.3 against 45.0 ps

The partition's SRAM margin now passes (it was 5.8 ps), and the table's
output margin rose from 16.6 to 39.3 ps; its input margin fell to -32.8 ps
with the hold buffers on its read address. The skew over both levels fell
from 162.9 to 144.7 ps. The latest top sink is now a register-domain flop,
which the ECO stage hung a level lower. SLVT share is 0% at both levels and
the static drop 0.430% + 1.546% = 1.959% against 2%. Placed cells read
163,779 against the plan's 104,000 (informational).
