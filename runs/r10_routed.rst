=====================================================
R10: the first routed database, and the full sign-off
=====================================================

R10 builds the whole flow again from synthesis on an empty build folder, at commit ``0b6d1f7`` for the stages
up to detailed routing and ``dd77dbd`` for the final and ECO stages. The scripts up to global route are those of
run R9, and every figure up to there equals R9's: placement +1.2 ps with ideal clocks and 86,173 instances, the
tree -13.1 ps and -40.8 / -46.0 ps of hold with 96,892 cells, global route -42.9 ps (TNS -0.26 ns), +8.1 / +4.1 ps
of hold, 97,587 cells and 64.4% utilization, with no overflow.

Stage times (8 threads, detailed routing 12):

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, scan swap, grid
     - 6 min
   * - global placement
     - 24 min
   * - placement and repair
     - 32 min
   * - clock tree and repair
     - 38 min
   * - global route and repair
     - 43 min
   * - detailed route: pin access, first pass
     - 6 min 38 s, 1 h 10 min 29 s
   * - final stage, ECO stage
     - 10 min, 3 min

Detailed route
--------------

The stage now runs the router at 12 threads. The first pass took 1 h 10 min (13 h 17 min of CPU time, peak
39.4 GB) and left 54,511 violations, exactly R9's count at 8 threads. Wire length 775,598 um, 1,247,788 vias.
The pass's progress (R9 in brackets): 30% after 6 min 38 s (15 min 55 s), 60% after 21 min 40 s (49 min 51 s),
90% after 50 min 19 s (1 h 45 min). R9's pass used 18 h 37 min of CPU time for the same work, so part of its
length came from other jobs beside it.

