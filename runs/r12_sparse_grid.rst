==========================================================
R12: half the rail stacks, a lower density and T4's tree
==========================================================

R12 runs the flow from the floorplan on the frozen netlist (R10's synthesis, which the floorplan stage reads
unchanged) with every change that records R10 and R11 called for, put into one run:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``f55fa80``
     - the floorplan takes the frozen outline as fixed numbers (488 rows, a 267.84 x 133.92 um die)
     - the locked limits hold the outline; R10's floorplan recomputed it from the netlist
   * - ``240fef1``
     - trial T4's tree stage (a clock buffer for each SRAM, chains stitched again by leaf, slew margin 10%),
       do-not-touch on every clock driver, clock nets on M2 to M7
     - T4's global route, and probe C of record R10
   * - ``a515e9c``
     - one M7 strap of each rail every 5.4 um instead of 2.7 um, so half the rail stacks
     - R10's stack pads caused most of the router's M6 violations
   * - ``95712c3``
     - placement density target 0.58 instead of 0.62
     - R10's cells fill 54% of the area that macros and halos leave free
   * - ``830bfbd``
     - ``scan_en`` timed in the shift mode and bounded in the flow in place of a false path
     - finding F1 of the design review

Stages ran at 8 threads, the detailed route at 12, as the scripts pin them.

Grid
----

Before anything was routed on it, the new grid was judged by the sign-off's IR check. A scratch script read R10's
routed database, removed its grid (``pdngen -ripup``), built the committed grid definitions again and wrote the
result; the new grid then had 174,119 supply vias, as the grid stage of R12 gives on its own (R10: 284,531), so no
stack was dropped for R10's signal wires. ``signoff run`` with a copy of the configuration naming that database and
``--only ir`` (its own ``--out``) took 20 min and reported::

    PASS  ir           2 of 2 items passed, 1218 s
    drop/VDD   0.908 % (at most 2), 6.36 mV at sequence_queue.banks[1].payload.lower_high (130.93, 11.904)
    drop/VSS   0.89043 % (at most 2), 6.23 mV at sequence_queue.banks[0].payload.upper_high (85.49, 11.52)

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop VDD / VSS
     - worst standard cell VDD / VSS
   * - R10, M7 straps every 2.7 um
     - 6.35 / 6.20 mV
     - 4.35 / 3.80 mV
   * - R12, M7 straps every 5.4 um
     - 6.36 / 6.23 mV
     - 4.60 / 4.45 mV

