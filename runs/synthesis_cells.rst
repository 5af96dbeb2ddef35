Cell counts at first synthesis
==============================

Each level was synthesized by the project flow (``make -f flow/flow.mk
synth-bank`` and ``make -f flow/flow.mk synth-top-chunks``) from the RTL as it
first landed, with the settings in ``flow/common.mk``. The counts are the leaf
instances in ``1_2_yosys.v`` under ``build/flow/<level>/results/asap7``, before
the scan swap and placement. At the top the four partitions are black boxes and
are not counted, while the four table macros are. Flops are all
``DFFHQNx1`` and each becomes one scan flop.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Run (flow variant)
     - ``NUM_CHUNKS``
     - Cells
     - Flops
     - SLVT
     - Plan
   * - ``attribute_bank``
     - ``attribute_bank/base``, ``ASAP7_USE_VT = LVT RVT SLVT``
     - 
     - 25,209
     - 5,670
     - 28.6%
     - 22,000 cells, about 4,800 flops
   * - ``attribute_bank``
     - ``attribute_bank/base``, ``ASAP7_USE_VT = LVT RVT``
     - 
     - 25,198
     - 5,670
     - 0%
     - 22,000 cells, about 4,800 flops
   * - ``phonolite_mac``
     - ``phonolite_mac/chunks_32``
     - 32
     - 22,797
     - 3,811
     - 0%
     - 
   * - ``phonolite_mac``
     - ``phonolite_mac/chunks_64``
     - 64
     - 29,339
     - 4,839
     - 0%
     - 16,000 cells, about 4,500 flops
   * - ``phonolite_mac``
     - ``phonolite_mac/chunks_128``
     - 128
     - 45,992
     - 7,023
     - 0%
     - 

With ``NUM_CHUNKS`` at 64 the design has 4 x 25,198 + 29,339 = 130,131 cells,
25% over the planned 104,000. At 32 chunks it has 123,589.

The cells that follow the chunk count sit in the reference counter (4,768,
8,160 and 17,748 cells at 32, 64 and 128 chunks) and the chunk allocator
(3,368, 6,180 and 12,276). The rest of the top holds 14,700 to 16,000 cells at
the three chunk counts.

Threshold voltage
-----------------

The first partition run offered LVT, RVT and SLVT cells, and ABC mapped 28.6%
of the cells to SLVT, over the limit of 25% at each level. The flow now offers
LVT and RVT only (``ASAP7_USE_VT = LVT RVT``), which gives no SLVT cells at
either level. The partition then placed at -96 ps of setup slack before any
timing repair (``attribute_bank/base``, ``3_place``).

Scan budget
-----------

Six chains of at most 800 flops hold 4,800 flops at the top, and the
register-domain flops take one chain of their own, so the core flops must fit
in five chains (4,000 flops). At 64 chunks the top has 4,839 flops before
placement, which fits neither bound. At 32 chunks it has 3,811, which fits both.
At 128 chunks it has 7,023. The partition's 5,670 flops fit its eight chains at
709 flops each.
