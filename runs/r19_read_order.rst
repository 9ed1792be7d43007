==========================================================================
R19: the read order of fresh words, the outstanding slot, and a new layout
==========================================================================

R19 is the layout of two repairs of the RTL, made from synthesis in a clean clone of main at ``d078fd2`` and
``f74efac`` (the later commit adds the bench runs and the documents, which no stage reads). Synthesis through
global route ran on 26 December from 12:55 to 14:00 (``make groute``), and ``RECORD=1 make signoff`` took over
from there at 14:12. Stages ran at 8 threads and the detailed route at 12.

The repairs are:

- The read scheduler reads fresh words (no op in the window, no RMW in flight) oldest first, by an age matrix over
  the 64 table entries, and reads only the oldest of them. Before, the word allocated by the last push went
  first, so a fresh word whose op missed its copy cycle waited for a cycle without a new word. In a stream of
  3,000 new words with ``rmw_ready`` low for the first 53 acceptances, the 54th request waited 2,999 cycles
  behind 2,946 younger ops. A first repair (``6213bcc``) granted the oldest fresh word that could be read, and
  under dense back-pressure a younger word then took the read whenever a push held the oldest one's bank (18
  younger ops passed one request). The layout is of the second.
- A group slot is marked outstanding at the edge after its RMW's transfer, not at the issue into the output
  queue, so a return for an RMW that ``rmw_ready`` still holds is dropped and counted.

``+test=fresh_stream +seed=10`` and the last rounds of ``+test=errors +seed=4`` fail on the RTL before the repairs
and pass on it.

Main's RTL moved on after the run started. ``f73f4e6`` declares the age matrix as a packed array, because read as
an unpacked array it was a memory with a write port per bit, which the sign-off's mutant prover could not lower
(below). ``e6611af`` writes its bits and columns in generate loops, because Icarus, which the four-state reset
check uses, could not compile a loop variable as the packed array's outer index (CI's reset check failed on
``e53ced7``). The function is the same, but R19's netlist was synthesised from the earlier text.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - figures (the flow's own timing; setup at SS, hold at FF)
   * - synthesis
     - 13:01
     - 92,511 cells (R18: 85,426), 13,596 um2 of cells as the floorplan counts them, 58.5% of the frozen
       outline (R18: 55.2%)
   * - global placement
     - 13:22
     - the placer raised its target density from 0.58 to 0.66 (GPL-0302), since the cells no longer fit at 0.58
   * - placement
     - 13:29
     - setup +2.42 ps, 93,946 cells, 64.9% utilization (R18: +0.06 ps, 60.1%)
   * - clock tree
     - 13:43
     - after repair -13.4 ps, hold +14.9 ps at SS and +5.0 ps at FF, 100,498 cells
   * - global route
     - 14:00
     - after repair -1.6 ps (TNS -3.6 ps; R18: -25.7 ps), hold +27.2 ps at SS and +5.8 ps at FF, no overflow,
       100,751 cells, 67.7% utilization
   * - detailed route
     - 15:06 (54 min)
     - pin access 3 min 41 s, passes 0 to 6 in 47 min (peak 41.9 GB), 29,518, 4,235, 2,932, 65, 4, 4 and 0
       violations (R18: 29,482, 4,108, 2,589, 93, 6, 6, 0), 0 antenna violations
   * - final
     - 15:13
     - setup -16.1 ps (TNS -68.5 ps), hold +26.1 ps at SS and +4.2 ps at FF on the flow's extraction, 0 router
       violations, 0 unrouted nets

The worst paths from the tree stage on are the read scheduler's, from the address table's push registers through
the age matrix's grant to the payload macros' enable and address pins, as the placed run already showed::

    Startpoint: address_table.push_entry[2]$_DFF_P_
    Endpoint: sequence_queue.banks[0].payload.upper_high
       1157.58   data arrival time
          2.42   slack (MET)

