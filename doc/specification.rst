Phonolite-MAC specification
===========================

Phonolite-MAC is the mesh-shader attribute cache of one shader core, built in
ASAP7 at 1.125 GHz. It holds 512 attribute slots in sixteen 256x128 SRAMs,
split over four hardened partitions, and a primitive table of 1,024 entries
in four 128x64 two-port SRAMs at the top. The ports and registers are given in
the Phonolite-MAC interface. This document gives the organisation behind
them, the floorplan, clocking, power and the budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``phonolite_mac``
     - 1
     - write ingress, allocator and meshlet table, primitive queue, reference
       counter, primitive table, release queue, fetch pipeline and crossbar,
       register port, BIST controller, reset synchronizers
   * - partition
     - ``attribute_bank``
     - 4 (``bank_0`` to ``bank_3``)
     - write transpose, four macro ports, read path, March C- engine

Slot and macro mapping
----------------------

Vertex ``v`` of a meshlet lands in bank ``v[1:0]``, because chunk bases are
multiples of four slots. Bank ``b`` therefore receives lanes ``b``, ``b+4``,
up to ``b+28`` of every beat, which are its lanes 0 to 7. Within a bank a slot
has the row ``slot[8:2]``. The macro of a row and attribute is
``row[1:0] ^ attr[1:0]`` and its address in the macro is
``{row[6:2], attr[2:0]}``.

The allocator grants chunk ``j`` of a meshlet from the chunks whose low index
bits equal those of ``j`` (one bit at 64 chunks, two at 128, none at 32) while
that class has a free chunk, and from any free chunk otherwise.

``NUM_CHUNKS`` is 32 as built, so a chunk holds 16 slots and a meshlet needs
at most two. The chunk count is the largest that fits the top's scan budget.
Six chains of at most 800 flops hold 4,800 flops, the register domain takes a
chain of its own, and the core flops must therefore fit in five chains. At 64
chunks the top synthesized to 4,839 flops, at 32 chunks to 3,811 (Phonolite-MAC
run records, first synthesis). The RTL default and the flow's setting are the
same value, so that equivalence holds between them.

Partition ports
---------------

The top drives each partition input from a register or from logic behind a
register in the same cycle. The port budgets are given in the Phonolite-MAC
timing constraints.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's synchronizer, active low
   * - ``write_valid``
     - in
     - 1
     - one beat of a write group for this bank
   * - ``write_comp``
     - in
     - 2
     - component of the beat; groups arrive as 0, 1, 2, 3
   * - ``write_attr``
     - in
     - 3
     - attribute of the group
   * - ``write_mask``
     - in
     - 8
     - bit ``k`` enables lane ``k`` (vertex ``4k+b``) in this beat
   * - ``write_row``
     - in
     - 56
     - row (``slot[8:2]``) of lane ``k`` in bits ``7k+6:7k``, equal in all
       four beats of a group
   * - ``write_data``
     - in
     - 256
     - lane ``k`` in bits ``32k+31:32k``
   * - ``write_credit``
     - out
     - 1
     - one-cycle pulse each time a group buffer has drained into the macros
   * - ``read_valid``
     - in
     - 1
     - read request
   * - ``read_row``
     - in
     - 7
     - row (``slot[8:2]``)
   * - ``read_attr``
     - in
     - 3
     - attribute
   * - ``read_data``
     - out
     - 128
     - the row, valid from the second edge after the edge that samples
       ``read_valid`` and held until the next read's data
   * - ``bist_mode``
     - in
     - 1
     - static memory test mode; functional reads and writes are ignored
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts March C- on the four macros
   * - ``bist_done``
     - out
     - 1
     - high once the test has finished, until the next start or reset
   * - ``bist_fail``
     - out
     - 4
     - bit ``m`` is high when macro ``m`` failed
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains 0 to 7

Every partition input is registered next to its pin and every output comes
from a register, except ``clk`` and the scan ports. ``scan_in`` joins
its chain directly, each ``scan_out`` leaves its chain through an AND gate
with ``scan_en`` and a port buffer, and ``scan_en`` drives the scan
multiplexers and the clock gates' test enables. ``rst_n`` is registered once
at the pin, so the partition needs it low for at least two cycles.

Write transpose
~~~~~~~~~~~~~~~

The write buffer holds four group buffers of eight rows of 128 bits, with a
mask bit for each component of each row, the eight rows of the lanes and the
attribute of the group. A new group takes the lowest-numbered free buffer.
The buffers' age is kept in an order matrix, and the fourth beat completes a
group. Sixteen clock gates gate the buffer capture, one for each buffer and
component (264 to 323 flops each).

