=================================================================================
R17: main's flow end to end, the router without the tree's rules, T11 and T12
=================================================================================

R17 is ``RECORD=1 make signoff`` on main, in a clean worktree with an empty build folder. It was not one
continuous run. Synthesis through the grid ran at ``cb372e7`` on 25 December from 16:23 to 16:32, and global
placement, placement and the clock tree at the same commit from 16:59, after a stop. The first global route stopped
with an error (below), and the stages from global route on ran at ``98e5944``, which changes only the global-route,
detailed-route and ECO scripts. The sign-off's bench is that of ``518f3a4`` (the bench and specification changes
below). Stages ran at 8 threads and the detailed route at 12, as the scripts pin them.

R17 is the first full run of trials T8 (the fold stage mapped for delay) and T10 (the narrower M5 to M6 via in the
rail stacks, hold repaired with 10 ps, slews at global route with 20%), of the LVT clock gates and of the floorplan
check that holds the frozen netlist's utilization.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC, 25 Dec)
     - figures (the flow's own timing; setup at SS, hold at FF)
   * - synthesis
     - 16:29
     - 85,426 cells, 12,455 um2 of cells as the floorplan counts them, 55.2% of the frozen outline (R15: 84,420
       cells)
   * - floorplan, scan, grid
     - 16:32
     - the frozen outline; 9,400 M5 to M6 vias of the stacks narrowed
   * - global placement
     - 17:26 (27 min)
     -
   * - placement
     - 17:44 (18 min)
     - setup +4.7 ps, 85,599 cells, 60.1% utilization (R15: +2.6 ps, 86,163 cells, 60.6%)
   * - clock tree
     - 18:07 (23 min)
     - before repair -304.1 ps; after repair -11.6 ps (TNS -0.22 ns; R15: -8.1 ps), hold +29.4 ps at SS and
       +7.4 ps at FF (R15: +7.7 and -4.0 ps), 92,090 cells. "scan stitching: the sources of 208000 functional
       inputs are unchanged", "connect_supplies: every supply pin on its net, 3525 kept instances included"
   * - global route, first try
     - 18:33
     - stopped in slew repair (RSZ-3006, below)
   * - global route
     - 18:59 (24 min)
     - before repair -65.3 ps (R15: -47.5 ps); after repair -5.2 ps (TNS -0.03 ns; R15: -6.2 ps, -0.06 ns), hold
       +31.1 ps at SS and +9.7 ps at FF (R15: +9.1 and +4.6 ps), 92,402 cells, no overflow
   * - detailed route
     - 20:17 (1 h 18 min)
     - pin access 12 min 48 s, passes 0 to 6 in 1 h 5 min 40 s (peak 46.0 GB), 5 violations; on the flow's
       extraction setup +8.3 ps, hold +5.9 ps at SS and -1.8 ps at FF (TNS -3.6 ps)

Global route stopped on a clock gate
------------------------------------

The first global route stopped in slew repair::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'address_table.entries\[33\].tail_gate.gate_cell/SE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net16500

With the 20% slew margin of T10, repair had to buffer a branch of ``scan_en`` ahead of the SE pins of some clock
gates. The stage marks every driver of a clock net do-not-touch so that repair leaves the tree alone, and a clock
gate drives its gated clock, so its SE and ENA pins were kept loads. T10's global route had not met such a branch.
The global-route and ECO stages now lift the mark from the clock gates after ``keep_tree``. Repair can't resize a
gate, since every ICG master is barred, but it can buffer ahead of the gate's data pins, as slew and hold repair
must. The tree stage keeps the mark, as before.

The router's speed: the tree's non-default rules
-------------------------------------------------

The tree builder gives its root nets a double-spacing rule each: R15's global route holds 825 nets on 406 such rules
(``CTS_NDR_0`` to ``CTS_NDR_405``). Two probes ran the router's first pass at six threads (scratch scripts, nothing
written back). The first took R17's netlist from the grid through a placement without timing drive, buffering and
legalisation only, with the clock nets left unrouted; the second took R15's global-route database with every
non-default rule taken off.

.. list-table::
   :header-rows: 1

   * - first pass
     - threads
     - time
     - CPU time
     - peak memory
     - violations at 30%
     - violations after the pass
   * - R15, the flow's stage (rules kept)
     - 12
     - 1 h 7 min
     - 11 h 35 min
     - 37.5 GB
     - 6,695
     - 31,401
   * - R15's global route, rules taken off
     - 6
     - 37 min 41 s
     - 3 h 2 min
     - 33.0 GB
     - 5,210
     - 26,582
   * - R17's netlist, no tree, no timing repair
     - 6
     - 19 min 9 s
     - 1 h 45 min
     - 17.6 GB
     - 5,102
     - 27,908

