Design review
=============

The architecture plan was reviewed against the requirements before design work began, by working concrete cases through it and recomputing its budgets.
Rows 1 to 12 are the faults found then, rows 13 to 16 come from a second reading of the fixed plan, row 17 was found while the reference model was written, and row 18 concerns the ECO revision's ``EPOCH`` register.
Every fix is part of the specification.
Runs are those of the top-level testbench, and model properties are those of the message model and the pipeline model described in the models document.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - On a cold start with new flows in every slice, the ninth miss stalls the miss bus, the response queues fill, and a held lookup blocks the shared request path, so the insert that would free a table entry never enters and the block deadlocks.
     - critical
     - Inserts have their own request port into each slice, and a lookup reads the SRAMs only with a response-queue slot reserved.
     - Message model, "every packet is answered and every request ends" and the deadlock check. Pipeline model, deadlock with the table full. Run ``pmt_full``.
   * - 2
     - After a random start with a slice gate closed, the slice sees no clock edge during reset and keeps random ``rsp_valid`` and ``done_valid``, which corrupt the reorder buffer and the table. Unit gates fail the same way.
     - critical
     - Every gate enable includes its domain's reset and the sweep. The reset's minimum length covers the synchronizer, the gate latch, the port register and the reset pipeline. The slice gate stays open while work is outstanding in the slice.
     - Runs ``reset_core`` and ``reset_both`` from a random two-state start. The four-state simulation after reset. Gate-level runs from random starts in sign-off.
   * - 3
     - A flush under miss traffic with the table full marks every entry stale, none is inserted, no insert-done frees them, and the first new miss stalls for ever.
     - high
     - Answered and filled entries are freed by the flush. A stale entry is freed once its answer has been delivered.
     - Message model, "every packet is answered and every request ends". Run ``flush``.
   * - 4
     - A second miss of a flow matches its entry in the cycle the answer arrives, the park lands after the broadcast has passed, and once the entry is reused the parked packet takes another flow's class.
     - high
     - Parks, direct results and broadcasts reach the reorder buffer on one in-order channel. A miss that matches in the answer's cycle takes the class directly.
     - Pipeline model, results carry their own flow's class. Run ``miss_park``.
   * - 5
     - A flow that sends a packet every cycle to one slice is requested again, because insert-done frees its entry before misses read just ahead of the write reach the table.
     - medium
     - Insert-done leaves the entry filled with key and class. A filled entry gives its class to a matching miss and is reused only when no entry is free, oldest first.
     - Message model, "one outstanding request per flow". Run ``flow_burst``, which counts engine requests per flow.
   * - 6
     - A lookup stalls after its SRAM read, the insert engine takes the idle cycle, and the lookup compares the insert's words (or X after a cycle without a read) and misses a present key.
     - medium
     - No stage after the read stalls, because a read needs a reserved response slot. The compares use the macro's output in the cycle after the read, and the project's SRAM model drives X after a cycle without a read.
     - Pipeline model, a present key is always found. Run ``backpressure``.
   * - 7
     - In a nearly full slice two displaced entries evict each other from one slot until the eighth move, and a 3-bit insertion time wraps every eight inserts, so the stash fills and entries are lost while slots are free.
     - medium
     - The victim is never in the way that the moving entry has just left. Ages come from a counter that advances every 128 inserts and are compared modulo 8, with ties broken by a rotating pointer.
     - Run ``stash_load``, which reports the load reached and the entries lost. Run ``capacity``, which fills one index set of every slice and requires exactly one loss per slice.
   * - 8
     - In the epoch change, a miss requested under the old rules and answered after the epoch write is stored under the new epoch, an untouched entry matches again after four changes, and old entries in the stash or in flight still hit.
     - high
     - The epoch write reuses the flush's drain and table update without the sweep. A full flush runs before an epoch value is reused since the last sweep. The stash is cleared when the slice sees a new epoch, and the moving entry exists only while an insert runs, which the drain waits for.
     - ECO revision runs ``epoch_inflight``, ``epoch_reuse`` and ``epoch_stash``, and the moving-entry check of ``make eco-sim``.
   * - 9
     - The stored epoch reaches the four compare sites in the read cycle, away from the way select where the margin and spare cells were kept, so the change needs more flops than allowed or lands where no room was kept.
     - medium
     - The 50 ps setup margin and the spare cells are kept at the four compare sites, the stash compare and the way select.
     - Slice timing run record with the slack of those paths. ECO revision sign-off.
   * - 10
     - ``rst_n`` falls while ``key_ready`` and ``eng_rsp_ready`` are high, the registered readies stay high until the next edge, and the parser and engine complete transfers that the logic in reset throws away. An answer on a free tag then updates an entry that was reset.
     - medium
     - Every ready output is gated by its domain's reset synchronizer flop. Answers on a tag with no outstanding request are dropped and counted (row 15).
     - Runs ``reset_core``, ``reset_ring`` and ``reset_both``, each asserted in mid-traffic with ready high. Run ``registers`` for ``DROPPED_ANSWERS``.
   * - 11
     - The locked cell ceilings are twice the estimates, and the size check allows 1.5 times that.
     - high (raised)
     - None. The ceiling only guards against a runaway synthesis, since settings alone move the count by half. The outline joins the limits at RTL freeze and binds the area, and the cell count is reported against the estimate.
     - First synthesis report. Outline goal after RTL freeze.
   * - 12
     - The top's 2% IR share holds only with realistic feed points, and a grid fed over every strap shows little.
     - observation
     - The top is fed at the bumps, 50 um apart for each rail, as source points on the M9 straps.
     - Top IR check with those sources.
   * - 13
     - An engine answer that arrives as the flush's drain ends is inserted after the sweep and stays in the cache as an entry under the new rules.
     - high
     - Once no lookup is in a slice and the miss path is empty, requested entries are marked stale first. The flush then waits for the insert-done of every answered entry before it frees entries or sweeps.
     - Message model, "no old rules in the cache after a flush". Run ``flush``.
   * - 14
     - After a core reset an engine answer to a request made before the reset is taken as the answer for a new flow that has reused its tag.
     - high
     - ``eng_rsp_ready`` is high from the end of reset through the sweep, and answers on free tags are dropped. Only ``key_ready`` waits for the sweep, so every old answer has arrived and been dropped before a new request can be made.
     - Run ``reset_core`` with an engine that is not reset. Message model, core reset and the end of the sweep.
   * - 15
     - The plan both drops and delivers an answer on a stale tag. Dropping it leaves the entry stale and its parked packets unanswered, and the block hangs.
     - high
     - Only answers on a tag with no outstanding request are dropped and counted. An answer on a stale entry is delivered to its parked packets, is not inserted, and frees the entry.
     - Run ``flush``. Message model, "parked packets wait on a live request" and "every packet is answered and every request ends".
   * - 16
     - The top's IR check states no load for the eight slices.
     - medium
     - Sign-off takes a hardened block's power from its own sign-off run by default, which includes its four SRAMs and its cells. The top's IR run must report a total current that includes all eight slices.
     - The top's power run counts each slice at its own run's 27.3 mW. That figure counts each SRAM at its Liberty power plus the specification's 3 mW, so the IR figures are conservative (the standard-cell idle power record reconciles the parts).
   * - 17
     - The way hash as first written turned bytes ``j`` and ``j+8`` of the key by the same amount in every way, so flows whose keys differ by one byte value repeated in both places (a port byte and an address byte moving together) share every index and overflow a slice after twelve of them.
     - medium
     - Bytes 8 to 12 are turned one to five places further, so that no two key bytes are turned alike in every way.
     - Reference model tests of the hash and of displacement chains. Run ``capacity``, which builds its shared-index keys from the fixed hash.
   * - 18
     - In the ECO revision a ring reset after the core has copied an ``EPOCH`` write's value, but before it has taken it, clears ``EPOCH`` and ``EPOCH_BUSY`` while the core goes on and takes the value. Software then reads ``EPOCH`` as 0 while the core uses another epoch, and can write ``EPOCH`` again while the old change runs, and the core's acknowledge of the old change is taken for the new write, whose value the core never takes.
     - high
     - ``EPOCH`` reads a copy of the core's epoch that the ring node keeps through two-stage synchronizers and a register that loads only when two samples agree. The core exports a level that is 1 while a change runs, and ``EPOCH_BUSY`` includes it. The request stays up until the copy shows the written value. The ring reset leaves the written value and the synchronizers from the core running.
     - ECO revision run ``epoch_ring_reset``, with a ring reset in every ``ring_clk`` cycle of an ``EPOCH`` write, with and without a sweep. Reference model tests of the ``EPOCH`` handshake in every order of events.

These cases were worked through and held: hits spread over the slices at two per cycle, both lanes on one slice, back-to-back misses of one flow, answers out of order, a lookup that meets a displacement under the snapshot rule, the hit latency of 11 of 16 cycles, the slice outline at 52%, the macro columns and their flips, the die size, the pin counts, the stage timing estimates at SS, idle power, and the cell count of the epoch change.
