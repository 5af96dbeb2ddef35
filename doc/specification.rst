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

Partition ports
---------------

Every partition port is registered inside the partition next to its pin. The
top drives each input from a register or from logic behind a register in the
same cycle.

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

The write buffer holds four group buffers of eight rows of 128 bits, with a
mask bit for each component of each row. A group drains after its fourth beat.
Each macro takes one pending row of the oldest group that has one in every
cycle in which it has no read. A row with all four components enabled is
written directly. A row with some components enabled is read from its macro in
a free cycle, merged and written in a later free cycle. A row with none is
skipped. Reads always take their macro in the cycle they need it, so the read
latency is fixed.

The read path holds the address and data of the bank's previous read. A read
of the same address, with no write to that address since, is served from that
register without a macro access.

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
