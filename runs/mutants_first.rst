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

Second round
------------

Directed cases were added for each survivor, each first seen to fail on a
hand-made copy of the RTL with that mutant, and the run was repeated with
``signoff run signoff/phonolite_mac.toml --only lock,design,bench,coverage,mutants``
on the same draw.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Case (run)
     - Effect on the mutant
   * - 13, repeated-row invalidation
     - a fetch repeated every cycle beside groups whose rows on the same
       macros are partial, with ``write_ready`` never low (``prim_rate``)
     - 62 cycles of ``write_ready`` low
   * - 19, clock multiplexer select
     - register reads with ``scan_mode`` high on ``clk``, with ``reg_clk``
       stopped low and then high (``register``)
     - no ``reg_ack`` while ``reg_clk`` is high
   * - 26, in-flight chunk bit 5
     - a fetch held behind a queued primitive while its own primitive is
       released and its meshlet closed, with the pool one chunk short of a
       grant (``lifecycle``)
     - ``alloc_ready`` rises before the response
   * - 27, ``word_group[4]``
     - a fetch stream on one macro of each bank beside groups that avoid that
       macro (``prim_rate``)
     - 60 cycles of ``write_ready`` low
   * - 92 (control), a bank's word-group load
     - a primitive behind a group whose only row such a stream holds back,
       fetched right behind the stream (``prim_rate``)
     - old data returned
   * - 104 (control), queue slot 4 close compare
     - an allocation waiting behind a queued close in each of the 16 slots
       (``lifecycle``)
     - traffic stops

.. list-table::
   :header-rows: 1

   * - Figure
     - first round
     - second round
   * - mutants caught, all modules
     - 25 of 30 (bar 26)
     - 29 of 30
   * - mutants caught, control logic
     - 17 of 20 (bar 14)
     - 19 of 20
   * - simulated time of the eleven runs
     - 
     - 7.6 s

Two mutants survive, and both were simulated by hand with every run passing.
Survivor 18 holds the read enable of table macro 3 at 1. Every user of the
table's read data samples it only in the cycle after an enabled read (fetch
lookup, release lookup and the March compare), so the extra reads reach no
output and the macro model returns the same data. Survivor 102 inverts the
allocator's fallback chunk search. At 32 chunks the class search has no index
bits, so it sees the same free map as the fallback, whose result is used only
when no chunk is free and no grant follows. Both are taken as equivalent at
32 chunks, and neither is proved so by a tool.

Round after the port rule changes
---------------------------------

The RTL changes made for the ``ports`` run's failing cases (Phonolite-MAC
specification, RTL freeze) moved the draw. ``signoff run
signoff/phonolite_mac.toml -j 4 --only coverage,mutants`` on commit
``a22e9af`` (all of those changes in) passed both bars with two new
survivors besides survivors 18 and 102 above::

   note: survivor 0 (all): rtl/chunk_allocator.sv:157: u_chunk_allocator.granted[0] stuck at 1 in 'granted[0] && !pending_valid', in the logic of u_chunk_allocator.alloc_granted
   note: survivor 108 (control): rtl/fetch_pipeline.sv:124: 'entry_rereading == 2'b00' stuck at 1 in '!fetch_ready && entry_rereading == 2'b00', in the logic of u_fetch_pipeline.reread_issue

Survivor 0 releases a first beat held for an allocation that is then
dropped as if the allocation had been granted, so the group writes through
the meshlet's old chunk list. A case of the ``ports`` run now starts a
group of a closed meshlet at the edge of an allocation of it with 0 and
with 33 vertices, after the old chunks have gone to another meshlet, and
checks ``ERROR`` (0x00A) and that meshlet's data. Survivor 108 re-reads a
held fetch's entry a second time while the first re-read is in flight. The
duplicate lookup counts as a request in the fetch pipeline's first stage, so
``fetch_ready`` stays low for one more cycle a round. A case now holds
fetches of a collision-free, a two-way and a three-way colliding primitive
with identical timing and checks that ``fetch_ready`` is low only for the
extra rounds. Both cases fail on the mutated bench (``+signoff_mutant=0``
and ``=108``) and pass without a mutant.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``a22e9af``
     - ``b8a222d``
   * - mutants caught, all modules
     - 28 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 19 of 20
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - simulated time of the twelve runs
     -
     - 8.4 s

Survivors 18 and 102 remain, for the reasons given above.
