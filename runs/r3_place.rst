===================================
R3: first placement with repair
===================================

This run took the RTL with the transfer pulses registered before the counters and the lookup compare starting from
a register (the read scheduler not yet rebuilt) from synthesis through detailed placement: ``repair_design``,
legalisation, setup repair on the worst fifth of the endpoints in LVT, then an SLVT pass. Synthesis gave 80,230
cells (11,943 um2), 19,561 scan flops and 403 clock gates. The floorplan was at 53.9% and the placed design at
60.5% (``build/afe/reports/place_summary.txt``), with 1,776 of 84,258 cells in SLVT (2.1%).

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ns)
   * - after legalisation
     - -750
     - \-
   * - after LVT setup repair
     - -561
     - -586
   * - after the SLVT pass
     - -257
     - -232

All twenty worst paths start at a table entry's stored tail and end at a payload or metadata macro's ``addr_in``
or ``ce_in``. The report shows why repair stalls: past the first gates the path is a chain of about twenty
``AND5x2`` cells, each 33 to 37 ps::

    address_table.entries[0].stored_tail[1]/QN   71.9
    AND2x2 / OA222x2 / AND5x2 ...                 (about 20 AND5x2 in series)
    ... AND3x4                                  1263.7   -> banks[0].payload.lower_high

ABC maps the scheduler's priority masks into serial chains of wide gates. The rebuilt scheduler (next run) removes
the comparators, holds the queue-empty state in a flop and builds the grant from a parallel prefix that is kept
apart in synthesis. Hold at placement is +6.5 ps with ideal clocks; the clock tree and routing were not run on this
database.
