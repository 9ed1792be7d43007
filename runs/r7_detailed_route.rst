==============================================================
R7: the first detailed-routing pass, and what makes it slow
==============================================================

R7 takes run R6's global-route database into detailed routing. Its first start, with no limit on the router's
passes, ran one pass in two and a half hours and could not end inside a working session. Two trials then measured
the power grid and the global-route layer adjustments as causes, and the flow was changed from what they showed
(commit ``24651fb``). All runs used 8 threads unless said otherwise.

First pass on R6's database
---------------------------

``make droute`` at commit ``b9a1168`` on R6's ``5_2_groute.odb`` (global route at 0.25 on every layer):

.. list-table::
   :header-rows: 1

   * - step
     - elapsed
     - figures
   * - pin access
     - 12 min 15 s
     - 4,065 pins in unique instance patterns
   * - first pass (iteration 0)
     - 2 h 30 min
     - 62,166 violations; 777,086 um of wire, 1,285,360 vias; peak memory 39 GB
   * - second pass
     - stopped at its start
     - \-

Violations after the first pass, by type and layer (the router's table; layers with none left out)::

    type            M1     M2     V2     M3     V3     M4     V4     M5     M6
    CutSpcTbl        0      0      0      0    708      0    347      0      0
    EOL              0   2905      0    713      0    416      0     26     39
    Metal Spacing  238   1227      0   3308      0    959      0    317   5699
    Recheck         34   6776      0   4866      0   1354      0    137     45
    Short            0   4413    212   6383     16    826     44    144    202
    eolKeepOut       0  15069      0   2234      0   2086      0    242    148

(V1, V5, V6 and M7 hold 33 more.) Three quarters of the violations (48,106) lie on M2, V2 and M3, where global routing had used
49.8% and 49.4% of the resources, while M5 to M7 held 17.9%, 12.8% and 2.4%. The 5,699 spacing violations on M6,
which carries only 48 mm of wire, lie among the grid's M6 landing pads.

The run was stopped at the start of the second pass: at the first pass's rate it could not end within the session.

Diagnosis
---------

Two causes were measured, each on its own:

- **The power grid.** R6's grid reaches M7 from every rail through a stack at each crossing with an M7 strap of
  its net: 36,803 stacks of V2 to V6 (two cuts each), with 36,997 M5 and 47,265 M6 landing pads, about one stack
  per square micron of core. They take about a tenth of the M3 resources in global routing.
- **Crowded low layers.** A single layer adjustment of 0.25 let global routing fill M2 and M3 to half their
  resources while M5 to M7 stayed nearly empty.

Trial T1 rebuilt R6's global-route database with a sparser grid (M7 straps every 5.4 um, one-cut stacks; a
scratch script, not a flow stage) and ran the first pass. Trial T2 ran the global route stage again on R6's
clock-tree database with per-layer adjustments (0.5 on M2, 0.4 on M3, 0.25 on M4, 0.15 on M5 to M7; 4 threads) and
ran the first pass on its result. Both trials were stopped at 40% of the first pass. Elapsed time from the start of
the pass:

.. list-table::
   :header-rows: 1

   * - database
     - 10%
     - 20%
     - 30% (violations)
     - 40%
   * - R6
     - 4 min 10 s
     - 10 min 23 s
     - 15 min 20 s (14,057)
     - 24 min 19 s
   * - T1, sparse grid
     - 3 min 36 s
     - 8 min 46 s
     - 13 min 21 s (10,792)
     - 22 min 38 s
   * - T2, per-layer adjustments
     - 3 min 6 s
     - 7 min 10 s
     - 12 min 10 s (12,564)
     - 22 min 59 s

Neither change shortens the pass by more than about a tenth at 40%, so the pass's length follows from the design's
size (97,000 cells, 1.6 times the plan) and density (64% after global route), not from either cause alone.

The sparse grid misses the 2% static drop. The project's own estimate (``analyze_power_grid``, R5's placement, TT,
input activity 0.1, 142 mW) gave, per rail VDD / VSS:

.. list-table::
   :header-rows: 1

   * - grid
     - drop VDD / VSS
   * - R6's grid (M7 straps every 2.7 um, two-cut stacks)
     - 1.76% / 1.81%
   * - M7 straps every 5.4 um
     - 2.92% / 3.95%
   * - one-cut stacks
     - 2.23% / 2.25%
   * - both (T1)
     - 3.85% / 4.83%

The grid therefore stays as it is.

T2's global route had no overflow and moved demand up: M2 from 340,820 to 256,255, M3 from 459,515 to 394,513, M4
from 293,496 to 341,140, M5 from 132,604 to 194,064, M6 from 83,059 to 117,303, M7 from 14,119 to 21,549. After
repair its setup was -33.7 ps at SS (TNS -0.93 ns; R6: -33.3 ps, -1.49 ns) and hold +8.0 ps at SS and +4.8 ps at FF
(R6: +14.3 and +4.8), at 97,106 cells and 64.3% utilization. The port buffer check found no unbuffered port, so
T2 has none of the 257 extra port buffers of R6.

Changes
-------

- Global routing holds back capacity per layer, as in T2 (commit ``24651fb``). The ECO stage's incremental global
  route uses the same adjustments.
- The detailed route stage stops after one pass (``-droute_end_iter 1``), so that it ends inside a working session,
  and the later stages list what it leaves. The ECO stage's routing is limited the same way. A second pass is no
  cheaper than the first: on an earlier scratch global route of the placed design (373,287 um of wire, no timing
  repair) the first pass took 22 min and left 29,963 violations, and the second ran at the same rate (23,709
  violations at 30%, 25 min a pass) until it was stopped.

Run R8, and a clock fault found beside it
------------------------------------------

Run R8 started from T2's global-route database (the stage script of commit ``24651fb``, run at 4 threads) in place
of R6's, with ``make droute finish`` at ``24651fb``. Its first pass reached 40% after 21 min 8 s (12,564
violations) and 60% after 42 min 20 s (23,790 violations).

Beside it, the sign-off's logic checks ran on T2's global-route database (``signoff run --only`` with a scratch
configuration that names it): ``size``, ``structure`` and ``crossings`` passed, ``equiv`` failed on six macro clock
inputs that differ from the synthesised netlist (it reads the final netlist with ``scan_en`` at 0), and
``gatesim`` failed 10 of its 22 items (every bench test on the final netlist, from every start). The clock tree
stage had hung seven of the twelve SRAMs' clock pins on leaves behind clock gates (``sequence_queue``'s
``bypass_clk`` and ``push_data_clk``), because its search for the nearest register leaf walked through the gates.
R6's clock-tree database, which R7 and R8 start from, carries the fault (shown below); R5's tree was built by the
same search and was not examined. The ``rtl`` check was stopped
before it ended.

The search now follows only the tree's buffers and inverters (commit ``957e7f4``). On R6's clock-tree database it
finds 476 ungated leaves below ``clk``, and the seven SRAMs were on none of them; in the placed database all twelve
SRAM clock pins are on the ``clk`` port's net. R8 was stopped at 60% of its first pass, and the flow was started
again from the clock tree stage (R6's placement, ``make droute`` at ``957e7f4``, run R9).

R9's clock tree stage hung all twelve SRAM clock pins on ungated leaves of ``clk`` (8 to 42 um from their
drivers; the four payload macros of bank 1 share one leaf). Before repair, setup was -193.0 ps and hold -159.3 ps
at SS and -135.0 ps at FF (R6: -193.0, -68.8 and -65.3); after repair, setup -13.1 ps (TNS -0.28 ns) and hold
-40.8 ps at SS and -46.0 ps at FF (R6: -5.5 and -14.4), at 96,892 cells and 64.2% utilization. The hold misses
have not been read yet. Global routing of R9 had not ended when the working time ran out.
