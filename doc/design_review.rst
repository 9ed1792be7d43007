=============
Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it and
recomputing its budgets. Each finding below has a failing case, and the plan was fixed before the RTL. Runs are named
by the testbench plusargs. ``make model`` runs the Murphi models of the messages and the pipeline.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 32-bit adds to 0x1004 and 0x1000 share one address-table entry (bits 39:3). The payload and metadata words
       were full, so address bit 2 was kept nowhere. The RMW for 0x1004 went to 0x1000, and the fold could not tell
       the two ops apart.
     - high
     - Natural alignment is required. The order field is one bit inside the block, and the freed metadata bit holds
       address bit 2. A fold needs equal bit 2, and the RMW address is the word address with bit 2.
     - ``+test=directed`` (32-bit ops at bytes 0 and 4 and 64-bit ops at byte 0 of one word, every ``rmw_data``
       address, no fold across offsets, every response)
   * - R2
     - A miss took its op node and its tail from opposite banks of an alternating pair, so every miss wrote the same
       bank, and reads were allowed only in the other. A stream of distinct addresses read nothing until the table
       filled, then ran at 0.5 per cycle, with a first latency of about 73.
     - high
     - A miss writes the bank opposite the previous cycle's push, and every push reserves its tail in the bank
       opposite the node it writes.
     - ``+test=workload`` (rates at least 990 per 1,000, latency at most 9), ``+test=directed`` (two back-to-back
       misses, both at 9)
   * - R3
     - Return credits were counted from the issue, three cycles after the pick that needs them. With 31
       outstanding, four picks in a row made 35 against a 32-entry return queue, and with ``rsp_ready`` low three
       returns were lost and their words hung. Counted from the pick, the loop at a 24-cycle bank is exactly 32
       cycles, so one more stage would give 970 per 1,000.
     - high
     - The credit is taken at the pick and given back at the rebuild's pop, with 40 credits and a 40-entry return
       queue. The loop is the bank latency plus about 8 cycles.
     - ``+test=workload`` (bank at 24 cycles), ``+test=stall +seed=2`` (``rsp_ready`` low until every credit is used,
       assertions that the queue never overflows and that at most 40 are outstanding)
   * - R4
     - After a short ``clk`` reset, slots were reused from a clean state while the bank still owed returns. A stale
       return for slot 2 came 24 cycles after its issue, found a new slot 2 outstanding, gave its old value to
       another word's ops and cleared that word's in-flight flag.
     - high
     - The bank's 32-cycle return bound is an integration requirement, ``rst_n`` stays low for at least 48 ``clk``
       cycles, and returns are ignored in reset, so every owed return falls inside the reset.
     - ``+test=reset_clk +seed=6`` (reset at the minimum length in mid-traffic, 40 RMWs outstanding, bank at its
       32-cycle bound, every offset across a burst, responses against the model, DROP_COUNT checked)
   * - R5
     - An entry whose last RMW returned was freed in the cycle in which a request to its word was in lookup and hit
       it. The push then wrote a freed entry and node, so the op was lost, landed on another word, or a node was
       handed out twice.
     - high
     - The entry counts requests from the lookup (pending count) and is freed only with every count zero and no
       RMW in flight, and never in a cycle in which the lookup hits it.
     - ``+test=directed`` (arrival swept from 3 cycles before to 3 after the word's last pop), Murphi pipeline model
       (``make model``)
   * - R6
     - Word A's next op was written into the window in the cycle in which A's rank-0 entry was picked. The new entry
       kept rank 1 with no rank-0 entry ahead of it and never issued. Eight such events filled the window and
       stopped issue.
     - high
     - Rank counts only the older entries of the word that stay after this cycle's pick.
     - ``+test=directed`` (pick of A's head aligned with the write of its next op), ``+test=random +seed=9``
       (assertion that every word in the window has exactly one rank-0 entry), Murphi pipeline model
       (``make model``)
   * - R7
     - A latency figure taken as the largest latency of the run counted requests that waited behind their own word
       or a low ready, so any run that reused addresses failed it, though the requirement bounds latency only
       without contention.
     - medium
     - The figure covers uncontended requests only (word idle at acceptance, nothing withheld in flight). The
       sustained run sends distinct addresses, and contention is tested in other runs.
     - ``+test=workload``, ``+test=fold +seed=1`` (fold latencies as the specification states them)
   * - R8
     - Shown by reasoning, not by a case: a flop behind a closed clock gate would miss a synchronous reset.
     - low
     - Clock gates are forced open while their domain is in reset. The counter snapshot's gate stays shut in reset,
       since the snapshot has no reset and is read only after a new capture.
     - four-state reset simulation (no control output unknown after reset)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Reset assertion was asynchronous but drove synchronous resets. With ``rst_n`` falling just before a ``clk``
       edge, the synchroniser's output reached thousands of flops through a buffered net. Some ``rmw_data`` flops
       saw the reset at that edge while ``rmw_valid`` still loaded the next RMW, so the bank took a corrupted RMW.
       The same late change could cut a clock-gate pulse.
     - high
     - The synchroniser's output passes through two plain flops on its clock, and every synchronous reset and
       clock-gate enable comes from the last one, so the assertion is clocked and timed.
     - setup and hold of the reset net in sign-off, ``+test=reset_clk +seed=6``
   * - C2
     - Ops waiting for busy words filled the issue window and blocked a fresh word. Exchanges spread round-robin over
       eight lock addresses, with the bank at 24 cycles, filled the 32-entry window by about cycle 50. A request to a
       fresh word then waited about 20 cycles though it was uncontended.
     - medium
     - The last four free window entries are kept for words with no op in the window and no RMW in flight, and the
       read scheduler gives those words priority.
     - ``+test=full +seed=3``
   * - C3
     - A ``clk`` reset during every second counter read gave a false acknowledge or hung the register port. After one
       read both toggles were 1, the second read set the request toggle to 0, and the reset cleared the acknowledge
       toggle to 0, which looked like the answer.
     - high
     - ``rst_n`` is synchronised into ``cfg_clk`` with asynchronous assertion. While it is seen, the ``cfg_clk`` side
       holds its request toggle at 0 and ignores acknowledges, and it sends a waiting read again after the release.
     - ``+test=reset_both +seed=8``
   * - C4
     - The request and acknowledge rule of the register port was open. With a master that keeps ``csr_req`` high for
       back-to-back writes, a four-phase reading of the rule lost the second write.
     - medium
     - ``csr_ack`` is high for one cycle per access, the request fields are held until then, and ``csr_req`` high in
       the next cycle starts a new access.
     - ``+test=csr +seed=5``

Found by the protocol model
===========================

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Nothing stopped requests when the nodes ran out. A request to A and then two back-to-back requests to B left
       the second push of B with no free node in the bank opposite its tail. At full size a sender streaming to a
       few words with slow RMWs fills the 512 nodes in about 560 cycles, and the op is lost or a node is handed out
       twice.
     - high
     - A request waits in the ingress queue, and credits stop, while either bank would have no free node after this
       cycle's push.
     - ``+test=full +seed=3`` (both banks nearly full, credits stop, traffic resumes), pipeline model variant 4
   * - M2
     - With the window count raised at the window write and the queued count lowered at the read select, a word
       whose only op was in the payload read showed every count zero. Its entry was freed with the head naming the
       node just read, and a miss to a new word could take the entry and carry the op under the wrong address.
     - high
     - The window count rises at the read select, so every op is counted in one count from lookup until its return
       is queued.
     - ``+test=directed`` (63 entries busy, a new word's lookup swept over the 6 cycles after a lone read), pipeline
       model variant 3
   * - M3
     - ``req_credit`` can pulse on the two normal edges after ``rst_n`` falls. A sender that cleared its count at
       the fall counted such a pulse, sent a request into the reset, and after the release held 9 credits against
       8 ingress entries, so the ingress queue overflowed.
     - high
     - The sender holds its credit count at zero while ``rst_n`` is low and counts only the pulses after the
       release.
     - ``+test=reset_clk +seed=6`` (fall in each of the cycles around a freed entry, exactly 8 credits after the
       release), message model variant 2

Review of the landed design
===========================

The frozen design was read again after its first routed run (R10). These findings change the flow and the
constraints, not the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``scan_en`` was timed in no signed-off mode. ``func`` held it at 0, ``shift`` at 1, and the flow had a
       setup false path on it. At 100 MHz its tree must settle at every SE pin within the shift cycle that follows
       its 4 ns port budget, and nothing checked it (about 3 ns of tree in R5).
     - medium
     - ``shift`` leaves ``scan_en`` free, so its transitions are timed at the shift clock from the port to every
       SE pin. The flow times it to the same bound (4 ns at the port, 10 ns in all) in place of the false path.
     - sign-off slack in ``shift``; R10's routed tree reads 4,747 ps of arrival against 10,012 ps in the flow
       (probe on R10's global route)
   * - F2
     - The outline was computed again from each synthesis's cell area, so an RTL change allowed after freeze
       could move the die.
     - low
     - The floorplan takes the frozen outline as fixed numbers (488 rows, a 263.52 x 131.76 um core, a
       267.84 x 133.92 um die), and the floorplan check holds the die to at most 35,870 um2.
     - ``scripts/check_floorplan.tcl`` in CI
   * - F3
     - CI took about 36 minutes against an aim of 20.
     - low
     - Fixed. The function checks run beside the flow and take about 9 minutes. The long pole was the flow:
       synthesis about 6 minutes and the timing- and routability-driven global placement 24 to 30 minutes (a clean
       clone of ``830bfbd`` took 47 minutes in all, beside a full flow run on the same machine). CI now places in
       a build folder of its own without the timing and routability drives, since none of its checks of the placed
       database judges slack (the sign-off's early run judges constraints and taps only): on R15's database that
       global placement took 1 min 34 s at 8 threads, against 31 minutes with both drives (R14).
     - a dry run of CI on a clean clone of ``7b45d69``: 4 passed, 0 failed, 1,063 s, beside two flow runs
   * - F4
     - The placed design of R6 looked uniformly packed in the north band, which raised the question whether the
       placement density target of 0.62 packs the logic tighter than it needs.
     - low
     - At placement the cells fill 54% of the area that the macros and their halos leave free (13,826 of
       25,556 um2 in R10), so the target of 0.62 let the placer pack the north band to 62% and leave the
       channels beside the south macros nearly empty. The target is now 0.58, which still leaves room for the
       tree and the repair buffers (about 8% more area). The M2 markers themselves, read against R10's cells
       in record R13, lie inside cells rather than between them (5% within 60 nm of a cell edge, against 19% of
       random points), and five masters hold a quarter of them; synthesis and repair now leave those out.
     - run R12 (placement density and the router's first pass); record R13 (where the M2 markers lie, trial T6)
   * - F5
     - The tree stage's scan restitch reconnected the first pin on the way from a chain's last flop to
       ``scan_out``. Where that was a buffer that also fed logic, the logic moved onto the chain's new last flop
       (R14: 9 registers differ in the sign-off's equivalence, and every gate-level run of the final netlist
       fails).
     - high
     - The restitch reconnects only the input of the cell that drives the port's own net, and the tree stage
       stops if the source of any functional input changes while the chains are stitched.
     - the stage's own comparison, seen to keep 205,138 sources with the fix and to stop on the old code on R14's
       placed database (record R14); run R15, where the stage kept 205,138 sources, the sign-off's equivalence
       proved all 19,668 registers and every gate-level run of the final netlist passed (record R15)
   * - F6
     - ``global_connect`` skips do-not-touch cells, and the tree's cells are marked so that repair leaves them,
       so the tree's 3,099 buffers had no supply nets (R14: 6,198 pins in the sign-off's grid check).
     - high
     - The tree, final and ECO stages connect supplies with the marks lifted and stop if any supply pin is left
       on no net.
     - the stages' own count, seen to find 6,198 pins and then none on R14's final database, and one pin taken
       off again (record R14); run R15, where the sign-off's grid check found no supply pin on no net (record
       R15)

Read order of fresh words
=========================

Faults of the RTL found at the ports after a layout was signed off are listed here. The repairs of G1 and G5 changed
the read scheduler, so they were reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A fresh word whose op missed its copy cycle, because the window was full after an ``rmw_ready`` stall, was
       read only in a cycle with no new word. A stream of 3,000 new words at one per cycle, with ``rmw_ready`` low for
       the first 53 acceptances, left the 54th request waiting 2,999 cycles behind 2,946 younger ops.
     - high
     - Fresh words are read oldest first, by an age matrix over the 64 table entries, and the copy serves the new
       word only when it is the oldest.
     - ``+test=fresh_stream +seed=10``, which also fails with the matrix held at index order
   * - G2
     - With the oldest eligible fresh word granted, a younger one was read in every cycle in which a push held the
       oldest one's bank. With ``rmw_ready`` 3 cycles high and 1 low, 18 younger ops passed one request (latency 75
       with 31 older ops issued first). With every ready high, a word released with an op queued in the middle of a
       stream of new words left each later new word in the bank pushed in the cycle after, so every second one was
       passed by a younger word (186 of 435 requests at latency 12 against 11 allowed).
     - medium
     - Only the oldest fresh word is read, and no word is read while a push holds its bank. A head being pushed is
       readable from the next cycle, so a new word does not hold back the reads of busy words in its push cycle.
     - ``+test=fresh_stream +seed=10`` (dense back-pressure)
   * - G3
     - A return for the slot of an RMW that ``rmw_ready`` still held was taken as its return, since the slot was
       marked outstanding at the issue into the output queue. The op was answered from it, DROP_COUNT stayed 0, and
       the real return was dropped later.
     - low
     - The slot is marked outstanding at the edge after the transfer of its RMW.
     - ``+test=errors +seed=4`` (last eight rounds)
   * - G4
     - The age matrix costs 2,016 flops. Synthesis gives 92,511 cells against 85,426, and the cells as the floorplan
       counts them start at 58.5% of the frozen outline against 55.2% (the frozen netlist's 54% is unchanged).
     - medium
     - None in this change. A cheaper order, such as one queue of waiting entries per bank with one-hot heads, is
       open. The layout of the new netlist is judged by its own run.
     - run R19 (synthesis, placement and the route); run R20 (the sign-off, SIGNOFF PASS)
   * - G5
     - G2's fix left the read port idle in every cycle in which a push held the bank of the oldest fresh word. With
       one request in ten to the word before it, lost reads built a backlog of fresh words that filled the address
       table. ``+test=repeat_rate +seed=11`` gave 818 requests per 1,000 cycles on that RTL.
     - high
     - In such a cycle the round-robin grant reads another word, with the room above the last four entries. The
       oldest fresh word keeps its priority, and the bound of the interface's row "issue window full" now counts the
       younger ops that this lets pass.
     - ``+test=fresh_stream +seed=10``, its rate at the end and its bound; run R23 (the layout, SIGNOFF PASS)
