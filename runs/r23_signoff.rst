====================================================
R23: main's RTL from a clean clone to SIGNOFF PASS
====================================================

R23 is the layout of main's RTL, with the read scheduler's repair for an idle read port (record R22), from a fresh
clone of ``42e1fe6`` with an empty build folder and the locked limits beside it. ``RECORD=1 make signoff`` started
at 14:27 on 27 December and ran every stage from synthesis, the ECO stage as mended after R22, the GDS, the views
and the sign-off. Stages ran at 8 threads and the detailed route at 12. The RTL and every flow script up to the
final stage are those of R22.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - figures (the flow's own timing; setup at SS, hold at FF)
   * - synthesis
     - 14:30
     - 92,662 cells, 13,659 um2 of cells as the floorplan counts them, 58.6% of the frozen outline
   * - placement
     - 14:52
     - setup +2.1 ps, 94,317 cells, 65.2% utilization
   * - clock tree
     - 15:05
     - after repair -10.7 ps, hold +20.8 ps at SS
   * - global route
     - 15:22
     - before repair -57.6 ps and hold -3.8 ps at FF; after repair -10.9 ps, hold +27.5 ps at SS and +9.7 ps at
       FF, no overflow
   * - detailed route
     - 16:03 (41 min)
     - pin access 3 min 21 s, passes 0 to 6 in 34 min (peak 39.9 GB), 30,117, 4,032, 2,766, 102, 1, 1 and 0
       violations, 0 antenna violations
   * - final
     - 16:08
     - setup -17.0 ps (TNS -112.9 ps), hold +22.0 ps at SS and +1.4 ps at FF on the flow's extraction, 101,298
       cells, 68.0% utilization, 0 router violations, 0 unrouted nets
   * - ECO
     - 16:45 (37 min)
     - see below
   * - GDS and views
     - 16:51
     - ``afe.gds`` 170.9 MB, ``7_eco.def`` 146.4 MB

Up to the global route every figure equals R22's. The detailed route differs from R22's from its first pass
(30,117 violations against 30,084) and ended on the same pass with none. Its passes took 34 min against 59 min in
R22 and peaked at 39.9 GB against 46.3 GB. The final database's worst path is R22's, from
``address_table.push_entry[5]`` to ``address_table.link_entry[0]`` (-17.0 ps against -16.8 ps).

ECO
---

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slew repair
     - three slew misses, one cell resized and two buffers
   * - setup, Vt swap
     - -17.0 ps to +5.1 ps
   * - hold
     - 190 endpoints under the margin, 143 new ``hold`` cells in the netlist (the resizer's summary line counts
       1)
   * - reroute
     - 146 cells new, resized or moved, 289 nets, 1,065, 29, 5 and 0 violations in passes 0 to 3, 22 min at 8
       threads (peak 42.3 GB)
   * - on the new extraction
     - setup -17.2 ps at ``address_table.entries[31].head_gate``'s enable; 5 cells swapped to SLVT along the
       worst path (``_118032_``, ``_104292_``, ``place13112``, ``_120855_``, ``_154244_``) gave +5.0 ps, applied
       to the written database by the session of its own
   * - result
     - setup +5.0 ps (TNS 0), hold +24.5 ps at SS and +8.4 ps at FF, 101,443 cells, 1.8% SLVT, 68.1%
       utilization, 90 cells Vt-swapped, 0 router violations

The sign-off
------------

The sign-off run started at 16:51 beside the own checks and ended at 17:46 (55 min at 8 threads). Its last
lines:

::

   PASS  slack        42 of 42 items passed, 395 s
   PASS  lvs          7 of 7 items passed, 412 s
   PASS  drc          3 of 3 items passed, 1136 s
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
           note: 36626 markers lie in 20 rules that stock blocks break too, and are not judged
   PASS  routing      5 of 5 items passed, 1154 s
   PASS  mutants      2 of 2 items passed, 1342 s
   SIGNOFF PASS afe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: scan_shift passed
   signoff: reset_x passed
   signoff: slvt_share passed
   signoff: read_path_slack passed
   signoff: floorplan passed
   signoff: bad_inputs passed
   signoff: sign-off run: SIGNOFF PASS afe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: 0 failed, 0 open

.. list-table::
   :header-rows: 1

   * - figure
     - R20 (release 1.1's RTL)
     - R23 (main's RTL)
   * - setup at SS, ``func``
     - +7.0 ps
     - +5.0 ps (``ingress.queue_count[0]`` to ``address_table.entries[31].head_gate``'s enable)
   * - hold at FF
     - +5.3 ps
     - +8.4 ps (``combine.fold_operand[28]`` to ``rmw_data[68]``)
   * - cells at synthesis, on the final database
     - 92,413, 100,555
     - 92,650, 101,443
   * - wire length
     - 907,802 um
     - 931,266 um
   * - IR drop, VDD and VSS
     - 1.64%, 1.23%
     - 1.14%, 1.49%
   * - power at TT on ``test=workload``
     - 75.96 mW
     - 76.30 mW
   * - requests, RMWs and responses per 1,000 cycles, one request in ten to the word before it
     - 828, 829, 828 (record R22)
     - 1000, 996, 999
   * - mutants caught, all and control
     - 27 of 30 (2 more proved equivalent, 1 set aside), 19 of 20
     - 27 of 30 (3 more proved equivalent), 19 of 20

Setup at SS on the sign-off's own extraction, with the 5% OCV, is +4.962 ps, the flow's +5.0 ps. The bench's run ``+test=fresh_stream +seed=10`` ends with the repeated-word traffic:

::

   FIGURE repeat_req_per_kcycle 1000
   FIGURE repeat_rmw_per_kcycle 996
   FIGURE repeat_rsp_per_kcycle 999
   NOTE repeat rate: req_credit low in 0 of the window's 10000 cycles
   NOTE repeat rate: largest latency of a request to a word with no op in the block 24

The read-path slack of the memory map (``make check-read-path`` on ``7_eco.odb`` with ``7_eco.spef``) is in the
README. ``runs/signoff.csv`` holds the run's recorded figures.

Open after R23
--------------

- Setup at SS is +5.0 ps. No further Vt swap raised the path to ``address_table.entries[31].head_gate``'s enable.
- The detailed route did not repeat R22's at twelve threads: with every earlier stage's figures equal, its first
  pass left 30,117 violations against 30,084, and the final database differs (-17.0 ps against -16.8 ps).
- ``signoff run --release`` has not run on this build, and no release is tagged from it.
