=========================
Babusar-AFE specification
=========================

Babusar-AFE is the atomic front end of one L2 slice. It takes relaxed and ordered atomics from the slice's tag
pipeline, keeps them in order per 8-byte word, folds runs of relaxed commutative updates to one word into a single
read-modify-write (RMW) for the data bank, and rebuilds the return value of every atomic when the bank sends back the
old value. The block is flat, on ASAP7, with 12 SRAM macros and about 50,000 instances, and closes at 800 MHz at SS
(0.63 V, 100 C).

The top module and level are ``afe``. Ports, field layouts, handshakes and registers are specified in
*Babusar-AFE interface*. This document covers the function, the pipeline, the physical plan and the budgets.

Function
========

The block accepts one atomic, issues one RMW and sends one response per cycle while the traffic goes to words
without an RMW in flight, as the sustained workload sends it. It is built from these units:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - unit (module)
     - function
     - storage
   * - ``afe_ingress``
     - request registers at the pins, 8-entry queue, credits
     - flops
   * - ``afe_address_table``
     - 64 entries, each with word address (bits 39:3), head, tail, pending, queued and window counts and an
       RMW-in-flight flag, and the 64-way compare
     - flops
   * - ``afe_sequence_queue``
     - free lists of 512 nodes in two banks of 256, push, read scheduling with an age matrix of fresh words, link
       chasing
     - two payload and two metadata banks
   * - ``afe_issue_window``
     - ``WINDOW_ENTRIES`` entries (24, legal 24 to 48), dependency and age matrices, pick and fold
     - flops
   * - ``afe_combine``
     - operand select, folded operand and prefixes, group slot write, RMW output queue
     - group store
   * - ``afe_return_path``
     - return registers, 40-entry return queue, group slot read, return-value rebuild, response skid buffer
     - group store, flops
   * - ``afe_register_port``
     - register port, merge enables, counters, clock-domain crossings
     - flops
   * - wrappers
     - ``afe_payload_bank``, ``afe_metadata_bank``, ``afe_group_store``, ``afe_clock_gate``, ``afe_sync``,
       ``afe_reset_sync``
     - macros, cells

Every request is looked up by its word address (bits 39:3). An address-table entry owns a sequence queue, a linked
list of the ops to that word in arrival order. The read scheduler moves queue heads into the issue window, which picks
ready heads out of arrival order across words and in order within a word. A pick becomes one RMW with a group slot
that holds the tags and prefixes of its ops until the bank returns the old value.

Pipeline and latency
====================

Latency is the number of ``clk`` edges from the edge that accepts a request (``req_valid`` sampled high) to the first
edge at which ``rmw_valid`` of its RMW is high. A request is uncontended when its word had no op in the block at the
edge that accepted it, no credit or ready was withheld during its flight, and no op of another word took the read or
the pick that it was ready for. The uncontended latency is 9 and must not grow. The bound under load is given in
*Babusar-AFE interface*, section Where requests meet, row "issue window full".

The edges are numbered from the accepting edge E0. The work in the cycle that ends at each edge is:

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - edge
     - stage
     - work
   * - E0
     - accept
     - request into the pin registers (the ingress queue is bypassed when empty)
   * - E1
     - lookup
     - compare bits 39:3 with the 64 entries and with the op in the push stage, hit or allocate the entry, pending
       count up
   * - E2
     - push
     - head and tail written in the table, payload and metadata written at the macros
   * - E3
     - read select
     - scheduler picks a head outside the push bank, read address at the macros
   * - E4
     - payload read
     - macro clock-to-output, depth mux, wire to the window, window entry written
   * - E5
     - pick
     - oldest ready entry and its fold lanes, return credit and output queue entry taken
   * - E6
     - operand
     - lane operands from the window, word address from the table
   * - E7
     - fold
     - folded operand and prefixes
   * - E8
     - issue
     - RMW output queue entry at the pins and group slot written
   * - E9
     - bank
     - ``rmw_valid`` is high, and the bank can take the RMW here

The RMW register is loaded at E8, so E9 is the first edge at which ``rmw_valid`` is high, and the latency is
E9 - E0 = 9 edges. There is no spare stage.

The return side takes a return into the return registers and then the return queue, reads the group slot in the
next cycle, rebuilds one response per cycle with one ALU, and sends it through a two-entry skid buffer at the
``rsp_`` pins.

The sustained workload run (plusargs containing ``workload``) prints ``FIGURE req_per_kcycle``,
``FIGURE rmw_per_kcycle`` and ``FIGURE rsp_per_kcycle`` (transfers per 1,000 cycles over its steady window, each at
least 990) and ``FIGURE latency_cycles`` (the largest latency among its uncontended requests, at most 9). It sends
distinct addresses with every ready high and the bank at 24 cycles, so all of its requests are uncontended.
Contention is tested in the other runs.

Fold example
------------

Four relaxed 64-bit adds to one idle word, accepted at E0 to E3 with MERGE_EN at its reset value, every ready high
and the bank at 24 cycles, behave as follows:

* Op 0 is picked at E5, before op 1 reaches the window, so it issues alone with latency 9.
* Ops 1 to 3 are read one at a time, at most one every second cycle, and are in the window long before op 0's
  return.
* They leave as one RMW of three ops. Its ``rmw_valid`` is first high at most 6 edges after the edge that takes op 0's
  return, because the word's RMW-in-flight flag clears at the next edge, when the return enters the return queue,
  and pick to RMW takes 5 more.
* Op 0 responds with folded = 0 and ops 1 to 3 with folded = 1. RMW_COUNT grows by 2 and FOLD_COUNT by 2.

Ordering, folding and return values
===================================

The ordering rules are:

* Ops to one word (equal bits 39:3) leave as RMWs in arrival order, and at most one RMW per word is in flight.
  This holds across sizes and byte offsets within the word.
* Responses for one word leave in arrival order. The next RMW of a word issues only after the return of the one
  before has entered the return queue, the return queue is a FIFO, and a group's responses leave in op order.
* Across words, RMWs and responses may leave in any order.
* Acquire, release and acquire-release ops get no ordering against other words. They differ from relaxed ops only
  in that they never fold.

Inside the block the order field shrinks to one bit (ordered when the field is not 0), so the internal opcode is 6
bits (operation 4, size 1, ordered 1).

