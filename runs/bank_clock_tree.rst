Partition clock tree
====================

The partition's clock reaches about 5,670 scan flops. Of these, 4,460 sit behind
the 16 capture gates of the write transpose, 572 behind the 16 word gates of the
macro ports and 143 behind the read path's data gate, so only about 500 flops,
all the port registers among them, are on the ungated clock. The tree builder
puts the 33 clock gates on a tree of their own, builds one tree below each gate
and a register tree for the ungated flops, and then delays the register tree to
the latest gated branch. The runs below were made on the placed partition of
commit ``f201531`` with ``make -f flow/flow.mk cts-bank grt-bank``, and each
probe was the same tree step without timing repair.

Stock tree
----------

With ``BUFx12f_ASAP7_75t_L`` alone, the clock wire estimate on M5 and the stock
clustering, the tree builder reported::

   [INFO CTS-0010]  Clock net "u_write_transpose/capture_clock\[15\]" has 264 sinks.
   [INFO CTS-0036]  inserted 27 delay buffers
    342.45 source latency write_comp_q[0]$_DFF_P_/CLK ^
   -121.48 target latency u_write_transpose/gen_group[1].gen_component[3].u_capture_gate/u_icg/CLK ^

and hold repair after the tree did not converge::

   [INFO RSZ-0046] Found 3362 endpoints with hold violations.
         510 |       0 |    1209 |            0 |    +0.8% | -34.533 | -19591.697 | u_macro_port_3/u_sram/u_macro/wd_in[92]

The expanded clock paths showed two causes. The gate cell of the RTL,
``ICGx1_ASAP7_75t_R``, took 36 to 47 ps at SS to drive the root buffer of its
gated tree. The RAMs, hung on the nearest leaf net, had landed on gated leaves
and were clocked up to 60 ps after the flops that drive their inputs, against
their 50 ps input hold.

Changes
-------

Clusters of at most 30 sinks within 40 um, and the gates swapped for
``ICGx4_ASAP7_75t_L`` before the tree is built, shortened the tree. Arrival at
the register clock pins, slow corner, mean of early and late:

.. list-table::
   :header-rows: 1

   * - Tree
     - Minimum
     - Mean
     - Maximum
   * - stock clustering, ``ICGx1``
     - 274.2 ps
     - 301.5 ps
     - 343.2 ps
   * - 30 sinks within 40 um, ``ICGx1``
     - 242.6 ps
     - 288.0 ps
     - 331.7 ps
   * - 30 sinks within 40 um, ``ICGx4``
     - 227.1 ps
     - 270.0 ps
     - 316.3 ps

The RAM clock pins are now taken off before the tree is built and each gets a
buffer of its own on the ungated tree, fed from higher up the tree until the pin
is clocked at least 30 ps ahead of the registers' mean. A run with that feed
still stalled in hold repair (2,680 endpoints, TNS stuck at -7,762 ps after
3,882 buffers), because the register tree ran 20 ps after the mean and the port
registers were up to 75 ps after the reference register of the port budgets.
The delay buffers that the tree builder adds on the ungated trunk are therefore
bypassed one at a time until the ungated flops' mean is within 10 ps of the mean
of all flops (one of six was enough).

Hold before repair, fast corner, placement parasitics, no margin:

.. list-table::
   :header-rows: 1

   * - Tree
     - Endpoints
     - RAM inputs
     - Partition inputs
     - Scan inputs (SI)
   * - RAMs on the nearest ungated leaf
     - 1,279
     - 503, worst -63.0 ps
     - 338, worst -58.8 ps
     - 438, worst -27.7 ps
   * - RAMs 30 ps ahead, ungated trunk trimmed
     - 1,001
     - 243, worst -50.4 ps
     - 337, worst -45.5 ps
     - 421, worst -18.5 ps

With these changes repair converged after the tree (4,286 hold buffers, 3.0% of
the area, worst hold +7.8 ps against the 10 ps margin) and again after global
routing (1,268 more). Global routing then had no overflow (33.2% of the
resources on M2 to M6), setup WNS -7.0 ps and TNS -52.8 ps at SS, all of it on
``write_data`` inputs whose hold buffers the input hold needs, and hold WNS
+6.0 ps. The partition inputs keep a hold violation of 45 to 60 ps before
repair whatever the tree, because the budgets count from the reference
register's early arrival and the capture register's late one differs from it
by the 5% derates on about 290 ps of insertion.
