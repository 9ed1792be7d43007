===================================================================
R9: the SRAMs on ungated leaves, global route, and detailed routing
===================================================================

R9 runs the flow again from the clock tree stage on run R6's placement, after the fix that hangs the SRAMs' clock
pins only on ungated leaves (commit ``957e7f4``; the front end is R6's, from commit ``3f4ca78``, whose front-end
scripts are unchanged since). ``make droute`` ran the tree and global route; ``make droute finish eco gds views``
then ran detailed routing. All stages used 8 threads.

Clock tree
----------

The tree stage hung all twelve SRAM clock pins on ungated leaves of ``clk`` (8 to 42 um from their drivers; the
four payload macros of bank 1 share one leaf). Before repair, setup was -193.0 ps and hold -159.3 ps at SS and -135.0 ps at FF (R6: -193.0, -68.8
and -65.3). Hold repair found 10,369 endpoints and inserted 1,552 hold buffers. After repair:

.. list-table::
   :header-rows: 1

   * - figure
     - R9 after the tree
     - R6 after the tree
   * - setup WNS at SS (ps)
     - -13.1
     - -13.1
   * - setup TNS at SS (ns)
     - -0.28
     - -0.23
   * - hold WNS at SS / FF (ps)
     - -40.8 / -46.0
     - -5.5 / -14.4
   * - cells
     - 96,892
     - 96,619
   * - utilization
     - 64.2%
     - 64.1%

The worst setup paths after the tree are the fold adder's top bits (``combine.fold_operand[63]``, -13.1 ps), the
payload macros' chip enable and address inputs, and the address table's clock gate enables (-5 to -8 ps). The
hold misses left by the tree were not read one by one: the global route stage repaired them (below).

Global route
------------

``flow/global_route.tcl`` with the per-layer adjustments of commit ``24651fb`` (0.5 on M2, 0.4 on M3, 0.25 on M4,
0.15 on M5 to M7). From the stage's report (``reports/groute.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - R9
     - R6
   * - overflow
     - 0
     - 0
   * - resources used
     - 32.1% (969,422 um of guides)
     - 30.5%
   * - setup WNS / TNS at SS
     - -42.9 ps / -0.26 ns
     - -33.3 ps / -1.49 ns
   * - hold WNS at SS / FF
     - +8.1 ps / +4.1 ps
     - +14.3 ps / +4.8 ps
   * - cells
     - 97,587
     - 97,453
   * - SLVT share
     - 2.6%
     - 2.7%
   * - utilization
     - 64.4%
     - 64.4%

Setup repair took the worst tenth of the failing endpoints (22 of 222) and left -42.9 ps; hold repair found 465
endpoints and inserted 676 hold buffers. Worst setup endpoints at SS (``reports/groute_paths.txt``)::

    combine.fold_operand[63]$_DFF_P_/D                      -42.95
    combine.fold_operand[61]$_DFF_P_/D                      -27.09
    sequence_queue.banks[1].payload.upper_high/addr_in[0]   -24.20
    sequence_queue.banks[1].payload.lower_high/addr_in[0]   -20.64
    combine.fold_operand[59]$_DFF_P_/D                      -19.65
    combine.fold_group_data[255]$_DFF_P_/D                  -17.00
    address_table.entries[60].head_gate.gate_cell/ENA        -2.15

The payload macros of bank 1 now share one leaf, and their address inputs joined the fold adder among the
worst paths.

Logic checks on the global-route netlist
----------------------------------------

``signoff run --only equiv,gatesim`` with a scratch configuration that names R9's global-route database (its own
``--out``):

.. list-table::
   :header-rows: 1

   * - check
     - R8 (SRAMs on gated leaves)
     - R9
   * - equiv
     - FAIL: 6 of 1,208 macro inputs differ (SRAM clocks)
     - PASS, 6 of 6 items, 208 s
   * - gatesim
     - FAIL: 10 of 22 items
     - PASS, 22 of 22 items, 668 s

So the clock fault that R8 carried is gone. ``equiv`` compares with ``scan_en`` at 0 and does not compare the
eight scan outputs (its own notes). The same configuration's ``power`` and ``ir`` checks cannot run on a global
route: the sign-off's extraction found no routed net, so both ended in an error and the sign-off's own figure
for the static drop is still open.

Detailed route
--------------

Pin access took 11 min 22 s. The first pass (iteration 0) took 2 h 26 min (18 h 37 min of CPU time, peak memory
39.1 GB) and left 54,511 violations, 775,598 um of wire and 1,247,788 vias (R7 on R6's database: 62,166
violations, 777,086 um, 1,285,360 vias). Elapsed time of the pass: 10% at 4 min 0 s, 20% at 10 min 13 s, 30% at
15 min 55 s (12,517 violations), 40% at 26 min 9 s, 60% at 49 min 51 s, 80% at 1 h 23 min 48 s, 90% at
1 h 45 min 29 s.

