=====================================================================
R6: the new power grid, port buffers and hold repair with delay cells
=====================================================================

R6 runs the frozen RTL from a clean checkout with the changes that R5 called for. Synthesis to placement ran from
commit ``3f4ca78`` (the new power grid and port buffers in placement), the clock tree and global route from
``6775f7f`` (hold repair with the HB delay cells, a 5 ps hold margin, the capped setup repair at global route).
Timing is the flow's own, as in R5.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS at SS (ns)
     - hold WNS SS / FF (ps)
     - cells
     - utilization
   * - placement (ideal clocks)
     - +1.2
     - 0
     - +25.2 / -
     - 82,067 (86,173 instances)
     - 59.1%
   * - clock tree, before repair
     - -193.0
     - -20.6
     - -68.8 / -65.3
     - 86,726
     - 61.2%
   * - clock tree, after repair
     - -13.1
     - -0.23
     - -5.5 / -14.4
     - 96,619
     - 64.1%
   * - global route, before repair
     - -71.5
     - -7.0
     - -9.0 / -23.4
     - 96,925
     - 64.2%
   * - global route, after repair
     - -33.3
     - -1.49
     - +14.3 / +4.8
     - 97,453
     - 64.4%

Placement
---------

The new grid costs placement nothing that shows: setup closed to +1.2 ps with ideal clocks (R5: +0.09 ps), at the
same 59.1% utilization. ``make flow-ci`` and ``signoff run --early`` pass on its global placement.

Before routing, the grid was checked on its own. A stream of the power grid stage's database through the sign-off's
``drc`` and ``grid`` checks (``--only``, a scratch configuration) passed ``grid`` and found no marker in a judged
rule in 76 of the die's 378 windows. The deck reported 52,530 markers in seven rules that stock blocks break too
(V2 to V7 via arrays under straps, M8.S.6 and M8.S.8 between the M8 straps). Its ``gds/cells`` item failed because
no cell is placed at that stage.

Clock tree
----------

Hold repair with the delay cells inserted 1,537 cells (4.7% area) where R5 needed 18,118, and ended at -5.5 ps
(SS) and -14.4 ps (FF). Setup ended at -13.1 ps. The worst path that the repair left, at -15.3 ps, ends at the scan
input of ``rsp_data[17]``; it has not been read further.

Global route
------------

Global routing had no overflow, and used 30.5% of the derated resources (R5: 34.1%). The new grid's M7 straps and
stacks leave more capacity on M3 and M5 than the old grid's M2 to M9 stacks did. Usage was 50% on M2 and M3, 39% on
M4, 18% on M5, 13% on M6 and 2% on M7, so the upper layers have room.

The port buffer check of this stage still counted the HB cells that hold repair had put at 257 inputs as no buffer,
and buffered those ports again. The check now counts a delay cell as the port's buffer and finds no unbuffered port
on R6's clock-tree database.

Setup repair, capped at 300 iterations, took WNS from -71.5 to -32.8 ps and left 14 endpoints. Hold repair needed
497 delay cells to reach the 5 ps margin. No antenna violation was found. The database passed the stage's gate
(setup above -50 ps, hold above -10 ps) and was written as ``5_2_groute.odb``.

The worst setup paths after repair::

    combine.lane_key[128] -> combine.fold_operand[63]          -33.3 ps   (fold adder)
    ingress.queue_count[1] -> address_table...tail_gate/ENA    -71.5 ps before repair (clock gate enable)

The fold adder is again the worst path, as at placement before repair. The clock gate enables lose the 100 to 160
ps by which the gates are clocked ahead of their registers.

Not run: detailed routing and everything after it.
