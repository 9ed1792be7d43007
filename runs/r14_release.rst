=======================================================================
R14: release 1.0, the third attempt at the route, from a clean checkout
=======================================================================

R14 is ``RECORD=1 make signoff`` on a fresh clone of commit ``69049eb`` with an empty build folder, so every stage
ran from synthesis as the committed files give it. It is the third attempt at a route that converges, after R12
(half the rail stacks, placement density 0.58, the T4 tree) and R13 (one-cut stacks every 10.8 um, less M2 and M3
for global route). Its changes over R13, put into one run:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``3393fdb``
     - synthesis and repair leave out ``OA222x2``, ``AO221``, ``OA33x2``, ``AO32`` and ``AO222x2`` (trial T6)
     - in R10's first pass these five held 25% of the M2 markers and 45% of M2's end-of-line keep-outs in 6% of
       the cells (record R13)
   * - ``8b8f004``
     - the tree is built without dummy loads (trial T5)
     - 1,513 of the cells that the flow added were dummy loads (record R13)
   * - ``28bc5c3``
     - the router writes its marker file after every pass
     - R11 to R13 were stopped with only the router's tables
   * - ``1b386b5``
     - the ECO stage also repairs slew, first with ``repair_design -slew_margin 10``
     - R10's 25 slew misses (it runs only on a clean route)
   * - ``69049eb``
     - the detailed route stops after its first pass; the sign-off runs eight checks at a time
     - a stopped route leaves no database, and one pass is what lets ``make signoff`` from a clean checkout end
       inside a working session (``flow/backend.tcl``)

Stages ran at 8 threads and the detailed route at 12, as the scripts pin them.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC, 25 Dec)
     - figures (the flow's own timing; setup at SS, hold at FF)
   * - synthesis
     - 04:54 (5 min)
     - 84,420 cells, 12,049 um2 of cells (Liberty)
   * - floorplan, scan, grid
     - 04:57
     - the frozen outline
   * - global placement
     - 05:28 (31 min)
     -
   * - placement
     - 05:55 (27 min)
     - setup +2.6 ps after repair (the first round stopped at -160.6 ps on ``combine.fold_operand[63]``), 86,163
       cells, 60.6% utilization
   * - clock tree
     - 06:27 (32 min)
     - before repair -229.5 ps; after repair setup -10.9 ps (TNS -0.24 ns), hold +7.7 ps at SS and -4.0 ps
       (TNS -10.3 ps) at FF, 91,700 cells
   * - global route
     - 06:55 (28 min)
     - before repair -59.0 ps, hold at FF -15.8 ps; after repair -12.2 ps (TNS -0.15 ns; R13: -36.8 ps and
       -0.29 ns), hold +8.0 ps at SS and +5.0 ps at FF, 91,931 cells, no overflow
   * - detailed route
     - 08:03 (1 h 8 min)
     - pin access 6 min 11 s, one pass of 55 min 28 s (peak 37.4 GB), 30,736 violations; on the flow's extraction
       setup -4.2 ps (one endpoint), hold +11.2 ps at SS and -0.1 ps at FF

Synthesis to global route took 2 h 6 min, where ``flow/backend.tcl`` had allowed 2 h 40 min.

The worst paths at global route are the enables of the address table's clock gates (``entries[15].head_gate``,
-12.2 ps, and nine of the next ten, down to -5.9 ps) and ``combine.fold_operand[35]`` (-8.9 ps). Global route's demand is that of
R13 within 3% on M2 to M4 (M2 211,968, M3 431,230, M4 437,136); M5 has 4% less (230,752), M6 5% more (137,409)
and M7 28% less (15,282).

The router's pass
-----------------

The pass left 30,736 violations (R13: 35,582 after 1 h 6 min 27 s; R12: 46,333 after 1 h 11 min 57 s). By class,
from the router's table:

.. list-table::
   :header-rows: 1

   * - class
     - R14
     - R13
   * - M2 end-of-line keep-out
     - 7,917
     - 11,460
   * - M2 recheck
     - 4,233
     - 4,364
   * - M6 spacing
     - 3,707
     - 3,365
   * - M3 recheck
     - 2,951
     - 3,167
   * - M2 short
     - 1,544
     - 1,740
   * - M3 spacing
     - 901
     - 982
   * - M3 short
     - 595
     - 719

The marker file that the pass wrote (``reports/droute_drc.rpt``, 30,710 markers) has 3,701 of the 3,707 M6
spacing markers against VDD or VSS.

Leaving out the five masters took M2's end-of-line keep-outs down by 31%. Of the M2 markers that lie inside a
cell (9,241, read against R14's database with the scratch script of record R13), the scan flop ``SDFHx1`` holds
3,216 (164 for every 1,000 flops), then ``OA22x2`` 1,103 (202 per 1,000), ``AO21x1`` 934 (106), ``OA211x2``
717 (192), ``OR3x1`` 535 (123) and the clock buffer ``BUFx12`` 530 (182). All but six of the M6
markers are signal wires against the rail stacks' pads, as in R10 and R12.

A first pass with 14% fewer violations than R13's, in 17% less time, does not bring a full route into a
session: R13's later passes each took 1 h 9 min to 1 h 42 min and removed about a quarter of what was left.

The fold adder: trials T7 to T9
-------------------------------

R12's worst path at global route (record R12) ran through 25 complex cells in series in the fold stage's sum. These
trials, beside R14 and not part of it, looked for where the chain comes from. Timing below marked *zero-wire* is
OpenSTA at SS on the synthesized netlist with the flow's constraints, ideal clocks and no wires (scratch scripts);
it only compares netlists.

- The synthesis script maps adders with the platform's Kogge-Stone carry. For one 64-bit adder alone, Yosys's
  longest path (``ltp -noff``) was 17 simple gates before ABC and 24 cells after ABC with the delay target of
  1,250 ps: 755 ps at SS after ``repair_design``. A delay-oriented ABC script without a target (``&st; &dch; &nf``)
  mapped the same adder to 326 ps, in 136 um2 against 114 um2. For the four-way sum the figures are
  837 ps (210 um2) against 475 ps (225 um2). So ABC's area recovery, which finds the ripple within its own delay
  estimate, builds the chain.
- T7: the delay target at 1,000 ps instead of 1,250 for the whole design. The same 84,420 cells and the same
  chain on the fold path; the zero-wire slack of ``combine.fold_operand[63]`` went from -47.8 to -5.0 ps by
  sizing alone. On the combine unit alone, a target of 700 ps gained 18 ps.
- T8: the carry and sum logic in the input cone of ``combine.fold_operand``, back to the operand registers
  (4,988 gates before mapping), is mapped first with that delay-oriented script; the rest keeps the target.
  Synthesis gives 85,426 cells (+1,006) and 12,226 um2 (+177 um2, +1.5%). Zero-wire, the fold path has +155.0 ps
  and the flop endpoints that miss fall from 99 to 4. Run through the clock tree (6 threads, at low priority
  beside R14): placement +4.9 ps with 85,626 cells (R14: +2.6 ps, 86,163), 217 SLVT cells (R14: 691); after the
  tree -16.3 ps (R14: -10.9 ps), hold +12.1 ps at SS and +1.2 ps at FF, 91,523 cells and 15,007 um2 (R14:
  91,700 and 15,169 um2). At global route, before repair -44.2 ps and TNS -3.43 ns (R14: -59.0 ps, -5.74 ns);
  after repair -17.9 ps and TNS -0.12 ns (R14: -12.2 ps, -0.15 ns), hold +17.9 ps at SS and +3.6 ps at FF,
  91,878 cells and 15,047 um2, no overflow. The fold stage is off the list of worst paths; after repair the worst
  are the address table's clock-gate enables in both runs, so T8 alone does not move the worst slack.
- T8 fails the floorplan check in CI: with the outline frozen, its 177 um2 more take the starting utilization to
  55.2%, outside the check's 54% plus or minus one point (dry run of CI on ``69049eb`` with T8, beside R14).
  Whether that check should hold the frozen netlist's utilization or the current one is open, so T8 is kept on
  the branch ``trial/fold-carry`` and is not on main.
- T9: the same mapping for every adder and comparator of the design: 88,742 cells (+4,322) and 12,455 um2
  (+406 um2), no flop endpoint missing zero-wire. Four times T8's cells for paths that already met, so it was
  not taken further.

Two faults of the flow that the sign-off found
----------------------------------------------

No run between R10 and R14 reached the sign-off, so these came in with R12's tree stage and were first seen here.

**The scan restitch moved a functional input.** The sign-off's equivalence found that 9 of 19,668 registers' next
states differ from the synthesized netlist (``ingress.queue_entry[61]`` and the same bit of the other seven queue
entries, and ``sequence_queue.banks[0].payload.wdata[125]``), and the gate-level simulation of the final netlist
failed all eleven runs ("RMW ... does not start with the next op of its word"), while that of the synthesized
netlist passed them. Following the NOR gate that drives ``ingress.pin_request[61]`` (``_115352_``) back through
buffers in each stage's database (a scratch script): its input B comes from ``ingress.pin_data[165]`` in the
placed database and from ``ingress.pin_data[136]`` after the tree stage. The tree stage restitches the chains in
leaf order, and after the last flop of a chain it reconnected the first pin on the way to ``scan_out``. Where
placement repair had put a buffer on the last flop's output that fed both the port buffer and logic, that pin was
the buffer's input, and the logic moved with it onto the chain's new last flop.

This is open in release 1.0.

**The tree's buffers had no supply nets.** The sign-off's grid check found 6,198 supply pins on no net, those of
the tree's 3,099 buffers. ``keep_tree`` marks the tree's cells do-not-touch so that repair leaves them, and
``global_connect`` skips such cells (ODB-0383 in the final stage's log). This is open in release 1.0.

**The own check on bad inputs could not write its SLVT case**, since ``swapMaster`` refuses do-not-touch cells
(ODB-0368), so ``make signoff`` reported the own check on bad inputs as failed and its read-path and scan cases
did not run. This is open in release 1.0.

The final stages and the sign-off
---------------------------------

The final stage (fill, 4 min) left setup at -4.2 ps and hold at -0.1 ps at FF on the flow's extraction. The ECO
stage (8 min) found setup, hold and slew misses and left them, since the router had left violations. The GDS and
the views took 13 min more, and the sign-off and the own checks started at 08:28 and ended at 09:46 (1 h 18 min at
eight checks at a time). ``runs/signoff.csv`` is this run's (``RECORD=1``).

The sign-off ended ``SIGNOFF FAIL afe (not signed off): 15 passed; failed: gatesim, equiv, rtl, grid, power, ir,
clocks; open: routing, drc, lvs, slack, electrical``:

.. list-table::
   :header-rows: 1

   * - check
     - R14
   * - slack
     - open: setup -4.2 ps at SS in ``func``, 1 of 40,925 endpoints (``combine.lane_key[193]`` to
       ``combine.fold_operand[39]``; R10: -20.4 ps, 8 endpoints); hold -0.07 ps at FF, 1 endpoint in each mode
       (R10: -5.6 ps, 27); ``shift`` setup +2.897 ns at SS, from ``scan_en`` to an SE pin
   * - electrical
     - open: no pin over the slew limit at SS (R10: 25); 14 over at FF, worst 0.331 ns
   * - clocks
     - fail only on the pending row for clock slew, which no longer fails: slew 33.6 ps at TT (R10: 171.9 ps),
       skew 62.7 ps, port registers within 24.4 ps of the mean arrival at SS (limit 62.5 ps)
   * - routing
     - open: 20,053 markers (M2 end-of-line keep-out 7,830, M6 spacing 3,701, M2 shorts 1,452, M4 end-of-line
       keep-out 1,259) and 2,258 shorts, no open net; R10: 38,692 markers
   * - drc (76 of the die's 378 windows)
     - open: 13 of 16 rule items fail (M6.S.1 220, M4.S.2 118, M4.S.1 86, M4.AUX.3 72 and more), besides 30,723
       markers in rules that stock blocks break too; R10: 17 of 20 (M6.S.1 648)
   * - lvs
     - open: 1,444 shorts (R10: 1,291), no open net
   * - grid
     - fail: 6,198 supply pins on no net (below)
   * - equiv
     - fail: 9 of 19,668 registers differ from the synthesized netlist (below)
   * - gatesim
     - fail: the 11 runs of the synthesized netlist pass and the 11 of the final netlist fail (below)
   * - rtl
     - fail: 2,614 of 19,317 registers, 82 macro inputs and ``rmw_data[1]`` differ from the RTL, and 327 of the
       RTL's registers have no partner in the final netlist. How much of this follows from the nine registers
       that equiv finds is not known until a run without that fault; R10 passed this check
   * - power, ir
     - fail: not measured, since the sustained workload fails on the final netlist
   * - bench, coverage, mutants, goals
     - pass: 11 of 11 runs, 99.87% of lines and 99.67% of branches, 26 of 30 and 18 of 20 mutants (survivors 3, 11
       and 20 as before), latency 9 cycles and 1,000 requests, RMWs and responses per 1,000 cycles
   * - design, size, structure, crossings, placement, macros, parasitics, corners, sdc, constrained, exceptions
     - pass
   * - lock
     - N/A: the clone had no locked limits beside it, so the run compared none

The own checks: the scan shift simulation passed through all eight chains, the four-state reset check passed and
failed on its bad input, the SLVT share is 2.75%, the read-path check passed (table in the README's memory map),
the floorplan check passed (starting utilization 54.7%), and the check on bad inputs failed (below).
``make signoff`` ended "2 failed, 0 open".

Fixes after release 1.0
-----------------------

These are on main after the ``v1.0`` tag and have not run through a flow.

- The restitch reconnects the input of the cell that drives the port's own net. The tree stage records the source
  of every functional input before stitching (every input but SI of every cell that is not a buffer, delay cell
  or inverter, traced back through those, and every output port but ``scan_out``) and stops if any has changed
  afterwards. On R14's placed database (a scratch script running the stage's stitching alone) the new code kept
  all 205,138 sources, and the old code stopped on ``_115352_/B``, whose source became another register.
- The tree, final and ECO stages connect supplies through ``connect_supplies``, which lifts the do-not-touch marks
  for the connection, puts them back and stops if any supply pin is left on no net. On R14's final database it
  connected the 6,198 pins, and with one pin taken off again its count found that pin (scratch script).
- The SLVT case leaves the do-not-touch cells out. On R14's final database it wrote a copy at 30.78% SLVT, which
  the SLVT check failed as it should; the read-path case also still works there (the check failed on the
  unclocked macro). The scan case was not rerun.

What the next route can use
---------------------------

- The rail stacks' M6 pads. pdngen's generated vias give each stack a 0.054 um square pad on M6, which the wide
  metal spacing makes close three M6 tracks (record R13). The technology LEF's default vias ``VIA56`` and ``VIA67``
  (read for this record) have M6 shapes of 0.046 x 0.032 um and 0.054 x 0.032 um, no wider than an M6 wire, so a
  stack built from them would close one track. ``add_pdn_connect -fixed_vias`` names such vias; not tried.
- Pin access in the scan flop, which holds 35% of the M2 markers inside cells in R14's first pass.
