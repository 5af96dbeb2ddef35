Phonolite-MAC testbench
=======================

The testbench ``phonolite_mac_tb`` drives every port of ``phonolite_mac`` as
the Phonolite-MAC interface describes it and compares every output with a
transaction-level reference model. It is written from the interface and does
not look inside the design. A few directed cases aim their stimulus at single
macros with the mapping of the Phonolite-MAC specification (Slot and macro
mapping), which puts the row of vertex ``v`` on macro ``v[3:2] ^ attr[1:0]``
of bank ``v[1:0]`` for chunks of 16 slots or more.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/reference_model.sv``
     - package ``phonolite_mac_reference``: meshlet generations, chunk counts,
       primitive table, write history, error bits and the expected fetch
       responses
   * - ``tb/phonolite_mac_tb.sv``
     - clocks, port drivers, monitors, checks and the runs
   * - ``tb/register_port_tb.sv``
     - unit test of ``register_port`` and the synchronizer model it runs with

The bench also uses ``macro_fault_pkg`` from the behavioural macro models to
plant stuck bits for the memory test.

Operation
---------

Each port has a queue of transfers. A transfer is offered after the falling
edge of its clock once its gate opens (a number of earlier transfers accepted,
a primitive reported live, or a cycle reached) and is held until the rising
edge that accepts it. Outputs are sampled just after the falling edge, so
every check sees the values that the next rising edge samples.

The model takes the accepted transfers of each edge in the order close,
allocation, primitive, write, fetch and release, except that a fetch or
release counts as before a primitive of its ID accepted at the same edge. A
group whose first beat is accepted at the edge of its meshlet's close belongs
to the closed use, unless an allocation of that meshlet is accepted at the
same edge. A fetch response may contain, for each component, the value held
when the primitive was accepted or any value written to that component after
it, up to the accepting edge of the fetch. A component that was never written
is not checked. A chunk counts as free once its meshlet is closed, no live
primitive references it and every fetch of it has been answered, because a
fetch is in flight until its response. The response edge itself still counts,
so ``alloc_ready`` seen at that edge must not rely on the chunk. The model
reads ``CONFIG`` at the start of each run and follows the chunk count it
reports, because the interface allows 32, 64 and 128 chunks. Only the
``register`` run holds ``CONFIG`` to the 32 chunks that the interface gives as
built.

