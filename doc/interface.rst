Phonolite-MAC interface
=======================

Phonolite-MAC is the mesh-shader attribute cache of one shader core. Mesh
shaders write vertex attributes into a pool of 512 slots, primitive assembly
records which slots each primitive uses, and the in-order rasterizer fetches
one attribute of all three vertices of a primitive per request and then
releases the primitive. This document gives what is seen at the ports and
registers of the top level ``phonolite_mac``. The internal organisation is in
the Phonolite-MAC specification.

Every transfer on a valid/ready port happens at a rising edge of ``clk`` at
which both signals are high. A sender holds valid and its payload stable
until the transfer. Every ready output comes from a register and never depends
on the payload offered in the same cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 888.8 ps (``func``, ``bist``), 5 ns (``shift``)
     - every core port, all 20 macros
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - register port and the BIST pins

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both
are active low and asynchronous to every clock at the pin. Each is
synchronized in its own domain, so a reset must stay asserted for at least
three cycles of its clock while that clock runs. The outcome of each reset
alone is given under `Resets`_. At power-up ``reg_rst_n`` is held for three
``reg_clk`` cycles with ``reg_clk`` running before ``rst_n`` is released.
After that, ``reg_clk`` may stop between register accesses while ``clk`` runs.
The core goes on working, and accesses are served once ``reg_clk`` runs again.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``write_valid``, ``write_ready``
     - in, out
     - 1, 1
     - ``clk``
     - write beat handshake
   * - ``write_meshlet``
     - in
     - 5
     - ``clk``
     - meshlet index
   * - ``write_attr``
     - in
     - 3
     - ``clk``
     - attribute index
   * - ``write_comp``
     - in
     - 2
     - ``clk``
     - component (0 to 3 for x, y, z, w)
   * - ``write_lane_mask``
     - in
     - 32
     - ``clk``
     - bit ``v`` enables lane ``v`` (vertex ``v`` of the meshlet)
   * - ``write_data``
     - in
     - 1024
     - ``clk``
     - lane ``v`` in bits ``32v+31:32v``
   * - ``alloc_valid``, ``alloc_ready``
     - in, out
     - 1, 1
     - ``clk``
     - allocation handshake
   * - ``alloc_meshlet``
     - in
     - 5
     - ``clk``
     - meshlet index to allocate
   * - ``alloc_vertices``
     - in
     - 6
     - ``clk``
     - vertex count, 1 to 32
   * - ``prim_valid``, ``prim_ready``
     - in, out
     - 1, 1
     - ``clk``
     - primitive handshake
   * - ``prim_close``
     - in
     - 1
     - ``clk``
     - the transfer closes ``prim_meshlet``; other primitive fields are ignored
   * - ``prim_id``
     - in
     - 10
     - ``clk``
     - primitive ID
   * - ``prim_meshlet``
     - in
     - 5
     - ``clk``
     - meshlet of the primitive
   * - ``prim_vertex_0`` to ``prim_vertex_2``
     - in
     - 5 each
     - ``clk``
     - vertex indices within the meshlet
   * - ``fetch_valid``, ``fetch_ready``
     - in, out
     - 1, 1
     - ``clk``
     - fetch request handshake
   * - ``fetch_prim``
     - in
     - 10
     - ``clk``
     - primitive ID
   * - ``fetch_attr``
     - in
     - 3
     - ``clk``
     - attribute index
   * - ``fetch_rsp_valid``
     - out
     - 1
     - ``clk``
     - response strobe, one cycle per accepted request, no back-pressure
   * - ``fetch_rsp_data``
     - out
     - 384
     - ``clk``
     - vertex ``n`` of the primitive in bits ``128n+127:128n``, component
       ``c`` of each in bits ``32c+31:32c`` of its 128
   * - ``fetch_live_valid``
     - out
     - 1
     - ``clk``
     - strobe, one cycle per primitive whose table entry has been written
   * - ``fetch_live_prim``
     - out
     - 10
     - ``clk``
     - ID of that primitive
   * - ``release_valid``, ``release_ready``
     - in, out
     - 1, 1
     - ``clk``
     - release handshake
   * - ``release_prim``
     - in
     - 10
     - ``clk``
     - primitive ID to release
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - 
     - core clock and reset
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1, 1
     - 
     - register clock and reset
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - ``reg_clk``
     - register access handshake
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - ``reg_clk``
     - write and read data
   * - ``bist_mode``
     - in
     - 1
     - static
     - selects the memory test mode
   * - ``bist_start``
     - in
     - 1
     - ``reg_clk``
     - a rising edge starts March C-
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - ``reg_clk``
     - test finished, and any macro failed
   * - ``scan_mode``
     - in
     - 1
     - static
     - scan test mode: the register domain runs on ``clk``
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 38, 38
     - ``clk``
     - scan chains: 0 to 5 top, 6 to 13 ``bank_0``, 14 to 21 ``bank_1``,
       22 to 29 ``bank_2``, 30 to 37 ``bank_3``

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - slots
     - 512, slot index 9 bits
   * - chunks
     - ``NUM_CHUNKS`` (32 as built; 64 and 128 are legal), each of
       512 / ``NUM_CHUNKS`` slots
   * - meshlets
     - 32 indices, at most 32 vertices each
   * - primitives
     - 1,024 IDs
   * - slot of vertex ``v``
     - ``chunk[v / size] * size + v % size``, where ``chunk[j]`` is the
       meshlet's ``j``-th granted chunk and ``size`` the chunk size
   * - bank of a slot
     - ``slot[1:0]``

