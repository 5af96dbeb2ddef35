Timing constraints
------------------

Each level has one SDC file for each mode, in ps and fF, under
``constraints/phonolite_mac`` and ``constraints/attribute_bank``. Every file
stands alone, because the flow copies the SDC it reads into its results,
except ``flow.sdc``, which sources ``func.sdc`` beside it. The flow places with
``func.sdc``. After clock tree synthesis it sources ``flow.sdc`` with
``::clock_tree_built`` set to 1, so that the port delays count from the mean
arrival of the built tree, and repairs with it to the end of routing.
``flow.sdc`` releases ``scan_en``, ``scan_in`` and ``bist_mode`` (and at the
top the partitions' ``scan_out`` pins), and gives the scan ports the tightest
functional port budget of the level. Hold repair then covers the scan chains
and scan inputs, which ``func`` holds and ``shift`` needs, and setup repair
covers the March engines' paths to the macros beside the functional ones. The
first routed partition, repaired with ``func.sdc``, missed hold in ``shift`` by
59.8 ps on its scan inputs. At the top, ``flow.sdc`` keeps ``scan_mode`` held
at 0, so the register domain is clocked from ``reg_clk`` there, and the path
from ``scan_in[5]`` into that domain's chain is a crossing with no hold check;
the second routed try missed hold in ``shift`` by 489 ps there. Once the tree
is built and the top's clock tree step has balanced the clock multiplexer's
``clk`` input, ``flow.sdc`` times ``scan_in[5]`` from ``reg_clk`` at the
multiplexer's ``reg_clk`` input (``-reference_pin``), later by an offset that
puts launch and capture where ``shift`` puts them. ``shift`` launches at the
early ``clk`` arrival at the reference register of the port budgets and
captures at the late ``clk`` arrival through the multiplexer's ``clk`` input,
both under its 5% derates, so the offset is that early arrival less the late
arrival at the ``clk`` input, plus the spread between the late and early
``reg_clk`` arrivals at the ``reg_clk`` input, the smaller of the two corners'
figures. Hold repair then sees the shift path. The fourth routed try used the
mean ``clk`` arrival less the ``clk`` input's arrival, without the derates on
the roughly 450 ps of ``clk`` tree ahead of launch and capture, and missed hold
in ``shift`` by 75.1 ps at SS on these inputs. The
register port's data inputs (``reg_req``, ``reg_write``, ``reg_addr``,
``reg_wdata``) count from the same point, with ``func``'s 4 ns budget for
setup: ``shift`` launches them at the ``clk`` mean into the register domain
on ``clk``, and the third routed try missed hold there by 63.6 ps on 17
endpoints, which ``func``'s timing from the register domain's own mean had
hidden. Those inputs already have a ``reg_clk`` delay from ``func.sdc``, and
the new one replaces it on the same clock. OpenSTA can't replace an input
delay with a reference pin on another clock, so ``scan_in[5]`` is left out of
the ``clk`` delay that ``flow.sdc`` gives the other scan inputs. On the third try's tree database (placement parasitics)
this constraint read -43.6 ps of hold at FF on ``reg_write``, which the
tree step's hold repair now sees. ``bist_start`` is sampled by a ``clk``
synchronizer: ``func`` counts it from ``reg_clk`` and leaves its hold to
``clk`` unchecked, while ``shift`` counts it from the ``clk`` mean with no
hold exception, and the fourth routed try missed hold there. Once the tree is
built, ``flow.sdc`` adds a ``clk`` launch to it at the reference register
(``-add_delay``, 0 ps for both limits), so that hold repair sees that path;
its setup stays bound by the ``reg_clk`` budget and the 4,888.8 ps maximum
delay of ``func.sdc``. Timing views must be
written from ``views.sdc``. It holds no mode pin, so the view keeps the
functional, memory test and scan arcs, and it sets no driver on the clock
pins, because ``write_timing_model`` would add that cell's delay to every arc.
Each view is written from the routed database and its extracted parasitics, in
an OpenROAD session with one corner loaded, because a session with several
corners gives every view the slow corner's clock-to-output.

