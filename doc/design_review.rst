Phonolite-MAC design review
===========================

The plan was reviewed against the requirements before design work, by
reading only, and again once the interface was written. Each row gives the
failing case, its severity, the fix now in the specification or the reason for
none, and the test or run that covers it. Bench runs are named by their
``+test`` argument. The murphi models are described in the Phonolite-MAC
protocol model.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - At 64 chunks, meshlets 0 to 15 of 32 vertices hold every chunk. The
       allocation of meshlet 16 waits, and closes planned on the same port
       queue behind it, so nothing ever frees. With the class rule the same
       happens with 16 odd chunks still free.
     - high
     - The close is a transfer on the primitive port. The allocator falls back
       to any free chunk when the matching class is empty.
     - ``full_pool``, lifecycle model deadlock check
   * - R2
     - The last primitive of meshlet 7 (all vertices in chunk 12, count 0) and
       its close arrive together. The closed bit is set before the +3 reaches
       the count, chunk 12 frees and is granted to meshlet 9, whose data the
       old primitive then fetches.
     - high
     - Closes travel in the primitive queue. The queue head waits for every
       earlier write beat to reach the SRAMs, and a close takes effect only
       after the increments ahead of it reach the counts.
     - ``lifecycle``, count pipeline model
   * - R3
     - Two group buffers give 8 beats in 9 or 10 cycles with no fetch at all,
       and about 55% to 62% under strip and fan fetch streams.
     - high
     - Four group buffers per bank, a stated credit loop, and a register that
       serves a repeated read of a bank's previous row.
     - ``workload`` (``write_rate_pct``, ``fetch_rate_pct``)
   * - R4
     - Request A (vertices 0, 4, 8 in bank 0) is accepted at edge 0 and B at
       edge 1. A reads bank 0 three times and B's latency is 9 with seven
       stages.
     - high
     - Base latency 6 with the crossbar feeding the response register, and no
       spare stage, so B waits at most two cycles.
     - ``collision``
   * - R5
     - ``prim_ready`` computed from ``prim_meshlet`` leaves 62 ps for a 116 um
       trip and a 32:1 select, and ``release_ready`` against the table macro
       152 ps.
     - high
     - Registered primitive and release queues. A fetch or release of a
       queued primitive is held until its entry is written.
     - sign-off timing of the west and south ports, ``prim_rate``
   * - R6
     - A partition of 116 x 118 um at 54% leaves 1,774 um2 beside 5,618 um2
       of RAM, against about 2,800 um2 of cells.
     - medium
     - The partition is sized from the first synthesis's cell area.
     - CI floorplan check of the placed partition
   * - R7
     - ``scan_in`` without an input delay in ``func`` reaches a chain's first
       SI pin, and ``scan_out`` toggles in ``bist`` with no output delay.
     - medium
     - ``func`` and ``bist`` hold ``scan_en``, ``scan_mode`` and ``scan_in``
       at 0 by case analysis. Scan outputs are gated by ``scan_en``.
     - ``signoff run --early`` on both levels in CI
   * - R8
     - The locked planned size allows 66,000 cells a partition and 48,000 at
       the top.
     - medium
     - No change. The planned size is a ceiling at twice the estimate, and the
       first synthesis's cell count sets the chunk count.
     - synthesis cell table, placed cells in the README
   * - R9
     - At 128 chunks the counts and meshlet table bring the top to about 6,700
       flops, against six chains of 800.
     - medium
     - The chunk count is bounded by the top's scan budget.
     - CI chain-length check
   * - R10
     - Meshlet 5 closes (chunks 8 to 11) and its close waits in the queue.
       Dispatch allocates index 5 again and gets chunks 20 to 23. The old
       close then closes the new meshlet, whose chunks free while the shader
       still writes them.
     - high
     - The allocation of an index waits in the allocation register until its
       earlier close has taken effect. Closed bits are kept per chunk.
     - ``lifecycle``, lifecycle model
   * - R11
     - A release of primitive 8 waits behind fetches. Primitive 8 is reused
       and written first, and the old release then decrements the new
       primitive's chunks.
     - high
     - A new primitive waits at the queue head while a release of its ID is
       pending. A release waits only for primitives accepted before it.
     - ``lifecycle``, lifecycle model
   * - R12
     - The w component of lane 3 is masked while x, y and z are enabled. The
       whole row is written after the fourth beat and stores a stale w.
     - high
     - Each group buffer keeps a mask bit per component. A partly enabled row
       is merged with its stored row by a read-modify-write.
     - ``lifecycle``
   * - R13
     - A fetch of a primitive that still waits in the queue behind slow write
       beats is accepted and answered about 28 cycles later, against the
       limit of 8.
     - high
     - The block reports each primitive on ``fetch_live_valid`` once its entry
       is written, and the rasterizer fetches only after that report.
     - ``prim_rate``, ``workload``
   * - R14
     - In ``shift`` the register-domain flops run on a 10 ns clock that is
       asynchronous to ``clk``, so chains that mix domains fail or are untimed.
     - medium
     - ``scan_mode`` selects ``clk`` for the register domain through a clock
       multiplexer that switches only with both clocks stopped.
     - sign-off timing in ``shift``, scan shift simulation
   * - R15
     - A core reset alone during a register access leaves the two sides of
       the handshake out of step, which replays an access or acknowledges one
       that never ran.
     - medium
     - Each reset's outcome is specified. Both sides clear their toggles when
       either side is in reset, and an interrupted access completes with
       0xFFFFFFFF.
     - ``reset_core``, ``reset_reg``
   * - R16
     - An allocation accepted with too few free chunks waits for a free, and a
       beat of that meshlet waits in the write ingress. A close accepted after
       the beat waits for it, so the free that the grant needs never comes.
     - high
     - ``alloc_ready`` is high only while a meshlet of 32 vertices can be
       granted, so an accepted allocation never waits for chunks.
     - ``full_pool``, lifecycle model