The window holds at most four ops of one word, with their rank (0 to 3) inside the word. Rank is the number of older
entries of the word that are still waiting, and a pick lowers the rank of the word's remaining entries by its number
of lanes. An entry written in the cycle of a pick of its word takes as its rank the number of waiting entries of the
word that are not lanes of that pick. An entry is ready when it has rank 0 and its word has no RMW in flight.

The pick takes the oldest ready entry by the age matrix. Then ranks 1, 2 and 3 of the same word join as fold lanes,
in rank order and without gaps, as long as each of them and the head:

* is relaxed,
* has an operation from 0 to 7 (add, and, or, xor, signed min, signed max, unsigned min, unsigned max),
* has the same operation and size as the head and the same address bit 2,
* has its operation's bit set in MERGE_EN at the pick.

Exchange, compare-and-swap, the reserved operations 10 to 15 and every ordered op issue alone. Each entry keeps a bit,
computed when it is written, that says whether it can fold onto the entry before it, so the lanes come from AND
terms and no compare sits in the pick cycle. The entry before it is the youngest waiting entry of its word that is
not a lane of a pick in the same cycle. The pick at which a MERGE_EN write takes effect is given in
*Babusar-AFE interface*, section Where requests meet.

For a group of n ops with operands a0 to a(n-1) under operation f, and the old value V returned by the bank:

.. math::

   \text{operand} = f(a_0, \ldots, a_{n-1}), \qquad
   p_k = f(a_0, \ldots, a_{k-1}), \qquad
   r_0 = V, \qquad r_k = f(V, p_k) \quad (1 \le k \le n-1)

Op k responds with r_k, which is the memory value just before op k had the ops been applied one by one. The group
slot holds the tags of the ops in bits 63:0 and p_1 to p_3 in bits 255:64. For 32-bit ops the arithmetic is on bits
31:0, the minimum and maximum compare 32-bit values, and every result is zero-extended. A single op (n = 1) sends its
own operand and responds with V. A return with its error bit set gives every op of the group error = 1 and value 0.

Sequence queues
===============

The queues share 512 nodes in two banks of 256. A node is one payload word (operand and compare value) and one
metadata word (opcode, address bit 2, tag, link) at the same index of one bank. The rules are:

* The tail of every queue is a reserved, empty node. A push writes its op into the tail node together with the
  link to a newly reserved node, so every push is one write to one bank.
* Every push reserves its new tail in the bank opposite the node it writes.
* A miss writes its op into the bank opposite the most recent push. A register holds the bank of that push, so cycles
  without a push do not change it. A stream of misses therefore alternates banks, and each node can be read in the
  cycle after its push. A miss takes two nodes, one from each bank.
* A hit writes its op into its word's reserved tail and takes one node, the new tail, from the other bank. A hit can
  delay a read by one cycle.
* The bank of a push is known one cycle ahead, and the read scheduler reads only the other bank in that cycle. A push
  never lands in the bank being read.
* A read frees the head node at the end of the read select cycle, and the head takes the link at the end of the
  payload read cycle, so the scheduler never reads one word in two consecutive cycles. A word is not read while its
  window count is four.
* The read scheduler gives priority to fresh words, which have no op in the window and no RMW in flight. It reads
  the oldest of them, in the order in which they became readable, in every cycle in which that word can be read.
  Other words are read in round-robin order in the remaining cycles.
* The order of the fresh words is held in an age matrix over the 64 table entries. Its bit for two entries is
  rewritten in every cycle in which either of them is not waiting, so it keeps the order in which they last began to
  wait. It costs 2,016 flops, and the grant is one AND-OR level over it.
* The op of the word allocated by the last push is taken into the window from a one-cycle copy of its push data
  instead of a macro read, when it is the oldest fresh word. A hit pushed into the same bank in that cycle then
  cannot delay it, so a miss to an idle block keeps its 9 cycles. The copy costs about 350 flops and a 2:1 select in
  front of the window write.
* When a push writes the bank of the oldest fresh word's head, the round-robin grant reads another word in that
  cycle, a younger fresh word as well as a busy one, provided the room is more than four. The read port is then idle
  only when no other readable word has its head in the free bank or the room is four or less. The oldest fresh word
  is read in the next cycle in which its bank is free and the window has room. A head that is being pushed counts as readable from the next cycle.

Issue window
============

An entry is written at the end of the payload read cycle and waits until it is picked. The lanes of a pick stop
counting for rank at the pick, but they stay allocated for one more cycle because the operand stage reads their
operands from the window. They are freed at the end of the operand cycle.

The room for a read is the number of entries that hold no waiting op, less one for an op in the payload read stage.
Picked lanes count as room, since they are freed before the read's op is written. The last four entries of the room
are kept for words that have no op in the window and no RMW in flight. A word whose window count is not zero, or
that has an RMW in flight, is read only when the room is more than four. Ops of busy words then cannot fill the
window, and a request to a fresh word issues in 9 cycles while other words wait on their returns. A younger fresh
word read in place of the oldest one needs the same room. An older op that becomes ready takes the pick first and
delays it by one cycle per such pick.

The bound of *Babusar-AFE interface*, row "issue window full", follows from the read order. A miss writes the bank
opposite the last push, so a push holds the bank of the oldest fresh word for one cycle each time a word becomes the
oldest, and for one more cycle for every hit. The request loses that cycle, and the word read in its place can take
one pick ahead of it, which shows at the ports as a younger op issued first. An older fresh word read first costs one
cycle and, through the push that can follow it, one more.

Address table
=============

A miss allocates an entry at the end of its lookup cycle, with its word address and a pending count of 1, so a
request in the next cycle hits it. The push writes head and tail one cycle later. The lookup also compares with the
op in the push stage, which it needs only to know the bank of its own push one cycle ahead.

Each entry counts its ops through the pipeline, so every op is counted in one of these from its lookup until its
return enters the return queue:

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - count
     - up
     - down
   * - pending
     - lookup (hit or allocate)
     - push
   * - queued
     - push
     - read select
   * - window
     - read select
     - pick, by the number of lanes
   * - RMW-in-flight flag
     - set at the pick
     - cleared when the return enters the return queue, through the table index kept beside the group slot

