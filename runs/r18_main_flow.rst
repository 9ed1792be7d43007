===============================================================================
R18: the gap between stacked macros, a clean route, and setup repair by Vt swap
===============================================================================

R18 is ``RECORD=1 make signoff`` on main, in a clean worktree with an empty build folder. Synthesis through global
route ran at ``6c12e59`` on 25 December from 21:53 to 00:01, and a stop ended the run as its detailed route began.
The detailed route ran again on 26 December from R18's global-route database, at ``a09d182``. That commit moves the
router's pass limit from the detailed-route script into ``flow/backend.tcl``, so that the ECO's reroute gets it too;
the detailed-route stage runs passes 0 to 6 either way. The final stage ran at the same commit. The ECO stage took
four tries (below), and the one recorded here ran at ``34b83a2``. The sign-off ran at ``c3548b2``, which adds
only an empty ``signoff/pending`` to it. Stages ran at 8 threads and the detailed route at 12.

The change to ``flow/backend.tcl`` renewed the content stamps of the tree, global-route and detailed-route stages,
which do not read the changed setting. Their stamps were rewritten by running make on each stamp and touching the
stage's database after it, so that the three stages (about 2 h 10 min) did not run again. Every later stage ran
from its stamp as usual.

R18 is the first full run of three changes made after R17: the ECO stage's repair on a route with at most 100
router violations, the rail stacks' M5 to M6 via back to pdngen's own, and a gap of 0.192 um between stacked
macros.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - figures (the flow's own timing; setup at SS, hold at FF)
   * - synthesis
     - 25 Dec 22:00
     - 85,426 cells, 12,455 um2 of cells as the floorplan counts them (55.2% of the frozen outline), as in R17
   * - floorplan, scan, grid
     - 22:03
     - upper macros of each stack at 22.896 um (payload) and 48.096 um (group store), 0.192 um above the lower
   * - global placement
     - 22:29 (26 min)
     -
   * - placement
     - 22:36 (7 min)
     - setup +0.06 ps, 85,655 cells, 60.1% utilization (R17: +4.7 ps, 85,599 cells)
   * - clock tree
     - 23:33 (57 min)
     - after repair -13.2 ps (TNS -0.07 ns; R17: -11.6 ps), hold -18.0 ps at SS and -15.2 ps at FF on one scan
       link (RSZ-0064, ``ingress.head_word[25]`` to ``ingress.queue_entry[1497]``/SI), 92,149 cells
   * - global route
     - 26 Dec 00:01 (28 min)
     - after repair -25.7 ps (TNS -0.31 ns; R17: -5.2 ps), hold +24.9 ps at SS and +9.4 ps at FF, 92,436 cells,
       no overflow
   * - detailed route
     - 01:26 (1 h 12 min)
     - pin access 4 min 21 s, passes 0 to 6 in 1 h 5 min (peak 43.5 GB), 0 violations, 0 antenna violations; on
       the flow's extraction setup -20.9 ps (TNS -0.14 ns, 16 endpoints), hold -2.9 ps at SS and -4.8 ps at FF
   * - final
     - 01:33
     - as the detailed route; 0 unrouted nets
   * - ECO
     - 04:24 (57 min)
     - setup +3.6 ps, hold +22.8 ps at SS and +5.7 ps at FF on the flow's extraction, 89 Vt swaps and 138 hold
       delay cells, 276 nets rerouted to 0 violations, 92,574 cells

The global route's worst paths are the enables of the address table's clock gates, as in R15 and R17, and
they end 143 ps earlier than a register on the same path would (the gate's clock arrives at 365.5 ps, the launching
register's at 508.6 ps)::

    Startpoint: ingress.queue_count[3]$_SDFF_PP0_
    Endpoint: address_table.entries[18].head_gate.gate_cell
                          365.5 1615.5   clock network delay (propagated)
                          -53.7 1521.7   library setup time
                                 -25.7   slack (VIOLATED)

The route
---------

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
     - R17
   * - 0
     - 29,482
     - 19 min 42 s
     - 29,067 in 17 min 14 s
   * - 1
     - 4,108
     - 22 min 39 s
     - 4,142
   * - 2
     - 2,589
     - 13 min 33 s
     - 2,744
   * - 3
     - 93
     - 5 min 30 s
     - 97
   * - 4
     - 6
     - 3 min
     - 6
   * - 5
     - 6
     - 0 s
     - 6
   * - 6
     - 0
     - 27 s
     - 5

The five M4 markers that R17's route kept beside the stacked macros are gone with the gap. Pin access took 4 min
21 s against R17's 12 min 48 s. The route peaked at 43.5 GB (R17: 46.0 GB).

The ECO stage
-------------

The final database had 16 setup misses at SS, all at clock-gate enables, and one hold miss at each corner on the
flow's extraction. Four tries of the ECO stage followed.

The first, with the full move set of ``repair_timing``, stopped on its first repair::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _140326_/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place14275/Y' and net 'net14275' at grid (178125, 118845): found route to 1 pins, expected 8

The stage starts an incremental global route before it repairs, as an ECO on a routed database must, and the
repair moves that rebuild a net's buffer tree read that net's global route, which here did not reach its pins. The
second try left rebuffering out and stopped on the same line. A probe of the final database (scratch script, nothing
written back) with sizing and Vt swap only met setup at +0.18 ps with 104 cells resized in 2 min 27 s.

The third try repaired setup by sizing and Vt swap to a margin of 5 ps, and hold. On the final database's parasitics
it reached +5.1 ps with 150 cells resized (105 sized up, 45 Vt swaps), and hold +10.0 ps with 97 buffers. The
reroute of 553 nets ended clean (1,102, 8, 10, then 0 violations in passes 0 to 3), but on its extraction setup was
-31.6 ps (TNS -0.55 ns), worse than before the ECO. In the new worst path, a buffer sized up from ``BUFx6f`` to
``BUFx12f`` sits 93 um from its driver, and the driver's wire with the larger input took 111.5 ps::

     4   28.2   42.0   26.2  735.2 v place12882/Y (BUFx6f_ASAP7_75t_L)
    30   38.8   41.2  111.5  846.7 v place12880/Y (BUFx12f_ASAP7_75t_L)

While it repairs, the resizer has no parasitics for the nets of a cell that it changed ("EST-0027 no estimated
parasitics. Using wire load models"), so it judged each upsized cell without its wire. Sizing also moves pins,
so every resized cell's nets are routed again.

A Vt swap changes neither: in the platform's LEFs a cell and its other Vt flavours have the same size, pins and
obstructions, and differ only in their implant layers. A probe of Vt swap alone on the final database reached +5.2
ps with 89 swaps, and read the parasitics again with the same figure. The ECO stage now repairs setup by Vt swap
only, reads the extracted parasitics again after each round, keeps the swapped cells in place with their wires, and
swaps again on the new extraction after its reroute. The fourth try, recorded here, ran from 03:27 to 04:24:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slew repair (10% margin)
     - nothing to repair
   * - setup, Vt swap round 1
     - -20.9 to +5.2 ps with 89 swaps, the same after the parasitics were read again
   * - hold (10 ps margin)
     - 178 endpoints under the margin, 138 delay cells (``HB4xp67``), hold +10.0 ps on the final parasitics
   * - reroute
     - 276 nets, 801, 5, 1 and 0 violations in passes 0 to 3, 36 min 7 s at 8 threads (peak 39.5 GB)
   * - on the new extraction
     - setup +3.6 ps (TNS 0), hold +22.8 ps at SS and +5.7 ps at FF, 92,574 cells, 1.7% SLVT, so no second
       round of swaps

The stage's report counted 209 Vt swaps. 120 of them were fill cells, whose Vt follows their neighbours'. Main's
ECO script now leaves fill cells out of the count.

The sign-off
------------

``make signoff`` ended at 05:30 with "SIGNOFF PASS afe: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record" and "signoff: 0 failed, 0 open" for the own checks. The lock check found no locked
limits beside the worktree, so it compared nothing; CI runs it on the same files. ``record`` wrote the run's
figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - R17
     - R18
   * - routing
     - 5 markers (M4 spacing at the stacked macros)
     - 0 violations, 0 shorts, 0 of 93,985 nets open
   * - LVS
     - 0 shorts, 0 opens
     - 0 shorts, 0 of 93,987 nets open
   * - DRC (76 of 378 windows)
     - M6.AUX.3, 9,366 markers
     - 0 (32,942 markers in the 16 rules that stock blocks break too, not judged)
   * - setup at SS
     - +8.3 ps
     - +3.6 ps (``ingress.queue_count[3]`` to ``address_table.entries[18].head_gate``/ENA)
   * - hold at FF
     - -1.4 ps
     - +5.7 ps (``return_path.return_data[31]`` to ``return_path.queue_entry[1399]``), both modes
   * - slew
     - 26 pins over at FF
     - none over, worst 0.268 ns at FF
   * - clock slew at TT
     - 45.8 ps
     - 39.7 ps
   * - port skew at SS (``clk``, ``func``)
     - 31.6 ps
     - 20.2 ps (limit 62.5 ps)
   * - IR drop
     - VDD 1.07%, VSS 1.56%
     - VDD 1.19%, VSS 1.54%
   * - power at TT
     - 72.34 mW
     - 72.33 mW
   * - equivalence
     - 19,668 of 19,668 registers
     - 19,668 of 19,668 registers, 1,208 of 1,208 macro inputs
   * - mutants
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The own checks on the final database: scan shift, reset, SLVT share (1.69%), read-path slack (payload banks +460.1
and +540.3 ps, metadata +260.4 and +279.1 ps, group store +633.9 ps), floorplan, and the bad-input cases.

On the final database before the ECO, a sign-off run of the parasitics, slack and electrical checks alone (scratch
worktree, not recorded) read setup -20.9 ps, as the flow did, hold +0.2 ps at FF where the flow read -4.8 ps, and
no slew over the limit.

Open after R18
--------------

- R18 was resumed across two sessions and its stamps rewritten by hand once (above). A run at one commit from a
  clean checkout, with the locked limits beside it, and ``signoff run --release`` are still to be made.
- Setup is +3.6 ps and hold +5.7 ps at FF. The clock-gate enables stay the worst setup paths.
- The route peaked at 43.5 GB of the machine's 47 GB.