Every cycle the bench checks the fetch response order, data and latency, the
order of ``fetch_live_valid`` reports, that no response or report comes
unasked, that ``alloc_ready`` is high only with a 32-vertex grant free, that
no ready changes with the inputs of its own cycle, the readies during and
after each reset and while ``bist_mode`` is high, and that ``scan_out`` is 0.
On the register port it checks ``reg_ack`` against the requests, the read and
write data, the access length and the BIST pins. A failed check prints a line
starting with ``BENCH FAIL`` and the run ends with ``BENCH PASS`` only when
none failed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Content
     - Figures
   * - ``+test=workload``
     - strip, fan and list streams, one and eight attributes per primitive,
       a write beat and a collision-free fetch offered every cycle, each
       primitive fetched after its live report (about 23,000 cycles)
     - ``fetch_rate_pct``, ``write_rate_pct``, ``fetch_latency_cycles``
   * - ``+test=collision``
     - isolated requests with two and three vertices in one bank and with
       repeated slots, a collision-free request accepted right after each
       collision (at most 8 cycles), a collision-free stream and a mixed stream
     -
   * - ``+test=bist``
     - March C- without a fault, with a stuck bit in macro 1 of ``bank_2`` and
       with one in table macro 3, ``BIST_FAIL``, ``STATUS`` and the pins,
       ``reg_rst_n`` after the test, then functional use after ``rst_n``
     - ``march_cycles``
   * - ``+test=reset_core``
     - ``rst_n`` in mid-traffic with a register read in flight, the outcomes
       of the reset table, and transfers on all five ports offered in the first
       cycle after the release
     -
   * - ``+test=reset_reg``
     - ``reg_rst_n`` with a read and then a write in flight during core
       traffic, and a request held through the release
     -
   * - ``+test=errors``
     - each bit of ``ERROR`` with its outcome, and clearing one bit at a time
     -
   * - ``+test=full_pool``
     - pool filled, an allocation held, two meshlets closed and released, the
       allocation accepted and the new meshlet's data read back
     -
   * - ``+test=lifecycle``
     - a fetch held behind the fetch of a queued primitive while its own
       primitive is released and its meshlet closed, for each of 15 meshlets
       with the pool one chunk short of a grant and with vertex 1 alone in
       either chunk, ``STATUS`` and ``alloc_ready`` still counting the chunks
       as taken, an allocation that waits for a queued close in each of the 16
       queue slots, last primitive and its close back to back with the pool
       one chunk short of a grant, index reuse behind a queued close, a
       delayed release and a new primitive with the same ID, lane masks that
       differ between the beats of a group, and a write to a row that a bank
       has just read
     -
   * - ``+test=prim_rate``
     - a primitive every cycle during a write stream, a fetch in the cycle
       after the live report, and fetches and releases of primitives that are
       still queued, a fetch repeated every cycle beside groups whose rows on
       the same macros are partial, a fetch stream on each macro of each bank
       beside groups that avoid it, and a primitive behind a group whose only
       row such a stream holds back, fetched right behind the stream
     - ``prim_rate_pct``
   * - ``+test=register``
     - every register, low address bits, unmapped addresses, read-only writes,
       write 1 to clear, a chain of back-to-back accesses, and reads with
       ``scan_mode`` high on ``clk`` with ``reg_clk`` stopped low and then high
     - ``register_access_cycles``
   * - ``+test=ports``
     - directed cases at single edges: an allocation and the first beat of its
       meshlet together, and with the close of the old use as well, groups at
       and after a close, a stray close queued before the allocation of its
       index, a release and a new primitive of one ID together, a primitive
       and a fetch of its ID together, a fetch at the edge that writes its
       entry after a release of its ID, a fetch held for a second primitive of
       a released ID, and 200 and 800 beats with a lane mask of their own and
       no fetch, during which ``write_ready`` must stay high. A group of a
       closed meshlet also starts at the edge of an allocation of it with 0
       or 33 vertices, and must write nothing to the old chunks, which
       another meshlet holds by then. Held fetches of a collision-free, a
       two-way and a three-way colliding primitive, and two held fetches whose
       primitives leave the queue in consecutive cycles with the younger
       fetch's first, check that after the re-reads ``fetch_ready`` is low
       only for the extra rounds
     -
   * - ``+test=random +seed=1``
     - six rounds of up to 20 concurrent meshlets with random sizes, masks,
       vertices, fetch timing, idle cycles, register reads and injected
       protocol errors, each round drained and checked at rest
     -

``+trace`` prints every transfer, response and register access.

Register port unit test
-----------------------

The bench is a zero-delay simulation, so ``bist_done`` and ``bist_fail`` cross
into the register domain at one edge there. The crossing of the BIST result is
therefore tested on ``register_port`` alone, in Icarus Verilog, with a model of
``bit_synchronizer`` compiled in place of the RTL one. When the model's input
has moved less than one ``clk`` period (888 ps, the maximum delay between the
clocks) before an edge, the first stage takes the new level or, at random,
keeps the old one for one more edge. An unknown input resolves to 0 or 1.

The unit test drives the core inputs as the BIST controller does. A start
lowers ``bist_done`` and clears the fail flags, and a partition raises its last
fail flag one edge before ``bist_done`` rises. There are 300 marches of 100 to
300 cycles, far shorter than March C- but longer than the crossing, which
pass, fail early or fail on the last read. In half of them ``bist_done``
rises at the last ``clk`` edge before a ``reg_clk`` edge, and one in twenty is
cut short by ``rst_n``. A march is followed by a wait long enough to read the
result, by a new start within 30 cycles, or by ``rst_n``, and ``reg_rst_n`` is
pulsed at random. At every ``reg_clk`` edge the unit test checks that:

* neither pin is unknown,
* both pins are low after an edge in ``reg_rst_n``,
* while ``bist_done`` is high, ``bist_fail`` equals the result of the latest
  finished test,
* the pins follow the controller's done within the bound below.

It prints ``register_port_tb: PASS`` when no check failed and at least 20
failing and 20 passing results were shown at the pins. ``make unit`` runs it
with seed 1 and fails on a failed check, an unknown, a missing file or a
time-out of 120 s. ``make unit-demo`` copies the RTL to
``build/checks_sim/unit_demo``, gives ``bist_done`` and ``bist_fail_any`` a
synchronizer each straight to their pins, and passes only if the unit test
then fails with ``bist_done`` high and ``bist_fail`` low ahead of a failing
result.

Bounds
------