Each macro has a pick register and a write word (data, address and component
mask). In every cycle the pick register takes one pending row of the oldest
group that has one for that macro, so writes to a macro stay in group order.
The word is written in every cycle in which the macro has no read. A row with
all four components enabled is written directly and a row with none is
skipped. A row with some components enabled is read from the macro in a free
cycle and written in the next one. In that write cycle the disabled
components are taken from the old word, which the macro holds on its read
data, and the next row is taken into the word. A partial row therefore takes
two macro cycles. A read that takes the macro in the write cycle replaces the
old word on the read data, and the row is then read again. A buffer is freed
once none of its rows is waiting, picked or held in a write word, and each
freed buffer sends one ``write_credit`` pulse. Credits leave one per cycle,
and a second credit in the same cycle is held in a count.

The merge puts a path from each macro's read data to its own write data, on
which a multiplexer selected by the registered component mask comes ahead of
the memory test multiplexer. After the macro's 218 ps from clock to read
data, derated by 10%, its 50 ps of input setup and the clock uncertainty,
about 570 ps remain for the two multiplexers, hold buffers and wire.

A single group reaches its first macro write seven edges after the pin
register samples its first beat, and its credit is high after nine edges with
two full rows per macro, or ten with two partial rows. A group brings at most
two rows to each macro of a bank, because a meshlet takes at most two chunks
of 16 slots, so partial rows also keep pace with a beat every cycle. The write
port sustains a beat every cycle as long as the top returns each credit to
the partition pin within about six edges.

Read path
~~~~~~~~~

Reads always take their macro in the cycle they need it, so the read latency
is fixed at two edges. The read path keeps the address of the previous read
and a valid bit, and its data is the ``read_data`` register. A read of the
same address is served from that register without a macro access, which
frees the macro for drains. Only a macro write to that address invalidates it.
No read is forwarded from the write buffer. A read of a row that is still in a
buffer, a pick register or a write word returns the old word, and the top's
ordering rules keep this from happening in normal use.

Memory test
~~~~~~~~~~~

``bist_mode`` is taken from its pin register, and functional ports are
ignored from the next cycle. A ``bist_start`` pulse runs March C- on the four
macros in parallel: any(w0), up(r0, w1), up(r1, w0), down(r0, w1),
down(r1, w0) and down(r0), with all-zero and all-one words. Each macro has a
comparator over all 128 bits and a sticky fail flag, and a new start clears
the flags. ``bist_done`` rises 2,562 cycles after the start pulse is sampled.

Fetch pipeline
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Place
     - Action
   * - F0
     - spine, south
     - request accepted, table macro samples the read address
   * - F1
     - spine
     - slot indices registered, bank decode and collision check
   * - F2
     - partition port
     - read request registered
   * - F3
     - partition
     - SRAM read
   * - F4
     - partition port
     - 128-bit read data registered
   * - F5
     - spine, south
     - crossbar from four banks to three lanes into the response register

The table macro samples the address straight from ``fetch_prim`` at the
accepting edge. In F1 the table word is selected, the live bit checked, the
collision rounds worked out and the request stored in one of two request
entries. A vertex reads in the round after each distinct earlier slot in its
bank, and the same slot twice is one read. The bank reads of the oldest entry
are driven in the next cycle. In F5 the crossbar loads the response register.
Each of its three lanes is clock-gated, so lanes read in earlier rounds hold
their data until the last round.

``fetch_ready`` stays high only if the rounds still to issue, the rounds of
the request in F1 and one round for a request at the next edge fit in two
cycles. It is low for one cycle for each extra round and while a request waits
for its entry. A colliding request therefore takes 6 cycles plus its own
extra rounds plus at most 2, and a collision-free request at most 8.

.. list-table::
   :header-rows: 1

   * - Case (unit test of the fetch units)
     - Latency
     - ``fetch_ready`` low
   * - lone request, or one request a cycle
     - 6
     - 0 cycles
   * - two-way collision, and the request after it
     - 7, 7
     - 1 cycle
   * - three-way collision, and the request after it
     - 8, 8
     - 2 cycles
   * - three-way collision right after a three-way collision
     - 10
     - 

A fetch is held when, in F1, its ID matches a queue entry or the insert
written at its lookup edge. It waits until those queue slots have left the
queue, then reads the table once more (oldest first) and is never held again.
Later requests wait behind it. The queue entries hold only primitives accepted
at earlier edges, so a fetch accepted at the same edge as a primitive of its ID
counts as before it and reads the table as it stands. With no earlier
primitive of that ID live, it reports ``FETCH_NOT_LIVE``.

A fetch is also not live when a release of its ID accepted at an earlier edge
is still in the release queue, unless a primitive of that ID has been accepted
since the release's edge (or at that edge) and before the fetch. The fetch then
reads that primitive, which waits for the release at the queue head. A re-read
keeps the live check of the first lookup.

``inflight_chunks`` is decoded from the request entries and the F2 and F3
stages. A chunk is marked from the cycle after acceptance to the cycle after
its SRAM read.

Write ingress
-------------

