=======================================
R2: global placement of the full design
=======================================

The flow ran from synthesis through the floorplan, scan swap, power grid and timing-driven global placement
(``make flow-ci``). The core is 264.1 x 132.0 um at 54.0% utilization of cells and macros. Global placement took
27 minutes on 8 threads and ended with no congestion hot spot (weighted congestion 0.98). The CI checks and
the floorplan check passed, and ``signoff run --early`` passed lock, placement taps, exceptions, constrained and
sdc.

Timing at SS before any repair was far off::

    WNS -831 ps, TNS -684 ns
    address_table.push_entry[1] (SDFH QN) -> push entry decode, fan-out 16 -> compare against the candidates
      -> priority pick -> bank choice -> address mux, fan-out 15 -> banks[0].payload.upper_high/ce_in
    arrival 1991 ps, required 1160 ps, 45 cell levels

Every one of the worst endpoint groups (macro ``ce_in`` and ``addr_in``, the priority mask, the table's window
counts, read sequence and waiting link) ends this one loop: the read scheduler of cycle 3 compares the push entry
against each candidate, picks by priority, works out the bank outside the push bank, and then muxes the head node to
the macros, all in series. Placement and repair can recover 100 to 200 ps on such a path, not 800.

Fix: the read scheduler is rebuilt so that its inputs are registered one-hot vectors and single bits (push entry,
each entry's head bank, the next push bank), the pick is a log-depth one-hot priority, and the head-node mux is a
one-hot AND-OR beside it. A second, smaller fix registers the transfer pulses of ``rmw_ready`` and ``rsp_ready``
before the 32-bit counters, so that no input port passes a ripple carry before its flop.