Write port
----------

A write group is four beats of one meshlet and attribute, components 0 to 3 in
this order, with no other beat between them. Lane ``v`` of a beat carries
component ``write_comp`` of attribute ``write_attr`` of vertex ``v``. A lane
whose ``write_lane_mask`` bit is 0 leaves that component of that vertex
unchanged, so every component of a vertex keeps its own mask. Lanes at or
above the meshlet's vertex count are ignored.

A meshlet can be written once its allocation has been accepted. A beat of a
meshlet whose allocation is accepted but not yet granted is held inside the
block, and ``write_ready`` stays low until the grant.

Written data becomes visible to fetches only through the primitive order
(`Ordering`_). With no fetch in progress, ``write_ready`` stays high for a beat
every cycle, except at 64 or 128 chunks for a meshlet that the allocator gave
chunks outside their classes (Phonolite-MAC specification, Allocator), whose
rows of one attribute can then share a macro. Fetches take precedence over writes at each macro, so a fetch
stream that reads one macro in every cycle holds writes to that macro back.

Allocation port
---------------

An allocation grants meshlet ``alloc_meshlet`` ``ceil(alloc_vertices / size)``
chunks. ``alloc_ready`` is high only while the block can grant a meshlet of 32
vertices, so an accepted allocation is never held for want of chunks. The
allocation of an index whose close has been accepted but has not yet taken
effect is held in the allocation register (``alloc_ready`` low) until the close
takes effect and every other primitive of that index accepted before the
allocation has left the primitive queue. Dispatch must not offer the allocation of an index before the
close of its previous use has been accepted on the primitive port.

Primitive port
--------------

A primitive transfer (``prim_close`` low) records that primitive ``prim_id``
uses vertices ``prim_vertex_0`` to ``prim_vertex_2`` of meshlet
``prim_meshlet``. A close transfer (``prim_close`` high) states that meshlet
``prim_meshlet`` will get no more primitives. A close must follow every
primitive of its meshlet on this port. Primitives and closes are kept in
order in a queue of 16 entries. With no write group outstanding and no fetch,
the port takes a transfer every cycle.

The queue head is written into the primitive table only when every write beat
accepted before it has reached the SRAMs. Once a primitive's entry is written,
``fetch_live_valid`` is high for one cycle with its ID on ``fetch_live_prim``.
Reports leave in primitive order. A close takes effect after the reference
counts include every primitive ahead of it. A chunk returns to the free pool
once its meshlet's close has taken effect, no live primitive references it and
no fetch of it is in flight.

Fetch port
----------

A fetch request returns attribute ``fetch_attr`` of the three vertices of
primitive ``fetch_prim``. The rasterizer must fetch a primitive only after its
``fetch_live_valid`` report. Responses leave in request order.

.. list-table::
   :header-rows: 1

   * - Case
     - Latency, accepting edge to sampling edge of ``fetch_rsp_valid``
   * - three vertices in different banks (or the same slot)
     - 6 cycles
   * - two vertices in one bank at different slots
     - one more cycle for the request, ``fetch_ready`` low for one cycle
   * - three vertices in one bank at different slots
     - two more cycles for the request, ``fetch_ready`` low for two cycles
   * - request accepted in the cycle after a collision
     - at most 8 cycles
   * - primitive not yet reported live
     - held until its entry is written, not bounded

With no bank collision the port accepts one request every cycle.

Release port
------------