The ingress registers each beat at the north edge, looks up its meshlet in
the meshlet table, and sends each bank its eight lanes with their rows and
masks through a register. It keeps the framing of write groups. The hold or
``WRITE_MESHLET`` decision of a group is made at its first beat, and a framing
error on a first beat starts a group of that beat's own meshlet and attribute
with every lane masked. Every group goes to all four banks and takes a credit
in each, including groups that write nothing.

A group belongs to the newest use of its meshlet at the edge that accepts its
first beat. An allocation accepted at that edge counts as before the beat, and
a close accepted at that edge counts as after it. A group that is not held for
a grant is written if its meshlet was open at its first beat's edge and no
close of it had been accepted at an earlier edge. Otherwise it writes nothing
and sets ``WRITE_MESHLET``. A group whose first beat is accepted at the edge of
its meshlet's close is therefore written, and the close waits for it in the
primitive queue.

The first beat is held in the beat register while an allocation of its meshlet
waits for its grant, unless a close of that allocation was accepted at an
earlier edge. A held group is written once the grant is made, even if a close
of the new use is accepted while it waits. If the allocation is dropped
instead, the group is judged at its release, one cycle after its edge, like a
group that was not held, against its meshlet's open state at that release.

After the first beat of a group whose meshlet has an allocation waiting, or
accepted at the same edge, ``write_ready`` drops for one cycle, and it stays
low while the beat is held. The comparison with an allocation at the same edge
is a path from the allocation pins to the ``write_ready`` register.

The ingress counts the groups started and, for each bank, the groups drained
(credits returned). These counts give the primitive queue its ordering rule.

The meshlet table is read through one-hot select registers in the allocator,
which give the write-side open bit (see `Allocator`_) and the vertex count as
full quads and tail lanes. The lane range check is registered, so
``WRITE_LANE`` is set one cycle after ``WRITE_ORDER`` and ``WRITE_MESHLET`` of
the same beat. The top holds 4,032 scan flops at 32 chunks, 53 of them in the
register domain, so its five core chains have room for 21 more (tenth try's
placement).

Allocator
---------

The allocator holds the free map, the allocation register and the meshlet
table (open bit, vertex count and chunk list of each of the 32 indices). It
grants one chunk a cycle, the lowest free chunk of the class or else the lowest
free chunk, and writes the chunk list and vertex count in one cycle, when the
meshlet becomes open. ``alloc_ready`` rises three cycles after the last grant,
and only while enough chunks are free for a meshlet of 32 vertices.
``free_chunk_count`` follows the free map two cycles late. The allocated bit
of a chunk is the inverse of its free bit.

Each index also has a write-side open bit for the ingress. It is set with the
grant and cleared at the edge after a close of the index is accepted, when the
close is in the primitive queue's port register. A use whose close is accepted
before its grant is granted with the bit clear.

Closes that have been accepted but have not taken effect are not stored in the
allocator. For the waiting allocation the primitive queue reports whether a
close of its index, and whether any entry of its index, accepted before the
allocation is queued. An allocation of an open index with no such close is
dropped with ``ALLOC_OPEN``. Any other allocation is granted once its index is
not open and no such entry is left, so a stray close or primitive of the old
use is dropped with ``PRIM_MESHLET`` before the grant. The entry lookup is
registered, so the first chunk is granted at the second edge after the
allocation is accepted at the earliest.

Primitive queue
---------------

The queue holds 16 entries in order, each a primitive or a close. The head
leaves the queue when every write group started at or before the edge that
accepted it has drained in all four banks, so a primitive accepted inside a
group waits for the whole group. A head primitive also waits while a release
of its ID that was accepted before it is pending.

Each entry is marked when an allocation arrives, so that the queue knows
which entries were accepted before the waiting allocation. Every entry queued
at the allocation's edge and a close accepted at that edge belong to the old
use of the index. A primitive accepted at that edge and every later entry
belong to the new use. A head of the old use is judged against the meshlet
table as it stands and is dropped with ``PRIM_MESHLET`` if its meshlet is not
open. A head of the new use whose meshlet is not open waits for the grant.

When the close of an index's previous use, the allocation of that index and
the first beat of a group of it are accepted at one edge, the group belongs
to the new use and is held for the grant, which waits for the close. The
close therefore does not wait for that group, and every other entry accepted
at that edge does.

A head primitive is translated to three slots and written into the table. In
the same cycle its three increments go to the reference counter. A close
leaves the queue at least one cycle after the increments ahead of it, closes
its meshlet's chunks in the counter and frees the meshlet table entry. Drops
and closes leave from the insert register.

The fetch pipeline and the release queue see a primitive accepted at edge
``t`` in the port register (``queue_port_valid``, ``queue_port_prim``) in the
cycle after ``t``, and in its entry (``queue_entry_valid``,
``queue_entry_prim``) from edge ``t+1`` until it leaves the queue. Both look at
the entries in the cycle after their own request is accepted, so they see the
primitives accepted at earlier edges and not one accepted at the same edge.

