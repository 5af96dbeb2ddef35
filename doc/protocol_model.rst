Phonolite-MAC protocol model
============================

The life of a chunk is the protocol at the centre of Phonolite-MAC. A meshlet
is allocated and granted chunks, written, given primitives and closed. The
rasterizer fetches and releases its primitives, and each chunk returns to the
free pool once its meshlet has closed and no primitive or fetch uses it. Two
Murphi models in ``model/`` check this protocol apart from the RTL. The
message-level model (``lifecycle.m``) follows the transfers at the ports, and
the count pipeline model (``count_pipeline.m``) follows the reference counts
cycle by cycle. Both are checked with Rumur.

Running the models
------------------

``make -C model`` generates the C verifier of each model, compiles it with
``cc -O2 -mcx16`` and runs it on two threads with a limit of five minutes.
Generated files and logs are placed in ``build/model``. The command fails on
any error, invariant violation, deadlock, liveness failure or time-out, and
on a log without Rumur's closing ``No error found``. A failing run prints the
counterexample.

``make -C model BUG=early_close`` builds both models with ``EARLY_CLOSE`` set,
which lets a close take effect as soon as it is accepted, ahead of the
primitives and write beats queued before it. This is the early free of the
design review (R2), and both models must fail with it.

Message-level model
-------------------

Each port is a channel, and a transfer is one atomic step. The senders are
modelled as mesh dispatch, the mesh shader and primitive assembly on one side
and the rasterizer on the other. They send every sequence that the
Phonolite-MAC interface allows and nothing else, with one simplification.
Each allocation gets one write group, and its primitives follow that group,
although the group may also come after the close. The block contains the
allocation register, the meshlet table, one write group in flight, the
primitive queue, the primitive table, the release register, the fetch queue
and the free decision. Every state that the interface gives no outcome for
raises an error, as does every specified protocol error reached by a legal
sequence.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Size
   * - meshlet indices
     - 2
   * - chunks
     - 3, one for each meshlet
   * - primitive IDs
     - 2
   * - primitive queue
     - 2 entries
   * - release queue
     - 1 entry
   * - fetches in flight
     - 2
   * - write groups in flight
     - 1, one group for each allocation

A fetch reads the table when it is accepted, or when its entry is written if
it was held. It reads its chunk later, in request order, and the response
leaves with that read. Each use of a meshlet index carries a ghost
generation, so that two uses of one index are told apart.

The model checks the following.

* Ownership. No chunk belongs to two open meshlets, an open meshlet owns its
  chunk, and a live entry references a chunk of its own use. A write group
  drains only into a chunk that its use still owns, and a fetch reads only a
  chunk owned by the use of the primitive that it read.
* Data. A fetch reads a chunk that its meshlet has written since the grant.
* Order. A live report names the primitive and use that the rasterizer
  expects, a fetch after a live report finds a live entry, and the reference
  count of a chunk equals its number of live entries.
* Deadlock. Rumur's deadlock check, and a liveness property that an idle
  block with every chunk free can be reached from every state. It implies that
  every allocation is granted once the senders close and release.

The model leaves out attributes, lanes, banks, bank collisions, meshlets of
more than one chunk and the class rule, resets, BIST and the register port.
It has no timing, so requests that meet at one edge are covered only by the
count pipeline model.

Count pipeline model
--------------------

One rule is one rising edge of ``clk``. The rule takes the transfers of that
edge and computes every register from the values before the edge. The model
contains the allocation register and grant, the meshlet table, the
per-chunk allocated bit, closed bit, count and delta register, the queue head
with its close, the primitive table, the release's table read and decrement,
the fetch stages F0 to F3 with the hold register behind a collision, a fetch
held for a queued primitive, and the free decision. Writes are left out and
are covered by the message-level model. A primitive adds one to its chunk's
count, because its three references to one chunk behave as one.

The edges below are those of the model. A stall or bypass that the
Phonolite-MAC interface and specification do not state is not modelled,
except for the decisions listed further on.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - primitive leaves the queue head and its entry is written
     - t, with its increment in the delta register at t
   * - increment reaches the count
     - t + 1
   * - ``fetch_live_valid`` for the primitive
     - the cycle after t
   * - close right behind that primitive takes effect
     - t + 2, one edge after the increment reached the count
   * - release reads the table and clears the entry
     - r, in a cycle with no fetch table read and no queue head write
   * - release decrement in the delta register, then in the count
     - r + 1, then r + 2
   * - fetch accepted, table read
     - a
   * - fetch in F1, F2 and F3 without a collision
     - after a + 1, a + 2 and a + 3
   * - bank macro samples the address
     - a + 3, the edge from F2 to F3
   * - chunk frees
     - the first edge at which it is allocated and closed, with count 0,
       delta 0 and its bit clear in the in-flight vector (F1, hold register,
       F2, F3)
   * - grant
     - one edge after the allocation register can grant, from chunks free
       before that edge

The model checks the following.

* No chunk frees while a live entry references it, or between a fetch's table
  read and its bank read (F0, F1 and the hold register).
* No chunk is granted again before every fetch that read it from the table
  has sampled its bank.
* The count plus the delta register, less a pending decrement, equals the
  number of live entries of the chunk, and no count goes below zero.
* An entry is written only with a chunk that its meshlet owns, and a chunk
  belongs to at most one open meshlet.
* Deadlock and liveness as in the message-level model. Every chunk frees once
  its meshlet has closed and its primitives are released.