Antenna repair did not run, since the stage now repairs antennas only on a route that the router left clean,
and the antenna check found no violation (ASAP7's technology LEF has no antenna rules). Timing on the stage's
own extraction (``reports/droute.txt``)::

    setup_wns_ps.slow        -20.4
    setup_tns_ps.slow        -51.8
    hold_wns_ps.slow         7.2
    hold_wns_ps.fast         -5.5
    hold_tns_ps.fast         -35.7
    router_violations        54511

Worst setup paths at SS (``reports/droute_paths.txt``)::

    combine.fold_operand[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1613.58 1634.03  -20.45 (VIOLATED)
    combine.lane_key[140]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1580.54 1591.21  -10.67 (VIOLATED)
    combine.fold_operand[59]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1609.70 1616.10   -6.40 (VIOLATED)
    sequence_queue.banks[1].payload.upper_high/addr_in[0] (fakeram7_128x64) 1711.87 1716.02   -4.15 (VIOLATED)

Setup came out 22 ps better than at global route, as expected on extracted parasitics. The ECO stage found setup
at SS and hold at FF failing and left them unrepaired, since it repairs only a route that the router left clean.

Where the violations lie
------------------------

The router's report (``reports/droute_drc.rpt``, 41,675 markers) was read by layer and by net. Of the 6,981
spacing markers on M6, 6,952 lie between a signal wire and VDD or VSS, spread over the whole core, so the grid's
M6 landing pads (47,265 of them, at every crossing of a rail and an M7 strap) are their partner. On M3, 4,513
markers involve the grid. On M2, 17,574 markers are between signal nets only.

The final stage
---------------

Its first attempt was killed by the kernel: ``drt::check_drc`` on the routed database with fill grew to 49 GB
of resident memory on a 47 GB machine (a side job was killed before it). The stage now takes the router's own
count from the detailed route stage (commit ``dd77dbd``), and the sign-off's routing check runs the checker
afresh.

Why a pass is slow
------------------

Two probes (scratch scripts: the flow's layer adjustments, ``pin_access`` and ``global_route`` without repair,
then ``detailed_route -droute_end_iter 0``; stopped once compared) ran beside the clock tree and global route:

.. list-table::
   :header-rows: 1

   * - database
     - threads
     - guides (um)
     - 10%
     - 30% (violations)
     - 40%
     - 60%
   * - R9 global route (clock tree, repair, clocks on M4 to M7)
     - 8
     - 969,422
     - 4 min 0 s
     - 15 min 55 s (12,517)
     - 26 min 9 s
     - 49 min 51 s
   * - A: the placed database, no tree
     - 6
     - 890,584
     - 1 min 49 s
     - 7 min 20 s (9,028)
     - 10 min 36 s
     - 19 min 53 s
   * - C: the tree's database, clocks on M2 to M7
     - 8
     - 970,000
     - 2 min 21 s
     - 9 min 53 s (12,555)
     - 17 min 34 s
     - \-

So the tree and its repairs make the pass about three times the work per thread (A against R9), and routing
the clocks on M2 and up explains about a third of that (C). Counting the databases' cells showed what the
repairs add: the tree stage's hold repair reports "Inserted 1552 hold buffers", but the tree's database holds
10,053 ``HB4xp67`` delay cells (4_place.odb none, the global route 10,728), so the counts in records R5 to R9 are
that message's, not the cells'. Of the global route's delay cells, 8,506 lie on paths that end at a scan flop's
SI pin. The chains are stitched by place after global placement, so neighbours on a chain hang on different
leaves of the tree, and the 5% derates on 500 ps of clock latency leave a hold miss at most links in the shift
paths.

Trial T3: chains stitched again by leaf
---------------------------------------

A trial stage script (not committed) restitches each chain right after the tree, before repair: the chain keeps
its flops, its leaves are walked by the centre of their flops in bands of 4 um, and each leaf's flops follow each
other from the one nearest the last stage. On R10's tree this made 16,890 of 19,654 links join two flops on one
leaf, and lengthened the chains from 30.7 mm to 74 mm in all (leaves are wide: 2,240 leaves of 8.8 flops, with a
mean bounding box of 17.6 um). Shift hold misses at the SI pins on placement parasitics, with the chains' delay
cells taken out:

.. list-table::
   :header-rows: 1

   * - chains
     - SI pins with a hold miss
     - worst (ps)
   * - R10's tree after repair (delay cells in)
     - 16
     - -40.8
   * - placed order, delay cells taken out
     - 5,136
     - -111.8
   * - leaf order, delay cells taken out
     - 799
     - -91.1

T3's tree stage, run from R10's placement (3 threads), against R10:

.. list-table::
   :header-rows: 1

   * - figure after the tree
     - T3
     - R10
   * - hold endpoints before repair
     - 2,977
     - 10,369
   * - setup WNS / TNS at SS
     - -16.3 ps / -0.14 ns
     - -13.1 ps / -0.28 ns
   * - hold WNS at SS / FF
     - +10.2 / -32.2 ps
     - -40.8 / -46.0 ps
   * - cells
     - 89,735
     - 96,892
   * - utilization
     - 62.1%
     - 64.2%

T3's global route (3 threads) was killed by the kernel with the final stage's checker (above) and ran again. It
ended with no overflow, 90,269 cells, 62.3% utilization, hold +16.0 ps at SS and +5.0 ps at FF, and setup
-51.0 ps at SS (TNS -0.34 ns) on the fold adder (``combine.fold_operand[63]``, R10: -42.9 ps on the same path),
so it missed the stage's -50 ps gate and wrote no global-route database. Its global route reported 1,001,120 um
of wire. Whether the 7,300 fewer cells make the router's pass shorter is not known until T3 is routed.

The sign-off
------------

``make signoff RECORD=1`` then ran on R10's final database (``signoff run -j 4`` beside the own checks; the
run started at 02:17). Results of the sign-off's checks as they were reported:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, size, structure, equiv, crossings, placement, macros, grid, power,
       parasitics, corners, sdc, constrained, exceptions
     - pass
   * - ir (TT, the workload, the bump points of the configuration)
     - pass: VDD 0.91%, VSS 0.89%
   * - lvs
     - fail: 1,291 shorts, from the router's violations
   * - slack
     - fail: setup -20.4 ps at SS in ``func`` (8 endpoints), hold -5.6 ps at FF in both modes (27 endpoints)
   * - electrical
     - fail: 25 pins over the 0.32 ns slew limit at SS (5 at FF), 23 of them SE pins of scan flops
   * - clocks
     - fail: clock slew 171.9 ps against 60 ps at 20 of 19,668 clock pins (``sequence_queue.read_stage_bank``)
   * - antenna
     - N/A, the kit has no antenna rules
   * - gatesim (the routed netlist)
     - pass, 22 of 22 items
   * - routing
     - fail: 3 of 42 items pass; 38,692 markers from the router's checker run afresh (Metal Spacing 12,047,
       most of them signal against the grid on M6; end-of-line keep-out on M2 11,595; shorts 7,162)
   * - drc (76 of the die's 378 windows)
     - fail: 17 of 20 items; M6.S.1 648, M4.S.2 288, M4.AUX.3 154, M4.S.1 104 markers and more, beside 78,526
       markers in rules that stock blocks break too
   * - rtl, mutants, goals
     - pass (mutants: survivors 3, 11 and 20 as before)
   * - record
     - N/A: this run wrote ``runs/signoff.csv`` (``--record``), which the next run is held to

The run took 1 h 25 min and ended ``SIGNOFF FAIL afe (not signed off): 22 passed; failed: routing, drc, lvs,
slack, clocks, electrical``. The misses were listed in ``signoff/pending`` while it ran, after it had read the
file, so it reports them as failures; ``make signoff`` ended with "2 failed, 0 open" (the sign-off run and the
floorplan check, fixed since).

The own checks on the same database: the scan shift simulation passed through all eight chains, the
four-state reset check passed, the SLVT share is 2.64%, the read-path check passed (payload bank 1's input
paths -4.2 ps), and every check failed on its bad input. The floorplan check stopped on the routed database,
since its walk over the wires called a method that ``dbWire`` lacks. That walk duplicated the sign-off's
routing check (``top_layer`` M7) and was removed (commit ``d33b98f``); the check then passed on the same
database.

Not run or open
---------------

- No second routing pass, and no antenna or ECO repair, by the stage settings above.
- ``make signoff`` has not run again with the pending list and the fixed floorplan check in place.
- T3 is not routed, and its scan shift simulation has not run.