Reference counter
-----------------

Each chunk has a 12-bit count and a closed bit. The three increments of an
insert and the three decrements of a release are decoded into per-chunk deltas
of -3 to +3, which are registered ahead of the one-cycle add. A chunk frees
when it is allocated, closed, its count is zero, its delta register is zero
and no fetch of it is in flight. The counter tolerates a close up to one cycle
before the last increment ahead of it, and the queue sends it at least one
cycle after, which leaves one cycle of margin. The count pipeline model showed
that the free decision needs only the F1 stage and the held request of the
in-flight vector. F2 and F3 are kept as margin.

Primitive table and release queue
---------------------------------

The table holds one 32-bit entry per primitive in four ``fakeregfile_128x64``
macros (macro ``prim[2:1]``, row ``prim[9:3]``, half ``prim[0]``), with the
live bit in bit 31 and the three slots in bits 26:0. After reset every row is
written to zero, and ``core_ready`` rises 129 cycles after the synchronized
reset is released, which is 130 cycles after the first edge that samples
``rst_n`` high. The port readies are registered from it and rise one cycle
later. Inserts always win the write port.

A release goes into an arrival register and then a ring of four entries. Its
wait set, the queued primitives of its ID, is taken from the queue entries in
the cycle after acceptance, so it holds the primitives accepted at earlier
edges. A primitive of the ID accepted at the release's edge or later is not
waited for. It waits at the queue head for the release instead, and from the
next edge the release's entry records that its ID has been reused, which the
fetch pipeline's live check reads. A release reads its entry and clears the
live bit at the same edge, on a macro that no fetch, fetch re-read or insert
uses in that cycle, and only once no fetch re-read is due. Its decrements and any ``RELEASE_NOT_LIVE``
pulse follow one cycle after the read. ``release_pending`` lists every
release that has not cleared its entry and is not itself waiting for a queued
primitive. A release that waits for its own primitive is left out, because
that primitive would otherwise wait for the release.

Register port
-------------

An access crosses from ``reg_clk`` to ``clk`` as a request toggle through a
two-flop synchronizer, with the address, write flag and data held in
registers until the acknowledge. The acknowledge toggle and the read data
return the same way. ``reg_ack`` is sampled five ``reg_clk`` edges after the
edge that samples ``reg_req`` (six if a synchronizer resolves late).

The core domain sends one level, ``core_blocked``, to the register side. It
is high from the core reset until the table is cleared. While the register
side sees it, a pending or new access completes locally with 0xFFFFFFFF and
the request toggle is cleared. An access that the core had not answered when
its reset arrived completes with 0xFFFFFFFF and is not performed. An access
that the core answered before the reset completes with its answer, or with
0xFFFFFFFF if the register side sees the block first. The answer is held one
extra cycle before ``reg_ack``, so that the block is checked again. Table
clearing keeps the block high for 128 cycles (114 ns), longer than the four
``reg_clk`` cycles the register side needs to clear its toggle, so no phantom
access can occur.

The core sees a register reset about one ``reg_clk`` cycle before it sees the
request toggle fall, and clears its acknowledge and any access in progress,
so the fall is never taken for a new request.

``bist_start`` is synchronized into ``clk`` and its rising edge is detected
there. An edge that reaches the core during ``rst_n`` is ignored, and a level
held high through ``rst_n`` is not a new edge. A start is ignored while the
test runs or while ``bist_mode`` is low.

The controller's ``bist_done`` reaches its pin through a two-flop synchronizer
and a pin register, so the pin moves at the third ``reg_clk`` edge after it
(the fourth if the synchronizer resolves late). ``bist_fail`` has no synchronizer
of its own. One ``clk`` cycle after ``bist_done`` rises, the core copies
``bist_fail_any`` into ``bist_fail_result``, which has no reset and is held
until the next test ends. The ``bist_fail`` pin register takes it only at the
edge that raises the ``bist_done`` pin and is cleared with that pin, so
``bist_fail`` is low while ``bist_done`` is low and gives the result of the
finished test whenever ``bist_done`` is high. A new start or ``rst_n`` lowers
both pins together, and the next result appears with the next rise of
``bist_done``. ``reg_rst_n`` clears both pins, and after it they show the
core's result again as the synchronized ``bist_done`` rises.

BIST controller
---------------

The controller runs March C- on the four table macros, two backgrounds of 128
words and ten operations a word, 2,560 cycles, and starts the partitions with
one pulse. The partitions' done flags are read only after the table test has
ended, which avoids a stale done from an earlier run. Bits 19:4 of the result
are the partitions' fail flags, and bits 3:0 are sticky flags cleared at the
start. From the ``bist_start`` pin edge to the ``bist_done`` pin takes 2,597
``clk`` cycles in the testbench's ``bist`` run, against the limit of 3,000.