An entry is freed at the end of a cycle in which its registered counts are all zero, its RMW-in-flight flag is clear
and the lookup compare does not hit it. A lookup that hits the entry but stalls also keeps it. The reserved tail node
returns to the free list with the entry.

Flow control and credits
========================

The pick needs a free RMW output queue entry and one of 40 return credits, and takes both.

The RMW output queue has six entries at the pins and is held by credits, so ``rmw_ready`` reaches only flops. Six
entries cover the loop from a pick to the pick that reuses its entry (four cycles to the bank, one for the
``rmw_ready`` flop and one to return the entry).

The return queue is a FIFO. The rebuild pops a return, which gives its return credit back, and reads its group slot
once. The slot is freed when that read completes. The loop of a return credit, with the bank latency L in cycles, is:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - pick to the bank taking the RMW (E5 to E9)
     - 4
   * - bank
     - L
   * - return register, return queue, group slot read, pop
     - 4
   * - total
     - L + 8

One pick per cycle needs one credit per cycle of the loop. At L = 24 (normal traffic) that is 32 credits. The 40
credits sustain one RMW and one response per cycle up to L = 32, the bank's bound, and leave 8 cycles of margin at
L = 24, enough for a register stage on the 200 um response path. With exactly 32 credits, one added stage would make
the loop 33 cycles and the rate 32 in 33, about 970 per 1,000 cycles.

The return queue has 40 entries, one per credit, so it can always take a return and ``ret_`` needs no ready. The
group store has 128 slots in two macros of 64, and the issue writes its slot in the macro that the rebuild is not
reading in that cycle. A group holds its slot from the issue until the read of it completes. When a group issues, at
most 39 other groups hold return credits, and at most one more, the one whose slot is being read, has given its
credit back, so the other macro holds at most 39 live slots and always has a free one. Slots per macro at least
equal to the return credits suffice.

The ingress queue holds 8 requests, and a freed entry returns one ``req_credit`` pulse. The request at the head of
the ingress queue stalls in lookup, and the requests behind it wait in order, while:

* it misses and all 64 address-table entries are valid, or
* either bank would have no free node left after this cycle's push.

The ingress queue then fills and credits stop.

Traffic to words that have an RMW in flight is slower. Each op of such a word holds a window entry until its word's
return, so these ops leave at about the window's entries per round trip of the bank (L + 8 cycles), and
``WINDOW_ENTRIES`` sets that rate. A sender that streams to such words faster fills the sequence queues until a bank
runs out of nodes, and credits then stop. At one request per cycle to a single word the window takes at most four ops
per round trip, so about 560 cycles fill the 512 nodes.

Clocks
======

``clk`` has a 1.25 ns period in function. ``cfg_clk`` has 10 ns and is asynchronous to ``clk``. In the shift mode both
run at 10 ns. Setup uncertainty is 40 ps and hold uncertainty 10 ps on both.

MERGE_EN lives in the ``cfg_clk`` domain and the counters in the ``clk`` domain. The crossings are:

* each MERGE_EN bit through its own two-flop ``afe_sync`` into ``clk``,
* counter reads through a request toggle (``cfg_clk`` to ``clk``, through a two-flop synchroniser) and an
  acknowledge toggle (``clk`` to ``cfg_clk``, through a two-flop synchroniser and one more flop), with a snapshot
  register in the ``clk`` domain that is stable while the ``cfg_clk`` side reads it,
* ``rst_n`` into the ``cfg_clk`` domain through its own ``afe_reset_sync``.

A counter read goes as follows. The ``cfg_clk`` side registers the counter index and flips its request toggle. The
``clk`` side sees its synchronised request differ from its acknowledge toggle, copies the counter into the snapshot
and sets the acknowledge toggle equal to the request. The ``cfg_clk`` side sees the synchronised acknowledge equal its
request toggle and returns the snapshot with ``csr_ack``.

``clk`` may stop only while the block holds no op, that is with every request answered and no RMW outstanding.
While it is stopped, accesses to MERGE_EN and to unmapped addresses are served, and a counter read waits and
completes after ``clk`` runs again. A MERGE_EN value written while ``clk`` is stopped is used by every pick in a cycle
that ends at the third ``clk`` edge after the restart or later.

Resets
======

Both resets are asynchronous at their pins and active low. Each passes through an ``afe_reset_sync``, which holds two
flops with asynchronous assertion and synchronous release (the only asynchronous-reset flops in the design), and then
through two plain flops on the same clock. Every synchronous reset and every clock-gate term comes from the last of
these plain flops, so the assertion is clocked and is timed in sign-off like any other net. Clock gates are forced
open while their domain is in reset, so every gated flop sees its reset. The gate of the counter snapshot register is
the exception. It stays shut in reset, and the snapshot has no reset and is read only after a new capture.

Reset pipeline
--------------

In the ``clk`` domain, with ``rst_n`` falling between edges E-1 and E0 and rising between edges R-1 and R0:

* E0 and E1 are normal edges. Transfers there complete as usual.
* From E2 on every flop of the domain is in reset. Outputs are registered, so a transfer at E2 itself completes at
  the far side, and from the cycle after E2 ``rmw_valid``, ``rsp_valid`` and ``req_credit`` are low.
* Inputs sampled from E2 through R3 are ignored. Returns there are not counted.
* R4 is the first normal edge. The eight start-up credits follow.

The ``cfg_clk`` domain uses the same structure for ``cfg_rst_n``. A reset edge inside the synchroniser's setup window
can be taken one edge later on silicon. The edges above hold in simulation.

Minimum lengths
---------------

``rst_n`` must stay low for at least 48 ``clk`` cycles. Two requirements run in parallel while it is low:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - requirement
     - ``clk`` cycles
   * - the reset pipeline, up to E2 or one edge later on silicon, during which the bank can still take an RMW
     - 3
   * - the bank's bound on returning that RMW, so that its return falls inside the reset and is ignored
     - 32
   * - bank total
     - 35
   * - the ``cfg_clk`` side of the counter handshake sees the reset for four ``cfg_clk`` cycles, one to clear its
       request toggle and three to flush the acknowledge synchroniser and the flop after it (40 ns)
     - 32

