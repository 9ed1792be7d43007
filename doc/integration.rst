=============================
Babusar-AFE integration notes
=============================

Babusar-AFE (level and top module ``afe``) is a flat hard block on ASAP7 with 12 SRAM macros, one per L2 slice,
placed south of the slice's tag pipeline. All four data interfaces leave on its north edge, and the register port,
clocks, resets and scan on its west edge. Signals are routed on M1 to M7, and the block's supply grid is on M8 and
M9. These notes give what the chip needs to place, feed, clock and time the block. The function at the ports is
specified in *Babusar-AFE interface*.

Status
======

These notes describe main's layout, run R23 (record R23): ``RECORD=1 make signoff`` on a clean checkout of
``42e1fe6``, with the locked limits beside it. Its sign-off gives SIGNOFF PASS, with every own check passing: setup
at SS +5.0 ps, hold at FF +8.4 ps, routing, DRC and LVS clean, 76.30 mW on the sustained workload at TT and an IR
drop of 1.14% (VDD) and 1.49% (VSS). Its RTL carries the read order of fresh words, the outstanding slot repaired
after run R18, and the read scheduler's repair for a read port left idle when one request in ten goes to the word
of the request before it.

Release 1.1 (tag ``v1.1``, run R20) has the same ports, outline, pins, macro positions and grid, and the RTL before
the last of those repairs, which settles at about 830 requests per 1,000 cycles on that traffic. Release 1.0 (run
R14) is of the RTL before all three, and is not signed off: its one-pass route left 30,736 violations, and its
views carry two faults of the flow that later runs repaired, the tree's buffers without supply nets in the
netlists and one functional input moved by the scan restitch (record R14).

The macros' timing view is typical only, so every figure on a path that touches a macro is an estimate (see
Macros). Every figure below is from R23 (its sign-off report, flow reports and views) unless another run is named.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die (LEF ``SIZE``)
     - 267.84 x 133.92 um, origin at the south-west corner
   * - core
     - 263.52 x 131.76 um, 488 rows of 0.27 um
   * - core margin
     - 2.16 um east and west, 1.08 um north and south
   * - orientation
     - long side north, as placed; the pin order assumes ``N``
   * - signal layers
     - M1 to M7, all obstructed over the whole die in the LEF
   * - supply layers
     - M8 and M9, pins only (see Supplies)

The chip must not route over the block on M1 to M7. M8 and M9 carry only the block's supply straps, which the chip
grid lands on.

Pins
====

Every signal pin sits on the die edge and is 0.4 um deep. North pins alternate between M5 and M7, west pins between
M4 and M6. Pins on M4 and M5 are 0.024 um wide, pins on M6 and M7 0.032 um. The positions below are read from the
LEF of R23's views (they are the same in every run since R10).

North edge
----------

The four groups follow the tag pipeline's order, west to east, each over a share of the edge in proportion to its
pin count. Inside a group the control pins come first, then the data bus with bit 0 westmost.

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 22 16

   * - group
     - pins, west to east
     - count
     - x of first and last pin (um)
     - layers
   * - ``ret_``
     - ``ret_valid``, ``ret_data[0]`` to ``[71]``
     - 73
     - 3.408 to 38.592
     - M5, M7
   * - ``rmw_``
     - ``rmw_ready``, ``rmw_valid``, ``rmw_data[0]`` to ``[179]``
     - 182
     - 39.040 to 127.536
     - M5, M7
   * - ``req_``
     - ``req_credit``, ``req_valid``, ``req_data[0]`` to ``[191]``
     - 194
     - 128.064 to 222.384
     - M5, M7
   * - ``rsp_``
     - ``rsp_ready``, ``rsp_valid``, ``rsp_data[0]`` to ``[83]``
     - 86
     - 222.848 to 264.432
     - M5, M7

The 535 north pins are 0.489 um apart on average and never closer than 0.432 um. ``ret_valid`` is on M5, and the
layer alternates from pin to pin across the whole edge.