Violations after the first pass (the router's table; V1 holds one short)::

    type            M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl        0      0      0    613      0    414      0     52      0      5      0
    EOL           1912      0    374      0    390      0     51      0     37      0      1
    Metal Spacing  804      0   2282      0   1114      0    455      0   8911      0      2
    Recheck       6855      0   4924      0   1415      0    174      0     70      0      0
    Short         2257     85   3816     28    935     56    246      4    394      1      3
    eolKeepOut   11787      0   1198      0   2069      0    346      0    173      0      3

(M1 holds 224 spacing and 30 recheck violations.) Against R7, the violations on M2 fell from 30,390 to 23,615
and on M3 from 17,504 to 12,594, while M6's spacing violations rose from 5,699 to 8,911, on a layer that carries
only 67,878 um of wire. The grid puts 47,265 landing pads on M6 (counted on R6's grid database), so they are the likely partner, but
where these violations lie has not been read: the router writes its report at the end of the stage. (A probe
with the router's checker on the global-route database found nothing among the fixed shapes, but it also found
nothing when a supply box was drawn 10 nm from another net's pad, so it does not judge fixed shapes against each
other and says nothing here.)

**The pass limit.** The stage's setting ``droute_end_iter 1`` was meant as one pass, and the stage's comment says
that ``-droute_end_iter`` counts passes. In this run the router started its second pass (iteration 1) after the
first: the option names the last pass, counted from 0, so the stage runs two. The second pass ran slower than the
first (10% after 15 min 34 s, against 4 min 0 s).

A probe on a small design (the platform's ``gcd`` example taken through global route by the installed flow
scripts, 4 threads) checked both points: with ``-droute_end_iter 0`` the router stopped after iteration 0 (63
violations), with 1 it ran iterations 0 and 1 (9 violations). A second ``detailed_route`` call on the routed
result, as the stage makes after each round of antenna repair, took 13 s against the first pass's 33 s, and ended
with 108 violations against 63. So on this design each antenna round would cost a good part of a pass, and
the stage as run could not end within the working session. The stage now stops after the first pass
(``droute_end_iter 0``; the ECO stage reads the same setting).

Not run
-------

The second pass reached 20% after 40 min 47 s, still at 54,511 violations. At that rate it would have ended
after the working session, and the antenna rounds after it too, so R9 was stopped there, with no database
written after the global route. Fill, the ECO stage, the GDS, the views, ``make signoff`` and the sign-off's
layout and timing checks on a routed database remain open.

Probes of the first pass's speed
--------------------------------

With R9 stopped, two probes ran the first pass on R9's global-route database with one change each (a scratch
script that sources the flow's settings and calls ``detailed_route -droute_end_iter 0``, 8 threads), and were
stopped once the pass's progress could be compared with R9's own:

.. list-table::
   :header-rows: 1

   * - database
     - pin access
     - 10%
     - 20%
     - 30% (violations)
   * - R9
     - 11 min 22 s
     - 4 min 0 s
     - 10 min 13 s
     - 15 min 55 s (12,517)
   * - P1, the grid's stacks from M2 to M7 taken out (296,309 vias and pads, M5 and M6 pads included)
     - 10 min 49 s
     - 3 min 31 s
     - 8 min 6 s
     - 12 min 52 s (5,949)
   * - P2, one site of placement padding on each side of every cell, legalised and globally routed again
     - 13 s
     - 4 min 29 s
     - 11 min 6 s
     - 16 min 27 s (13,611)

P1's grid no longer joins the rails to M7, so it is no design, only a bound: even with no stack at all the pass
is a fifth faster at 30%, though it leaves half the violations there, so the stacks cost more in the later passes
than in the first.

P2's legalisation moved cells 0.3 um on average (18.6 um at most) and raised the placed wire length by 5%. Its
pin access took 13 s instead of 11 min, since no cell then has a neighbour within a site, but the pass itself ran
no faster and left more violations at 30%. Padding therefore buys only the ten minutes of pin access. The
grid's stacks are the larger lever of the two, mostly through the violations that later passes have to clear.

What the next runs have to answer
---------------------------------

A flat ASAP7 block of 59,000 cells has been taken to GDS in about 100 minutes on 8 cores, half of it in detailed
routing ('closing' help of the sign-off command, ASAP7 at 20,000 cells and more). Here one pass takes 2 h 26 min
at 97,600 cells, and needs 39 GB. The grid (trial T1 in R7) and the layer adjustments (T2) each explain about a
tenth. Of the causes named in R7 and here, the grid's stacks (P1) halve the violations early in the pass, and
placement padding (P2) only shortens pin access. Still untried: a grid whose straps from M2 stop lower
(as in the platform's own grid, on M5 and M6) and reach M7 and above through fewer stacks, judged by the
sign-off's ir check once one routed database exists; and fewer cells from the clock tree and hold repair
(1,552 and 676 hold buffers in R9).