Clocks, resets and modes
------------------------

``clk`` clocks every core register, the four partitions and all 20 macros.
``reg_clk`` clocks the register side of the register port and the BIST pins.
The register domain is clocked through a clock multiplexer that selects
``clk`` while ``scan_mode`` is high, so that every scan chain shifts on one
clock. The multiplexer switches only while both clocks are stopped.

Each reset is synchronized in its own domain by two flops, and every register
behind it uses a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Only control state is reset. Wide data registers (the write
buffers, the crossbar holding registers and the response data) are not.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - ``bist_mode``
     - ``clk`` period
   * - ``func``
     - 0
     - 0
     - 0
     - 888.8 ps
   * - ``bist``
     - 0
     - 0
     - 1
     - 888.8 ps
   * - ``shift``
     - 1
     - 1
     - 0
     - 5 ns

Setup uncertainty is 3% of the period and hold uncertainty 10 ps. Timing
carries 5% derates on cells and nets, early and late, and 10% on the two
macros, which have only a typical Liberty view.

Floorplan
---------

The partition's core area follows from its macros, its cells and the
utilization of 54%:

.. math::

   A_{core} = \frac{A_{macro} + A_{cell}}{0.54}

Four ``fakeram_256x128`` macros take 4 x 16.72 x 84 = 5,618 um2. With about
2,800 um2 of standard cells the core is about 15,600 um2, a square of about
125 um. The first synthesis gave 25,198 cells, more than the estimate, and
the partition die was set to 141.2 x 141.3 um. Its height is a multiple of
0.192 um chosen so that the top's channel is 10 to 11.9 um wide with the die
height in whole 0.27 um rows, which keeps the partition pins on the top's
tracks. The placed partition of commit ``a767f60`` fills 52.4% of its core,
and the routed one 55.0%. The top die is 352.6 x 293.8 um (1.20:1), with a
spine of 70.1 um and a channel of 11.1 um.

The top is a rectangle near 1.2:1. A vertical spine of about 64 um runs
through the middle with ``bank_0`` (north) and ``bank_2`` (south) to its west
in R0 and ``bank_1`` and ``bank_3`` to its east in MY, so that every
partition's port edge abuts the spine. A horizontal channel of at most 12 um
separates the north and south partitions, and partition sides that face the
die edge lie on it. With partitions of 125 um the die is about 314 x 262 um.

Top routing cannot cross a partition horizontally, because M7 is vertical and
M8 and M9 carry supply. The north write pins therefore lie within the spine's
width on M5 and M7, the south fetch, release and clock pins likewise, and the
west and east pins lie on M4 and M6 within the span of the horizontal channel.

Data flows down the spine. The write ingress is placed at the north end, the
allocator and reference counter in the middle next to the channel that brings
the west ports in, and the primitive table, fetch pipeline and crossbar in the
southern half. The register port sits at the east end of the channel. Each
partition has its write ports at the north end of its spine edge and its read
ports at the south end.

Inside a partition the four RAMs lie against the outer edge in two
back-to-back pairs, with the pin edges of each pair facing a shared logic
channel of about 10 um. The write buffers, the read multiplexer and the port
registers lie between the macros and the spine edge.

Partitions route on M1 to M6 and the top on M1 to M7.

Clock tree
----------

``clk`` enters at the south edge within the spine. The top trunk runs up the
spine and branches to the four partition clock pins, the four table macros
and the top flops. Insertion at the slow corner is budgeted at 280 ps inside a
partition from its clock pin and 260 ps from the ``clk`` pin to the partition
clock pins, which leaves 55 ps of the 595 ps limit for the difference between
the budgets and the built trees. The top's own sinks are balanced to the mean
arrival at the partitions' sinks, so that the skew over every flop and macro
clock pin of both levels stays within 100 ps. Macro clock pins hang on the
register tree, not on a separate macro tree.

The flow builds each tree with the stock tree builder and then adjusts it.