West edge
---------

.. list-table::
   :header-rows: 1
   :widths: 18 50 16 16

   * - y (um)
     - pins, south to north
     - count
     - layers
   * - 51.264 to 63.936
     - ``scan_out[7]``, ``scan_in[7]``, ``scan_out[6]``, ... ``scan_out[0]``, ``scan_in[0]``, ``scan_en``
     - 17
     - M4, M6
   * - 66.960, 67.712
     - ``clk`` (M4), ``rst_n`` (M6)
     - 2
     - M4, M6
   * - 69.936, 70.720
     - ``cfg_clk`` (M4), ``cfg_rst_n`` (M6)
     - 2
     - M4, M6
   * - 71.520 to 130.128
     - ``csr_ack``, ``csr_req``, ``csr_we``, then bit by bit ``csr_addr[n]``, ``csr_rdata[n]``, ``csr_wdata[n]``
       from bit 0 (``csr_addr`` ends at bit 7)
     - 75
     - M4, M6

The ``csr_`` bits are interleaved by bit index, not grouped by bus, so ``csr_addr[0]`` is at 73.920,
``csr_rdata[0]`` at 74.688 and ``csr_wdata[0]`` at 75.456 um.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - clock
     - ``func``
     - ``shift``
     - sinks
   * - ``clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - chains 0 to 6 (21,629 flops) and the 12 macros
   * - ``cfg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - chain 7 (57 flops), in the register port

Both clocks have 40 ps of setup and 10 ps of hold uncertainty, and every path is timed with 5% OCV (10% on the
macros). The two clocks are asynchronous, and every crossing passes a synchroniser or a toggle handshake inside the
block. The chip needs no timing between them.

Each clock enters at its west pin and is distributed by the block's own tree. The chip must balance its own
registers on the interfaces with the block's port registers, so it has to deliver ``clk`` to the block's pin
earlier by the block's insertion delay. The Liberty views give that delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` of the clock pins. The sign-off measured the mean clock arrival at the block's registers
and the spread of the port registers around that mean:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 39

   * - figure (R23 sign-off)
     - SS
     - TT
     - FF
     - limit
   * - ``clk`` mean arrival at the registers (ps)
     - 460.6
     - 345.5
     - 280.6
     -
   * - ``clk`` port registers, largest offset from the mean (ps)
     - 39.7
     - 26.0
     - 18.9
     - 62.5, over 549 port registers
   * - ``cfg_clk`` mean arrival at the registers (ps)
     - 103.9
     - 74.8
     - 58.7
     -
   * - ``cfg_clk`` port registers, largest offset from the mean (ps)
     - 3.0
     - 2.8
     - 2.7
     - 500, over 45 port registers

The sign-off reports 82.6 ps of clock skew and a clock slew of 39.3 ps at worst at TT (limit 60 ps). The Liberty
view written from R23's database gives, at SS, ``clk`` a clock tree path of 375.9 ps (min, rise) to 526.2 ps
(max, fall) and ``cfg_clk`` 63.9 to 80.4 ps, and at FF ``clk`` 235.7 to 309.0 ps and ``cfg_clk`` 42.8 to
52.1 ps. These spans include the 5% OCV.

Port budgets
============

