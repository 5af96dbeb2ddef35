Placement of both levels
========================

Both levels were placed with ``make -f flow/flow.mk place-bank`` and
``place-top`` on 4 threads, with scan flops swapped in and the chains
stitched. Slack is the flow's figure at the slow corner with estimated
parasitics, 5% derates, 10% on the macros and 3% setup uncertainty, before
any timing repair.

Partition
---------

The first placement (commit ``f201531``) missed setup by 96 ps. The worst
paths started at the read request's pin register and ran through the
repeated-row compare and the macro-busy decision into the drain logic of the
write transpose::

   startpoint read_row_q[1]   endpoint u_write_transpose/drain_mask[6]
   17 levels                  slack -96.2 ps

The drain decision of a macro waited on the same cycle's read decision. Each
macro now picks its next row into a spare entry, and the read only chooses
which entry loads into the write word, so the read no longer reaches the pick
or the waiting rows. The repeated-row register keeps the row and attribute,
so the hit compares them directly. A lockstep simulation of the old and new
partition over four seeds showed no difference at any port or macro pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``f201531``
     - ``a767f60``
   * - setup WNS
     - -96.2 ps
     - +26.3 ps
   * - setup TNS
     - -1,896.6 ps
     - 0
   * - placed cells (taps and macros excluded)
     - 25,954
     - 26,056
   * - scan flops
     - 5,670
     - 5,738 (eight chains, longest 718)
   * - utilization (cells with taps and macros over the core)
     - 52.4%
     - 52.4%
   * - SLVT cells
     - 0%
     - 0%

The worst path is now the read data output (+26.3 ps, two cells), and the
worst internal path the row multiplexer select (+33.0 ps, ten levels). The
core is 141.2 x 141.3 um. The partition passes every item of the floorplan
and scan check.

.. image:: attribute_bank_placed.png

Top
---

The first placement of the top at 64 chunks missed setup by 215 ps. The
worst paths ran from the write-beat register through the allocator's meshlet
table into ``error_set`` and into the partitions' ``write_row`` and
``write_mask`` pins. The flow also stopped on a combinational loop between
the primitive queue and the release queue, which the RTL no longer has, and
the chains came out at 974 flops at 64 chunks, over the limit of 800, which
set the chunk count to 32.

At 32 chunks, before the pipeline stages of commit ``bf8992e``, the top
placed at -276.7 ps (TNS -36.7 ns). The worst paths ran from the beat
register through the meshlet-table lookup and the lane range check into
``error_set[2]`` (-277 ps) and the partitions' ``write_mask`` and
``write_row`` pins (-253 ps), and from the release-queue wait sets through the
insert decision into the table macros' write masks (-112 ps).

The meshlet table is now read through one-hot select registers held in the
allocator, the vertex count reaches the ingress as full quads and tail lanes
decoded per entry, the lane range check is registered (``WRITE_LANE`` is set
one cycle after bits 0 and 1), and the queue's drain and release checks are
worked out for the insert register's next content. The placement was made with
the partition's placed views, since the current flow places the top only on a
routed partition, so its figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``0aad239``
     - ``92416ae``
   * - setup WNS
     - -276.7 ps
     - +5.8 ps
   * - setup TNS
     - -36.7 ns
     - 0
   * - failing endpoints
     - 338
     - 0
   * - placed cells (taps and macros excluded)
     - 24,543
     - 25,038
   * - scan flops (register domain 53)
     - 3,870
     - 3,973 (five core chains of 784)

The worst path is now ``bank_3/write_mask[6]`` at +5.8 ps, of which about
330 ps is wire and buffers from the table entry to the partition pin. The same
path moved between -58 ps and +6 ps between trial placements, so the margin
is thin.
