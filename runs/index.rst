====
Runs
====

Each row is one run of the flow on the full design. Timing is setup at SS in the ``func`` mode, with the 5% OCV,
the 10% macro derate and the uncertainty of the limits. Hold is at FF once a clock tree exists. A dash means that
the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 7 12 14 10 11 9 9 9 10 9

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area at synthesis (um2)
     - cells
   * - R1
     - first full RTL, 32 window entries
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 89,170
   * - R2
     - 24 window entries
     - global placement
     - -831
     - -684
     - \-
     - \-
     - \-
     - 12,108
     - 82,169

   * - R3
     - counter pulses registered, lookup from flops
     - detailed placement with setup repair
     - -257
     - -232
     - +6.5 (ideal clocks)
     - \-
     - \-
     - 11,943
     - 80,230

   * - R4
     - read scheduler rebuilt, counter pulses registered
     - detailed placement with setup repair
     - -0.23
     - -0.0003
     - +6.6 (ideal clocks)
     - \-
     - \-
     - 12,060
     - 81,358

   * - R5
     - frozen (``f006428``)
     - global route, stopped in hold repair
     - -28.7
     - -0.23
     - +3.1 (SS)
     - 0
     - \-
     - 12,060
     - 81,358

   * - R6
     - frozen (``f006428``)
     - global route, passed its gate
     - -33.3
     - -1.49
     - +4.8
     - 0
     - \-
     - 12,060
     - 81,358

   * - R7
     - frozen (``f006428``)
     - detailed route of R6, first pass, stopped at the second
     - \-
     - \-
     - \-
     - 0
     - 62,166 (router)
     - 12,060
     - 81,358

   * - R8
     - frozen (``f006428``)
     - detailed route of trial T2, stopped at 60% of the first pass; SRAM clocks on gated leaves
     - -33.7 (global route)
     - -0.93 (global route)
     - +4.8 (global route)
     - 0
     - 23,790 at 60% (router)
     - 12,060
     - 81,358

   * - R9
     - frozen (``f006428``)
     - clock tree, global route and the first detailed-routing pass on R6's placement; stopped in the second pass
     - -42.9 (global route)
     - -0.26 (global route)
     - +4.1 (global route)
     - 0
     - 54,511 after the first pass (router)
     - 12,060
     - 81,358

   * - R10
     - frozen (``f006428``)
     - the whole flow from synthesis: one detailed-routing pass, final, ECO (nothing repaired), GDS, views, ``make signoff``
     - -20.4 (flow's extraction)
     - -0.05 (flow's extraction)
     - -5.5 (flow's extraction)
     - 0
     - 54,511 after the first pass (router)
     - 12,060
     - 81,358

   * - T3
     - frozen (``f006428``)
     - trial: chains stitched by leaf after the tree, from R10's placement; clock tree
     - -16.3 (tree)
     - -0.14 (tree)
     - -32.2 (tree)
     - \-
     - \-
     - 12,060
     - 81,358

   * - R11
     - frozen (``f006428``)
     - detailed route of R10's global route with the router's later passes; stopped in the third pass, no database
     - \-
     - \-
     - \-
     - 0
     - 14,798 after the second pass, 12,744 at 60% of the third (router)
     - 12,060
     - 81,358

   * - T4
     - frozen (``f006428``)
     - trial: T3's chains, a clock buffer for each SRAM, slew margin; clock tree and global route from R10's placement;
       global route again with the tree kept from repair
     - -36.5 (global route)
     - -0.32 (global route)
     - +5.0 (global route)
     - 0
     - \-
     - 12,060
     - 81,358

   * - R12
     - frozen (``f006428``)
     - from the floorplan: half the rail stacks, density 0.58, T4's tree with the tree kept; global route, and the
       detailed route stopped in its second pass, no database
     - -36.8 (global route)
     - -0.29 (global route)
     - +4.0 (global route)
     - 0
     - 46,333 after the first pass, 18,022 at 90% of the second (router)
     - 12,060
     - 81,358

   * - R13
     - frozen (``f006428``)
     - from the floorplan: one-cut rail stacks every 10.8 um, less of M2 and M3 for global route; global route, and
       the detailed route stopped with the session in its fourth pass, no database
     - -36.8 (global route)
     - -0.29 (global route)
     - +4.0 (global route)
     - 0
     - 35,582, 6,148 and 4,583 after the first three passes (router)
     - 12,060
     - 81,358

   * - T5
     - frozen (``f006428``)
     - trial: R13's tree stage without dummy loads, on R13's placement
     - -14.9 (clock tree)
     - -0.31 (clock tree)
     - +2.3 (clock tree)
     - \-
     - \-
     - 12,060
     - 81,358

   * - T6
     - frozen (``f006428``)
     - trial: synthesis without ``OA222x2``, ``AO221``, ``OA33x2``, ``AO32`` and ``AO222x2``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \- (Liberty: 12,049, against 11,831 for the frozen netlist)
     - 84,420

   * - R14
     - frozen (``f006428``)
     - release 1.0: ``make signoff`` on a clean clone of ``69049eb``; synthesis without the five masters, the tree
       without dummy loads, one router pass; sign-off ``SIGNOFF FAIL``
     - -4.2 (sign-off)
     - -0.004 (sign-off)
     - -0.07 (sign-off)
     - 0
     - 30,736 after the first pass (router)
     - 12,049
     - 84,420

   * - T7
     - frozen (``f006428``)
     - trial: ABC's delay target 1,000 ps instead of 1,250 ps; synthesis only
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12,051
     - 84,420

   * - T8
     - frozen (``f006428``)
     - trial: the fold stage's carry and sum mapped for delay (branch ``trial/fold-carry``, on main since the
       floorplan check holds the frozen netlist's utilization); to global route at 6 threads beside R14
     - -17.9 (global route)
     - -0.12 (global route)
     - +3.6 (global route)
     - 0
     - \-
     - 12,226
     - 85,426

   * - T9
     - frozen (``f006428``)
     - trial: every adder and comparator mapped for delay; synthesis only
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12,455
     - 88,742

   * - R15
     - frozen (``f006428``)
     - ``RECORD=1 make signoff`` on main at ``7b119d1`` (the fixes of ``6da32a1``: scan restitch, supplies of the
       tree's cells); one router pass; sign-off ``SIGNOFF FAIL`` only on pending rows with nothing left under them
       (removed), so routing, DRC and LVS are what stays open
     - +13.2 (sign-off)
     - 0 (sign-off)
     - +1.1 (sign-off)
     - 0
     - 31,401 after the first pass (router)
     - 12,049
     - 84,420

   * - T10
     - frozen (``f006428``)
     - trial: the rail stacks' M5 to M6 via narrowed, hold repaired with 10 ps and slews at global route with 20%
       (branch ``trial/narrow-stack-via``, on main since); R15's synthesis and floorplan, from the grid to 60% of the
       router's first pass, where it was ended for memory beside R15's sign-off
     - -8.6 (global route)
     - -0.10 (global route)
     - +10.0 (global route)
     - 0
     - 13,478 at 60% of the first pass (R15: 13,371)
     - 12,049
     - 84,420

   * - R17
     - frozen (``f006428``)
     - ``RECORD=1 make signoff`` on main: synthesis to the tree at ``cb372e7``, the rest at ``98e5944`` (clock gates
       free for repair at global route, the tree's non-default rules taken off for the router, passes 0 to 6), the
       bench of ``518f3a4``; sign-off ``SIGNOFF FAIL`` on hold and slew at FF, with routing and DRC open
     - +8.3 (sign-off)
     - 0 (sign-off)
     - -1.4 (sign-off)
     - 0
     - 5 after seven passes (router); 5 in the sign-off's routing check, LVS clean
     - 12,226
     - 85,426

   * - T11
     - frozen (``f006428``)
     - trial: seven more masters barred for pin access (branch ``trial/pin-access-masters``); synthesis, and a
       router probe without a tree at six threads
     - \-
     - \-
     - \-
     - 0 (probe)
     - 26,788 after the probe's pass (R17's netlist: 27,908)
     - 12,698
     - 88,344

   * - T12
     - frozen (``f006428``)
     - trial: the ECO stage's repairs on R17's final database with at most 100 router violations; repairs made,
       the reroute ended for memory beside R17's sign-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12,226
     - 85,426

   * - R18
     - frozen (``f006428``)
     - ``RECORD=1 make signoff`` on main: synthesis to global route at ``6c12e59`` (0.192 um between stacked
       macros, pdngen's own via in the rail stacks), the detailed route and final stage at ``a09d182``, the ECO
       at ``34b83a2`` (setup by Vt swap), sign-off at ``c3548b2``; ``SIGNOFF PASS``, every own check passes
     - +3.6 (sign-off)
     - 0 (sign-off)
     - +5.7 (sign-off)
     - 0
     - 0 after seven passes (router), 0 after the ECO's reroute; sign-off routing, DRC and LVS clean
     - 12,226
     - 85,426

   * - R19
     - ``d078fd2`` (read order of fresh words, slot outstanding at the transfer)
     - the layout of the two repairs from synthesis, at ``f74efac``; ``make groute``, then ``RECORD=1 make
       signoff``, which stopped twice in the ECO stage (GRT-0116, then DRT-1231 with a failed retry); the ECO
       ran a third time with both fixed; no sign-off
     - +6.4 (ECO, flow's extraction; final -16.1)
     - 0 (ECO)
     - +8.7 (ECO, FF)
     - 0
     - 0 after seven passes (router), 13 after the ECO's reroute
     - 13,596
     - 92,511
   * - R20
     - ``9559b48`` (main's RTL, the age matrix in generate loops)
     - a clean clone: ``make groute`` from ``9559b48``, moved to ``55ce4e2`` during global placement (only the
       route and ECO scripts differ), then ``RECORD=1 make signoff`` at ``55ce4e2``; SIGNOFF PASS, 28 passed, own
       checks 0 failed; ``--release`` SIGNOFF PASS, 29 passed; release 1.1
     - +7.0 (sign-off; final -25.8)
     - 0 (sign-off)
     - +5.3 (sign-off, FF)
     - 0
     - 0 after six passes (router), 0 after the ECO's reroute; sign-off 0
     - 13,598
     - 92,425
   * - R21
     - ``db3ed2a`` (the read scheduler's second repair, first form)
     - clock tree, stopped in its repair
     - -44.1 (placement); -47.9 in the tree's repair
     - -1.14 (placement)
     - \-
     - \-
     - \-
     - 13,659
     - 93,842
   * - R22
     - ``2a96172`` (main's RTL, the two grants' heads selected apart)
     - a clean clone: ``make groute``, then ``RECORD=1 make signoff``, which failed LVS, parasitics and DRC on
       the ECO stage's wires; the ECO stage again at ``7f8b989``, then ``signoff run --only drc,lvs`` (both
       passed); the full sign-off not run
     - +4.9 (ECO at ``7f8b989``; final -16.8)
     - 0 (ECO)
     - +8.6 (ECO, FF)
     - 0
     - 0 after seven passes (router), 0 after the ECO's reroute; the first sign-off failed, DRC alone passed at
       ``7f8b989``
     - 13,659
     - 92,662
   * - R23
     - ``42e1fe6`` (main's RTL, as R22)
     - a clean clone: ``RECORD=1 make signoff`` from synthesis, SIGNOFF PASS with every own check passing
     - +5.0 (sign-off; final -17.0)
     - 0 (sign-off)
     - +8.4 (sign-off, FF)
     - 0
     - 0 after seven passes (router), 0 after the ECO's reroute, 0 in the sign-off's DRC
     - 13,659
     - 92,662 (92,650 in the sign-off's count)

Records:

- ``r1_first_synthesis.rst``: the first count, and why the window was set to 24 entries.
- ``r2_global_place.rst``: the read scheduler's loop in cycle 3, 45 levels deep.
- ``r3_place.rst``: the first placed run, and why setup repair could not close the read scheduler.
- ``r4_place.rst``: the rebuilt read scheduler brings placed setup to -0.23 ps.
- ``r5_clock_tree.rst``: the clock tree and global route, and the changes to scan enable timing, port buffers,
  hold repair and the power grid that they called for.
- ``r6_global_route.rst``: the new grid, port buffers and delay cells through global route, which the run passed
  with no overflow.
- ``r7_detailed_route.rst``: the first detailed-routing pass, trials of a sparser grid and of per-layer
  global-route adjustments, the one-pass limit on the stage, and run R8, beside which the logic checks found
  SRAMs clocked from gated leaves.
- ``r9_detailed_route.rst``: the SRAMs on ungated leaves, whose logic checks now pass on the global-route
  netlist; the first detailed-routing pass of R9, the router's pass limit, and what the next runs have to answer.
- ``r10_routed.rst``: the first routed database and the full sign-off on it, where the router's violations lie,
  probes of the pass's speed, the delay cells on the scan chains, and trial T3, which stitches the chains by leaf.
- ``r11_router_passes.rst``: why a route can't be resumed from its first pass, the router's later passes on
  R10's global route, and trial T4 with the tree changes for the next run.
- ``r12_sparse_grid.rst``: the grid with half the stacks, judged by the sign-off's IR check before routing, the
  lower placement density and T4's tree through global route, and the router's first pass on them.
- ``r13_one_cut_grid.rst``: what the rail stacks' pads cost the router and the one-cut grid at 10.8 um, where the
  M2 markers lie (inside five masters), the cells that the flow adds, and trials T5 (the tree without dummy loads)
  and T6 (synthesis without those masters).
- ``r14_release.rst``: release 1.0 from a clean checkout, the third attempt at the route, the two faults of the
  flow that its sign-off found, and trials T7 to T9 on the fold adder's carry.
- ``r15_flow_fixes.rst``: the two fixes of the flow through the sign-off, the clock gates' enables, and trial T10
  (a narrower via in the rail stacks, and the hold and slew margins) to the router's first pass.
- ``r17_main_flow.rst``: main's flow end to end, the router without the tree's non-default rules (a route of
  five violations in seven passes), where the M2 end-of-line and M6 markers lie, trials T11 and T12, and the
  sign-off.
- ``r18_main_flow.rst``: the first clean route (0 violations after seven passes), the ECO stage's setup repair by
  Vt swap after sizing missed on the rerouted nets, and the sign-off.
- ``r19_read_order.rst``: the repairs of the read order of fresh words and of the outstanding slot, their layout
  from synthesis to the ECO stage, the two faults of that stage it found, and the mutant prover on the age matrix.
- ``r20_signoff.rst``: main's RTL from synthesis to SIGNOFF PASS from a clean checkout, the route that starts
  again on its own result, the ECO stage's Vt swaps and reroute, and the release run of release 1.1.
- ``r22_signoff.rst``: the read scheduler's repair for a read port left idle, the repairs tried on the bench, the
  split head select after R21's placement, the layout from synthesis to a sign-off that failed on the ECO stage's
  wires, and the ECO stage's two faults (repair_timing's trial swaps drop wires; the database was written after
  extraction) with the runs that found and repaired them.
- ``r23_signoff.rst``: main's RTL from a clean clone through the mended ECO stage to SIGNOFF PASS, with the
  figures against R20.

RTL freeze
==========

The RTL is frozen at commit ``f006428``, the RTL of runs R4 and R5. On that RTL the bench passes every run, the
coverage check passes (99.9% of lines and 99.7% of branches, with no exclusion), the mutants check passes, and the
final netlist of the placed database matches the RTL in the ``rtl`` check. From now on an RTL change needs a reason
from a report, a review or a failing test, and CI runs the coverage check as well.
