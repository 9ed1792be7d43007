================================
R1: first synthesis at full size
================================

The whole RTL was synthesised with Yosys at SS, LVT as the base Vt, with the hierarchy kept for counting
(``flow/synth_units.tcl``). At the plan's 32 window entries the block mapped to 89,170 cells, of which 21,300 are
flops and 7,902 are buffers, against the plan's estimate of 51,500.

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - 32 entries
     - 24 entries
   * - address table
     - 11,500
     - 23,821
     - 23,377
   * - issue window
     - 10,500
     - 21,659
     - 14,805
   * - return path
     - 7,500
     - 16,293
     - 17,148
   * - combine
     - 9,000
     - 15,938
     - 14,577
   * - sequence queue
     - 3,500
     - 9,347
     - 9,203
   * - ingress
     - 3,000
     - 3,823
     - 3,810
   * - register port
     - 1,500
     - 1,163
     - 1,166

The window moves about 630 cells an entry, so no legal value (24 to 48) comes near 50,000 instances. The window takes
the nearest, 24. The excess sits in held state: ASAP7 has no flop with an enable, so each held bit costs a select cell as
well, and the address table keeps about 70 bits an entry. The RTL at 24 entries still passes every bench run,
including the sustained run at 1000 transfers per 1,000 cycles and a latency of 9.

Not done: a change of the architecture to reach 50,000, which would cut table entries or return queue depth that
the requirements fix.