The size is that of the message-level model, with collisions of up to two
extra cycles. The model was cut down once. With a fetch offered at every edge
it reached about 4.1 million states and took 355 s, past the limit, so the
rasterizer now keeps at most two fetches in flight (held, F0 to F3 and the
hold register). Two fetches still cover a collision with a request held behind
it.

Results
-------

Both runs use two threads. The liveness proof runs after the search and takes
most of the time.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``lifecycle.m``
     - 2,471,167
     - 11,417,625
     - 93 s
     - no error
   * - ``count_pipeline.m``
     - 2,153,906
     - 7,210,586
     - 146 s
     - no error
   * - ``lifecycle.m``, ``BUG=early_close``
     - 138
     - 257
     - 0 s
     - write group drained into a freed chunk
   * - ``count_pipeline.m``, ``BUG=early_close``
     - 49,627
     - 88,136
     - 0 s
     - live entry references a freed chunk

Three variants of the count pipeline model were also run without the liveness
property. With the close's wait and the delta term of the free decision both
removed, no error was found. The increment of the last primitive always
reaches the count at the earliest edge at which its close can leave the queue,
so each of the two rules is margin for a decode of one stage. Both must stay,
because a longer decode would remove that margin. With F2 and F3 removed from
the in-flight vector no error was found either, because a freed chunk is
granted one edge later at the earliest. With F1 also removed, a chunk freed
before its fetch read the bank.

Decisions
---------

The models needed the rules below. Each must be stated in the Phonolite-MAC
interface or specification, and the RTL must follow it.

#. An allocation waits in the allocation register only for a close of its
   index accepted before it. A close accepted at the same edge counts as
   accepted before it, and ``ALLOC_OPEN`` is judged on the allocation
   register after the accepting edge. A close or primitive accepted after the
   allocation belongs to the new allocation.
#. A primitive or close at the queue head whose meshlet's allocation is still
   waiting in the allocation register waits for the grant. It does not set
   ``PRIM_MESHLET``.
#. A write group whose meshlet has an accepted close writes nothing and sets
   ``WRITE_MESHLET``. If an allocation of that index with no accepted close
   waits in the allocation register, the group belongs to it and is held until
   its grant.
#. Waits follow acceptance order, not the primitive ID. The queue head waits
   only for a release accepted before its primitive, a release waits only for
   the entry of its ID accepted before it, and a held fetch reads the table
   after the last entry of its ID accepted before it has been written.
#. While a fetch is held for a queued primitive, ``fetch_ready`` is low. A
   release reads the table only after every fetch accepted before it has read
   the table.
#. A release reads and clears its entry at one edge, because the macro returns
   the old word. It uses the table macro only in a cycle in which no fetch
   reads it and the queue head does not write it.
#. ``fetch_live_valid`` is high in the cycle after the edge that writes the
   entry. A fetch accepted at the edge that writes its entry is held for one
   cycle and reads the table at the next edge.
#. A release may be accepted at the same edge as the last fetch of its
   primitive.
#. The grant reads the free bitmap as registered, so a chunk freed at one edge
   can be granted from the next edge on.

Counterexamples
---------------

The message-level model found the cases below while its rules were written
from the interface alone. Each became one of the decisions above and is a
testbench case. "Queued" means held in the primitive queue behind a write
beat that has not yet reached its SRAM.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
   * - close before the grant
     - Allocate meshlet 3 at edge 0 and close it on the primitive port at
       edge 1, with no primitive. Repeat with the previous use of meshlet 3
       still closing, so that the allocation waits.
     - Meshlet 3 is granted and closed, ``STATUS`` shows the free chunk count
       from before the allocation again, and ``ERROR`` stays 0.
   * - write group after its close
     - Allocate meshlet 5 and close it, then send a write group for meshlet
       5. Allocate meshlet 6 so that it is granted the freed chunks, write and
       fetch it.
     - ``WRITE_MESHLET`` is set, and meshlet 6's fetches return meshlet 6's
       data.
   * - write group after the close of a waiting allocation
     - Close meshlet 5, allocate meshlet 5 again (it waits), close the new use
       and then send a write group for meshlet 5.
     - ``WRITE_MESHLET`` is set, nothing is written, and every chunk of both
       uses frees.
   * - release behind a held fetch
     - Send primitive 9 while it is queued, fetch it at the next edge and
       release it at the edge after.
     - The response carries primitive 9's data, ``FETCH_NOT_LIVE`` stays 0,
       and the count of its chunk returns to its earlier value.
   * - release of a queued primitive
     - Send primitive 4 while it is queued and release it before its live
       report.
     - Primitive 4 is written and reported live, the release completes, and
       the queue keeps accepting.
   * - ID reused behind a held fetch
     - Send primitive 4 while it is queued, fetch it, release it, and send a
       new primitive 4 in the next cycle.
     - The fetch returns the first primitive's data, and the new primitive 4
       is written after the release and reported live.

With ``BUG=early_close`` the models give the two cases below, which are the
early free of the design review in its two forms.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
   * - close overtakes a write group
     - Allocate meshlet 1, send a write group for it that stays in the
       transpose buffer, then a primitive and the close. Allocate another
       meshlet as soon as ``alloc_ready`` allows.
     - Meshlet 1's chunk stays allocated until the group has drained, and the
       other meshlet never reads meshlet 1's rows.
   * - close overtakes the last primitive
     - Meshlet 1 holds one chunk at count 0. Its last primitive waits at the
       queue head (behind a release of its ID), and the close is accepted at
       the next edge.
     - The primitive is written with meshlet 1's chunk, the chunk stays
       allocated until that primitive is released, and its fetches return
       meshlet 1's data.