.. list-table::
   :header-rows: 1

   * - Step
     - Reason
   * - The RTL's ``ICGx1`` gates are swapped for ``ICGx4`` LVT before the
       tree is built
     - ``ICGx1`` takes about 47 ps at SS to drive a gated tree
   * - At the top, right after the tree is built, a tree net whose leaf
       buffers' arrivals spread by more than 20 ps on placement parasitics
       gets a copy of its driver on the same input net; the copy takes the
       late leaves, parted by location around the latest and the earliest
       leaf, and stands midway between the driver and their centre, in up
       to three rounds
     - the builder let one buffer of the upper levels drive leaves spread
       over a wide area: on the tenth try ``clknet_2_0_0_clk_regs`` reached
       its 17 leaf buffers between 2.2 and 97.6 ps after its driver, and
       after routing its far leaves clocked port registers about 110 ps
       after the mean (port skew 96.9 ps at sign-off) and launched the
       fetch pipeline's worst paths 109 ps late; with the split, the
       eleventh try came out of detailed routing at setup -1.05 ps against
       -25.2 ps
   * - Macro clock pins are taken off before the tree and hung on the
       register tree after it, each through its own buffer beside the pin,
       fed from the net up the ungated tree of the pin's own clock whose
       arrival comes nearest 30 ps ahead of the registers' mean, after the
       registers are balanced
     - the tree builder gives macros a tree of their own, clocked well before
       the flops, and a buffer at its feed's driver left 73 ps of slew at the
       pin
   * - Each tree buffer that drives registers only is moved to the centre of
       its sinks
     - the builder places a small gated tree's buffers at its H-tree taps,
       which left sinks 35 um away and 85 ps of clock slew at TT
   * - Delay buffers on the ungated trunk are bypassed while the ungated
       registers stay 10 ps or more later than the mean
     - the port budgets count from the mean, and the port registers are
       ungated
   * - At the top, each delay buffer above registers alone is bypassed while
       the registers below it are later than the partitions' mean sink
       arrival, the buffers above most registers first
     - the builder balances the top's registers to a partition's longest
       internal path, and a test on the mean of all registers moved the
       ungated ones 110 ps below it and left the gated ones late; the
       builder names a delay buffer inside a module with the module's path,
       and the fifth try, which matched top-level names only, left fetch
       lanes 0 and 1 behind 14 such buffers, 63 ps after the port registers'
       mean
   * - At the top, after the first repair, the delay buffers that feed the
       register domain's clock multiplexer's ``clk`` input alone are bypassed,
       looking past any repair buffer between them and the pin, while that
       domain, clocked through it in ``shift``, stays 10 ps or more
       later than the mean of the ``clk`` registers; its chain is then
       repaired for hold once more
     - the builder balances that input as a sink of ``clk``: in the second
       routed try ``clk`` reached it 311 ps after the mean, and the domain's
       port skew in ``shift`` was 389 ps; on the seventh try a wire buffer
       from the placement repair stood between the chain and the pin, and
       a step that stopped there left the domain 472 ps late
   * - At the top, after that, in up to eight rounds, the upper tree net
       with the most port registers more than 24.4 ps after their mean
       below its sinks gives those late sinks a buffer of their own, fed
       from the net one or two levels above, at a quarter, half or three
       quarters of the way from that net's driver to the sinks' centre,
       whichever trial on placement parasitics leaves the fewest port
       registers beyond 24.4 ps; a register on an upper net is taken alone
     - on the eleventh try's tree, 100 port registers lay beyond 24.4 ps
       (60 beyond sign-off's 44.4 ps), all behind the long upper wires
       west of the spine's middle, where no leaf within reach of the step
       below was earlier; on that database six rounds left one, at
       +39.8 ps
   * - At the top, after that, each ``clk`` port register more than 24.4 ps
       from the port registers' mean is tried on the four nearest ungated
       leaves within 130 um whose registers sit inside that tolerance (less
       10 ps on the late side), at most three added sinks a leaf, and kept
       on the one that brings it nearest the mean; where the wire alone
       would leave it within 10 ps of the tolerance, it is placed beside
       the nearest such leaf's driver
     - sign-off holds the port registers within 44.4 ps of their mean, and
       ``u_fetch_crossbar/fetch_rsp_valid`` sat by its port at the south
       edge, 80 um from any other leaf, 48.6 ps over at sign-off on the
       seventh try; the 20 ps margin covers the change from placement
       parasitics to sign-off's extraction

Hold repair adds buffers on the partition's scan inputs and chains and on
the macro inputs, whose hold requirement is 50 ps.

The ECO stage on the routed database then splits each leaf whose sinks read
over 60 ps of clock slew at SS on the flow's extraction. A copy of the leaf
buffer on the same feed takes one of two groups of sinks formed by location,
so the registers keep their tree level. A register hung on a net of the
tree's upper levels gets a buffer of its own beside it instead. The
partition's write-transpose leaves carry 30 registers over up to 50 um, and
the fourth pass read up to 92.1 ps of clock slew at TT on 83 of them, against
the limit of 60 ps. The split follows the stage's hold and setup edits,
because its new nets have no parasitics until they are routed. The
partition's ECO stage therefore runs a second time on its own routed and
extracted result, and the top's slew step repairs hold on the ECO stage's
extraction before its own edits.

A hold buffer from the ECO steps goes ahead of an endpoint whose hold slack is
short of the step's target (6 ps in the partition, 12 ps at the top). An
endpoint at or above 6 ps only lacks margin: it gets a buffer only while its
setup slack, less 50 ps for each buffer that it would then carry, stays at
10 ps or more. On the top's sixth try two such buffers on the table's read
address took setup there from +31.6 to -17.8 ps at sign-off. The ECO stage
also takes hold buffers off paths within 5 ps of setup where hold keeps
10 ps: the partition's fifth pass left ``write_data[119]`` at +0.04 ps on the
flow's reading and -0.15 ps at sign-off.

The partition's last ECO step follows its passes and takes hold buffers off
paths from its inputs: on each such path within 5 ps of setup, the buffer
whose removal leaves the most hold slack goes, where at least 3 ps stay. A
path from a partition input is judged at the top on the partition's timing
views against the top's own drivers, so the 6 ps kept for flat timing inside
a block does not apply to it. On the seventh pass two input registers hung on
a leaf whose feed wire gave it 76 ps at both SS and FF, so they were clocked
15.6 ps before the mean at SS and 54.3 ps after it at FF; their paths carried
eight buffers for hold at FF, and sign-off read setup -1.2 ps at SS. The
step removed ten buffers on ten input paths, and sign-off then read setup
+5.1 ps and hold +3.6 ps.

The partition's margin step follows its last ECO step. The flow repairs
setup to zero, while the requirements keep 45 ps of setup slack on the
functional SRAM paths. The worst of them start at the read request registers
beside the spine edge and cross the partition through the read path's row
compare and the macro port's address multiplexer to the macros on the outer
edge, and the macros hang on a branch of the register tree of their own,
ahead of those registers' leaves. On each macro input under 50 ps of setup
slack at SS, every standard-Vt logic cell of the worst path takes its low-Vt
twin, which has the same footprint and pins, so that no wire changes; the
timing is read again after each round, until every input has 50 ps. The
step then puts a delay buffer ahead of each endpoint under 10 ps of hold at
FF whose path starts at a register, under the setup rule above. Flat timing
over both levels reads hold inside the partition up to 4 ps worse than the
partition alone, and sign-off's extraction reads it up to 2 ps worse than
the flow's. Paths from the partition's inputs are left to the last ECO step.

The flow's constraints time the register domain from ``reg_clk``, and its
crossings into the ``clk`` domain have no hold check there. In ``shift`` the
domain runs on ``clk`` behind its clock multiplexer, and on the sixth try it
was clocked up to 112 ps ahead of the ``clk`` registers that read it (hold
-58.9 ps at FF on 14 endpoints at sign-off). The top's shift step therefore
reads ``shift``'s constraints alone and repairs hold to 12 ps. It keeps the
setup slack of each endpoint under the flow's constraints, which a session of
its own reads first, because the constraints helper refuses to read one
mode's port budgets after another's.

On the ninth try a clock split step after the shift step split the load of
one second-level tree buffer of the register tree by name.
``clkbuf_2_0_0_clk_regs`` drove 19 leaf buffers through 94 fF over about 50
by 115 um, its output came 89 ps after its input's driver, and its nine
western leaves, which held every port register that sign-off found late (20
of 1,647, up to 64.1 ps after the mean at SS), came about 28 ps after its
eastern leaves. A second buffer of the tree's cell, on the same input net and
placed midway between the old buffer and those leaves, took the nine western
leaves. That step names the buffers of that one database and is no longer a
step of the build; the tree step's split (table above) does the same on any
tree before routing.

The top's last ECO step reads the flow's constraints on the shift step's
result. On each path within 5 ps of setup it takes off the ECO stage's or slew
step's hold buffer that leaves the most hold slack, as long as at least 6 ps
remain after the buffer's own delay at FF. On the eighth try the ECO stage had
put two buffers (85 ps at SS) ahead of the table's read address
``u_table_ram_0/raddr_in[1]``, and sign-off read setup -5.8 ps there at SS
with hold at +26.9 ps at FF. The shift step's buffers are left alone, because
this session does not read ``shift``'s constraints. A path still short of
setup whose worst hold path joins it a few stages before the endpoint then
loses the ECO hold buffers on that shared segment, nearest the endpoint
first, until their delay at SS covers the miss and 5 ps, whatever hold is
left; hold is restored by buffers ahead of the pin where the hold path
joins, while that pin keeps 60 ps of setup slack. On the ninth try's clock
split result sign-off read setup -23.0 ps at SS at
``u_table_ram_0/raddr_in[1]``, behind three hold buffers at the pin (43 ps at FF, 93 ps at SS) that served
the hold path from ``fetch_valid``, which joins the setup path from
``fetch_prim[1]`` four stages before the pin; a buffer on the shared segment
costs its delay at FF about 2.2 times over at SS. On each path still
within 10 ps of setup, the driver with the slowest output edge over 100 ps
then gets a BUFx6f beside it that takes all its loads: on the ninth try
sign-off's two worst setup misses each had one such edge (an AOI21x1
driving 15.8 fF at 209 ps of slew into ``release_entry_valid[0]``, and a
scan flop's QN at 239 ps). Last, hold buffers go where hold is still
short, with the targets of the other steps. The results of the steps before
it are kept in folders of their own, so a change to this step alone starts
it again from the same input.

Sign-off holds the registers on port paths within 44.4 ps of their mean
clock arrival. A port register on a leaf that the tree reaches through a long
wire comes late, and the tree step's port register step (table above) takes
it beside a nearer leaf. The flow gives no late port register a clock buffer
of its own fed from the net above its leaf, since a buffer for each such
register loads that net and slows every leaf below it.

The top's slew step also moves a register that sits alone on a clock net
driven by a tree buffer, where its clock pin reads more than 60 ps of slew
at SS on the ECO stage's extraction. The register goes midway toward that
buffer while the setup slack through its data input and its output both
stay above 50 ps. The ECO stage's leaf split leaves a net of one sink as it
is, and a buffer beside the register would both load the long net and clock
the register later.

Power grid
----------

The partition grid has M1 and M2 rails, M5 straps across the cells and the
RAMs' M4 supply stripes, and M6 straps that are its supply pins. The M5 pairs
stand 2.7 um apart and the M6 pairs 5.4 um: the partition is fed over every
M6 strap, so its drop lies in the rails between two M5 straps, and with the M5
pairs at 5.4 um the first routed partition read 0.66% on VDD and 0.73% on
VSS. Halving the M5 pitch shortens each rail span by half, which divides the
rails' share of the drop by about four. The top adds
an M8 and M9 mesh over the whole die that reaches the partitions' M6 straps
and the spine's own straps through M7 vias. In the spine and the channel the
top has M5 and M6 pairs at 2.7 um and M7 pairs at 5.4 um under M8 and M9 pairs
at 21.6 um. With M5 and M6 at 5.4 um and M7 at 10.8 um, the top's routed
second try dropped 1.27% at its cells and 2.53% at the table macros, whose M4
stripes met an M5 strap only every 5.4 um. No pin of the north or south edge
stands within 0.2 um of an M5 strap that reaches that edge. The 2% static drop limit is split
into 0.5% inside a partition and 1.5% for the top grid, because the two drops
add. The drop analysis takes 3 mW for each 256x128 macro and 1 mW for each
128x64 macro.

RTL freeze
----------

The RTL was frozen at its content of commit ``92416ae``. A later change needs
a reason from a report, a review or a failing test, and the commit and this
specification must give it.

Directed cases of the ``ports`` run (Phonolite-MAC testbench) then failed on
seven port rules, and the RTL was changed for them. The units changed are the
write ingress and the allocator (an allocation, a close and a first beat at
one edge, and groups after a close), the primitive queue (which use a queued
head belongs to, and the view that the fetch and release side sees), the
release queue and the fetch pipeline (a fetch or release at the edge of a
primitive of its ID, and a fetch after a release of its ID), the macro port
(partial rows at a beat every cycle) and the register port (``bist_fail``
taken with the synchronized ``bist_done``). Each change was made with the
case that failed before it. The sizes below are those at the freeze, before
these changes, except where a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Area
   * - ``attribute_bank``, synthesized
     - 25,308 with its 4 macros
     - 5,670
     -
   * - ``attribute_bank``, routed and signed off (sixth pass, built by
       ``make abstract-bank``, final database after two ECO passes)
     - 32,872 standard cells besides 3,149 taps
     - 5,738 scan flops
     - 5,138.5 um2 of cells, die 141.5 x 141.5 um, 52.9% utilization placed,
       55.9% routed
   * - ``attribute_bank`` on the current RTL, routed and signed off
       (seventh pass, built by ``make abstract-bank``, final database after
       four ECO passes, the last ECO step and the margin step)
     - 24,696 after synthesis (sign-off's count), 25,768 placed besides taps
       (25,778 after the passes, less the ten buffers of the last step, and
       the margin step's 216 hold buffers)
     - 5,738 scan flops
     - 4,964.7 um2 of cells, die 141.4 x 141.4 um, 52.6% utilization placed
   * - ``phonolite_mac`` on the current RTL, synthesized
     -
     - 4,044
     -
   * - ``phonolite_mac`` at 32 chunks, synthesized
     - 23,578 with its 8 macros
     - 3,985
     -
   * - ``phonolite_mac``, placed
     - 25,034 standard cells
     - 3,973 scan flops
     - 3,610 um2 of cells, die 352.6 x 293.8 um
   * - ``phonolite_mac``, routed (seventh try, built by ``make views`` on
       the partition's sixth-pass views, final database after the ECO stage,
       slew step and shift step)
     - 31,898 standard cells besides 3,684 taps
     - 3,973 scan flops
     - 4,125 um2 of cells, die 352.5 x 293.8 um

Four partitions and the placed top come to 4 x 26,561 + 25,034 = 131,278
placed cells against the 104,000 of the plan, because the partition's write
buffers and the top's meshlet table came out larger than their estimates. Routed, with the tree, hold
and slew repair buffers, four partitions and the top come to
4 x 32,872 + 31,898 = 163,386 standard cells besides taps.

