=====================
Babusar-AFE interface
=====================

Babusar-AFE has four data interfaces on its north edge, all on ``clk``: atomic requests in from the tag pipeline,
RMW requests out to the data bank, RMW returns in from the bank and atomic responses out. A register port on
``cfg_clk`` holds the merge enables and counters. This document gives what is seen at the ports and registers.
The pipeline, the latency definition and the reset pipeline are derived in *Babusar-AFE specification*.

Ports
=====

The budget is the part of the cycle used outside the block, which is the input delay of an input and the output delay
of an output, in the ``func`` mode. In the ``shift`` mode every signal port has 4,000 ps at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 26 30

   * - port
     - direction
     - width
     - clock
     - budget (ps)
   * - ``clk``
     - in
     - 1
     - clock, 1.25 ns
     -
   * - ``rst_n``
     - in
     - 1
     - asynchronous, low active
     -
   * - ``cfg_clk``
     - in
     - 1
     - clock, 10 ns
     -
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous, low active
     -
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - 560
   * - ``req_data``
     - in
     - 192
     - ``clk``
     - 560
   * - ``req_credit``
     - out
     - 1
     - ``clk``
     - 560
   * - ``rmw_valid``
     - out
     - 1
     - ``clk``
     - 500
   * - ``rmw_data``
     - out
     - 180
     - ``clk``
     - 500
   * - ``rmw_ready``
     - in
     - 1
     - ``clk``
     - 500
   * - ``ret_valid``
     - in
     - 1
     - ``clk``
     - 500
   * - ``ret_data``
     - in
     - 72
     - ``clk``
     - 500
   * - ``rsp_valid``
     - out
     - 1
     - ``clk``
     - 625
   * - ``rsp_data``
     - out
     - 84
     - ``clk``
     - 625
   * - ``rsp_ready``
     - in
     - 1
     - ``clk``
     - 625
   * - ``csr_req``
     - in
     - 1
     - ``cfg_clk``
     - 4,000
   * - ``csr_we``
     - in
     - 1
     - ``cfg_clk``
     - 4,000
   * - ``csr_addr``
     - in
     - 8
     - ``cfg_clk``
     - 4,000
   * - ``csr_wdata``
     - in
     - 32
     - ``cfg_clk``
     - 4,000
   * - ``csr_ack``
     - out
     - 1
     - ``cfg_clk``
     - 4,000
   * - ``csr_rdata``
     - out
     - 32
     - ``cfg_clk``
     - 4,000
   * - ``scan_en``
     - in
     - 1
     - ``clk`` and ``cfg_clk``
     - 625
   * - ``scan_in``
     - in
     - 8
     - ``clk`` (bits 0 to 6), ``cfg_clk`` (bit 7)
     - 625
   * - ``scan_out``
     - out
     - 8
     - ``clk`` (bits 0 to 6), ``cfg_clk`` (bit 7)
     - 625

The block has one parameter, ``WINDOW_ENTRIES`` (default 24, legal 24 to 48), which changes no port. In the RTL
``scan_out`` is tied low and ``scan_in`` is unused until scan insertion. ``scan_en`` is low in ``func``.

Field layouts
=============

Request (``req_data``)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 39:0
     - address (byte address)
   * - 103:40
     - operand
   * - 167:104
     - compare value (used by compare-and-swap)
   * - 175:168
     - opcode
   * - 191:176
     - tag

A 64-bit op is 8-byte aligned and a 32-bit op 4-byte aligned. The block keeps address bits 39:3 of a 64-bit op and
39:2 of a 32-bit op and ignores the bits below. A 32-bit op uses bits 31:0 of its operand and compare value and
ignores bits 63:32. The tag is returned as it came, and the block never compares tags, so two requests may carry the
same tag.

Opcode (``req_data[175:168]``)
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 3:0
     - operation (table below)
   * - 4
     - size (0 for 32-bit, 1 for 64-bit)
   * - 6:5
     - order (0 relaxed, 1 acquire, 2 release, 3 acquire-release)
   * - 7
     - reserved, ignored

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - operation
     - meaning
     - folds
   * - 0
     - add
     - yes, when relaxed
   * - 1
     - and
     - yes, when relaxed
   * - 2
     - or
     - yes, when relaxed
   * - 3
     - xor
     - yes, when relaxed
   * - 4
     - signed min
     - yes, when relaxed
   * - 5
     - signed max
     - yes, when relaxed
   * - 6
     - unsigned min
     - yes, when relaxed
   * - 7
     - unsigned max
     - yes, when relaxed
   * - 8
     - exchange
     - never
   * - 9
     - compare-and-swap
     - never
   * - 10 to 15
     - reserved, passed to the bank as they are
     - never