The partition's ``views.sdc`` names six input transitions, 10 to 320 ps.
``write_timing_model`` takes each input at one transition and writes scalar
setup and hold times, so the view step writes the view once a transition,
with every data input at it, and merges them (``flow/abstract_slew.tcl``):
each setup and hold time becomes a table over the constrained pin's
transition, each delay table of the ``scan_en`` to ``scan_out`` arcs a table
over the input's transition and the load, and each data input gets 320 ps as
its ``max_transition``, which is the cells' own limit. Any other difference
between the views stops the step. The partition is signed off with a
``BUFx2_ASAP7_75t_R`` at each input, a slew of a few picoseconds; a scalar
view taken at no transition let the top deliver 599 ps to a scan input and
257 ps to a read-row input, where flat timing read the port buffer's delay
158 ps and setup -22.1 ps that the top's sign-off read met. At
``read_row[3]`` the slow view's setup time rises from -106.7 ps at 10 ps to
-50.1 ps at 320 ps.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``func.sdc``
     - sign-off mode ``func`` and placement
   * - ``flow.sdc``
     - repair from the clock tree to the end of routing, never sign-off
   * - ``bist.sdc``
     - sign-off mode ``bist``
   * - ``shift.sdc``
     - sign-off mode ``shift``
   * - ``views.sdc``
     - timing views of the level

Port delays count from the mean clock arrival at the registers, which stands
for the clock arrival at the neighbouring blocks' registers: the core's tree
clocks them to the same insertion delay and skew targets as this block's.
The mean is taken over every register that the clock reaches in the mode,
those behind clock gates included. Sign-off times each level on its own and
reads a partition as its timing view, so at the top the mean counts the
top's own registers. Flat timing over both levels counts the registers of
both, with the clock gates held open before the constraints are read. Before
the tree is built the delays are set against the ideal clock. Inputs are driven by
``BUFx2_ASAP7_75t_R``, the clock pins by ``BUFx4_ASAP7_75t_R``, and every
output drives 4 fF. Every ``-min`` delay is 0.

Top-level port budgets
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input and output delay
   * - ``write_*``
     - north
     - ``clk``
     - 440 ps
   * - ``alloc_*``, ``prim_*``
     - west
     - ``clk``
     - 400 ps
   * - ``fetch_*``, ``release_*``
     - south
     - ``clk``
     - 355 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``, ``bist_start``, ``bist_done``, ``bist_fail``
     - east
     - ``reg_clk`` (``clk`` in ``shift``)
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - east
     - ``clk``, ``shift`` only
     - 2.5 ns

In ``shift`` the clock multiplexer puts the register domain on ``clk``, so
its pins are timed to ``clk`` there and ``reg_clk`` reaches no register.
``rst_n`` and ``reg_rst_n`` are asynchronous and have no input delay (see
`Timing exceptions`_). ``scan_mode``, ``scan_en`` and ``bist_mode`` are held
by case analysis in every mode.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered next to its pin, and the top drives each
input from a register or from logic behind a register in the same cycle. A
port path is therefore one register-to-register path of the core clock that
the pin splits into a partition share and a top share. Of the 888.8 ps period,
26.7 ps is setup uncertainty, and 862.1 ps is shared.

The partition share covers only the cells next to the pin. The worst port
paths of the placed partition (slow corner, estimated parasitics, 5% derate,
before timing repair) are these:

.. list-table::
   :header-rows: 1

   * - Element
     - Input path (``read_row[6]``)
     - Output path (``read_data[25]``)
   * - clock to QN of ``SDFHx1`` and the inverter after it
     - 
     - 128 ps
   * - input driver into the pin net
     - 40 ps
     - 
   * - port buffer (``BUFx2``)
     - 73 ps
     - 47 ps
   * - wire to the pin register
     - 7 ps
     - 
   * - setup of ``SDFHx1``
     - 40 ps
     - 
   * - sum
     - 160 ps
     - 176 ps

The partition is given 222.1 ps, which leaves 63 ps on inputs and 46 ps on
outputs for the spread of the port registers' clock arrivals around the mean.
The top is given the rest, 640 ps, for its launching or capturing register,
the logic in front of the pin and the route along the spine. The same value
serves both directions.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Input delay (max, min)
     - Output delay (max, min)
   * - ``rst_n``, ``write_*``, ``read_*``, ``bist_start``, ``bist_done``,
       ``bist_fail``
     - all
     - 640 ps, 0
     - 640 ps, 0
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - 3 ns, 0
     - 3 ns, 0

The scan budget of 3 ns is the top's own 2.5 ns pin budget and 0.5 ns for the
route from the east pins to the partition pins. Of the 5 ns shift cycle the
partition keeps 1.85 ns after the 150 ps of uncertainty. A ``-min`` of 0 is
safe because the top launches every input from a register, so an input
changes no earlier than one clock-to-output delay after the edge. Flat timing
of both levels with extracted parasitics must confirm the budgets.