The table marks a head that is being pushed as not readable, and that term decodes ``push_entry`` (about 140 ps of
the path) before the matrix. A one-hot register of the pushed entry, loaded at the lookup, would take the decode
off the path. It is not tried.

ECO
---

The ECO stage swapped Vt on 55 cells (setup -16.1 ps to +6.4 ps on the final extraction) and placed 55 hold
buffers. Its incremental global route of the 219 touched nets then stopped::

    eco: 110 cells new, resized or moved, 219 nets to route again
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

R18's ECO routed 276 nets at 63.2% utilization; R19 is at 67.7%, and the incremental route counts the routed wires
of every other net against the capacity that the flow's layer adjustments leave. The ECO stage now passes
``-allow_congestion`` and reports the overflow, and the detailed route resolves it (``60c0a43``).

The ECO ran again from the final database with that change, on a local commit of the clone (``f74efac`` with
main's ``flow/eco.tcl``), from 15:14. The global route finished with a warning (GRT-0115), and the reroute's passes
left 1,065 and then 18 violations, at about 42 GB. In the third pass the router stopped on a pin without access::

    [ERROR DRT-1231] Pin return_path.queue_entry\[639\]$_DFF_P_/D does not have access point
    Error: eco.tcl, 253 eco: no instance for the pin return_path.queue_entry[639]$_DFF_P_/D

The stage's retry, which destroys the wires of such a pin's net and routes again, stripped the backslashes from
the name, but the database keeps them: on R19's final database ``findInst`` finds the escaped name and not the
other. The retry now looks up the name as printed first (``7772ce0``). The ECO started a third time at 16:13 with
that change. It stopped on the same pin, and the retry then found the instance and routed the net again::

    eco: route attempt 1 stopped on 1 pins without access, their nets routed again: return_path.return_data\[63\]

The router does not keep the wires of a pass that stops, so the retry routes all touched nets again from its first
pass (652 violations at 70% of it, at 42 GB).

The retry's passes left 1,089, then 13, 13 and 13 violations, and the stage ended at 17:40 (3 h 26 min after the
final database, of which the third start took 1 h 27 min)::

    setup_wns_ps.slow        6.4
    hold_wns_ps.slow         29.8
    hold_wns_ps.fast         8.7
    vt_swapped_cells         130
    rerouted_nets            219
    router_violations        13

The 13 markers are 5 shorts, 4 metal spacings, 3 end-of-line keep-outs and a cut spacing, on M2 near x = 216 to
226 um and on M6 at y = 38.5 um. The worst setup path is again a clock-gate enable of the address table (+6.4 ps).
The GDS and views began, and were stopped for CI's dry run before they ended. No sign-off of R19 has run.

What is left for the next run of main:

- The sign-off, which judges the 13 markers in its routing and DRC checks. They need a repair before a pass, for
  example more reroute passes in the ECO stage or a scripted fix of those nets.
- The push decode at the head of the scheduler's paths (above), and the area of the matrix.

Mutants
-------

The mutants check of ``d078fd2`` failed with 24 of 30 caught (85% needed). Its prover lowers the whole design in
Yosys before it tries a survivor, and that step was killed (exit -9) in about a minute, so no survivor could be
proved equivalent. The age matrix, written as an unpacked array, was read as a memory with a write port per bit
(8,064 of the model's memory cells). A probe of that lowering alone was past 2 min and 10 GB when it was stopped.
``f73f4e6`` declares the matrix as a packed array of flops, and the same check then passed (``make
signoff-function`` on main, 15:21): 26 of 30 caught with 3 more proved equivalent and redrawn, and 19 of 20 in
control logic. The survivors are 3, 11, 21 and 104, as before, and 32, the constant that marks a slot outstanding at
the transfer, inverted for one slot. A slot in use would drop every return of its RMWs, which every run checks,
so the slot is one that no run issues, as with survivor 3.
