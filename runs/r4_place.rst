=============================================
R4: placement with the rebuilt read scheduler
=============================================

The RTL of this run has the cycle-3 read scheduler without comparators (registered eligibility, a one-hot prefix
grant, a two-level one-hot head-node mux), the transfer pulses registered before the counters, and the lookup
compare starting from a register. The flow was that of commit f006428 (setup repair on every violating endpoint): synthesis, a 263.5 x 131.8 um core at 54.0%,
scan swap, power grid, timing-driven global placement, ``repair_design``, legalisation, setup repair and an SLVT
pass.

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
   * - WNS after legalisation (ps)
     - -750
     - -274
   * - violating endpoints after legalisation
     - 2,552
     - 822
   * - WNS after repair (ps)
     - -257
     - -0.23
   * - TNS after repair (ps)
     - -232,468
     - -0.28
   * - SLVT cells
     - 2.1%
     - 0.7%
   * - utilization placed
     - 60.5%
     - 59.0%

From ``build/afe/reports/place_timing.txt``::

    tns max -0.28
    wns max -0.23
    worst slack min 6.64
    address_table.push_bank (SDFH QN 69.8) -> bank select fan-out -> pick -> head-node mux
      -> sequence_queue.banks[0].payload.lower_high

The worst paths are still the read scheduler into the payload macros, now about 30 cells, followed by the response
rebuild into ``rsp_data``. The SRAM read paths have 279 to 742 ps of slack (README, memory map). The fold adder
(-274 ps before repair) was repaired by sizing.

The committed ``flow/place.tcl`` now holds ``scan_en`` low during setup repair as well as in the reports, which R4
did not do. It removes only paths that the ``func`` mode does not time.

Not checked on this database: clocks (ideal), hold after a tree, routing and extraction. ``make flow-ci`` and
``signoff run --early`` passed on its global placement.
