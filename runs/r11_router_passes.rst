=====================================================
R11: the router's later passes, and trial T4
=====================================================

R11 runs the detailed route stage again on R10's global-route database with the router's own schedule after the
first pass (commit ``b86d657``: ``-droute_end_iter 24``, 12 threads). Every stage before it is R10's. The aim was a
clean route inside one working session, so that the ECO stage's repairs and a sign-off on a clean layout could
follow.

Continuing from R10's first pass
--------------------------------

The first pass takes over an hour, so the first trial went on from R10's saved pass (``5_3_droute_pass.odb``)
instead of repeating it. ``detailed_route -single_step_dr`` followed by ``drt::detailed_route_step_drt`` runs the
router one pass at a time on a database. Scratch scripts, 12 threads, each stopped once its answer was clear:

.. list-table::
   :header-rows: 1

   * - step on the routed database
     - result
   * - violations only (ripup mode 0), window 7, offset 0
     - the wires are read back (775,598 um, 1,247,788 vias, as R10) but the router's markers are not, so the
       pass found nothing to repair and reported 0 violations
   * - incremental (ripup mode 3), offset 0
     - 10% after 4 min 22 s, still reporting 0 violations, and ``[ERROR DRT-1231] Pin
       return_path.queue_entry\[1079\]$_DFF_P_/D does not have access point`` on untouched pins; the same with
       ``-no_pin_access``
   * - every net (ripup mode 1), offset -2, as a second pass would shift its windows
     - the router aborts in ``drt::FlexDR::initDR_mergeBoundaryPin`` (``Assertion '__n < this->size()'
       failed``), with and without guides

Only a pass that rips up every net at offset 0 can give the markers back, and that is the first pass again. So a
route cannot be resumed from a database, and the stage runs the stock schedule from the global route in one
process.

The stock schedule
------------------

``make droute`` started at 05:42 beside trial T4 (3 threads, below). Progress from the router's log:

.. list-table::
   :header-rows: 1

   * - pass
     - 30%
     - 50%
     - end
     - violations at the end
   * - 0 (pin access 8 min 33 s before it)
     - 10 min 3 s (12,517)
     - 21 min 23 s
     - 1 h 14 min 26 s
     - 54,511, as R9 and R10
   * - 1
     - 25 min 4 s (42,502)
     - 45 min 55 s (42,502)
     - 1 h 30 min 3 s
     - 14,798
   * - 2
     - \-
     - 43 min 33 s (13,615)
     - not reached: stopped at 09:34, 60% after 50 min 18 s (12,744)
     - \-

The first pass took 4 minutes longer than in R10, with T4 beside it, and peaked at 40.7 GB; the second peaked at
44.3 GB. The second pass cut the violations to 14,798, but the third clears few of them: 12,744 at 60%. Passes
of 1 h 15 min to 1 h 30 min with counts falling this slowly do not end inside a working session on this design,
and a route that is stopped leaves nothing behind. The router has to get much less to do: fewer cells and stacks
in its way, and fewer violations after its first pass.

ECO stage
---------

Two changes wait for the next clean route (commit ``f4c52d7``). The ECO stage routes again after a DRT-1231 stop,
with the nets of the named pins unrouted as well, since the router stopped on untouched pins of R10's routed
database. It also reads a sign-off run's parasitics only when they are newer than the final database, since it
would otherwise have read R10's sign-off SPEF for a new route.

Trial T4: tree changes for the next run
---------------------------------------

T4 runs the clock tree and global route stages from R10's placement with three changes (a patch of
``flow/cts.tcl`` and ``flow/global_route.tcl``, not committed, 3 threads):

- the chains are stitched again by leaf after the tree, as in T3;
- each SRAM gets a clock buffer of its own beside its clock pin, the leaf buffer's type, driven from the net above
  its nearest leaf (R10 hung the four SRAMs of payload bank 1 on one BUFx8 leaf, up to 42 um from its driver, and the
  sign-off's clock slew check failed at 171.9 ps on that leaf's flops);
- ``repair_design -slew_margin 10`` at global route, since 23 SE pins were up to 7 ps over the 320 ps limit on
  R10's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - T4
     - R10
   * - hold endpoints before the tree's repair
     - 2,702
     - 10,369
   * - after the tree: setup WNS / TNS at SS
     - -13.6 ps / -0.28 ns
     - -13.1 ps / -0.28 ns
   * - after the tree: hold at SS / FF
     - +10.2 / +1.1 ps
     - -40.8 / -46.0 ps
   * - after the tree: cells, utilization
     - 89,295, 62.0%
     - 96,892, 64.2%
   * - global route: setup WNS / TNS at SS
     - -40.8 ps / -2.32 ns
     - -42.9 ps / -0.26 ns
   * - global route: hold at SS / FF
     - +13.4 / +4.7 ps
     - +8.1 / +4.1 ps
   * - global route: cells, utilization, overflow
     - 89,552, 62.1%, 0
     - 97,587, 64.4%, 0

T4 passes the global route's gate, with 8,000 fewer cells than R10, and the tree's hold misses at FF are gone.
Its setup TNS is nine times R10's: the 20 worst endpoints are the enables of the address table's clock gates
(``address_table.entries[57].tail_gate.gate_cell/ENA``, -40.8 ps; R10 -2.2 ps and less on the same gates). A
path report of that gate on both databases (placement parasitics, SS) shows why. The data path arrives within
4 ps of R10's, but the gate's clock arrives 35 ps earlier, because T4's setup repair at global route swapped 7 of
the tree's buffers to SLVT, among them ``clkbuf_0_clk`` to ``clkbuf_3_5_0_clk`` above the clock gates
(R10: none)::

    R10  clkbuf_3_5_0_clk/Y (BUFx12_ASAP7_75t_L)   1548.7   gate_cell/CLK 1604.4   slack  +37.3
    T4   clkbuf_3_5_0_clk/Y (BUFx12_ASAP7_75t_SL)  1514.3   gate_cell/CLK 1569.0   slack   -1.4

So the repairs have to leave the tree's cells alone.

Not run or open
---------------

- R11 was stopped in its third pass, so it wrote no database; no final, ECO, GDS or sign-off stage ran on it.
- Keeping the repairs off the tree (``$inst setDoNotTouch`` on every driver of a clock net, 3,554 on T4's tree)
  was tried in T4's global route. Its first attempt was killed by the kernel for memory beside R11's third pass
  (44 GB), so R11 was stopped at 09:34 and the stage ran again at 12 threads from T4's tree: setup -36.5 ps at
  SS (TNS -0.32 ns, worst ``combine.fold_operand[63]``), hold +17.4 ps at SS and +5.0 ps at FF, 89,460 cells,
  62.1%, no overflow. The clock gates' enables are off the worst list. T4's tree stage itself has not run with
  the change.
- T4 is not routed, and its scan shift simulation and the sign-off's clock checks have not run on it. Its patch
  is not committed.
