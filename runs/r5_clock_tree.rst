==========================================================
R5: the frozen RTL through the clock tree and global route
==========================================================

R5 is the first run of the frozen RTL past placement. Synthesis to placement ran from a clean checkout of commit
``de40ce9`` (the flow of R4), the clock tree from ``1ac2c1b``, and global routing from ``85cbcd1``. It was stopped
during hold repair at global route, so it has no routed database. Timing below is the flow's own (placement or
global-route parasitics, SS and FF loaded together, the flow SDC with the clocks propagated), not the sign-off's.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS at SS (ns)
     - hold WNS SS / FF (ps)
     - cells
     - utilization
   * - placement (ideal clocks)
     - +0.09
     - 0
     - +6.6 / -
     - 81,556 (85,662 instances)
     - 59.0%
   * - clock tree, before repair
     - -230.1
     - -26.5
     - -77.1 / -73.8
     - 86,254
     - 61.1%
   * - clock tree, after repair
     - -5.4
     - -0.01
     - -49.4 / -35.8
     - 104,443
     - 65.0%
   * - global route, before repair
     - -47.1
     - -4.2
     - -49.1 / -35.7
     - 104,763
     - 65.1%
   * - global route, repair stopped
     - -28.7
     - -0.23
     - +3.1 (SS)
     - 104,763 + 49 setup + 1,463 hold
     - \-

Global routing needed seven extra iterations and then had no overflow (34% of the derated resources used).

Clock tree
----------

The first start failed 21,262 setup endpoints, all scan enables. The flow SDC leaves ``scan_en`` free so that
shift paths get hold repair, and at the flow's 1.25 ns the enable's buffer tree (3.9 ns) and the scan enables of
the ``cfg_clk`` registers became setup paths. Neither signed-off mode has such a path, since both hold ``scan_en``
constant, so the flow SDC now has ``set_false_path -setup -from scan_en``.

After the tree the worst setup paths were clock gate enables in the address table. Register clock arrivals at SS
lie between 448 and 524 ps (10% to 90%: 478 to 511 ps), but the 403 clock gates are clocked at 396 ps on average,
because their own delay and their branch come after them, and their 77 ps setup time comes on top. The macros are
clocked at 501 to 551 ps. Setup repair closed the gate enables in 1,800 iterations (72 buffers, 358 cells upsized,
1,528 Vt swaps).

Hold repair then found 17,079 endpoints and inserted 18,118 buffers (6.2% area, utilization from 61% to 65%), and
still ended at -49 ps (SS) and -36 ps (FF). The remaining misses were the request inputs. Each input's budget
counts from a reference register at the mean arrival, whose branch shares only the root with the capturing flop,
so the 5% early and late derates on about 500 ps of latency leave some 50 ps to fill. No port had a buffer of its
own, and with BUFx2-class cells the repair held at -52.7 ps on ``ingress.pin_data[151]`` for 7,000 iterations::

    req_data[151] (in)                      444.6   (SS, early)
    hold17976/Y (BUFx2_ASAP7_75t_L)          470.5
    ingress.pin_data[151]/CLK (late)         504.0  + 10.0 uncertainty + 5.1 hold
    slack                                    -48.6

Global route
------------

Setup repair on global-route parasitics took WNS from -47 to -30 ps in 185 iterations and then stayed at -30.0 ps
on the fold operand for 435 more. Hold repair with the HB delay cells (below) went from -49.1 ps to +3.1 ps in
1,463 cells, and then gained about 0.05 ps for every ten cells, as thousands of scan shift paths lie between 0 and
the 15 ps margin. The run was stopped there.

Changes made from this run
--------------------------

- ``scan_en`` starts no setup path in the flow SDC.
- Placement buffers every port (``buffer_ports``), and global routing buffers the ports of a database placed
  without them.
- Hold repair may use the platform's HB delay cells. On R5's clock-tree database alone, that repair reached +3.4 ps
  at SS after 1,597 cells, where the BUFx2 repair had stopped at -50.7 ps.
- Setup repair at global route is capped at 300 iterations. The ECO stage repairs what is left on extracted
  parasitics.
- The hold margin of the clock tree and global route stages is 5 ps instead of 15. The ECO stage repairs hold
  again on extracted parasitics.
- The power grid was rebuilt for the static drop limit (section Power grid of the specification). An estimate on
  R5's placement at TT, activity 0.1 and the macros' stated power (142 mW) gave 9.4% (VDD) and 10.3% (VSS) on the
  old grid and 1.76% and 1.81% on the new one, with no overflow at global route either way.

Not run on this database: detailed routing, extraction, the sign-off's layout, timing and deck checks, and the scan
shift simulation. The sign-off's logic checks ran on its netlists: ``rtl`` passed on the scan-inserted netlist
(1,807 s), and ``equiv``, ``gatesim`` and ``size`` passed on the netlist of R3's placement.