The larger, 35 cycles, is counted without the three edges that the release pipeline adds, and 48 cycles leave 13
more. The ``clk`` side sees the cleared request toggle two ``clk`` edges after the ``cfg_clk`` side clears it, so its
synchroniser is clean well before R4.

``cfg_rst_n`` must stay low for at least 4 ``cfg_clk`` cycles. The reset reaches every ``cfg_clk`` flop at F2, the
third edge after the fall, or at F3 on silicon, and 4 cycles hold the pin low through that edge. The counter
handshake needs no more. The request toggle follows only the ``clk`` reset, so a ``cfg_clk`` reset leaves both toggles
as they are. A counter read cut off by the reset still gets its acknowledge from the ``clk`` side, and the next read
is not sent until that acknowledge has passed the synchroniser and the flop after it.

Reset of one domain
-------------------

A ``clk`` reset alone drops every op in flight (ingress, queues, window, groups, return queue, responses), clears the
counters and keeps MERGE_EN. Register accesses to MERGE_EN and unmapped addresses continue. A counter read waits while
the ``cfg_clk`` side sees the ``clk`` reset. During that time the ``cfg_clk`` side holds its request toggle at 0 and
ignores acknowledges, and after the release it sends the waiting read again as a new toggle.

A ``cfg_clk`` reset alone returns MERGE_EN to 0xFF at F2 and keeps the counters. ``clk`` traffic continues, and every
pick in a cycle that ends at the third ``clk`` edge after F2 or later uses 0xFF. ``csr_ack`` stays low in reset, an
access pending when the reset asserts gets no acknowledge, and an access held across the release is served after it.

Scan
====

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and ``scan_en`` is high while the
chains shift. The tester changes ``scan_en`` at most once a shift cycle, 4 ns after the clock at the port, so
``shift`` leaves it free and times its tree to every SE pin in the rest of that cycle. There are eight
chains, from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``cfg_clk``
flops. The chains are stitched by location after global placement, which keeps them short for placement, and again
after the clock tree, by leaf. Each chain keeps its flops, but they follow each other leaf by leaf, so most links
join two flops on one leaf net and the shift paths need little hold repair. The flops inside ``afe_reset_sync`` have an asynchronous
reset, and ASAP7 has no scan flop with one, so they stay off the chains.

The RTL declares the scan ports and ties ``scan_out`` low until insertion. Clock gates are ``ICGx1_ASAP7_75t_R``
cells behind ``afe_clock_gate``, with their test enable on ``scan_en``, so every gated flop is clocked in shift.
Synthesis maps them onto the LVT twin ``ICGx1_ASAP7_75t_L``, whose setup time at SS is 13 to 17 ps shorter
over the first five input slews of the Liberty table.

Memories
========

The memory release withdraws ``fakeram_256x128`` and ``fakeram_256x64``, and the flow's setup step removes both from
the macro list that it builds from the platform.

.. list-table::
   :header-rows: 1
   :widths: 30 18 27 10 15

   * - logical array
     - old macros
     - new macros
     - depth x width
     - read-path slack at SS
   * - payload bank 0 (operand, compare value)
     - one ``fakeram_256x128``
     - four ``fakeram7_128x64``, two deep by two wide
     - 256 x 128
     - 577 (estimate)
   * - payload bank 1
     - one ``fakeram_256x128``
     - four ``fakeram7_128x64``, two deep by two wide
     - 256 x 128
     - 640 (estimate)
   * - metadata bank 0 (opcode, address bit 2, tag, link)
     - one ``fakeram7_256x32``
     - unchanged
     - 256 x 32
     - 279 (estimate)
   * - metadata bank 1
     - one ``fakeram7_256x32``
     - unchanged
     - 256 x 32
     - 304 (estimate)
   * - group store (tags, prefixes)
     - two ``fakeram7_64x256``
     - unchanged
     - 128 x 256
     - 742 (estimate)

The slack is in ps, of the paths from each macro's read data at SS in the ``func`` mode, taken by
``make check-read-path`` on the placement of run R4 (ideal clocks, placement parasitics, the macros' typical view
with a 10% derate), so it is an estimate.

That makes 12 macros. All are single-port with a one-cycle read. In a payload bank, address bit 7 selects the macro
pair and a registered copy of it drives the depth mux, so a read still returns in the next cycle. In the group store,
slot bit 6 selects the macro, and a write and a read in one cycle always use different macros.

The metadata word holds opcode (6 bits: operation 4, size 1, ordered 1), address bit 2 (1), tag (16) and link (9),
32 bits in all.

The platform's models of these macros are stubs, so the project has its own behavioural models. The platform has a typical
view of each macro only, so sign-off derates the macros by 10%. Slack figures on these paths are estimates for that
reason.

Floorplan
=========

The die is a 2:1 rectangle with its long side north, and the core starts at 54% utilization of cells and macros. The
first estimate of cell area is 10,500 um2 with scan flops. The macro area is:

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 30

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 8
     - 2,889
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 2
     - 702
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - 3,112
   * - total
     -
     - 12
     - 6,704

The core area is (10,500 + 6,704) / 0.54 = 31,859 um2. With a width of twice the height, the height is
sqrt(31,859 / 2) = 126.2 um, so the core is taken as 253 x 126 um (31,878 um2, 54.0%).

The first synthesis gave more cells than this estimate, so the outline was sized again from the frozen netlist and
frozen with the RTL. Its 12,060 um2 of cells and 6,704 um2 of macros at 54% need 34,748 um2, which is 488 rows
(131.76 um) by 263.52 um, or 34,721 um2 at 54.0%. The die adds 2.16 um east and west and 1.08 um north and south,
for 267.84 x 133.92 um (35,869 um2). The floorplan takes these numbers as they are, so a later synthesis cannot
move the outline.

Pins
----

The north edge carries the four data interfaces in the tag pipeline's order, west to east. Each group takes a share
of the edge in proportion to its count. Its control pins sit at its west end, followed by the data bus with bit 0
westmost.

