=====================================================================
R20: main's RTL from synthesis to the sign-off, from a clean checkout
=====================================================================

R20 is the layout of main's RTL, with the read order of fresh words and the outstanding slot repaired (record
R19), from a fresh clone with an empty build folder and the locked limits beside it. ``make groute`` started on the
clone at ``9559b48`` at 18:10 on 26 December. At 18:32, during global placement, the clone was moved to ``55ce4e2``
(``git pull``), which changes only ``flow/detail_route.tcl`` and ``flow/eco.tcl``, files that no stage up to global
route reads. ``RECORD=1 make signoff`` took over from the global-route database at 19:24, so every stage from the
detailed route on ran from the files of ``55ce4e2``, and the earlier ones from files of the same content. Stages ran at 8 threads and the detailed route at 12.

``55ce4e2`` is the one change to the flow since R19: a detailed route that ends with violations starts again on its
own result, at most twice, in the route stage and in the ECO stage's reroute. R19's ECO reroute had left 13
violations after its last passes; a new ``detailed_route`` on that database (a scratch script at twelve threads,
fillers taken out) checked every tile again and ended with none in 17 minutes. In R20 neither route needed it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - figures (the flow's own timing; setup at SS, hold at FF)
   * - synthesis
     - 18:15
     - 92,425 cells, 13,598 um2 of cells as the floorplan counts them, 58.5% of the frozen outline (R19: 92,511,
       58.5%)
   * - global placement
     - 18:37
     - the placer raised its target density from 0.58 (GPL-0302), as in R19
   * - placement
     - 18:46
     - setup -1.9 ps, 93,412 cells, 64.1% utilization (R19: +2.4 ps, 64.9%)
   * - clock tree
     - 19:02
     - before repair -163.1 ps; after repair -6.4 ps (TNS -38.6 ps), hold +18.6 ps at SS and +6.8 ps at FF,
       100,143 cells (R19: -13.4 ps, +5.0 ps)
   * - global route
     - 19:24
     - before repair -53.2 ps and hold -13.7 ps at FF; after repair -6.8 ps (TNS -10.0 ps), hold +21.3 ps at SS and
       +10.0 ps at FF, no overflow, 100,456 cells, 67.0% utilization (R19: -1.6 ps, +5.8 ps)
   * - detailed route
     - 20:27 (57 min)
     - pin access 4 min 37 s, passes 0 to 5 in 53 min (peak 39.8 GB), 33,165, 4,518, 3,022, 116, 1 and 0
       violations (R19: seven passes, 29,518 to 0), 0 antenna violations
   * - final
     - 20:33
     - setup -25.8 ps (TNS -115.6 ps), hold +25.4 ps at SS and +1.7 ps at FF on the flow's extraction, 0 router
       violations, 0 unrouted nets

Synthesis to the final database took 2 h 23 min. The worst paths at global route are the address table's clock-gate
enables (``entries[25].tail_gate``, -6.8 ps, and three more) and ``rsp_data[27]`` (-1.0 ps). On the final
database the payload macros' address pins of bank 0 are the worst (``payload.lower_high/addr_in[1]``, -25.8 ps),
the scheduler's path that R19 named, from ``address_table.push_entry`` through the age matrix's grant.

ECO
---

The ECO stage ran from 20:33 to 21:23 on the final database's parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slew repair (10% margin)
     - one slew miss, repaired by one buffer (``wire23451``, ``BUFx16f``); setup read -9.5 ps after it, from
       -25.8 ps
   * - setup, Vt swap round 1
     - -9.5 ps to +7.1 ps with 19 swaps
   * - hold (10 ps margin)
     - 126 endpoints under the margin, the worst at bank 0's payload address pins; 98 delay cells (the
       netlist's new ``hold`` cells; the resizer's summary line counts 2), some endpoints left under the margin
       (RSZ-0064)
   * - reroute
     - 196 nets, 410, 10, 8 and 0 violations in passes 0 to 3, 31 min 34 s at 8 threads (peak 42.2 GB)
   * - on the new extraction
     - setup +7.0 ps (TNS 0, ``sequence_queue.banks[1].metadata.macro/ce_in``), hold +25.4 ps at SS and +5.3 ps
       at FF, 100,555 cells, 2.0% SLVT, 67.0% utilization, 0 router violations