Without the rules the pass needs a quarter of the CPU time and leaves 15% fewer violations. The gap grows along the
pass: up to 30%, R15's stage took 1.8 times the probe's thread time, and from there to the end 4 times. The sign-off
already holds nets with a non-default rule to the LEF's spacing ("nets with a non-default rule were held to the
LEF's spacing, not to that rule's", R15's routing check), so the detailed-route stage now takes the rules off before
it routes. Global route still plans the root nets with the wider spacing. At this speed a pass takes about 20
minutes at twelve threads, so the stage runs passes 0 to 6 of the router's schedule instead of one. The ECO stage's
reroute keeps the single pass of ``droute_end_iter`` in ``flow/backend.tcl``.

The route
---------

R17's detailed route ran with the rules taken off (826 nets) and passes 0 to 6, at twelve threads:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
     - R13's pass (rules kept)
   * - 0
     - 29,067
     - 17 min 14 s
     - 35,582 in 1 h 6 min
   * - 1
     - 4,142
     - 22 min 11 s
     - 6,148 in 1 h 42 min
   * - 2
     - 2,744
     - 14 min 11 s
     - 4,583 in 1 h 9 min
   * - 3
     - 97
     - 6 min 36 s
     - stopped at 30% with 3,448
   * - 4
     - 6
     - 4 min 17 s
     -
   * - 5
     - 6
     - 4 s
     -
   * - 6
     - 5
     - 58 s
     -

The five that are left are M4 spacing where two macros are stacked without a gap: four payload pairs and the group
store. Each upper macro has its read-data bit 0 pin 48 to 72 nm above its lower edge (``rd_out[0]`` in the macro's
LEF), and the wire into it breaks M4's spacing to the lower macro, whose obstruction covers its whole outline (a
marker 48 nm high from the lower macro's top edge), for example::

    violation type: Metal Spacing
    	srcs: inst:sequence_queue.banks\[1\].payload.lower_high net:sequence_queue.banks\[1\].payload.lower_data\[0\]
    	bbox = (139.2660, 22.7040) - (139.2900, 22.7520) on Layer M4

A gap between the stacked macros would give that wire its spacing. It moves the macros, so it waits for a run from
the floorplan.

The pass that ended at 6 violations peaked at 46.0 GB of the machine's 47 GB. A run at twelve threads beside any
other job of that size would be stopped for memory.

Where R15's M2 end-of-line markers lie
--------------------------------------

R15's pass file has 7,578 M2 end-of-line keep-out markers. Read against R15's routed database (scratch script),
7,203 lie inside one cell, 222 between cells and 153 across the edge of two cells. Inside a cell they lie mostly two
to four sites (0.11 to 0.22 um) from its nearer edge, so they come from the access to the cell's own pins rather
than from its neighbours, and padding would not move them. By master:

.. list-table::
   :header-rows: 1

   * - master
     - cells
     - M2 end-of-line markers inside
     - per 1,000 cells
   * - ``OA22x2``
     - 5,411
     - 1,605
     - 297
   * - ``AO21x1``
     - 8,656
     - 1,320
     - 152
   * - ``OA211x2``
     - 3,633
     - 1,098
     - 302
   * - ``SDFHx1``
     - 19,662
     - 831
     - 42
   * - ``OR3x1``
     - 4,256
     - 690
     - 162
   * - ``AND3x1``
     - 2,029
     - 231
     - 114
   * - ``AO33x2``
     - 152
     - 132
     - 868
   * - ``ICGx1`` (RVT in R15)
     - 403
     - 114
     - 283
   * - ``OAI22x1``
     - 4,156
     - 102
     - 25
   * - ``AOI21x1``
     - 1,243
     - 6
     - 5

The inverting forms of the same functions (``OAI22x1``, ``AOI21x1``, ``OAI21x1`` at 9 per 1,000) carry few.

Trial T11: seven more masters barred
------------------------------------

T11 (worktree only, not on main) bars ``OA22x2``, ``OA211x2``, ``OR3x*``, ``AO21x*``, ``AO33x2``, ``AND5x*``
and ``OR5x*`` beside the five of trial T6, every master with more than 150 markers per 1,000 cells, the clock gate
aside. Synthesis gives 88,344 cells (+2,918, +3.4%) and 12,927 um2 as the floorplan counts them (T8's netlist:
12,455 um2), which starts at 56.5% in the frozen outline against 55.2%. The same probe as R17's netlist above (no
tree, no timing repair, six threads):

.. list-table::
   :header-rows: 1

   * - first pass, no tree
     - R17's netlist
     - T11
   * - global-route wire length
     - 1,068,070 um
     - 1,101,867 um
   * - violations at 30%
     - 5,102
     - 4,972
   * - violations after the pass
     - 27,908
     - 26,788
   * - M2 end-of-line keep-out
     - 6,576
     - 3,276
   * - M1 spacing
     - 737
     - 1,493
   * - M6 spacing
     - 4,360
     - 4,160

T11 halves M2's end-of-line keep-outs, the class that stayed longest in R13's later passes, but doubles M1's
spacing markers, and the pass leaves only 4% fewer violations for 3.8% more cell area in a frozen outline. It stays
off main until a run shows what it does to the later passes.