The interface gives no figure for the following. The bench uses these.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bound
     - Basis
   * - readies low after ``rst_n`` falls
     - from the fourth edge
     - a reset must stay asserted three cycles, so it acts within three
   * - readies after ``rst_n`` rises
     - low for 128 edges, all five high by edge 136
     - 128 clearing cycles plus the synchronizer and the ready register
   * - fetch latency
     - from ``6 + k`` to ``max(6 + k + p, r + 1 + k)``
     - ``k`` extra cycles of the request's collision, ``p`` those of a request
       accepted one edge earlier, ``r`` the edge of the previous response
   * - fetch of a primitive still queued
     - 4,000 cycles
     - watchdog only, the interface leaves it open
   * - allocation after its chunks are freed
     - 24 cycles from the release or the response that frees them
     - release queue and table read 3, delta register and count 2, free
       decision and bitmap 2, ``alloc_ready`` 1, taken three times over
   * - allocation held with two grants free
     - 1,000 cycles
     - watchdog only
   * - March C-
     - 3,000 ``clk`` cycles
     - the interface, 2,560 cycles of operations plus the crossings
   * - register access
     - 16 ``reg_clk`` cycles
     - "about six" in the interface
   * - register access with ``scan_mode`` high
     - 64 ``clk`` cycles
     - the same access on ``clk``, with room for its crossings
   * - ``STATUS`` read with a fetch held in flight
     - started 48 cycles after the release
     - twice the allocation bound, so any early free is counted
   * - ``write_ready`` low beside the fetch streams of ``prim_rate``
     - never
     - the bound with no fetch in progress, because these streams take no
       macro cycle that the other groups need
   * - BIST pins after ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - the reset and done synchronizers and the pin register, five edges,
       with one late edge for each synchronizer and one for the release
   * - BIST pins after the controller's done moves, in the register port unit test
     - 10 ``reg_clk`` edges
     - three edges, one late edge and room for the phase of ``reg_clk``
   * - core state seen by the register port
     - 4 ``reg_clk`` cycles
     - an access that starts this soon after the core leaves reset may still
       return 0xFFFFFFFF

Assumptions
-----------

Where the interface is silent the bench takes these readings and keeps its
stimulus away from the cases that they do not cover.

.. list-table::
   :header-rows: 1

   * - Case
     - Reading
   * - a write accepted after a primitive
     - may or may not be seen by that primitive's fetches
   * - a primitive or close whose meshlet's allocation is accepted but not yet
       granted
     - counts as open
   * - primitive, fetch or release of one meshlet or ID in the same edge as
       its allocation or close, and a fetch in the same edge as a release of
       its ID
     - never offered
   * - first beat of a group with a component other than 0
     - starts the group, with that beat masked
   * - fetch or release of a primitive that will be dropped at the queue head
     - never offered
   * - register bits that the address map does not name
     - not checked, except that unmapped addresses read 0
   * - ``STATUS`` bit 0 while ``bist_mode`` is high
     - not checked
   * - ``bist_start`` during the table clear
     - never offered
   * - a fetch stream that repeats one request
     - reads each row once and leaves the macros free for drains
       (Phonolite-MAC specification, Read path)
   * - a fetch stream that reads one macro in every cycle
     - holds back only the rows on that macro
   * - ``scan_mode`` high
     - the register port is driven and sampled on ``clk``, and ``reg_clk``
       may rest at either level

Known weaknesses
----------------

The lifecycle case of a delayed release followed by a new primitive with the
same ID does not test that order. The new primitive is accepted before the
release, because ``release_ready`` stays low during the preceding fetch stream,
so the case passes without exercising the wait at the queue head. Two chunks of
that case's meshlet then stay allocated until reset, which the model predicts
as well.

The register port unit test models late resolution only in the synchronizers.
The flop that takes ``bist_fail_result`` is simulated as an ordinary register,
so the test shows the edge at which the result is taken but not its margin to
the last change of the result. That margin rests on the maximum delay between
the clocks (Phonolite-MAC timing constraints, Timing exceptions).

The model accepts, for a held fetch, only data written up to the fetch's
accepting edge, while the interface allows the data stored when the fetch
reads its banks. The directed cases keep a held fetch on a different
attribute from any later write, so that difference is not exercised.

The partial-row case of the ``ports`` run has no fetch, so no read takes a
macro in the cycle in which a partial row is written. The second read of the
row that follows such a read is reached only by the ``random`` and reset
runs.
At 64 chunks an allocator fallback can put three rows of one group on one
macro, and partial rows then slow the write port again. That configuration is
not built and not run.

A fetch held for a queued primitive that is dropped at the queue head is not
offered by any run. Neither is an allocation dropped for its vertex count
whose index is closed, with the first beat of a group of it, at one edge, for
which the RTL drops the group and the model would write it.
