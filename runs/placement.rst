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
placed at -276.7 ps (TNS -36.7 ns). Trial placements of those stages reached
between -85 ps and -172 ps, and none met the goal of -20 ps. The top's
placement is open, with the write ingress and allocator paths still the
worst.
