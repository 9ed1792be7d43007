===============================================================
R13: one-cut rail stacks every 10.8 um and less M2 and M3
===============================================================

R13 runs the flow from the floorplan on the frozen netlist with two changes that R12's router passes called for,
put into one run:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``eb007e3``
     - one M7 strap of each rail every 10.8 um instead of 5.4 um, and one cut a layer in the rail stacks instead of
       two, each stack centred on an M3 track
     - the stacks' pads on M3 and M6 (below)
   * - ``eb007e3``
     - global-route adjustments on M2 and M3 raised from 0.5 and 0.4 to 0.6 and 0.5
     - R12 used 60% of what M2 and M3 were given and 24%, 15% and 3% of M5 to M7

Stages ran at 8 threads, the detailed route at 12, as the scripts pin them.

What the pads cost
------------------

R10's first-pass marker file (the only one on disk; R12's route was stopped before it wrote one) holds 41,675
markers. Those against VDD or VSS:

.. list-table::
   :header-rows: 1

   * - class
     - against a supply
     - all
   * - M6 spacing
     - 6,916
     - 6,944
   * - M3 shorts
     - 3,212
     - 3,816
   * - M3 spacing
     - 1,128
     - 1,460

- A stack's M6 pad is 0.054 um square (the M5 to M6 via's M6 enclosure is 0.011 um on all four sides). M6's
  spacing table keeps any shape wider than 0.033 um 0.072 um from its neighbours, so each pad closes three M6
  tracks. Sorting R10's rails by how far each lies from the nearest M6 track gave 12.2 markers a rail for the 15
  rails that lie on a track and 6 to 23 for the others, with no trend, so moving the M6 tracks onto the rails would
  only cost M6 capacity. A trial of that (M6 tracks at 0.09 um) was stopped in global placement and is not part of
  R13.
- With two cuts, each M3 pad was 0.142 um wide and closed five or six M3 tracks, in a column down every strap. All but
  6 of the 4,340 M3 markers against a supply lie in one 0.2 um band of x modulo 1.35 um, the strap columns of R10's
  grid, and 3,807 of their boxes are 0.034 um high, the height of that pad. One cut makes the pad 0.04 um wide
  (three tracks).

Grid
----

