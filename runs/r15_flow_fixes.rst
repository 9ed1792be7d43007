=====================================================================
R15: the two fixes of the flow through the sign-off, and trial T10
=====================================================================

R15 is ``RECORD=1 make signoff`` on main at ``7b119d1``, whose flow is that of ``6da32a1``: release 1.0's flow
(record R14) with the two fixes that R14's sign-off called for. The scan restitch after the tree reconnects only
the pin nearest ``scan_out``, and the tree stage stops if any functional input changes its source; the supplies
are connected with the tree's do-not-touch marks lifted, and the stage stops if a supply pin is left on no net.
The own check on bad inputs leaves do-not-touch cells out of its SLVT case. Every other setting is R14's.

Synthesis through global placement ran earlier on 25 December, ending at 10:31, from the same files, in the same build
folder; the ``make signoff`` of R15 found them current and ran from placement on. The locked limits were in place
beside the checkout, so the sign-off's lock check ran. Stages ran at 8 threads and the detailed route at 12, as
the scripts pin them; trial T10 (below) ran beside it at low priority.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC, 25 Dec)
     - figures (the flow's own timing; setup at SS, hold at FF)
   * - synthesis
     - 09:56
     - 84,420 cells, 12,278 um2 of cells as the floorplan counts them (R14's netlist, the same file)
   * - floorplan, scan, grid
     - 10:00
     - the frozen outline
   * - global placement
     - 10:31 (31 min)
     -
   * - placement
     - 11:54 (26 min)
     - setup +2.6 ps, 86,163 cells, 60.6% utilization (as R14)
   * - clock tree
     - 12:30 (36 min)
     - before repair -229.5 ps; after repair -8.1 ps (TNS -0.22 ns; R14: -10.9 ps), hold +7.7 ps at SS and -4.0 ps
       at FF, 91,681 cells. The stage's guards: "scan stitching: the sources of 205138 functional inputs are
       unchanged" and "connect_supplies: every supply pin on its net, 3502 kept instances included"
   * - global route
     - 13:00 (30 min)
     - before repair -47.5 ps (R14: -59.0 ps); after repair -6.2 ps (TNS -0.06 ns; R14: -12.2 ps, -0.15 ns), hold
       +9.1 ps at SS and +4.6 ps at FF, 91,953 cells, no overflow
   * - detailed route
     - 14:22 (1 h 22 min)
     - pin access 6 min 38 s, one pass of 1 h 7 min (peak 37.5 GB, beside T10's tree and global route), 31,401
       violations; on the flow's extraction setup +13.2 ps, hold +10.9 ps at SS and +1.4 ps at FF

The final stage left setup +13.2 ps and hold +1.4 ps at FF on the flow's extraction, so the ECO stage found
nothing to repair (0 cells changed).

The router's pass left 31,401 violations against R14's 30,736 on the same netlist, placement and grid; by class
M2 end-of-line keep-out 7,578 (R14: 7,917), M2 recheck 4,282 (4,233), M6 spacing 3,664 (3,707), M3 recheck 3,186
(2,951) and M2 short 1,521 (1,544). Of the 3,664 M6 spacing markers in the pass's marker file, 3,653 are against
VDD or VSS.

The final stages and the sign-off
---------------------------------

The views and the GDS followed, and the sign-off and the own checks ran beside T10's router pass (below) and
ended at 15:48. ``runs/signoff.csv`` is this run's (``RECORD=1``). The sign-off ended ``SIGNOFF FAIL afe (not
signed off): 17 passed; failed: gatesim, equiv, rtl, grid, power, ir, slack, electrical; open: routing, drc,
lvs``. Each of the eight failures is only the item that says a pending row has nothing left under it ("nothing
fails under the pending row ...: remove the row"); those rows are removed, so what stays open is the route.

.. list-table::
   :header-rows: 1

   * - check
     - R15
     - R14
   * - equiv
     - 19,668 of 19,668 registers' next states, 300 outputs and 1,208 macro inputs proved equal to the
       synthesized netlist (with ``scan_en`` = 0)
     - 9 registers differ
   * - gatesim
     - all 11 runs pass on the final netlist, as on the synthesized one
     - all 11 runs of the final netlist fail
   * - rtl
     - 19,680 of 19,680 registers, 300 outputs and 1,208 macro inputs proved equal to the RTL
     - 2,614 registers differ, 327 without a partner
   * - grid
     - 0 supply pins on no net
     - 6,198
   * - power
     - 72.07 mW on ``test=workload`` at TT (macros 44.18 mW, clock 7.05 mW, leakage 1.74 mW)
     - not run
   * - ir
     - VDD 1.25%, VSS 1.48% (limit 2%)
     - not run
   * - slack
     - setup +13.2 ps at SS (``ingress.pin_data[33]`` to ``address_table.entries[60].tail_gate``); hold +1.1 ps
       at FF in both modes (``scan_in[1]`` to ``sequence_queue.new_request[84]``)
     - -4.2 ps, -0.07 ps
   * - electrical
     - no pin over 0.32 ns: worst 0.307 ns at SS, 0.306 ns at FF
     - 14 pins over at FF
   * - clocks
     - clock slew 32.2 ps at TT; port registers within 21.7 ps of the mean arrival at SS (limit 62.5 ps)
     - 33.6 ps; 24.4 ps
   * - routing (open)
     - 19,902 markers (M2 end-of-line keep-out 7,476, M6 spacing 3,656, M2 shorts 1,431) and 2,220 shorts
     - 20,053 and 2,258
   * - drc (open)
     - 14 of 17 rule items fail on 76 of 378 windows (M6.S.1 216, M4.S.2 124, M4.S.1 90)
     - 13 of 16
   * - lvs (open)
     - 1,511 shorts, no open
     - 1,444

The own checks all passed: the scan shift, the four-state reset check, the SLVT share (2.49%), the read paths
(payload banks +486.6 and +569.0 ps, metadata banks +290.1 and +314.6 ps, group store +652.2 ps; macro inputs
+17.2 ps at the least, payload bank 1), the floorplan and the bad inputs, whose SLVT case now runs.

So with one router pass the block meets every figure that the sign-off reads off the routed database, timing and
power included, and misses only what the unfinished route leaves: routing, DRC and LVS. The hold slack of +1.1 ps
is thin; T10's margin is for it.

The clock gates' enables
------------------------

At global route all of the 17 endpoints that miss are enables of the address table's clock gates (worst
``entries[32].head_gate``, -6.2 ps). On that path the launching register's clock arrives at 501.2 ps and the
gate's own clock at 332.9 ps, so the enable loses 168 ps of the cycle to the tree below the gate. Counted on R15's
global-route database (a scratch script that walks each gate's output net through buffers and inverters):

- 403 gates drive 15,486 registers, and 2,327 of the tree's 3,099 buffers lie below a gate: 367 gates have two
  levels of buffers below them and 36 have three.
- 256 gates drive at most 16 registers each and have three buffers each below them (768 in all); the address
  table's entry gates drive nine. 65 gates drive 17 to 64 registers (325 buffers) and 82 drive more (1,234).

A gate that drove its few registers itself, with the delay of the removed buffers put above it instead, would give
its registers the same clock and its enable the delay of those buffers. That plan has not been tried.

The worst enable at sign-off, read on R15's final database with its SPEF at SS (a scratch OpenSTA script with the
flow's constraints; ``entries[32].head_gate``, +19.0 ps there):

- The gate's clock arrives at 292.7 ps, on a branch of the tree of its own. The gate takes 24.1 ps and the two
  ``BUFx12`` below it 50.7 ps, so its registers are clocked at 368.9 ps, about 60 ps before the ungated registers
  of the same paths (428.6 and 437.9 ps).
- The gate's setup time is 70.7 ps (``ICGx1_ASAP7_75t_R``). Liberty gives the LVT twin 13 to 17 ps less over the
  first five input slews of its table. Synthesis now maps the gates onto the LVT twin (after R15; not yet run
  through the flow). The yosys assertion that no RVT gate is left was seen to fail on a one-gate netlist.
- The path starts with a hold buffer of 92.8 ps (``hold19477``, ``HB4xp67``) on the launching register's output,
  ahead of logic that fans out to the enables: hold repair on one load of that net delays the setup path too.

Trial T10: a narrower via in the rail stacks, and the hold and slew margins
---------------------------------------------------------------------------

T10 is branch ``trial/narrow-stack-via`` at ``9e26af2``, on R15's synthesis, floorplan and scan (the same files,
copied), from the grid stage on, at 8 threads and at low priority beside R15. Its changes over R15:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - after pdngen, each rail stack's M5 to M6 via (M5 and M6 shapes 0.046 x 0.054 um) becomes one with an M6
       shape of 0.070 x 0.032 um and an M5 shape of 0.024 x 0.084 um, the same cut (9,400 vias; the grid check
       finds every shape connected)
     - wider than the layers' 0.032 and 0.024 um, the old shapes take the wide-metal spacing of 0.072 um; R14's and
       R15's passes left 3,701 and 3,653 M6 spacing markers against the supplies. The new shapes keep the
       layers' widths and their minimum areas, and the LEF's via rule asks its 0.011 um enclosure along each
       layer's direction only
   * - hold repaired with 10 ps instead of 5
     - R14 reached global route at +5.0 ps at FF and read -0.07 ps at sign-off
   * - slews repaired at global route with 20% instead of 10%
     - R14's sign-off read 331 ps at FF on the loads of one buffer that the 10% margin had held under 288 ps

Placement came out as R15's (the grid's shapes do not change it). After the tree -11.4 ps, hold +17.9 ps at SS and
+1.9 ps at FF, 92,483 cells (R15: -8.1 ps, +7.7 and -4.0 ps, 91,681). At global route -8.6 ps (TNS -0.10 ns),
hold +26.0 ps at SS and +10.0 ps at FF, 92,757 cells (804 more than R15, most of them hold buffers), no overflow;
the worst paths are the same clock-gate enables. Global route counts M6's resources as 957,775 against R15's
958,112: it sees the longer shape along the track and not the spacing.

The router's pass started once R15's had ended, beside R15's sign-off. At 30% it had 6,892 violations (R15:
6,695) and at 60% 13,478 (R15: 13,371), after 6 min 17 s and 18 min 43 s (R15: 7 min 5 s and 27 min 32 s; each
ran beside other work, so the times do not compare). The kernel then ended it for memory at
60% (it ran with the higher out-of-memory score, so that R15's sign-off went on). The totals are within 3% of
R15's with 804 more cells, and a stopped pass writes no marker file, so how the M6 class moved is not known. The
via change and the margins are on main for the next run, whose marker file will show the M6 class.
