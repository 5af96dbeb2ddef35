First mutant run
================

The first run of ``signoff run signoff/phonolite_mac.toml --only mutants``
(commit ``bca13d5``) stopped before drawing any mutant, because the bench
failed with no mutant on the RTL as Yosys reads it::

   error run: with no mutant on, run test=workload of phonolite_mac_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL cycle 364: fetch of primitive
   17 attr 0 accepted at 358 returned wrong data: vertex 0 comp 0 is 2e71551e,
   expected 5c95594c

The same bench passed on the RTL in Verilator from zero, random and all-one
starts, so the difference lay in how the synthesis frontend reads the RTL.
Each top unit was then left out of the Yosys read in turn (read_slang
``--blackboxed-module``) and simulated from its RTL instead. Only with
``chunk_allocator`` taken from the RTL did the workload pass. A lockstep
simulation of that unit against its Yosys reading differed in one bit, the
low bit of the second chunk in the meshlet table's chunk list.

The chunk list was updated with a variable part-select whose offset was an
``int`` cast of the one-bit grant index::

   granted_chunks_next[CHUNK_BITS*int'(grant_index) +: CHUNK_BITS] = grant_chunk;

It is now a loop over the list entries with constant offsets. The lockstep
simulation then agreed over 20,000 random cycles, and the whole bench passed on
the Yosys reading. Every synthesized netlist before commit ``bf8992e`` carries
the wrong chunk list and is not used for any figure that depends on function.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bca13d5``
     - ``bf8992e``
   * - bench on the Yosys reading, no mutant
     - 1 of 11 runs pass
     - 11 of 11
   * - mutants caught, all modules
     - not drawn
     - 25 of 30 (bar 26)
   * - mutants caught, control logic
     - not drawn
     - passed the bar

The five survivors (the repeated-row invalidation, a table read enable, the
register clock multiplexer select, one in-flight chunk bit and a buffer age
bit) need sharper tests and stand in ``signoff/pending``.