Before routing on it, the grid was put in place of R10's grid on R10's routed database (``pdngen -ripup``, then the
committed definitions; 120,148 supply vias against R10's 284,531) and read by the sign-off's IR check (``--only
ir``, its own ``--out``, 22 min each):

.. list-table::
   :header-rows: 1

   * - grid
     - sign-off drop VDD / VSS
     - worst standard cell VDD / VSS
   * - R12: 5.4 um, two cuts
     - 0.908% / 0.890%
     - 4.60 / 4.45 mV
   * - 10.8 um, two cuts
     - 0.916% / 1.095%
     - 5.51 / 7.67 mV
   * - R13: 10.8 um, one cut
     - 0.916% / 1.204%
     - 6.15 / 8.43 mV

The worst VSS point is a clock leaf buffer at (149.4, 55.1) um on R10's placement. The budget is 14 mV (2%).

Placement and clock tree
------------------------

The grid's M3 to M7 shapes do not reach the placer: placement (83,411 cells, 60.1%, WNS -0.56 ps on ideal clocks)
and the clock tree stage (-12.0 ps and TNS -0.30 ns after repair, hold +11.0 ps at SS and +2.6 ps at FF, 90,523
cells) gave R12's figures to the last digit.

Global route
------------

The global router's demand on each layer, before the repairs (R12 in brackets):

.. list-table::
   :header-rows: 1

   * - layer
     - resource
     - demand
     - usage
   * - M2
     - 333,321 (454,163)
     - 210,166 (272,157)
     - 63.1% (59.9%)
   * - M3
     - 686,150 (756,691)
     - 432,383 (463,107)
     - 63.0% (61.2%)
   * - M4
     - 780,597 (771,478)
     - 426,156 (388,352)
     - 54.6% (50.3%)
   * - M5
     - 937,755 (891,471)
     - 240,991 (209,431)
     - 25.7% (23.5%)
   * - M6
     - 739,058 (729,690)
     - 130,711 (108,751)
     - 17.7% (14.9%)
   * - M7
     - 725,516 (706,032)
     - 21,234 (18,976)
     - 2.9% (2.7%)

No layer overflowed, and the wire length stayed at 1,050,459 um (R12: 1,049,287 um). M2 carries 23% less and M3
7% less; M4 to M6 take it. Setup before repair was -50.1 ps (R12: -48.8 ps).

Detailed route
--------------

The stage started at 23:41 from R13's global route (12 threads). Pin access took 7 min 16 s. The router's progress
(R12 in brackets):

.. list-table::
   :header-rows: 1

   * - pass
     - 30%
     - 60%
     - 80%
     - end
   * - 0
     - 8 min 4 s, 7,874 (9 min 13 s, 10,809)
     - 24 min 29 s, 14,893 (26 min 1 s, 20,904)
     - 42 min 5 s, 20,855 (42 min 23 s, 29,451)
     - 1 h 6 min 27 s, 35,582 (1 h 11 min 57 s, 46,333); peak 37.0 GB (38.9 GB)
   * - 1
     - 26 min 52 s, 26,613 (25 min 56 s, 35,883)
     - 59 min 10 s, 19,716 (59 min 30 s, 27,532)
     - 1 h 20 min 12 s, 12,278 (1 h 20 min 42 s, 18,022)
     - 1 h 42 min 22 s, 6,148 (R12: stopped at 90%; R11's second pass on R10's route: 14,798); peak 41.4 GB
   * - 2
     - 18 min 2 s, 5,644
     - 36 min 4 s, 5,084
     - 52 min 16 s, 4,610
     - 1 h 8 min 40 s, 4,583 (R11's third pass: 12,744 at 60%)
   * - 3
     - 9 min 28 s, 3,448
     - \-
     - \-
     - stopped with the session

The first pass's markers by class and layer (R12 in brackets where the class changed most):

.. list-table::
   :header-rows: 1

   * - class
     - M2
     - M3
     - M4
     - M6
   * - end-of-line keep-out
     - 11,460 (13,197)
     - 828 (1,305)
     - 1,266
     - 61
   * - recheck
     - 4,364
     - 3,167
     - 1,120
     - 40
   * - metal spacing
     - 1,441 (2,148)
     - 982 (2,809)
     - 691
     - 3,365 (4,743)
   * - short
     - 1,740 (2,768)
     - 719 (2,780)
     - 471
     - 158

The one-cut stacks took most of the M3 shorts and spacing markers away (2,780 to 719 and 2,809 to 982), as the
reading of R10's markers predicted. M6 spacing fell by 29%, less than the number of stacks (halved); what the rest
lies against can't be told without the pass's marker file, which the stage writes for every pass from commit
``28bc5c3`` on. M2 end-of-line keep-out fell by 13%: it lies inside the cells, which R13 did not change.

The second pass took 1 h 42 min, as long as R12's, but left 6,148 violations: M2 end-of-line keep-out 2,118, M6 spacing 1,071,
M2 end-of-line 393, M2 recheck 345 and M4 end-of-line keep-out 318. The third pass (02:42 to 03:51) left 4,583 in
1 h 8 min 40 s: M2 end-of-line keep-out 1,599, M6 spacing 766, M2 end-of-line 297, M4 end-of-line keep-out 275 and
M2 recheck 248. The fourth pass reached 30% after 9 min 28 s with 3,448. The route was still in that pass when the
working session had to end, and a stopped route leaves no database, so R13 has none.

Each pass now removes about a quarter of what the one before left (6,148, then 4,583), and the classes that stay
are M2 end-of-line keep-out, which lies inside the cells (below), and M6 spacing. At that rate the route needs
several more passes of 30 to 70 minutes after the 4 h 20 min it had run, so the whole route takes longer than a
session holds beside the stages before it.

Cells the flow adds
-------------------

Issue item: synthesis gives 81,358 cells, global route about 90,900. The instance names of R12's databases (which
R13 repeats through the clock tree stage) say where they come from:

- Placement: 8,185 of the synthesised cells are ``BUFx2`` (the netlist's buffers), and the placement's repairs
  take most of them out and add their own: 7,067 ``place*`` buffers and resized cells, 1,475 ``load_slew*``, 600
  port buffers, 231 ``rebuffer*``, 144 ``wire*`` and 9 clones. Net: 83,411 cells.
- Clock tree stage: 7,112 cells. 3,119 are clock buffers (2,518 ``BUFx12`` inside the tree, 588 leaf buffers, 12 for
  the SRAMs and 1 for the register port), 1,513 are the tree builder's dummy loads (``clkload*``: 311 ``BUFx8`` and
  1,202 inverters, which only balance the leaves' load), 2,403 are hold repair (2,400 ``HB4xp67``), and the rest
  (96) setup repair.
- Global route stage: 403 more, most of them hold cells (2,771 in all).

The design has 403 clock gates. 2,518 ``BUFx12`` inside the tree is six for each gate and about one for every eight
registers. Tracing each clock buffer up to a gate or a clock port on R12's tree database: 2,383 of the 3,119 lie
below the 403 gates, in one to three levels (403, 1,324 and 656 buffers), so each gate drives one buffer and its
registers sit two or three buffers below it; the other 727 form the ungated tree from ``clk``, ten levels deep, and 9 serve
``cfg_clk``. A tree built by plan (short branches for the gates, ``-dont_use_dummy_load``, buffers sized to their
load) has not been tried; the tree's insertion delay and its derate drive the hold repair too (record R12).

Trial T5: the tree without dummy loads
--------------------------------------

While R13 routed, the tree stage ran once more on R13's placement with ``-dont_use_dummy_load`` added to
``clock_tree_synthesis`` (a scratch copy of the stage script, 3 threads, its own build folder):

.. list-table::
   :header-rows: 1

   * - figure
     - R13 (R12's tree)
     - T5
   * - setup WNS / TNS before repair
     - -206.4 ps / -24.27 ns
     - -197.7 ps / -26.68 ns
   * - hold WNS at SS / FF before repair
     - -44.8 / -51.6 ps
     - -51.3 / -53.4 ps
   * - latency at ``ingress.write_pointer[0]`` and at the gate ``ingress.queue_storage[5]``, SS
     - 489.0 / 292.3 ps
     - 485.3 / 288.4 ps
   * - setup WNS / TNS after repair
     - -12.0 ps / -0.30 ns
     - -14.9 ps / -0.31 ns
   * - hold WNS at SS / FF after repair
     - +11.0 / +2.6 ps
     - +10.1 / +2.3 ps
   * - hold buffers
     - 1,333
     - 1,210
   * - cells / cell area
     - 90,523 / 15,149.3 um2
     - 89,079 / 15,007.8 um2

The dummy loads bought nothing that the repairs need, so the tree stage leaves them out from commit ``8b8f004`` on
(after R13's tree stage). The gated branches are the larger part: the tree builder built a tree below each of the 403 gates,
whose nets have 9 to 188 registers (64 with 9, 128 with 13, 64 with 16, 64 with 37, 40 with 72, 24 with 159 and
19 with 160 to 188), and 15,547 of the 19,668 registers sit behind a gate. A tree for 13 registers with about six
``BUFx12`` is what a plan for the gated branches would replace.

Where the M2 markers are
------------------------

Issue item 3 asks where the M2 markers lie. Read from R10's first-pass marker file against R10's final database
(its placement is the one that pass routed), with scratch scripts that place each marker's centre in the cell
under it:

- They do not lie between cells. Of the 2,621 M2 end-of-line keep-out markers (the file lists each as an area and
  its two edges; the areas are counted), 132 (5%) lie within 60 nm of a cell's edge, against 582 of 3,000 random
  points over the north half of the core (19%). Padding between cells would not reach them.
- They lie inside a few masters, whose pins the router reaches only with M2 stubs that break the end-of-line
  rules. All 10,913 M2 markers that lie in a cell, by master:

.. list-table::
   :header-rows: 1

   * - master
     - cells
     - M2 markers
     - per 1,000 cells
     - of them end-of-line keep-out
   * - ``SDFHx1`` (every scan flop)
     - 19,662
     - 3,715
     - 189
     - 251
   * - ``OA222x2``
     - 3,306
     - 1,532
     - 463
     - 618
   * - ``AO221x1``
     - 920
     - 736
     - 800
     - 354
   * - ``AO21x1``
     - 7,798
     - 672
     - 86
     - 290
   * - ``OA211x2``
     - 2,969
     - 627
     - 211
     - 240
   * - ``OA22x2``
     - 3,307
     - 522
     - 158
     - 209
   * - ``OA33x2``
     - 479
     - 340
     - 710
     - 139
   * - ``AO32x1``
     - 374
     - 125
     - 334
     - 47
   * - ``AO222x2``
     - 135
     - 44
     - 326
     - 16
   * - ``NAND2x1`` (for comparison)
     - 3,081
     - 88
     - 29
     - 9

Five masters stand out at more than 300 markers for every 1,000 cells: ``OA222x2``, ``AO221x1``, ``OA33x2``,
``AO32x1`` and ``AO222x2``. They are 5,214 cells (6%) and hold 2,777 of the M2 markers (25%) and 1,174 of the
2,621 end-of-line keep-outs (45%). Synthesis can map without them.

Trial T6: synthesis without them
--------------------------------

Synthesis ran twice more with a settings override (single-threaded Yosys, own build folders):

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - cell area with macros (um2)
     - what the mapping used instead
   * - frozen netlist (R10 to R13)
     - 81,358
     - 18,535.1
     - \-
   * - without the five masters
     - 83,659
     - 18,729.3
     - 664 ``AO221x2`` and 254 ``AO32x2``, which R10 hardly had (12 ``AO221x2`` with 5 M2 markers)
   * - without them and every size of ``AO221`` and ``AO32`` (T6, committed)
     - 84,420
     - 18,753.0
     - 2,143 more ``OA22x2``, 2,608 more ``OAI22x1``, 976 more ``AO21x1``, 772 more ``OA211x2``

At R10's rates for each master, T6's netlist should carry about 1,900 fewer M2 markers in the first pass (2,777
fewer in the five masters, about 850 more in the masters that replace them), for 3.8% more cells. This is an
estimate from R10's pass; T6's netlist has not been placed or routed in this record. The five masters are barred
from the repairs as well (``restrict_cells``), since setup repair resized cells into ``AO221x2`` in R12.