Timing exceptions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Exception
     - Level
     - Modes
     - Reason
   * - ``scan_mode`` at 0
     - top
     - ``func``, ``bist``
     - the clock multiplexer gives the register domain ``reg_clk``
   * - ``scan_mode`` at 1
     - top
     - ``shift``
     - the register domain shifts on ``clk`` with the other chains
   * - ``scan_en`` at 0
     - both
     - ``func``, ``bist``
     - scan multiplexers and clock gate test enables pass functional data
   * - ``scan_en`` at 1
     - both
     - ``shift``
     - every flop takes SI and every clock gate is open
   * - ``bist_mode`` at 0, or at 1 in ``bist``
     - both
     - all
     - the pin is static, and selects the March engines at every macro port
   * - ``scan_in`` at 0
     - both
     - ``func``, ``bist``
     - the first SI pin of a chain keeps its setup check while ``scan_en``
       is low, so the pin is held rather than left untimed
   * - ``bank_*/scan_out`` at 0
     - top
     - ``func``, ``bist``
     - the partition gates ``scan_out`` with ``scan_en``, which its timing
       view cannot show
   * - max delay 888.8 ps from ``rst_n`` and ``reg_rst_n``, no hold check
     - top
     - all
     - an asynchronous reset that reaches its synchronizer within one core
       period is sampled in at least two of the three cycles for which it
       must be held
   * - max delay 4,888.8 ps from ``bist_start`` to ``clk``, no hold check
     - top
     - ``func``, ``bist``
     - the pin keeps its 4 ns budget on ``reg_clk`` but is sampled directly
       by a ``clk`` synchronizer, and gets one core period beyond that budget
   * - max delay 888.8 ps between ``clk`` and ``reg_clk`` in both
       directions, no hold check
     - top
     - ``func``, ``bist``
     - every crossing is a toggle or level into a two-flop synchronizer or
       data held until such a synchronizer has passed its qualifier, which
       gives the data at least two destination cycles

Every bound is set with ``-ignore_clock_latency``. There are no clock groups,
multicycle paths or disabled arcs, and no false path covers a setup check.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

All crossings are at the top, in the register port. The partition has one
clock and a reset that the top has already synchronized. In ``shift`` both
sides of the register port run on ``clk``, so only the two resets remain
asynchronous there.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Receiver
     - Scheme
   * - ``rst_n``
     - pin
     - ``clk``
     - ``u_core_reset``
     - reset
   * - ``reg_rst_n``
     - pin
     - register domain
     - ``u_reg_reset``
     - reset
   * - ``bist_start``
     - pin on ``reg_clk``
     - ``clk``
     - ``u_register_port.u_bist_start_sync``
     - synchronizer
   * - ``request_toggle``
     - register domain
     - ``clk``
     - ``u_register_port.u_request_sync``
     - synchronizer
   * - synchronized ``reg_rst_n``
     - register domain
     - ``clk``
     - ``u_register_port.u_register_reset_sync``
     - synchronizer
   * - ``request_select``, ``request_clear``
     - register domain
     - ``clk``
     - ``serve_select``, ``serve_clear``, enabled by the synchronized
       request toggle
     - qualified
   * - ``acknowledge_toggle``
     - ``clk``
     - register domain
     - ``u_register_port.u_acknowledge_sync``
     - synchronizer
   * - ``core_blocked``
     - ``clk``
     - register domain
     - ``u_register_port.u_core_blocked_sync``
     - synchronizer
   * - ``bist_done`` of ``u_bist_controller``
     - ``clk``
     - register domain
     - ``u_register_port.u_bist_done_sync``
     - synchronizer
   * - ``bist_fail_result``
     - ``clk``
     - register domain
     - ``bist_fail`` pin register, enabled by the synchronized ``bist_done``
     - qualified
   * - ``answer_data``
     - ``clk``
     - register domain
     - ``reg_rdata``, enabled by the synchronized acknowledge toggle
     - qualified

``bist_fail_result`` is written one ``clk`` cycle after the controller's
``bist_done`` rises and has no reset, so neither a start nor ``rst_n`` changes
it before the next test ends. The register domain takes it only at the edge
that raises the ``bist_done`` pin, at least two ``reg_clk`` cycles after that
rise.