The GDS and the views followed (21:23 to 21:33).

The sign-off
------------

``make signoff`` ended at 22:18 (2 h 54 min after it took over at global route) with "SIGNOFF PASS afe: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record" and "signoff: 0 failed, 0 open" for the
own checks. The lock check compared the locked limits beside the clone and passed. ``record`` wrote the run's
figures to ``runs/signoff.csv``. The sign-off run itself took 44 min at eight checks at a time.

.. list-table::
   :header-rows: 1

   * - check
     - R18 (RTL before the repairs)
     - R20
   * - routing
     - 0 violations, 0 shorts, 0 of 93,985 nets open
     - 0 violations, 0 shorts, 0 of 101,966 nets open, 907,802 um of wire
   * - LVS
     - 0 shorts, 0 of 93,987 nets open
     - 0 shorts, 0 of 101,968 nets open
   * - DRC (76 of 378 windows)
     - 0 (32,942 markers in the 16 rules that stock blocks break too, not judged)
     - 0, 258 rules (36,769 markers in the 18 rules that stock blocks break too, not judged)
   * - setup at SS
     - +3.6 ps
     - +7.0 ps (``address_table.push_entry[2]`` to ``sequence_queue.banks[1].metadata.macro/ce_in``)
   * - hold at FF
     - +5.7 ps
     - +5.3 ps (``address_table.entries[50].stored_head[5]`` to
       ``sequence_queue.banks[1].payload.upper_low/addr_in[5]``), both modes; +25.4 ps at SS, +17.0 ps at TT
   * - slew
     - none over, worst 0.268 ns at FF
     - none over, worst 0.284 ns at SS
   * - clock slew at TT
     - 39.7 ps
     - 40.8 ps, 0 of 21,692 pins over
   * - port skew at SS (``clk``, ``func``)
     - 20.2 ps (limit 62.5 ps)
     - 24.4 ps (limit 62.5 ps), 0 of 548 port registers over
   * - IR drop
     - VDD 1.19%, VSS 1.54%
     - VDD 1.64%, VSS 1.23%
   * - power at TT
     - 72.33 mW
     - 75.96 mW on ``test=workload`` (macros 44.18 mW, an estimate from the specification's assumed power)
   * - equivalence
     - 19,668 of 19,668 registers, 1,208 of 1,208 macro inputs
     - 21,692 of 21,692 registers, 1,208 of 1,208 macro inputs; the final netlist equals the RTL in 21,704 of
       21,704 registers
   * - mutants
     - 26 of 30, 19 of 20
     - 27 of 30 (2 more proved equivalent, 1 set aside), 19 of 20
   * - coverage
     - 99.87% lines, 99.68% branches
     - 99.87% lines, 99.68% branches

The own checks on the final database: scan shift, reset, SLVT share (1.99%), read-path slack (payload banks +483.7
and +532.0 ps, metadata +260.1 and +284.5 ps, group store +614.8 ps; macro inputs +16.4, +18.6, +31.4, +7.0 and
+472.9 ps), floorplan, and the bad-input cases.

The sign-off's setup at SS equals the flow's +7.0 ps on its own extraction, and its hold at FF (+5.3 ps) the flow's
too.

The release run
---------------

``signoff run signoff/afe.toml --release -j 12`` on the same build and the same checkout (moved to ``46ba0ea``,
which adds only ``runs/signoff.csv`` as the RECORD run wrote it) ran from 22:20 to 22:59 with its own output
folder. It ended with "SIGNOFF PASS afe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults":
the same figures, and ``record`` passing with every recorded figure within its bound. Release 1.1 (tag ``v1.1``)
is this layout.

Open after R20
--------------

- Setup is +7.0 ps and hold +5.3 ps at FF on the flow's extraction. The scheduler's paths to the payload macros
  start with the decode of ``push_entry``, which a one-hot register of the pushed entry would take off; not tried.
- The route peaked at 39.8 GB and the ECO's reroute at 42.2 GB of the machine's 47 GB.