.. list-table::
   :header-rows: 1
   :widths: 20 40 15 25

   * - group
     - pins
     - count
     - share of the edge
   * - ``ret_``
     - ``ret_valid``, ``ret_data[71:0]``
     - 73
     - 13.6%
   * - ``rmw_``
     - ``rmw_valid``, ``rmw_ready``, ``rmw_data[179:0]``
     - 182
     - 34.0%
   * - ``req_``
     - ``req_valid``, ``req_credit``, ``req_data[191:0]``
     - 194
     - 36.3%
   * - ``rsp_``
     - ``rsp_valid``, ``rsp_ready``, ``rsp_data[83:0]``
     - 86
     - 16.1%
   * - total
     -
     - 535
     -

The 535 pins sit 0.489 um apart on average (never closer than 0.432 um) along the core's 263.52 um north edge,
alternating between M5 and M7 (run R10's placed database, as read for the integration notes).

The west edge carries ``clk`` and ``rst_n`` at mid-height, ``cfg_clk``, ``cfg_rst_n`` and the ``csr_`` pins to the
north, and the ``scan_`` pins to the south. The west pins beside the group store reach the core over it on M5 to M7.

Macro placement
---------------

The macros are placed from the data flow:

* The group store is two ``fakeram7_64x256`` stacked against the west edge from the south, pins facing east toward
  the return path.
* The payload and metadata banks form a south row east of the group store. Each payload bank is a two-by-two block
  of ``fakeram7_128x64``, mirrored in pairs so that their pins face a common channel that holds the depth mux, with
  its ``fakeram7_256x32`` beside it.
* The ingress and address table sit under the ``req_`` pins, queue control between them and the banks, the window
  above the banks, and combine and the RMW output queue under the ``rmw_`` pins.
* The return queue and rebuild sit between the group store and the ``ret_`` pins, the response skid buffer at the
  ``rsp_`` pins and the register port in the north-west.

Clocking
========

The ``clk`` tree is built from its pin at mid-height on the west edge. The clock pins of the SRAM macros are sinks of
the same tree as the registers, balanced with them, so the payload read in cycle 4 starts from a balanced edge. The
clock gates sit in that tree. The ``cfg_clk`` tree is small and stays in the north-west with the register port.

The tree builder would give the SRAMs a tree of their own, so their clock pins are taken off the clock before it runs.
Afterwards each SRAM gets a buffer of the leaves' size beside its clock pin, driven from the net above its nearest
leaf, so it is clocked at the leaves' level. Hung on a leaf directly, the four SRAMs of a payload bank loaded one
leaf with up to 42 um of wire and 172 ps of slew (run R10).

Timing repair leaves the tree's buffers and clock gates as built. In trial T4, setup repair swapped seven buffers
above the clock gates to SLVT, which clocked the gates 35 ps early and made their enables the worst endpoints. The
clock nets may use M2 to M7. Held to M4 and up, every sink's stack down to its pin crowded M2 and M3, and the
router's first pass ran about 1.6 times slower (record R10).

The tree as built in run R14 (release 1.0):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - buffers
     - ``BUFx12`` (root and inner levels) and ``BUFx8``, no dummy loads: 2,465 ``BUFx12`` and 600 ``BUFx8``
       named by the tree builder in the final netlist; 3,099 clock drivers besides the 403 clock gates, the SRAMs'
       buffers included (the global-route stage's count)
   * - clock wire
     - estimated on M5 (``set_wire_rc -clock -layer M5``, 19.3 ohm and 0.172 fF a micron in the platform's
       layer table), in place of the platform's default clock wire of 51.4 ohm and 0.145 fF a micron
   * - sinks
     - 19,668 registers and the 12 SRAM clock pins; 15,547 registers behind the 403 clock gates
   * - hold buffers
     - 2,541 (the instances named ``hold*`` in the final netlist), from the tree and global-route stages
   * - insertion delay at SS (Liberty view)
     - ``clk`` 302.6 ps (min, rise) to 415.7 ps (max, fall); ``cfg_clk`` 61.5 to 79.4 ps
   * - insertion delay at FF (Liberty view)
     - ``clk`` 194.7 to 251.0 ps; ``cfg_clk`` 41.3 to 52.1 ps
   * - mean arrival at the registers (sign-off)
     - ``clk`` 419.1 ps at SS, 304.2 ps at TT, 241.1 ps at FF; ``cfg_clk`` 95.8, 70.0 and 55.9 ps
   * - port registers, largest offset from the mean (sign-off, ``func``)
     - ``clk`` 24.4 ps at SS over 550 port registers (limit 62.5 ps); ``cfg_clk`` 3.4 ps
   * - clock skew (sign-off)
     - 62.7 ps
   * - clock slew at TT (sign-off)
     - 33.6 ps at worst, against the limit of 60 ps

The Liberty spans include the 5% OCV. The margins that the tree is held to are the specification's limits: clock slew at
most 60 ps at TT, and the port registers within 62.5 ps of the mean arrival in ``func``.

Power grid
==========

Standard cells get followpin rails on M1 and M2. Signals use M1 to M7, and M5 to M7 pass over the macros, which block
M1 to M4. The grid spends its width on M8 and M9, which carry no signals, and keeps its stacks through M3 to M7
narrow:

- M9 straps are 1.6 um wide, one of each rail every 5.4 um. They take the current from the bumps and run north to
  south.
- M8 straps are 0.22 um wide and lie on top of every rail, each on a rail of its own net. M8 runs parallel to the
  rails and covers about 80% of the block, so it carries the current east to west, over the macros too.
- M7 straps are 0.16 um wide, one of each rail every 10.8 um. Each crossing of a rail and an M7 strap of its net has
  a stack of one cut a layer, and each M7 strap has a via to every M8 strap of its net above it. A stack cannot pass
  through an M8 strap of its own net, so the M7 straps take the rails up to M8.
- The macros' M4 supply bars are crossed by M5 straps over each macro (0.12 um, one of each rail every 2.16 um),
  which have a one-row via stack to every M8 strap of their net. Core M7 straps and rail stacks stop at the macro
  halo.

The M7 straps take about one M7 track in twenty. Each stack leaves a landing pad on M3 to M6, and the pads are
what the grid costs the router:

- At one strap of each rail every 2.7 um (run R10), the 47,265 stacks caused most of the router's M6 violations and
  a quarter of its M3 violations.
- A stack's M6 pad is 0.054 um square. M6's wide-metal rule keeps it 0.072 um from any wire, so it closes three M6
  tracks wherever it lies, on a track or between two. In R10's first pass the rails that lay on an M6 track had as
  many M6 markers as the others, so only fewer stacks help there.
- With two cuts a layer, V2 to V4 put the cuts along the rail and each M3 pad was 0.142 um wide. The pads down every
  strap then closed five M3 tracks from the south of the core to the north. With one cut, the pad is 0.04 um wide and
  closes three, and the straps' offset centres every stack on an M3 track.

The pitch and the cut count are therefore set by the drop budget, with a margin, and were measured rather than
estimated. Each grid below was put in place of R10's on R10's routed database: a scratch script removed R10's grid
(``pdngen -ripup``), built the grid definitions again and wrote the result, and the sign-off's IR check (``--only
ir``, with its own output folder) read it with the same cells, wires and workload power (73.1 mW at TT):

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop VDD / VSS
     - worst standard cell VDD / VSS
     - mean VDD / VSS
   * - M7 straps every 2.7 um, two cuts (R10)
     - 6.35 / 6.20 mV (0.91% / 0.89%)
     - 4.35 / 3.80 mV
     - 0.89 / 0.97 mV
   * - every 5.4 um, two cuts (R12)
     - 6.36 / 6.23 mV (0.91% / 0.89%)
     - 4.60 / 4.45 mV
     - 1.04 / 1.13 mV
   * - every 10.8 um, two cuts
     - 6.41 / 7.67 mV (0.92% / 1.10%)
     - 5.51 / 7.67 mV
     - 1.43 / 1.51 mV
   * - every 10.8 um, one cut (this grid)
     - 6.41 / 8.43 mV (0.92% / 1.20%)
     - 6.15 / 8.43 mV
     - 1.65 / 1.73 mV

The worst points of the denser grids lie at the payload macros, which are fed by their own M5 straps, so there the
drop comes from the M8 and M9 mesh between the bumps. At 10.8 um the worst point moves to the cells on VSS (a clock
leaf buffer of R10 at 149.4, 55.1 um). Doubling the pitch from 5.4 to 10.8 um added 3.2 mV to the worst cell on VSS, and the
local part grows faster than the pitch, since each stack carries twice the current along a rail twice as long. A
further doubling would therefore add at least another 6 mV and leave no margin. At 10.8 um with one cut the grid
keeps 5.6 mV, 40% of the budget of 14 mV (2% of 0.7 V), for the difference between R10's cells and the final ones.
The stacks' offset in the measured grid was 1.729 um; the flow's 1.737 um moves them by 8 nm onto the M3 tracks.

Static IR drop must be at most 2% on each rail. The analysis counts each macro at its full-activity power:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - macro
     - power each (mW)
     - count
     - total (mW)
   * - ``fakeram7_128x64``
     - 1.2
     - 8
     - 9.6
   * - ``fakeram7_256x32``
     - 1.0
     - 2
     - 2.0
   * - ``fakeram7_64x256``
     - 2.5
     - 2
     - 5.0
   * - total
     -
     - 12
     - 16.6

These macro powers are estimates. The cell power comes from the activity of the sustained workload run.

Feed points
-----------

The chip feeds the block through micro-bumps that land on its M9 straps. The bump pitch is taken as 40 um in both
directions, VDD and VSS bumps in a checkerboard and a 16 um pad, with the array centred on the die. The pitch, the
pad and the alignment are integration requirements. The drop from the package to the bumps belongs to the chip's
share of the budget, so the block's 2% is counted from these points down to the cells.

The die is 267.84 x 133.92 um. With every pad inside it, 7 columns and 3 rows fit, so the first bump (a VDD bump) is
at (13.92, 26.96) um and the array holds 21 bumps. Bumps of one rail are 56.6 um apart on the diagonal.

The M9 straps are 1.6 um wide, one of each rail every 5.4 um, so a pad covers two or three straps of its own rail.
M9 is thin, so a pad is not taken as one point. Each strap of the pad's rail that runs fully across the pad gets a
feed point at the centre of every 4 um of the overlap, which stands for the via array under the pad. Only 19 of the
49 VDD straps and 18 of the 49 VSS straps lie under a pad of their rail. The others reach the pads through the M8
straps over the rails.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - rail
     - bumps
     - pad and strap overlaps
     - feed points
   * - VDD
     - 11
     - 30
     - 120
   * - VSS
     - 10
     - 26
     - 104

``scripts/power_feed_points.tcl`` reads the die and the M9 straps from the database of the power grid stage and
prints these points for the sign-off configuration.

Size and timing budgets
=======================

Cells
-----

The plan estimated 51,500 cells at 32 window entries. The first synthesis of the full RTL, mapped to ASAP7 at SS
with the hierarchy kept for counting, gave 89,170 cells at 32 entries and 84,123 at 24 (run R2 in ``runs/``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - unit
     - plan estimate
     - synthesis, 24 entries
   * - address table
     - 11,500
     - 23,377
   * - return path (with group control)
     - 10,500
     - 17,148
   * - issue window
     - 10,500
     - 14,805
   * - combine (with the RMW output queue)
     - 11,000
     - 14,577
   * - sequence queue control
     - 3,500
     - 9,203
   * - ingress
     - 3,000
     - 3,810
   * - register port
     - 1,500
     - 1,166
   * - total
     - 51,500
     - 84,123

Most of the excess is state that the plan counted at one cell a bit: ASAP7 has no flop with an enable, so every
held register bit also costs a select cell, and the 64-entry table keeps about 70 bits an entry beside its 37-bit
compare. ``WINDOW_ENTRIES`` moves about 630 cells an entry, so the rule of choosing it nearest 50,000 instances
gives the lowest legal value, 24. Reaching 50,000 would need a change of the architecture (fewer table entries or
a smaller return queue) that the requirements do not allow, so the block stays at this size. The specification's
planned size for sign-off is 100,000 cells.

The age matrix of the fresh words, added to the read scheduler after the freeze, costs 2,016 flops and the AND-OR
terms of its grant. With the read scheduler's later repairs the netlist has 92,650 cells at synthesis (the
sign-off's count in run R23, against 85,414 in R18), and its cells start at 58.6% of the frozen outline.

SLVT cells must be at most 25% of all cells, and LVT is the base. Scan, clock
gates, 5% OCV and the uncertainty are included from the first placed run.

Pick and fold
-------------

The pick and its fold lanes must fit in one cycle beside the 64-way compare, because each pick depends on the one
before. Ranks and fold bits are computed when an entry is written, and the age matrix picks in one level of AND-OR.

Payload read
------------

Cycle 4 has 1,250 - 40 = 1,210 ps. The macro's clock-to-output is 218 ps in its typical view, and 240 ps with the 10%
derate. The remaining 970 ps must hold the depth mux, about 60 um of wire from the banks to the window, the
window's write fan-out and the setup of the window flops.

Ports
-----

Each interface is registered at its pins with nothing between pin and flop but a buffer. The time left inside the
block is the period less the external delay and the 40 ps uncertainty. The external delays are listed in
*Babusar-AFE interface*, section Ports.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - interface
     - external delay (ps)
     - period (ps)
     - left inside (ps)
   * - ``req_`` (``req_credit`` too)
     - 560
     - 1,250
     - 650
   * - ``rmw_`` (``rmw_ready`` too)
     - 500
     - 1,250
     - 710
   * - ``ret_``
     - 500
     - 1,250
     - 710
   * - ``rsp_`` (``rsp_ready`` too)
     - 625
     - 1,250
     - 585
   * - ``csr_``
     - 4,000
     - 10,000
     - 5,960
   * - ``scan_`` in ``shift``
     - 4,000
     - 10,000
     - 5,960

Protocol model
==============

Two Murphi models in ``model/`` check the ordering and replay protocol. ``make model`` runs them outside CI through
``model/run.sh``, which builds each with rumur and ``cc -O2 -mcx16``, runs it under a 300 s limit, and fails on an
error, a failed build, a missing result or a time-out.

* ``afe_messages.m`` holds the messages between the sender, the block and the data bank, including a ``clk`` domain
  reset. A message that a state does not expect is an error.
* ``afe_pipeline.m`` holds the pipeline from lookup to response, one rule firing per ``clk`` edge, with the address
  table, the nodes in two banks, the issue window, the group slots and the credits. It has only the stalls and
  bypasses that this specification states, and follows the rules of the sections above.

The models check:

* Ownership. At most one RMW per word is at the bank, no group slot is given out while busy, and no return comes for
  a slot that is not outstanding. No node is reserved while in use, every full node is queued exactly once, and
  every table entry owns one reserved tail. No entry is freed while an op, a count or an RMW refers to it, or in a cycle
  in which the lookup hits it.
* Data. Every response carries the value its op would have returned had the ops of its word been applied one by one
  in request order, and a folded RMW holds only relaxed ops of one foldable operation. Memory equals that reference
  when nothing is outstanding.
* Order. Responses of one word leave in request order, and in the window every entry's rank equals the number of
  older waiting entries of its word.
* Deadlock. From every reachable state some continuation answers every outstanding op (rumur ``liveness``, AG EF).
  This catches a stuck entry, a lost op, a leaked credit or slot and a return queue that cannot drain. It does not
  prove that a fair scheduler always gets there.

They run at the smallest sizes at which requests collide: 2 words and 3 outstanding ops (both symmetric), values
modulo 3, a relaxed add (foldable) and an exchange, and in the message model an ordered add as well. The pipeline
model has 2 table entries, 4 nodes (2 per bank), 3 window entries with at most 2 ops of a word, at most 2 lanes, 1
reserved window entry, 2 group slots (one per macro), 2 return credits, 2 output queue entries and a 2-entry skid
buffer. ``rmw_ready`` and ``rsp_ready`` can be low in any cycle, and the bank returns any RMW it holds in any cycle
and order. The message model has 2 ingress entries, 2 return credits, 2 group slots, 2 lanes and one ``clk`` reset
per run.

Results of ``make model`` on this machine, 4 threads (rumur 2025.02.02):

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 36

   * - model
     - states
     - run time (s)
     - result
   * - ``afe_messages``
     - 3,090,020
     - 57 to 65
     - no error, liveness holds
   * - ``afe_pipeline``
     - 1,711,368
     - 177 to 204
     - no error, liveness holds

Most of the pipeline model's time is the liveness pass, which runs on one thread. It is the model close to the
five-minute limit. With both readies held high it has 1,302,636 states and runs in 149 s, so the first cut if it
grows is to hold ``rmw_ready`` high (``RMW_BACKPRESSURE``).

The models leave out:

* operand size, address bit 2 and its fold rule, compare values, the reserved operations, error returns and the drop
  and error counters,
* MERGE_EN and the register port (every foldable class is enabled),
* ranks 2 and 3 and folds of 3 or 4 ops, because 3 window entries are the most that ran within five minutes. The rank
  and fold-bit rules do not depend on the rank, but the larger sizes are not checked,
* in the pipeline model, the ingress queue, ``req_credit`` and the reset, which the message model covers,
* in the message model, cycle timing. The two normal edges after ``rst_n`` falls are any number of block actions,
  and the 48-cycle minimum is "the reset ends only when the bank owes no return",
* the bank's 32-cycle bound (the model bank holds an RMW for any time),
* read scheduler policies other than the one modelled (a fresh word first, then the lowest table entry).

Each model has a ``VARIANT`` constant, where 0 is the design and every other value breaks one rule.
``bash model/run.sh --variants`` builds them all and fails if one passes. Each fails in under one second:

.. list-table::
   :header-rows: 1
   :widths: 18 8 40 34

   * - model
     - variant
     - rule broken
     - error reported
   * - ``afe_messages``
     - 1
     - reset released while the bank owes returns (review R4)
     - return for a group slot not outstanding
   * - ``afe_messages``
     - 2
     - sender clears its credit count at the fall of ``rst_n`` and then counts pulses
     - request while the block is in reset
   * - ``afe_pipeline``
     - 1
     - entry freed in a cycle in which the lookup hits it (review R5)
     - push to a freed entry
   * - ``afe_pipeline``
     - 2
     - rank counts an older entry picked in the same cycle (review R6)
     - rank invariant
   * - ``afe_pipeline``
     - 3
     - window count raised at the window write
     - free of an entry with a queue
   * - ``afe_pipeline``
     - 4
     - no stall for free nodes
     - push finds no free node
   * - ``afe_pipeline``
     - 5
     - window entries freed at the pick
     - RMW built from a reused window entry

Variant 2 of the message model and variants 3 and 4 of the pipeline model are the counterexamples that the models
found before these rules were settled. Each is a case in the test plan.

Test plan
=========

Runs are named by their testbench plusargs. The cases from the protocol model are:

* Node exhaustion, in ``+test=full +seed=3``. Requests stream to one word and to a second one, with the bank held at
  its 32-cycle bound and ``rsp_ready`` low at times, until both banks are nearly full. ``req_credit`` must stop, no
  op may be lost, the responses must be correct and in order, and traffic must resume as nodes are freed. In the
  model, a request to A and then two back-to-back requests to B left the second push of B with no free node.
* Table-entry timing sweep, in ``+test=directed``. With 63 table entries busy, a lone request goes to word B, and a
  request to a new word C reaches lookup in each of the 6 cycles after B's read. C must never take B's entry while
  B's op is in flight, and every ``rmw_data`` address and every response is checked. In the model, with the window
  count raised at the window write, B's only op was counted nowhere during its payload read and its entry was freed
  under it.
* Credit pulse at reset, in ``+test=reset_clk +seed=6``. ``rst_n`` falls in the cycle after an ingress entry frees,
  so that a credit pulse falls on one of the two normal edges, and in each of the 3 cycles around it. After the
  release the sender must get exactly 8 credits, and no request may be lost or accepted beyond the 8 ingress
  entries. In the model, a sender that counted such a pulse held 9 credits against 8 entries after the release.

Two cases check the read order of fresh words and the marking of outstanding slots:

* Fresh words behind a stream of new words, in ``+test=fresh_stream +seed=10``. Relaxed 64-bit ops go to new words at
  one per cycle, first with ``rmw_ready`` low for the first 53 acceptances, then with short random stalls and the bank
  at 16 to 24 cycles, then with dense back-pressure (3 cycles high and 1 low, 1 and 1, and high 97% of cycles). Every
  request must meet the bound of *Babusar-AFE interface*, row "issue window full", including its limit on younger
  ops issued first.
* Return for an RMW that ``rmw_ready`` still holds, at the end of ``+test=errors +seed=4``. The bank returns the
  slot of the held RMW one or two edges before its transfer, or at the transfer edge, with the error bit 0 or 1. The
  return must be dropped and counted in DROP_COUNT (read while the RMW is held), ERROR_COUNT must not change, and
  the op must be answered once, from the return of the transferred RMW.

The same run then checks the rate when some requests repeat a word:

* Repeated words at full rate, at the end of ``+test=fresh_stream +seed=10`` (also ``+test=repeat_rate`` alone).
  Relaxed 64-bit adds are sent whenever the sender holds a credit, each to a new word or, with probability 1/10, to
  the word of the request before it, with MERGE_EN at its reset value, every ready high and the bank at 24 cycles.
  Over 10,000 cycles after a warm-up of 2,000, requests and responses must each reach 990 per 1,000 cycles, and the
  RMW rate, which folded repeats can lower, is printed without a limit. It shares a run because the bench is
  limited to 12 runs.

Mutants
-------

The sign-off's mutants check draws its mutants from the text of each expression, so the same ones come back from
run to run. We answer a survivor with a test wherever the ports or registers can show it. For this reason the
table fill of ``+test=full +seed=3`` (40 RMWs issued with ``rsp_ready`` low, 64 words in the table and 8 in the
ingress queue) runs twice on fresh words: a free search that misses entries 56 to 63 leaves them valid after the
first fill, and the second fill then takes 8 requests fewer.

The survivors below change nothing that the ports show, or only what the interface leaves free:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no run catches it
   * - operation bit 0 of group slot 114 inverted, and one group slot never marked outstanding
     - Neither slot is ever issued. The issue takes the lowest free slot of its macro other than its current
       candidate, and at most 42 slots are live (one for each of the 40 return credits and the groups in the
       rebuild's read and select stages), so no slot above index 41 of a macro is used. The highest slot at
       ``rmw_data`` in the 11 runs is 38 of macro 1.
   * - test enable of the push data clock gate inverted
     - The gate is then open in every cycle, as with ``scan_en`` high. The push register also loads in cycles
       without a lookup, but only a push reads it, and the lookup cycle before a push loads it anyway. Otherwise it
       reaches only the write data of a macro that is not writing.
   * - free of table entry 46 tested against the link wait of entry 38 instead of its own
     - An entry waits for its link only in the cycle after its read, when its window count is at least 1 and its
       list is not empty, so its own term is already implied. In the cycle after a read of entry 38 the mutant
       can only move by one cycle the free of entry 46, or of the entry freed in its place (one entry is freed per
       cycle). At the ports that moves the end of a table-full stall by one cycle, or lets a request around the
       word's last return join its entry, both of which *Babusar-AFE interface* leaves free (section Where
       requests meet). A probe of the table found the condition in none of the 11 runs.
   * - in-flight flag of table entry 52 not cleared at allocation
     - The flag is already clear at every allocation, because an entry is freed only with the flag clear and an
       entry that is not valid is never picked or released.
   * - window count of a table entry reset to 1 instead of 0
     - The count is loaded with 0 at the entry's allocation. Until then it reaches only terms that are gated by the
       entry's valid bit (readable, freeable and the scheduler's waiting words), so neither the ports nor the
       registers see it.

These differences between this plan and the bench or the RTL are open:

* The table-entry timing sweep of ``+test=directed`` runs with the table nearly empty, not with 63 entries busy as
  the test plan states.
* With 63 entries valid, lookup can stall for one more cycle while the next free entry is picked, so the stall
  condition in section Flow control and credits is not exact to the cycle. No run checks the stall's length.
* ``+test=fresh_stream`` counts the cycles in which ``rmw_ready`` holds the output queue from acceptance, and counts
  an edge that is both held and an older op's issue twice, so under back-pressure it allows up to 4 cycles more than
  the bound.
* The bound's count of pushes into the bank of the oldest fresh word is argued from the read order in section Issue
  window, not proved. It assumes that the window does not fill while the word waits, since after a full window the
  same word's bank can be pushed again. ``+test=fresh_stream`` checks it on streams without gaps and without
  repeated words, so its term for repeated words is always 0 there, and no stream with gaps is run against it.