A release removes primitive ``release_prim`` from the table and takes its
three references off the chunk counts. The rasterizer releases a primitive
after the last fetch of it has been accepted. Releases wait in a queue of four
entries and read the table when the fetch path leaves the primitive's table
macro free. After a release has been accepted, primitive assembly may reuse
its ID. With no write group outstanding and no fetch, the port takes a
transfer every cycle.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - write beat, then a primitive or close of any meshlet
     - the primitive or close waits in the queue until the beat is in its SRAM
   * - a primitive, then a fetch of it while it is still in the queue
     - the fetch is held, with ``fetch_ready`` low, until the entry of the
       last primitive of that ID accepted before the fetch is written. If a
       release of that ID accepted before the fetch has not yet read the
       table, and no primitive of that ID was accepted at or after that
       release's edge and before the fetch, the fetch is not live.
   * - a primitive, then a release of it while it is still in the queue
     - the release is held until that entry is written
   * - a primitive and a fetch or release of its ID at the same edge
     - the fetch or release counts as accepted before the primitive
   * - a release, then a new primitive with the same ID
     - the new primitive waits at the queue head until the release has read
       and cleared the entry. Releases accepted after the primitive are not
       waited for.
   * - fetch and release on one table macro in one cycle
     - the fetch reads first. A release also yields to an insert into its
       macro.
   * - fetch, then a release of the same primitive
     - the release reads the table only after every fetch accepted before it,
       and the chunk stays allocated until the fetch has read its banks. The
       release may be accepted at the same edge as the last fetch.
   * - release, then a fetch of the same primitive
     - the fetch returns undefined data and sets ``FETCH_NOT_LIVE``
   * - entry written, then a fetch of that primitive
     - ``fetch_live_valid`` is high in the cycle after the writing edge. A
       fetch accepted at that edge is held for one cycle.
   * - close, then allocation of the same meshlet index
     - the allocation waits until the close has taken effect, and the old
       close acts only on the old chunks. Only a close accepted before the
       allocation, or at the same edge, is waited for.
   * - primitive, then allocation of its meshlet index
     - a primitive accepted before the allocation belongs to the old use and
       is judged against it at the queue head. The allocation waits until it
       has left the queue. A primitive accepted at the allocation's edge
       belongs to the new use.
   * - allocation, then a beat of that meshlet before the grant
     - the beat is held until the grant. A beat accepted at the allocation's
       edge counts as after it.
   * - close of an index's previous use, allocation of that index and the
       first beat of a group of it at one edge
     - the group belongs to the new use and is held for the grant, and the
       close does not wait for it
   * - close and the first beat of a write group of that meshlet at one edge
     - the group counts as before the close and is written. If an
       allocation of that index that is dropped for its vertex count is
       accepted at the same edge, the group writes nothing and sets
       ``WRITE_MESHLET``.
   * - close, then a write group of that meshlet
     - the group writes nothing and sets ``WRITE_MESHLET``, unless the
       close was of the index's previous use and an allocation of that index
       is waiting for its grant, in which case the group is held for the
       grant
   * - a chunk freed, then an allocation
     - the chunk can be granted from the next edge
   * - two write groups to the same vertex and attribute
     - the later group's data is stored
   * - a fetch, then a write group to a component that it reads
     - the response holds the data stored when the fetch reads its banks,
       which for a held fetch can be the later group's data
   * - BIST and any functional port
     - every functional ready is low while ``bist_mode`` is 1

Protocol errors
---------------

A transfer that breaks the rules above sets a bit of the ``ERROR`` register and
has the outcome given here. No other error is detected. In particular a
primitive sent with the ID of a live primitive is not detected: it overwrites
the entry, and the chunks of the old entry never return to the pool.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Cause
     - Outcome
   * - 0
     - ``WRITE_ORDER``
     - a beat whose component is not the next of its group, or whose meshlet
       or attribute differs from the group's first beat
     - the beat is taken as the expected component with every lane masked
   * - 1
     - ``WRITE_MESHLET``
     - a group whose meshlet is not open (never allocated, or closed) and not
       waiting for its grant
     - the group writes nothing
   * - 2
     - ``WRITE_LANE``
     - a beat with a mask bit at or above the meshlet's vertex count
     - that lane is ignored
   * - 3
     - ``ALLOC_VERTICES``
     - ``alloc_vertices`` of 0 or above 32
     - the allocation is dropped
   * - 4
     - ``ALLOC_OPEN``
     - allocation of an index that is open and has no close accepted before
       the allocation, judged when the allocation leaves the allocation
       register
     - the allocation is dropped
   * - 5
     - ``PRIM_MESHLET``
     - a primitive or close whose meshlet is not open when it reaches the
       queue head, unless it was accepted after an allocation of that index
       that waits for its grant (a primitive at the allocation's edge counts
       as after it, a close at that edge as before it)
     - dropped
   * - 6
     - ``PRIM_VERTEX``
     - a vertex index at or above the meshlet's vertex count
     - the primitive is dropped
   * - 7
     - ``RELEASE_NOT_LIVE``
     - release of a primitive whose entry is not live
     - no count changes
   * - 8
     - ``FETCH_NOT_LIVE``
     - fetch of a primitive whose entry is not live
     - the response is returned in order with undefined data