An op that never folds responds with the old value that the bank returns.

RMW request (``rmw_data``)
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 39:0
     - address: bits 39:3 of the word and zeros for a 64-bit op, bits 39:2 and zeros for a 32-bit op
   * - 103:40
     - operand: the folded operand of the group (the op's own operand for a group of one)
   * - 167:104
     - compare value of the group's first op
   * - 171:168
     - operation of the group's first op
   * - 172
     - size of the group's first op
   * - 179:173
     - group slot (0 to 127)

For a 32-bit group, bits 63:32 of the operand and of the compare value are zero. All ops of a group have the same
operation, size and address.

RMW return (``ret_data``)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 63:0
     - old value (for a 32-bit group in bits 31:0, and the bank sends bits 63:32 as zero)
   * - 70:64
     - group slot, as sent in the RMW request
   * - 71
     - error

Response (``rsp_data``)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 63:0
     - value: the memory value just before this op (zero-extended for a 32-bit op), 0 with an error
   * - 79:64
     - tag of the op
   * - 80
     - error, set for every op of a group whose return had its error bit set
   * - 81
     - folded, set when the op's RMW carried two or more ops
   * - 83:82
     - zero

The value of op k in a group is given by the formula in *Babusar-AFE specification*, section Ordering, folding and
return values.

Handshakes
==========

All ``clk`` ports are sampled at the rising edge of ``clk``.

Requests
--------

* The request port uses credits. Every edge at which ``req_credit`` is high gives the sender one credit.
* Every edge at which ``req_valid`` is high is one request, with ``req_data`` sampled at the same edge. It uses one
  credit. ``req_valid`` may be high in consecutive cycles.
* The block has 8 ingress entries, and the sender may hold at most 8 credits. A request sent without a credit is a
  protocol error, and its outcome is undefined.
* The sender holds its credit count at zero for as long as ``rst_n`` is low and counts only the ``req_credit``
  pulses that follow the release. A pulse can still come at E0 to E2 after the fall, and it is not a credit. After
  the ``clk`` domain leaves reset the block gives 8 credits in 8 consecutive cycles (see Reset at the ports).

RMW requests and responses
--------------------------

``rmw_`` and ``rsp_`` use valid and ready. Once ``rmw_valid`` is high it stays high with ``rmw_data`` stable until an
edge at which ``rmw_ready`` is high. That edge is the transfer. ``rmw_ready`` may be low for any number of cycles. The
same holds for ``rsp_valid``, ``rsp_data`` and ``rsp_ready``. The only exception is a ``clk`` reset, which withdraws
an RMW or response that has not been transferred.

RMW returns
-----------

* Every edge at which ``ret_valid`` is high is one return, with ``ret_data`` sampled at the same edge. There is no
  ready, and the block takes a return at every edge outside reset, including in consecutive cycles.
* The bank returns every RMW exactly once, 1 to 32 cycles after the edge that transferred it (16 to 24 in normal
  traffic). Returns may come back in any order.
* The block keeps at most 40 RMWs outstanding, counting those transferred whose return has not yet been taken.

Latency and throughput
----------------------

The latency of an uncontended request and the sustained rates are defined and bounded in *Babusar-AFE
specification*, section Pipeline and latency.

Register port
-------------

* A high ``csr_req`` starts an access. ``csr_we`` (1 for a write), ``csr_addr`` and ``csr_wdata`` stay stable while
  ``csr_req`` is high, until the cycle in which ``csr_ack`` is high.
* ``csr_ack`` is high for exactly one ``cfg_clk`` cycle per access, and ``csr_rdata`` is valid in that cycle (0 for a
  write).
* The block ignores ``csr_req`` in the cycle in which ``csr_ack`` is high. If ``csr_req`` is high in the next cycle
  it starts a new access, so back-to-back accesses keep ``csr_req`` high and change the fields after each
  ``csr_ack``.
* An access to MERGE_EN or to an unmapped address has ``csr_ack`` high in the cycle after the one in which
  ``csr_req`` was first sampled for that access. A write to MERGE_EN takes effect at the edge that raises ``csr_ack``.
* A counter read waits for the snapshot handshake with the ``clk`` domain. Its ``csr_ack`` comes at most 8 ``cfg_clk``
  cycles after ``csr_req`` was first sampled, while ``clk`` runs and its domain is out of reset. The value is a
  snapshot taken between those two points.

Register map
============

``csr_addr`` is a byte address and every register is 32 bits wide. Every address not in the table, including one that
is not a multiple of 4, reads 0. Writes to unmapped addresses and to counters are ignored, and every access gets its
``csr_ack``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - MERGE_EN
     - RW
     - 0x000000FF
     - bits 7:0 enable folding per operation, bit n for operation n (0 add, 1 and, 2 or, 3 xor, 4 signed min, 5
       signed max, 6 unsigned min, 7 unsigned max). Bits 31:8 read 0. Reset by ``cfg_rst_n``.
   * - 0x10
     - REQ_COUNT
     - RO
     - 0
     - requests accepted
   * - 0x14
     - RMW_COUNT
     - RO
     - 0
     - RMWs transferred to the bank
   * - 0x18
     - RSP_COUNT
     - RO
     - 0
     - responses transferred
   * - 0x1C
     - FOLD_COUNT
     - RO
     - 0
     - ops carried as lanes 1 to 3 of an RMW (a group of n ops adds n - 1), counted when the RMW enters the
       output queue, so it can run ahead of RMW_COUNT while ``rmw_ready`` holds the RMW
   * - 0x20
     - DROP_COUNT
     - RO
     - 0
     - returns dropped because their group slot was not outstanding, counted when the return is taken
   * - 0x24
     - ERROR_COUNT
     - RO
     - 0
     - returns with the error bit set that matched an outstanding slot, counted when the return is taken, whether or
       not ``rsp_ready`` holds its responses

The counters are 32 bits wide, wrap, live in the ``clk`` domain and are cleared by ``rst_n``. After the block has
drained (no op in flight), each counter equals the number of its events since the last ``clk`` reset.

Where requests meet
===================

The table gives the outcome wherever requests can meet on one address or resource. "Word" means the 8-byte word of
address bits 39:3.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - ops to one word, same offset and size
     - RMWs and responses follow arrival order, with at most one RMW of the word in flight. Relaxed ops of the same
       foldable operation may fold, up to four to an RMW. Each response value is the memory value just before its
       op.
   * - 32-bit ops at byte 0 and byte 4 of one word
     - They are ordered as one word, in arrival order, and never fold together. Each RMW carries its own address bit
       2.
   * - 32-bit and 64-bit ops on one word
     - They are ordered as one word, in arrival order, and never fold together.
   * - ops to different words
     - The order of their RMWs and of their responses is free.
   * - acquire or release op and ops to other words
     - The order is free. The op issues alone and keeps its order within its word.
   * - relaxed ops of different operations on one word
     - They keep arrival order and do not fold together. A fold run stops at the first op that cannot join.
   * - a MERGE_EN write during traffic
     - Every pick in a cycle that ends at the third ``clk`` edge after the edge that raises the write's ``csr_ack``,
       or later, uses the new value. At the functional clock ratio that is every pick after the end of the
       ``csr_ack`` cycle. Which earlier picks see the old value is free.
   * - address table full (64 words in use)
     - A request to a new word waits in the ingress queue, and the requests behind it wait too, in order. Credits stop
       until entries leave the queue. Nothing is lost.
   * - a bank that would have no free sequence queue node after the current push
     - As for a full address table. The stall condition is given in *Babusar-AFE specification*, section Flow
       control and credits.
   * - a request to a word in the cycles around that word's last return
     - The request joins the word's entry or gets a new one, and is never lost or given to another word.
   * - issue window full
     - Ops stay in their sequence queues. The last four free entries are kept for words with no op in the window and
       no RMW in flight, and the oldest such word waiting for its read is read in every cycle in which its bank is
       free. A request to such a word issues with latency at most 10, plus two cycles for every older op issued from
       the ninth cycle after its acceptance, one for every younger op issued first, one for every request accepted
       during its flight to a word that an earlier request used, and one for every cycle in which ``rmw_ready`` holds
       the RMW output queue or all return credits are in use. The younger ops issued first are at most one more than
       those older ops and repeated words together. In an idle block a request is read from the copy of its push, so
       hits of other words add no cycle to it.
   * - four ops of one word in the window
     - Further ops of that word wait in its sequence queue.
   * - ``rmw_ready`` low
     - ``rmw_valid`` and ``rmw_data`` are held, picks stop once the six-entry output queue is full, and nothing is
       lost.
   * - all 40 return credits in use (for example with ``rsp_ready`` low)
     - Picks stop, the window and queues fill, and then credits stop. Every return is still taken, and at most 40
       RMWs are outstanding.
   * - group slots
     - A pick never waits for a slot. The slot number of an RMW is free, but no two outstanding RMWs carry the same
       slot.
   * - ``rsp_ready`` low
     - Responses wait in the skid buffer and the return queue, and return credits then stop the picks. Besides the
       40 groups that hold return credits, the groups already popped into the slot read, the rebuild and the skid
       buffer wait unanswered. Their number is free.
   * - return while the ``clk`` domain is in reset (edges E2 to R3)
     - Ignored, with no response and not counted.
   * - return after a ``clk`` reset whose slot is not outstanding, including at R4, the first normal edge
     - Dropped, with no response, and DROP_COUNT grows by 1.
   * - return with the error bit set
     - Every op of the group responds with error = 1 and value 0, and folded as usual. ERROR_COUNT grows by 1. The
       word's next RMW may then issue. The block does not retry.
   * - stale return (slot not outstanding)
     - Dropped, with no response and no other effect. DROP_COUNT grows by 1, and ERROR_COUNT does not, even with the
       error bit set. A slot is outstanding from the edge after its RMW's transfer until its return is taken, so a
       return for an RMW that ``rmw_ready`` still holds, or one sampled at its transfer edge, is stale.
   * - register access while ``rst_n`` is low
     - MERGE_EN and unmapped addresses are served as usual. The ``cfg_clk`` side resynchronises its view of the
       ``clk`` reset, so a counter read whose snapshot was already taken can still complete at the first three
       ``cfg_clk`` edges after ``rst_n`` falls, with a count from before the reset. From the third edge on, a counter
       read waits, is sent to the ``clk`` domain again once the ``cfg_clk`` side sees the reset end (two ``cfg_clk``
       edges after ``rst_n`` rises), and returns the count since the reset.
   * - register access while ``cfg_rst_n`` is low
     - No ``csr_ack`` from F2 on (see below). A write there is ignored. An access pending at F2 gets no
       ``csr_ack``. An access whose ``csr_req`` is held across the release is served after it.
   * - register access with both resets low
     - No ``csr_ack`` until the ``cfg_clk`` domain leaves reset. A counter read then also waits for the ``clk`` reset
       to end.
   * - counter read during traffic
     - The value lies between the counts at the edge that samples ``csr_req`` and at ``csr_ack``.

Reset at the ports
==================

Both resets are asynchronous and must stay low for at least the minimum lengths given in *Babusar-AFE
specification*, section Resets. Each can be asserted alone or with the other.

For ``rst_n``, E0 is the first ``clk`` edge after the fall and R0 the first ``clk`` edge after the rise. The domain is
in reset at the edges E2 to R3, and R4 is the first normal edge.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - port
     - around the fall and while in reset
     - after the release
   * - ``req_credit``
     - can be high at E0 to E2 and is not counted by the sender, low from the cycle after E2
     - high at the eight edges R5 to R12, then one pulse per freed entry
   * - ``req_valid``
     - a request taken at E0 or E1 is dropped with no response, and requests at E2 to R3 are ignored
     - the first request can come at R6, the edge after the first credit
   * - ``rmw_valid``
     - an RMW can still transfer at E0 to E2, and is low from the cycle after E2, withdrawing an RMW not yet
       transferred
     - high again only for requests accepted after the release
   * - ``ret_valid``
     - taken as usual at E0 and E1, ignored at E2 to R3 and not counted
     - taken from R4, and a return whose slot is not outstanding is dropped and counted
   * - ``rsp_valid``
     - a response can still transfer at E0 to E2, and is low from the cycle after E2, withdrawing one not yet
       transferred
     - high again only for requests accepted after the release
   * - ``csr_`` ports
     - counter reads wait, other accesses are served
     - see Where requests meet
   * - counters
     - cleared
     - count from 0

For ``cfg_rst_n``, F0 is the first ``cfg_clk`` edge after the fall and G0 the first after the rise. The ``cfg_clk``
domain is in reset at the edges F2 to G3, and G4 is the first normal edge. ``csr_ack`` can be high at F0 to F2 for
an access that completes, and is low in every cycle from the one after F2 to the one that ends at G4. A ``csr_req`` sampled at G4 is served with its
``csr_ack`` in the following cycle for MERGE_EN. MERGE_EN reads 0x000000FF after the reset, and ``clk`` traffic goes
on throughout.

A reset edge inside the synchroniser's setup window can be taken one edge later on silicon, and the edges above hold
in simulation. ``req_credit``, ``rmw_valid``, ``rsp_valid`` and ``csr_ack`` are known and low from the cycle after E2
(F2 for ``csr_ack``), even when every flop starts unknown. The data buses are meaningful only with their valid, and
``csr_rdata`` only with ``csr_ack``.
