===========================================================
R22: the read scheduler's repair from synthesis to sign-off
===========================================================

R22 is the layout of the read scheduler's second repair, from a fresh clone with an empty build folder and the
locked limits beside it. ``make groute`` started on the clone at ``2a96172`` at 01:27 on 27 December, and ``RECORD=1
make signoff`` took over from the global-route database at 03:01 at the same commit. Stages ran at 8 threads and the
detailed route at 12. R21, the layout of the same repair before its head select was split, was stopped in the clock
tree stage.

The fault
---------

With the age order of fresh words (record R19) the scheduler granted only the oldest fresh word while fresh words
waited. In a cycle in which a push wrote the bank of that word's head, nothing was read. At one request per cycle
the read port has to serve one op in every cycle, so a lost read was never made up. With one request in ten to the
word of the request before it, fresh words built up until the 64 address-table entries were in use, lookup
stalled and credits stopped. The case now at the end of ``+test=fresh_stream +seed=10`` gave on the RTL of R20:

::

   FIGURE repeat_req_per_kcycle 828
   FIGURE repeat_rsp_per_kcycle 828
   NOTE repeat rate: req_credit low in 1717 of the window's 10000 cycles
   BENCH FAIL [29392.188 ns, clk edge 23514] request rate 828 per 1,000 cycles with repeated words, below 990

The repair
----------

In a cycle in which the oldest fresh word can't be read, the round-robin grant reads another word, with the room
above the last four window entries, as busy words already were. The oldest fresh word is still read in every cycle
in which its bank is free and the window has room. Two other repairs were tried on the bench first, on seeds 1 to
4 of the same traffic:

.. list-table::
   :header-rows: 1

   * - read in a cycle in which the oldest fresh word's bank is pushed
     - requests per 1,000 cycles
     - ``+test=fresh_stream +seed=10`` (the old check, no younger op issued first)
   * - nothing (R20's RTL)
     - 813 to 823
     - passes
   * - only words that are not fresh
     - 965 to 968
     - passes
   * - any word, with the room above four (this repair)
     - 1000
     - 126 requests of the short stalls and 38 of the dense back-pressure with one younger op issued first
   * - any word, younger fresh words also in the last four entries
     - 1000
     - 1,404 and 1,986 requests over; one request had 18 younger ops issued first (latency 75)

The backlog is of fresh words, so a repair that reads only busy words leaves about 3.5% of the reads lost. A
younger fresh word read in such a cycle can be picked ahead of the waiting one, so the bound of *Babusar-AFE
interface*, row "issue window full", was restated at the ports with a limit on the younger ops issued first
(derivation in *Babusar-AFE specification*, section Issue window). With the age matrix held at index order
``+test=fresh_stream`` still fails, on that limit (2,936 younger ops issued before one request, 45 allowed).

R21 placed ``db3ed2a``, the first form of the repair, at -44.1 ps (R20: -1.9 ps). Its worst paths ran from
``address_table.push_entry`` through the reduction of the fresh grant into the round-robin grant's use and then
through the 64-way head select to bank 0's payload address pins. Its clock-tree repair was still at -47.9 ps after
1,060 iterations when it was stopped at 01:52. ``2a96172`` selects the head of each grant on its own and picks
between them at the end, so that reduction runs beside the head selects. The bench prints the same figures for
``+test=fresh_stream +seed=10`` on both.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - figures (the flow's own timing; setup at SS, hold at FF)
   * - synthesis
     - 01:32
     - 92,662 cells, 13,659 um2 of cells as the floorplan counts them, 58.6% of the frozen outline (R20: 92,425,
       58.5%)
   * - global placement
     - 02:00
     - the placer raised its target density from 0.58 to 0.66 (GPL-0302), as in R20
   * - placement
     - 02:10
     - setup +2.1 ps, 94,317 cells, 65.2% utilization (R20: -1.9 ps, 64.1%)
   * - clock tree
     - 02:32
     - before repair -165.6 ps; after repair -10.7 ps (TNS -520.4 ps), hold +20.8 ps at SS and +6.2 ps at FF,
       101,012 cells (R20: -6.4 ps, +6.8 ps)
   * - global route
     - 03:00
     - before repair -57.6 ps and hold -3.8 ps at FF; after repair -10.9 ps (TNS -157.4 ps), hold +27.5 ps at SS
       and +9.7 ps at FF, no overflow, 101,298 cells, 68.0% utilization (R20: -6.8 ps, +10.0 ps)
   * - detailed route
     - 04:08 (1 h 7 min)
     - pin access 5 min 42 s, passes 0 to 6 in 59 min (peak 46.3 GB), 30,084, 4,101, 2,806, 88, 3, 3 and 0
       violations (R20: six passes, 33,165 to 0), 0 antenna violations
   * - final
     - 04:14
     - setup -16.8 ps (TNS -107.4 ps), hold +22.4 ps at SS and +1.4 ps at FF on the flow's extraction, 0 router
       violations, 0 unrouted nets (R20: -25.8 ps, +1.7 ps)

The worst path at global route is a clock-gate enable of the address table (``ingress.queue_count[0]`` to
``entries[51].head_gate``, -10.9 ps), not the scheduler.
On the final database the worst path ends at ``address_table.link_entry[0]`` (-16.8 ps). It runs from
``push_entry[5]`` through the grants into the index encode of the read grant, which still takes the round-robin
grant after its gating by ``fresh_take``. The macros' address pins are no longer the worst.

ECO
---

The ECO stage ran from 04:14 to 05:18 on the final database's parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slew repair
     - four slew misses, one cell resized and three buffers (``wire`` cells)
   * - setup, Vt swap
     - -16.8 ps to +5.0 ps with 81 swaps
   * - hold
     - 186 endpoints under the margin, 144 new ``hold`` cells in the netlist (the resizer's summary line counts 1)
   * - reroute
     - 293 nets, 1,047, 21, 9 and 0 violations in passes 0 to 3, 35 min 52 s at 8 threads (peak 42.6 GB)
   * - on the new extraction
     - setup -17.7 ps, so a second Vt swap (4 cells) gave +5.1 ps
   * - result
     - setup +5.1 ps (TNS 0), hold +24.1 ps at SS and +8.6 ps at FF, 101,445 cells, 1.7% SLVT, 68.1%
       utilization, 0 router violations

The sign-off
------------

The GDS and the views followed (05:18 to 05:30), and the sign-off run started then. Its checks that fail:

::

   FAIL  lvs          5 of 7 items passed, 613 s
           fail opens: 47 of 102858 nets open: net15143 (_113805_/B1 on M1 at 235.413 127.053 um does not reach place15143/Y), ...
   FAIL  parasitics   0 of 3 items passed, 1233 s
           fail SS: 47 of 102310 loaded nets have no or partial parasitics (unrouted or open?): _018641_, ...
   FAIL  drc          2 of 9 items passed, 1442 s
           fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS: on M2 at 214.314 3.897 um, ...
           fail rule/V1.M2.EN.2: 27545 of 'enclosure of V1 by M2 on one side : 5nm' at (185.26, 36.13) in afe, ...

A probe of ``7_eco.odb`` found 47 of its 102,310 signal nets without a wire, among them ``net15143`` (53 pins,
driven by ``place15143``) and ``_018641_``. The ECO stage's reroute had left none: its check for nets without wires
passed before the new extraction. Setup on that extraction was -17.7 ps, so the stage swapped 4 more cells inside an
incremental global route, and closing that global route dropped the detailed wires of the nets it marked. R20 never
ran this block, since its setup after the reroute was +7.0 ps. ``7_eco.def`` is 74.9 MB against 146.2 MB for
``6_final.def``. ``flow/eco.tcl`` now swaps without the incremental global route and stops with an error if any net
is left without a wire. That change has not run.

By 06:10 these checks had ended, besides the three above: lock, placement, size, structure, design, grid, bench,
equiv, coverage, power, gatesim, crossings, electrical, corners, slack, macros, ir and mutants passed, and frozen,
rebuilt and antenna were not applicable. The own checks scan shift, reset, SLVT share, read-path slack and floorplan
passed. The routing check and the own check of the bad inputs were still running when the
session ended, so the run has no verdict line here; with three checks failed it cannot pass.

The ECO stage again
-------------------

The ECO stage ran four more times on R22's final database, in the same clone, each after a change to
``flow/eco.tcl``. The first part of the stage, up to the new extraction, gave the same figures every time: four
slew misses, 81 Vt swaps to +5.0 ps, 148 cells new, resized or moved, and 293 nets rerouted in 1,047, 21, 9 and 0
violations.

.. list-table::
   :header-rows: 1

   * - run of the stage (UTC, 27 December)
     - ``flow/eco.tcl`` at
     - what happened
   * - 06:47 to 07:13, stopped
     - ``fdceb18``
     - It read the sign-off's extraction of the damaged ``7_eco.odb``, since that was newer than ``6_final.odb``;
       the final database has other nets where the ECO had put hold cells (STA-1650 warnings). ``5844f99`` reads
       the sign-off's extraction only where sign-off's database is the final database unchanged.
   * - 07:14 to 08:16, failed
     - ``5844f99``
     - On the new extraction (-17.7 ps) ``repair_timing -sequence vt_swap`` swapped 4 cells to +5.1 ps, with no
       incremental global route around it, and 47 nets were again left without wires; the stage's new check
       stopped it.
   * - 09:23 to 10:32
     - ``8e45d4e``
     - The swap on the new extraction is made by ``replace_cell`` along the worst path: 4 cells (``_118032_``,
       ``_104292_``, ``place13112``, ``_120855_``) took the path to ``address_table.entries[51].head_gate``'s
       enable from -17.7 to +4.9 ps, where that path had no LVT cell left to swap. Hold at FF +8.6 ps, 0 nets
       without wires, 101,445 cells, 1.7% SLVT.
   * - 11:02 to 12:11, with the GDS and the views
     - ``7f8b989``
     - The same 4 swaps to +4.9 ps, applied to the database written before extraction by the session of its own.
       ``7_eco.def`` is 146.3 MB, with the router's patches; hold at FF +8.6 ps.

A probe on ``6_final.odb`` found where the wires go. Three ``replace_cell`` calls on the worst path left every wire
in place. ``repair_timing -sequence vt_swap`` then stopped with a segmentation fault inside
``grt::GRouteDbCbk::instItermsDirty``, called from ``odb::dbInst::swapMaster`` for one of its trial swaps: each
trial marks the cell's nets for the global router, whether or not the stage has opened an incremental global
route. The same probe with the new step (one cell a step, the one LVT cell on the worst path that raises that
path's endpoint the most) went from -16.8 to +3.6 ps in 33 swaps and 289 s, with every wire kept and hold at FF
unchanged (+1.4 ps).

The recorded sign-off on the 10:32 database (``RECORD=1 make signoff``) was stopped at 11:03, after these checks
had ended. Parasitics now passed (every net extracted), and LVS and DRC still failed:

::

   FAIL  lvs          6 of 7 items passed, 630 s
           fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS: on M2 at 214.314 3.897 um, ...
   FAIL  drc          2 of 9 items passed, 1439 s
           fail rule/M2.S.2: 1 of 'Min. spacing between two M2' edges, when one edge is > 36 nm : 25nm' ...
           fail rule/M2.S.6: 236 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 1860 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' ...
           fail rule/V1.M2.EN.2: 27586 of 'enclosure of V1 by M2 on one side : 5nm' ...
           fail rule/V1.S.3: 24 of 'Min. corner-to-corner spacing between two V1 instances ...' ...

Lock, placement, size, structure, design, grid, bench, coverage, crossings, equiv, parasitics, electrical,
slack, corners, power, gatesim, ir, macros and mutants passed; frozen, rebuilt and antenna were not applicable;
the routing check had not ended. The own checks scan shift, reset, SLVT share, read-path slack and floorplan
passed.

``7_eco.def`` was still 75.0 MB against 146.2 MB for ``6_final.def``, though no net lacked a wire. Its wires are
written in another order, and without the router's patches: net ``_000000_`` has an M2 patch ``RECT ( -23 -9 0 9
)`` in ``6_final.def`` and none in ``7_eco.def``. The stage wrote its database after ``extract_parasitics``, which
rewrites every net's wire in memory; the final stage writes its database before extraction, and so did R20's ECO
stage, which never reached the swap on the new extraction. ``7f8b989`` writes the database before extraction and
never after it, and applies the swaps on the new extraction to the written database in a session of its own, from
a list that the stage leaves (``7_eco_swaps.txt``). Tried on a copy of ``6_final.odb`` with two swaps, that session
wrote a ``7_eco.def`` of 146.2 MB with both cells SLVT in the netlist; with a swap that names no cell it stopped
with an error.

On the 12:11 build, ``signoff run signoff/afe.toml --only drc,lvs --out build/signoff-drc -j 8`` (no sign-off:
the other checks did not run) gave:

::

   PASS  lvs          7 of 7 items passed, 206 s
   PASS  drc          3 of 3 items passed, 654 s
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
           note: 36559 markers lie in 20 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL afe (not signed off): 2 passed; not run: lock, design, bench, ...

The full sign-off on this build has not run: it takes about an hour, and the session had to end before it could.

Open after R22
--------------

- Main's RTL is not signed off. The build of 12:11 in R22's clone (``7f8b989``) has passed DRC and LVS alone;
  ``RECORD=1 make signoff`` on it has not run. Its stamps match, so the command would start at the checks.
- Setup is +4.9 ps on the flow's extraction, on the path to ``address_table.entries[51].head_gate``'s enable,
  where no further swap raised it; R20 signed off at +7.0 ps.
- The route peaked at 46.3 GB of the machine's 47 GB.
- The final database's worst path ends in the index encode of the read grant, which still follows the gating of the
  round-robin grant by ``fresh_take``.