Register port
-------------

An access starts when ``reg_req`` is high at a ``reg_clk`` edge while the port
is idle. The requester holds ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` until ``reg_ack`` is high for one cycle. ``reg_rdata`` is valid
in that cycle for a read and is 0 for a write. ``reg_req`` may stay high for a
back-to-back access, which then starts in the cycle after ``reg_ack``. An
access takes about six ``reg_clk`` cycles. Unmapped addresses read 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - read
     - 0x504D4143
   * - 0x0004
     - ``CONFIG``
     - read
     - bits 7:0 ``NUM_CHUNKS``, bits 15:8 chunk size in slots
   * - 0x0008
     - ``STATUS``
     - read
     - bit 0 core ready, bit 1 ``bist_mode``, bit 2 BIST running, bit 3 BIST
       done, bit 4 any macro failed, bits 23:16 free chunks
   * - 0x000C
     - ``ERROR``
     - read, write 1 to clear
     - bits 8:0 as in `Protocol errors`_
   * - 0x0010
     - ``BIST_FAIL``
     - read
     - bits 3:0 table macros 0 to 3, bits ``4+4b+m`` macro ``m`` of ``bank_b``

Bits that the table does not name read 0 and ignore writes.

Memory test
-----------

With ``bist_mode`` high, a rising edge of ``bist_start`` runs March C- (ten
operations a word) on all 20 macros in parallel. ``bist_done`` rises within
3,000 ``clk`` cycles of the ``bist_start`` edge and stays high until the next
start or a reset. ``bist_fail`` rises and falls with ``bist_done`` and is
high while it is high if any macro failed. ``BIST_FAIL`` names the macros. ``bist_mode`` may change only while ``rst_n``
is asserted. The test leaves the macros' contents undefined, so ``rst_n`` must
be pulsed before functional use. With ``bist_mode`` high the register port
answers once the table is cleared, and ``STATUS`` bit 0 reads 0.

Scan
----

``scan_mode`` is high for the whole of a scan test and changes only while
both clocks are stopped. While it is high the register domain is clocked by
``clk``. ``scan_en`` selects shift, and ``scan_out`` is 0 while ``scan_en`` is
0. Chains start at ``scan_in`` and end at ``scan_out`` of the same index.
A register access while ``scan_mode`` is high runs on ``clk``, and ``reg_ack``
is sampled nine ``clk`` edges after the edge that samples ``reg_req``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` asserted
     - every core-domain register is cleared: meshlets, queues, counts, the
       free pool (all chunks free), ``ERROR`` and BIST results. Responses and
       writes in flight are lost. Every core ready is low.
   * - ``rst_n`` released
     - the table's live bits are cleared in 128 cycles, after which the core
       readies rise and ``STATUS`` bit 0 is set. Counting the first edge that
       samples ``rst_n`` high as edge 0, ``STATUS`` bit 0 is set at edge 130
       and the readies rise at edge 131, so the first transfer is accepted at
       edge 132 (one edge later for each if the reset synchronizer resolves
       late). A transfer offered in the first cycle
       after the release is accepted once ready rises.
   * - register access while the core is in reset or clearing the table
     - completes with ``reg_rdata`` 0xFFFFFFFF, and a write is ignored
   * - ``rst_n`` asserted during a register access
     - the access completes with 0xFFFFFFFF, or with its answer if the core
       answered it before the reset. A write may have taken effect before the
       reset, which then clears it.
   * - register access just after the core readies rise
     - an access whose ``reg_req`` is sampled at one of the first two
       ``reg_clk`` edges after the readies rise (three if a synchronizer
       resolves late) can still complete with 0xFFFFFFFF, with ``reg_ack``
       sampled one ``reg_clk`` edge after the edge that samples ``reg_req``
   * - ``reg_rst_n`` asserted
     - the register domain is cleared, ``reg_ack``, ``bist_done`` and
       ``bist_fail`` are low and ``reg_req`` is ignored. An access in flight is
       abandoned without ``reg_ack``, and a write may have taken effect. The
       core domain is not affected.
   * - ``reg_rst_n`` released
     - a request in the first cycle after the release is served normally.
       ``bist_done`` and ``bist_fail`` show the core's BIST status again.