The block was closed to these budgets (the functional and shift constraints). A budget is the part of the cycle
spent outside the block: the input delay of an input and the output delay of an output, both counted from the mean
clock arrival at the block's registers given above. The minimum delays are 0. The block meets hold for an input
that changes at that clock edge, and an output changes no earlier than the edge, so the chip's receiving flops
must cover their own hold time.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 14 14 12

   * - ports
     - direction
     - clock
     - ``func`` (ps)
     - ``shift`` (ps)
     - left inside at 1.25 ns (ps)
   * - ``req_valid``, ``req_data``
     - in
     - ``clk``
     - 560
     - 4,000
     - 650
   * - ``req_credit``
     - out
     - ``clk``
     - 560
     - 4,000
     - 650
   * - ``rmw_valid``, ``rmw_data``
     - out
     - ``clk``
     - 500
     - 4,000
     - 710
   * - ``rmw_ready``
     - in
     - ``clk``
     - 500
     - 4,000
     - 710
   * - ``ret_valid``, ``ret_data``
     - in
     - ``clk``
     - 500
     - 4,000
     - 710
   * - ``rsp_valid``, ``rsp_data``
     - out
     - ``clk``
     - 625
     - 4,000
     - 585
   * - ``rsp_ready``
     - in
     - ``clk``
     - 625
     - 4,000
     - 585
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``
     - in
     - ``cfg_clk``
     - 4,000
     - 4,000
     - \-
   * - ``csr_ack``, ``csr_rdata``
     - out
     - ``cfg_clk``
     - 4,000
     - 4,000
     - \-
   * - ``scan_en``, ``scan_in[6:0]``
     - in
     - ``clk``
     - held low, 625
     - 4,000
     - \-
   * - ``scan_in[7]``
     - in
     - ``cfg_clk``
     - 625
     - 4,000
     - \-
   * - ``scan_out[6:0]``, ``scan_out[7]``
     - out
     - ``clk``, ``cfg_clk``
     - 625
     - 4,000
     - \-

In the constraints every input, the clock pins included, is driven by a ``BUFx2_ASAP7_75t_R``, and every
signal port is loaded with 5 fF. Each
interface is registered at its pins, with at most a buffer between pin and flop. The wire from each reset pin to the
block's reset synchronisers is held within 1,250 ps (10 ns in ``shift``), and a reset has no hold relation to
either clock.

The SDC views are written in ps. Their port delays refer to the clock pin of one ``clk`` register and one
``cfg_clk`` register that lie nearest the mean arrival at both corners (``-reference_pin``), as the sign-off set
them. Against the block's netlist they reproduce the sign-off's budgets. Against the Liberty view, whose arcs count
from the clock pin, an input budget B corresponds to an input delay of B plus the mean arrival at that corner, and
an output budget B to an output delay of B minus it.

Timing at the ports in R23's sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - check (``func``)
     - SS (ns)
     - TT (ns)
     - FF (ns)
   * - output setup, worst (``scan_out[5]``)
     - +0.231
     - +0.332
     - +0.392
   * - output hold, worst (``rmw_data[155]``)
     - +0.065
     - +0.040
     - +0.028
   * - reset recovery (``rst_n``)
     - +1.154
     - +1.189
     - +1.204

Resets
======

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain. Both are active low and asynchronous
at the pin, and each is released inside the block through its own synchroniser. They can be asserted alone or
together, and a reset of one domain leaves the other running.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - minimum low time
     - what it covers
   * - ``rst_n``
     - 48 ``clk`` cycles
     - the bank's 32-cycle bound on returning an RMW issued just before the reset, and three ``cfg_clk`` cycles
       of the counter handshake
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - the counter handshake between the two domains

The derivation is in *Babusar-AFE specification*, section Resets, and the behaviour of every port around a reset
in *Babusar-AFE interface*, section Reset at the ports. Two of its rules bind the chip:

* The request sender holds its credit count at zero while ``rst_n`` is low, and counts only the 8 ``req_credit``
  pulses that follow the release.
* The data bank must return every RMW at most 32 cycles after it takes it. The reset length relies on this bound.

Scan
====

In ``shift`` both clocks run at 10 ns and ``scan_en`` is high while the chains shift. In ``func`` the chip must hold
``scan_en`` low. Capture paths are timed at speed in ``func`` and at 10 ns in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - chain
     - clock
     - ports
     - flops (R23)
   * - 0 to 6
     - ``clk``
     - ``scan_in[n]`` to ``scan_out[n]``
     - 3,089 (chain 0), 3,090 (the others)
   * - 7
     - ``cfg_clk``
     - ``scan_in[7]`` to ``scan_out[7]``
     - 57