The worst points are at the payload macros, whose own M5 straps are unchanged, so the drop is set by the M8 and M9
mesh between the bumps and the pitch costs the cells only about 0.5 mV. Record R7's own estimate had put the 5.4 um
pitch at 2.92% and 3.95%. That estimate fed the grid over the stock points with an input activity of 0.1
(142 mW against the sign-off's 73.1 mW), so it does not stand for the bump feed of the specification.

Placement
---------

.. image:: r12_place.png
   :width: 100%

The cells now spread over the area east of the south macros and fill the free area evenly.

.. list-table::
   :header-rows: 1

   * - figure
     - R10
     - R12
   * - cells placed
     - 86,173
     - 83,411
   * - utilization (cells, taps and macros over the core)
     - 59.1%
     - 60.1%
   * - setup WNS / TNS, ideal clocks (ps)
     - +1.2 / 0
     - -0.56 / -1.27

Clock tree
----------

The tree stage hung each SRAM on a buffer of its own and stitched the chains leaf by leaf (16,769 of the links join
two flops of one leaf), and ``keep_tree`` held 3,552 clock drivers from repair.

.. list-table::
   :header-rows: 1

   * - figure
     - R10
     - T4
     - R12
   * - setup WNS / TNS before repair
     - \-
     - \-
     - -206.4 ps / -24.27 ns
   * - hold WNS at SS / FF before repair
     - \-
     - \-
     - -44.8 / -51.6 ps
   * - setup WNS / TNS after repair
     - \-
     - -13.6 ps / -0.28 ns
     - -12.0 ps / -0.30 ns
   * - hold WNS at SS / FF after repair
     - \-
     - +10.2 / +1.1 ps
     - +11.0 / +2.6 ps
   * - hold buffers reported by repair
     - 1,552
     - \-
     - 1,333
   * - ``HB`` delay cells in the database
     - 10,053
     - \-
     - 2,400
   * - cells
     - \-
     - 89,295
     - 90,523

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure
     - R10
     - T4 with the tree kept
     - R12
   * - setup WNS / TNS before repair
     - \-
     - \-
     - -48.8 ps / -5.99 ns
   * - setup WNS / TNS after repair
     - -42.9 ps / -0.26 ns
     - -36.5 ps / -0.32 ns
     - -36.8 ps / -0.29 ns
   * - hold WNS at SS / FF
     - \-
     - +17.4 / +5.0 ps
     - +11.5 / +4.0 ps
   * - cells / utilization
     - 97,587 / 64.4%
     - 89,460 / 62.1%
     - 90,926 / 63.1%
   * - overflow
     - 0
     - 0
     - 0

The global router's usage after repair was 59.9% on M2, 61.2% on M3, 50.3% on M4, 23.5% on M5, 14.9% on M6 and
2.7% on M7, with 1,049,287 um of guides. M5 to M7 stay nearly empty while M2 and M3 carry most of the demand.

Detailed route
--------------

``make droute`` started at 17:08 (12 threads). Progress of the first pass from the router's log, against R11's on
R10's global route:

.. list-table::
   :header-rows: 1

   * - run
     - pin access
     - 30% (violations)
     - 50%
     - 90%
     - end of the first pass
   * - R11
     - 8 min 33 s
     - 10 min 3 s (12,517)
     - 21 min 23 s
     - \-
     - 1 h 14 min 26 s, 54,511
   * - R12
     - 7 min 43 s
     - 9 min 13 s (10,809)
     - 20 min 36 s
     - 53 min 30 s (29,451)
     - 1 h 11 min 57 s, 46,333 (peak 38.9 GB)

The first pass's violations by kind and layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    551      0    235      0     24      0      5
    EOL                  0   1986      0    346      0    310      0     27      0      2      0
    Metal Spacing      234   2148      0   2809      0    802      0    130      0   4743      0
    Recheck             27   4415      0   3315      0   1115      0    173      0     53      0
    Short                0   2768    113   2780     36    615     27     95      6    200      0
    eolKeepOut           0  13197      0   1305      0   1513      0    177      0     51      0

M6 spacing fell from 8,911 to 4,743, about in proportion to the stacks, so the pads still cost M6 violations.
M2's end-of-line keep-out rose from 11,595 to 13,197 and is now the largest class. The route has 1,220,249 vias,
295,225 from M1 to M2 and 647,833 from M2 to M3, against 141 mm of M2 and 276 mm of M3 wire: nearly every pin is
reached by a short M2 stub and a via to M3, and the keep-outs lie between those stubs. The global route, which
left M5 to M7 at 23%, 15% and 3% of their capacity, does not see this.

The second pass reached 30% after 25 min 56 s (35,883), 60% after 59 min 30 s (27,532), 80% after 1 h 20 min
42 s (18,022) and 90% after 1 h 28 min 55 s (18,022). The route was stopped there at 20:10 so that the session's
work could land, and it left no database. The pass is about an eighth shorter and leaves a sixth fewer
violations, which is not enough for a route that ends in one session. The next changes follow from these counts: M2 pin access (the stubs' spacing, and the cells' pin
density under M2), fewer pads on M6 (the grid has room, since the 5.4 um pitch moved the drop by only 0.5 mV at the
cells), and a global route that moves demand off M2 and M3.

The worst setup path at global route
------------------------------------

R12's worst path after global-route repair runs from ``combine.lane_key[193]`` to ``combine.fold_operand[61]``
(-36.8 ps). Of its 1,204 ps from clock pin to D, 785 ps are a chain of 25 carry cells in series (``AO221``,
``AO21``, ``OA211``, ``OA222`` and ``OA21``, 26 to 41 ps each, from ``_079364_`` at 769.6 ps to ``_080448_`` at
1,554.7 ps), already mapped to SLVT::

    2    1.8   23.2   33.9  769.6 v _079364_/Y (AO221x1_ASAP7_75t_SL)
    ...
    2    2.5   24.1   36.1 1554.7 v _080448_/Y (OA211x2_ASAP7_75t_SL)

So the fold adder is built as a ripple carry, and its structure, not the placement, sets the path. The launch
clock also arrives 45.5 ps after the capture clock (493.8 against 448.3 ps, 33.7 ps of it given back as
reconvergence pessimism). A parallel-prefix carry in the RTL would remove most of the chain. That is an RTL change
after freeze, with its reason from this report, and needs the bench, coverage, mutants and equivalence again; it
has not been made.