The M6 markers did not fall with T10's narrower via: 4,360 in the probe of R17's netlist, 4,359 of them against VDD
or VSS, against 3,653 in R15. 4,105 of the probe's M6 markers are 0.054 um wide, the width of the square M6 wire
that pdngen puts in each stack (below), and 253 are 0.070 um wide, the width of the narrowed via's M6 shape. In R15,
3,651 of the 3,664 were 0.054 um wide.

The stacks do not sit on M6's tracks. M6 has a track every 64 nm from 16 nm, and the rails, 270 nm apart, fall at
every offset from them: of the grid's 19,862 M6 to M7 vias in R17's grid database, 636 sit on a track and the rest
spread evenly from 2 to 32 nm off the nearest one (scratch script). An M6 shape 32 nm high that is off its track
closes the tracks on both sides. A grid whose rail stacks end on M5 straps, with M6 reached only where straps cross,
would leave M6 without these pads; it needs the sign-off's IR check before a route is tried on it.

The final stages
----------------

The final stage read setup +8.3 ps and hold -1.8 ps at FF on the flow's extraction, with slews over the limit. The
ECO stage then repaired nothing: it repaired only on a route that the router left clean, a rule made when a
route left tens of thousands of violations. Its report::

    eco: hold at fast, slew left unrepaired, since the router left 5 violations

The stage now repairs on a route with at most 100 router violations. Trial T12 ran that stage on R17's final
database at four threads beside R17's sign-off: it placed 3 slew buffers and 137 hold buffers (183 endpoints under
the 10 ps margin) and sent 278 nets to the router, whose pass went over the whole die (10% after 2 min 8 s). The
kernel ended it for memory at 26 GB during the sign-off, so what its reroute leaves is not measured.

The sign-off
------------

``make signoff`` ended at 21:48, SIGNOFF FAIL: "22 passed; failed: lvs, slack, electrical; open: routing, drc". The
LVS failure is only the pending row for shorts, which now has nothing under it. The own checks all passed. The lock
check did not run, since the worktree had no locked limits beside it; the same checkout passes it in CI.

.. list-table::
   :header-rows: 1

   * - check
     - R15
     - R17
   * - routing
     - 19,902 markers, 2,220 shorts
     - 5 markers (M4 spacing at the stacked macros), 0 shorts, 0 opens
   * - LVS
     - 1,511 shorts
     - 0 shorts, 0 of 93,815 nets open
   * - DRC (76 of 378 windows)
     - 14 of 17 rule items fail
     - only M6.AUX.3 fails: 9,366 'M6 may not bend'
   * - setup at SS
     - +13.2 ps
     - +8.3 ps (``combine.entry_sequence[11]`` to ``combine.lane_key[9]``)
   * - hold at FF
     - +1.1 ps
     - -1.4 ps, 2 of 40,915 endpoints (``return_path.return_data[22]`` to ``return_path.queue_entry[2614]``)
   * - slew
     - none over
     - 26 pins over at FF, worst 0.3267 ns (``_122483_/A2``), none at SS or TT
   * - clock slew at TT
     - 32.2 ps
     - 45.8 ps, 0 of 19,668 pins over 60 ps
   * - port skew at SS
     - 21.7 ps
     - 31.6 ps (limit 62.5 ps)
   * - IR drop
     - VDD 1.25%, VSS 1.48%
     - VDD 1.07%, VSS 1.56%
   * - power at TT
     - 72.07 mW
     - 72.34 mW
   * - equivalence
     - 19,668 of 19,668 registers
     - 19,668 of 19,668 registers, 1,208 of 1,208 macro inputs
   * - mutants
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20

Every M6.AUX.3 marker lies at a narrowed M5 to M6 via of a rail stack (9,400 of them). pdngen puts a 0.054 um square
M6 wire in each stack (19,862 in both grids, read from the grid databases), and the narrowed via's M6 shape, 0.070 x
0.032 um, sticks out of that square on both sides, so each stack's M6 outline bends. R15's grid, with pdngen's own
via inside the square, had 46 such markers. Main keeps pdngen's via again. The router's M6 markers are as wide as
that square (0.054 um), so a narrower pad needs the square wire replaced as well, which has not been tried.

The clock slew and the port skew rose. R17 routes the tree's root nets at the default spacing, among its other
changes, and both stay inside their limits.

Open after R17
--------------

- Hold at FF (-1.4 ps) and slew at FF (26 pins): the ECO stage's repair on a near-clean route, not yet run
  through. Its reroute is a pass over the whole die (T12), so it needs the machine's memory to itself.
- Routing: the 5 M4 markers at the stacked macros. Main's floorplan now leaves 0.192 um (four M4 pitches)
  between stacked macros, which keeps their pins on their tracks; not yet routed.
- DRC: M6.AUX.3 on the narrowed vias, gone from main's grid, to be confirmed by a run.
- Memory: the route peaked at 46.0 GB of 47 GB.