The chains hold 21,686 of the block's 21,692 flops. The other six, in the reset synchronisers, have an asynchronous
reset and stay off the chains. The chains are stitched by location after placement and again by clock leaf after
the tree, so their order is not fixed and a test pattern set must be generated from the final netlist. R23's scan
shift check passed through all eight chains, and its final netlist equals the RTL in every register (the sign-off's
``rtl`` and ``equiv`` checks).

The tester may change ``scan_en`` at most once per shift cycle, within the 4,000 ps budget after the clock edge.
The ``shift`` constraints leave ``scan_en`` free and time its tree to every SE pin within the rest of that 10 ns
cycle. In R23's sign-off (``shift``, SS) the worst setup path in ``shift`` runs from ``scan_en`` to
``sequence_queue.age_rows[21].older_column[5]``'s SE pin with 2.786 ns of slack (3.582 ns at TT, 4.022 ns at
FF), and no pin is over the slew limit at any corner.

Supplies
========

The LEF has two supply pins, ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``). Each holds the net's straps on
M8 and M9 as they are in the layout:

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 44

   * - layer
     - direction
     - width
     - pitch
   * - M9
     - north to south
     - 1.6 um
     - one of each rail every 5.4 um, 49 per net, y from 1.071 to 132.849 um
   * - M8
     - east to west
     - 0.22 um
     - one strap over every followpin rail, 244 per net, across the full core width

The chip feeds the block through micro-bumps landing on the M9 straps. The grid was designed for, and its drop
analysed at, these feed points, which are integration requirements:

* bump pitch 40 um in both directions, VDD and VSS bumps in a checkerboard, 16 um pads,
* the array centred on the die, 7 columns by 3 rows, the first bump (VDD) at (13.92, 26.96) um,
* 11 VDD and 10 VSS bumps,
* each M9 strap of the pad's rail that runs fully across a pad is fed at the centre of every 4 um of the overlap,
  120 points on VDD and 104 on VSS.

The static drop limit is 2% per rail, counted from these points down to the cells. The drop from the package to
the bumps belongs to the chip's share of the budget. R23's sign-off IR check (TT, 0.7 V, the sustained workload on
the final netlist) read:

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - rail
     - drop
     - share of the 2%
     - worst point
   * - VDD
     - 8.0 mV (1.14%)
     - 57%
     - ``place15238``, a buffer at (132.03, 47.79) um
   * - VSS
     - 10.4 mV (1.49%)
     - 74%
     - ``hold19006``, a delay cell at (37.77, 71.82) um

The core's M7 straps are one of each rail every 10.8 um, with one cut a layer in the rail stacks (the flow's grid
from commit ``eb007e3`` on); the M8 and M9 straps are those above. The macros are counted at estimated powers, so
the drop is an estimate as well.

Power
=====

R23's sign-off power check took the activity of the testbench's sustained workload (one request, one RMW and one
response per cycle, 3,872 ns) and computed power in ``func`` at TT on the final netlist. The run used 295.5 nJ:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - group
     - power (mW)
   * - macros
     - 44.18
   * - combinational
     - 11.69
   * - sequential
     - 11.94
   * - clock tree
     - 8.50
   * - total
     - 76.30

Leakage is 1.75 mW of the total. The activity comes from a simulation without cell delays, so glitch power is left
out. The macro power is what the macros' Liberty and the specification's assumed power state, and is an estimate.

Macros
======

.. list-table::
   :header-rows: 1
   :widths: 44 22 20 14

   * - instance
     - macro
     - origin (um)
     - orientation
   * - ``return_path.group_store.lower``
     - ``fakeram7_64x256``
     - 2.160, 1.104
     - FN
   * - ``return_path.group_store.upper``
     - ``fakeram7_64x256``
     - 2.160, 48.096
     - FN
   * - ``sequence_queue.banks[0].payload.lower_high``, ``lower_low``
     - ``fakeram7_128x64``
     - 50.410, 1.104 and 22.896
     - FN
   * - ``sequence_queue.banks[0].payload.upper_high``, ``upper_low``
     - ``fakeram7_128x64``
     - 77.130, 1.104 and 22.896
     - N
   * - ``sequence_queue.banks[0].metadata.macro``
     - ``fakeram7_256x32``
     - 93.850, 1.104
     - FN
   * - ``sequence_queue.banks[1].metadata.macro``
     - ``fakeram7_256x32``
     - 114.210, 1.104
     - N
   * - ``sequence_queue.banks[1].payload.lower_high``, ``lower_low``
     - ``fakeram7_128x64``
     - 122.570, 1.104 and 22.896
     - FN
   * - ``sequence_queue.banks[1].payload.upper_high``, ``upper_low``
     - ``fakeram7_128x64``
     - 149.290, 1.104 and 22.896
     - N

The macros come from the memory release, which withdraws ``fakeram_256x128`` and ``fakeram_256x64``. Note that:

* Their timing view is typical only. Sign-off derates them by 10% at every corner, and every figure on a path
  that touches a macro (the read paths, the macro inputs, and the block's Liberty arcs through them) is an
  estimate.
* The platform has no layout for them, so the block's GDS holds them as empty cells. The chip must merge the
  released layouts at these instances, and R23's DRC and LVS took them as black boxes by their LEF pins.
* Their clock pins are sinks of the ``clk`` tree, balanced with the registers.

Hand-off views
==============

``make views`` writes the views into ``build/afe/views/`` from the ECO stage's database and depends on the GDS,
which ``make gds`` streams from the same database. ``VIEWS_SOURCE`` names another database to write the views
from, but the GDS always comes from the build's own. Each view is written in an OpenROAD session of its own, the
corner views first.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - contents
   * - ``afe.gds``
     - the routed layout with fill, macros as empty cells (in ``build/afe/``)
   * - ``afe.lef``
     - abstract: outline, signal pins, ``VDD`` and ``VSS`` pins on their M8 and M9 straps, and obstructions over
       the die on M1 to M7
   * - ``afe.v``
     - final netlist without fill, decap and tap cells, for timing and simulation
   * - ``afe_physical.v``
     - final netlist with every cell and with supply connections, for LVS and power
   * - ``afe_slow.lib``, ``afe_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), from the ``func`` constraints, in ps and fF
   * - ``afe_slow.spef``, ``afe_fast.spef``
     - parasitics of the routed block
   * - ``afe_func.sdc``, ``afe_shift.sdc``
     - the constraints of each mode, with the reference registers resolved

The Liberty views are written with only their own corner loaded, because with both corners loaded the fast model
took the slow clock-to-output. The ports' driving cell is left out of them, since the model would count it into
every arc, clock pins included. The SDC views keep it.

The SPEF comes from OpenROAD's extraction with the platform's rules, which is how the sign-off extracts. ASAP7 has
one set of rules, so both files hold the same parasitics. In R23 each differs from the sign-off's SPEF (SS, TT and
FF alike) only in its date line.

In the SDC views of R23 the reference registers are ``address_table.entries[0].stored_head[7]`` for ``clk`` and
``register_port.request_index[2]`` for ``cfg_clk``. The sign-off picks its reference at each corner on its own, so a port path timed
with the views can differ slightly from the sign-off's figure. The macro derates appear twice in the SDC views,
once for each corner's copy of the macro libraries.

In R23, ``make signoff`` built the views from a clean checkout (OpenROAD at 8 threads, the sessions one after the
other, times from the modification times of the GDS and the session logs):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - session
     - views
     - time
   * - ``slow``
     - SPEF, Liberty, netlists, LEF
     - 1 min 50 s
   * - ``fast``
     - SPEF, Liberty
     - 1 min 41 s
   * - ``func``, ``shift``
     - SDC
     - 1 min 26 s, 1 min 29 s
   * - ``make views`` in all, after the GDS
     -
     - 6 min 26 s
