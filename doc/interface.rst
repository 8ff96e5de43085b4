Interface of Harnosand-FLC
==========================

This document gives what is seen at the ports and registers of ``flc_top`` and ``flc_slice``.
It is complete enough to verify the block from, and the testbench and the reference model are written against it.
Timing budgets are in the specification's limits and in the constraints, and are not repeated here.

Conventions
-----------

Every link is valid/ready.
A transfer happens at a rising edge of its clock where valid and ready are both high.
A valid output stays high, with its data unchanged, until the transfer.
Every output of ``flc_top`` and ``flc_slice`` comes straight from a register, apart from the ready outputs described under resets.
A cycle count from event A to event B counts the rising edges of ``clk`` after A up to and including the edge where B is first seen.

Top ports
---------

Key link from the parser (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =========  =====  ============================================================
Port              Direction  Width  Meaning
================  =========  =====  ============================================================
``key_valid``     in         2      Bit 0 offers lane 0, bit 1 offers lane 1 (only with bit 0)
``key_ready``     out        1      Both lanes are taken when high
``key_tuple0``    in         104    Lane 0 five-tuple (older packet)
``key_tuple1``    in         104    Lane 1 five-tuple
``key_seq0``      in         16     Lane 0 sequence number, returned with its result
``key_seq1``      in         16     Lane 1 sequence number
================  =========  =====  ============================================================

A transfer needs ``key_valid[0]``.
``key_valid == 2'b10`` is illegal and is ignored by the block.
The five-tuple layout is source address ``[103:72]``, destination address ``[71:40]``, source port ``[39:24]``, destination port ``[23:8]`` and protocol ``[7:0]``.
The block compares keys as 104-bit values and attaches no meaning to the fields apart from the hashes below.
Sequence numbers are opaque and need not be unique.

Result link to the action stage (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =========  =====  ============================================================
Port              Direction  Width  Meaning
================  =========  =====  ============================================================
``res_valid``     out        2      Bit 0 offers result lane 0, bit 1 lane 1 (only with bit 0)
``res_ready``     in         1      Both offered lanes are taken when high
``res_seq0``      out        16     Sequence number of the lane 0 result
``res_seq1``      out        16     Sequence number of the lane 1 result
``res_class0``    out        16     Classification of lane 0
``res_class1``    out        16     Classification of lane 1
``res_hit0``      out        1      Lane 0 was answered by the cache
``res_hit1``      out        1      Lane 1 was answered by the cache
================  =========  =====  ============================================================

Results leave in exactly the order in which their keys were accepted, lane 0 before lane 1 within a transfer.
A result transfer carries one or two results and need not pair results the way their keys were paired.
``res_hit`` is 1 when a slice lookup found the key, and 0 when the class came through the pending-miss table (an engine answer, a packet parked on a request, or a match on an answered or filled entry).

Engine request and response (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =========  =====  ==========================================================
Port                Direction  Width  Meaning
==================  =========  =====  ==========================================================
``eng_req_valid``   out        1      A classification request is offered
``eng_req_ready``   in         1      The engine takes it
``eng_req_key``     out        104    Key to classify
``eng_req_tag``     out        3      Pending-miss table entry that waits for the answer
``eng_rsp_valid``   in         1      An answer is offered
``eng_rsp_ready``   out        1      The block takes it
``eng_rsp_tag``     in         3      Tag of the request being answered
``eng_rsp_class``   in         16     Classification
==================  =========  =====  ==========================================================

The block never offers a request in the cycle after a request transfer, so requests are at least two cycles apart.
The engine answers every request exactly once, within 24 cycles of its transfer, in any order.
``eng_rsp_ready`` is high in every cycle in which the core is out of reset, the initial sweep and flushes included, and every answer is taken in the cycle it is offered.
An answer on a tag with no outstanding request (a free, answered or filled entry) is dropped and counted in ``DROPPED_ANSWERS``.
An answer on a stale entry is delivered to the packets parked on it, is not inserted, and then frees the entry.

Register ring (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =========  =====  ==========================================================
Port                Direction  Width  Meaning
==================  =========  =====  ==========================================================
``ring_clk``        in         1      Ring clock, asynchronous to ``clk``
``ring_rst_n``      in         1      Ring reset, active low
``ring_node_id``    in         4      Strap, this node's address on the ring
``ring_in_valid``   in         1      A flit arrives
``ring_in_resp``    in         1      0 for a request, 1 for a response
``ring_in_write``   in         1      1 for a write request
``ring_in_node``    in         4      Node addressed by a request, or that made a response
``ring_in_addr``    in         8      Register address
``ring_in_data``    in         32     Write data, or read data of a response
``ring_out_valid``  out        1      A flit leaves
``ring_out_resp``   out        1      As ``ring_in_resp``
``ring_out_write``  out        1      As ``ring_in_write``
``ring_out_node``   out        4      As ``ring_in_node``
``ring_out_addr``   out        8      As ``ring_in_addr``
``ring_out_data``   out        32     As ``ring_in_data``
==================  =========  =====  ==========================================================

The ring carries one flit per ``ring_clk`` cycle and has no back-pressure.
Every flit leaves the node exactly two ``ring_clk`` cycles after it arrives, so the node delays the ring by two stages.
A request whose ``ring_in_node`` equals ``ring_node_id`` is carried out, and leaves as a response with ``resp`` 1, the same ``write``, ``node`` and ``addr``, and ``data`` holding the read value (for a write, the value written).
Every other flit, responses included, leaves unchanged.
A cycle without ``ring_in_valid`` leaves as a cycle without ``ring_out_valid``.

Clock, reset and test (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =========  =====  ==========================================================
Port                Direction  Width  Meaning
==================  =========  =====  ==========================================================
``clk``             in         1      Core clock
``rst_n``           in         1      Core reset, active low
``scan_en``         in         1      Scan shift enable, 0 in functional mode
``scan_in``         in         72     Scan chain inputs
``scan_out``        out        72     Scan chain outputs
==================  =========  =====  ==========================================================

Chains 0 to 55 belong to the slices, seven each, slice ``s`` owning chains ``7s`` to ``7s+6``.
Chains 56 to 70 are the top's own ``clk`` chains and chain 71 its ``ring_clk`` chain.
In functional mode ``scan_out`` has no meaning and ``scan_in`` is ignored.

Registers
---------

Registers are reached over the ring at the node's address.
Addresses not listed read as 0 and ignore writes.
Counters are 32 bits wide, count in the core domain, wrap at the top, and are cleared by the core reset.
They are read through a snapshot: a write of 1 to ``CTRL.SNAPSHOT`` copies all counters in one ``clk`` cycle, and reads return the copy.

=======  ===================  ======  =================================================================
Address  Name                 Access  Contents
=======  ===================  ======  =================================================================
0x00     ``ID``               RO      0x464C4301
0x01     ``CTRL``             WO      Bit 0 ``FLUSH``: 1 starts a flush. Bit 1 ``SNAPSHOT``: 1 takes a counter snapshot. Reads 0
0x02     ``STATUS``           RO      Bit 0 ``FLUSH_BUSY``, bit 1 ``SNAPSHOT_BUSY``, bit 2 ``CORE_READY``
0x03     ``SCRATCH``          RW      32 bits for the software's own use, cleared by the ring reset
0x08     ``LOOKUPS``          RO      Keys accepted
0x09     ``HITS``             RO      Results returned with ``res_hit`` 1
0x0A     ``MISSES``           RO      Lookups that missed in their slice
0x0B     ``ENGINE_REQUESTS``  RO      Requests transferred to the engine
0x0C     ``DROPPED_ANSWERS``  RO      Engine answers dropped on a tag with no outstanding request
0x0D     ``INSERT_LOSSES``    RO      Entries dropped because a slice's stash overflowed
0x0E     ``FLUSHES``          RO      Flushes completed, the sweep after reset not counted
=======  ===================  ======  =================================================================

``CORE_READY`` is 1 when the core is out of reset and its initial sweep has ended.
For a ``FLUSH`` written since the last ring reset, ``FLUSH_BUSY`` is 1 from the write until the flush has ended in the core.
``SNAPSHOT_BUSY`` is 1 from a ``SNAPSHOT`` write until the copy is taken.
While ``SNAPSHOT_BUSY`` is 1, or while ``CORE_READY`` is 0, the counter addresses read as 0.
A ``FLUSH`` or ``SNAPSHOT`` write while the same command is busy, or while ``CORE_READY`` is 0, is ignored.
A write with both bits set starts both.
``ID``, ``STATUS`` and ``SCRATCH`` read at any time.

Behaviour at the ports
----------------------

Lookups
~~~~~~~

Each accepted key gets exactly one result, in acceptance order.
The result's class is the engine's answer for that key under the rules in force when the answer was requested, either through the cache (hit) or through the pending-miss table (miss).
Without contention a hit reaches ``res_valid`` at most 16 cycles after its key transfer.
With both lanes offered every cycle, hits spread so that the two lanes of each transfer go to different slices, and ``res_ready`` held high, the block takes two keys in every cycle.
The slice of a key is the exclusive OR of bits ``[74:72]``, ``[42:40]``, ``[26:24]``, ``[10:8]`` and ``[2:0]``.
``key_ready`` falls when the reorder buffer cannot take two more results, during a flush, during the initial sweep and in reset.

Misses
~~~~~~

A key that misses in its slice goes to the pending-miss table.
If the table holds the same key as requested, answered or filled, no new request is made: a requested entry parks the packet until its answer arrives, and an answered or filled entry gives its class at once.
Otherwise the key takes a free entry, or else the oldest filled one, and one engine request is made with that entry's tag.
Filled entries are ordered by the cycle in which their insert finished, and of entries filled in the same cycle the one with the lower tag is older.
At most one request for a key is outstanding at a time, apart from a stale one left by a flush.
When no entry is free or filled, misses wait, and in time ``key_ready`` falls.
An answer is delivered to every packet parked on its tag and is inserted into the key's slice, where it displaces older entries if needed.
The entry then stays filled, with key and class, until it is taken for another key or freed by a flush.

Flush
~~~~~

A write to ``CTRL.FLUSH`` stops key intake within 3 ``ring_clk`` periods plus 8 ``clk`` periods of the flit's arrival.
The block then waits until no lookup and no miss is in flight, marks every requested entry stale, waits for the insert of every answered entry to finish, frees answered and filled entries, sweeps every slice (256 cycles, every way and the stash cleared) and resumes intake.
Results of keys accepted before the flush keep coming during it.
A packet parked on a stale entry gets that entry's answer, which was requested under the old rules.
Every key accepted after intake resumes gets the class of rules in force at the ``FLUSH`` write or later, so the control plane changes the engine's rules before it writes ``FLUSH``.
The same sweep runs after the core reset, and ``key_ready`` stays low until it ends.

Requests that meet on one resource
----------------------------------

===================================================  ==============================================================================================
Case                                                 Outcome
===================================================  ==============================================================================================
Both lanes of one transfer go to one slice           Both are looked up, lane 0 first, at the cost of one cycle of intake at most
Both lanes carry the same key and miss               One entry is allocated for lane 0, lane 1 parks on it, one engine request
A lookup meets an insert or a move of its key        The lookup sees the table, stash and moving entry as they stand in its read cycle and always finds a present key. Whether a key being inserted is found is free, and either way the class is the answer's
A miss reaches the table as its key's answer does    The miss takes the answer's class directly and is not parked
A miss matches an answered or filled entry           The class is returned at once with ``res_hit`` 0
A flush meets outstanding misses                     Packets parked on requested entries get the old answer, the entry turns stale and is freed after that answer
An answer arrives on a tag with no request           Dropped, ``DROPPED_ANSWERS`` counts it
Two packets of one flow miss back to back            One engine request, the second packet parks
Several answered entries wait for their inserts      Inserted one at a time over one bus to all slices, lowest tag first, at most one every two cycles
A snapshot meets counting in the same cycle          The copy holds the counts as of the end of the cycle before the copy; the order is fixed, not free
===================================================  ==============================================================================================

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain, each asserted asynchronously and released through its synchronizer.
A reset of one domain alone clears that domain only.

=======================  ====================================================================================================
Reset                    Effect
=======================  ====================================================================================================
``rst_n`` alone          ``key_ready``, ``eng_rsp_ready``, ``res_valid`` and ``eng_req_valid`` fall as it asserts. Every key, result, miss, request and counter in flight is lost. The cache is swept after release. The ring keeps running. An outstanding ``FLUSH`` or ``SNAPSHOT`` is dropped, and ``STATUS`` shows neither busy within 4 ``ring_clk`` cycles of the assertion
``ring_rst_n`` alone     ``ring_out_valid`` falls as it asserts and flits arriving in reset are lost. ``SCRATCH`` clears. The core keeps running. A command not yet seen by the core is lost; one already running completes. A flush that the core has already accepted runs to its end while ``FLUSH_BUSY`` reads 0, apart from one ``ring_clk`` cycle in which it can read 1 as that flush ends, and a ``FLUSH`` written while it runs is ended with it
Both                     Both of the above
=======================  ====================================================================================================

Each reset must be held for at least 4 ``ring_clk`` periods plus 8 ``clk`` periods, which is 93 ``clk`` cycles and 5 ``ring_clk`` cycles at the functional periods and 12 cycles of each clock in ``shift``.
That covers the reset synchronizer, the clock gate latch, the slice port register, the reset pipeline into the slices and the handshakes between the clocks.
In the first cycle after ``rst_n`` is released no port accepts a transfer, ``eng_rsp_ready`` rises within 5 ``clk`` cycles of release (two synchronizer stages, the reset stage of the units and the ready register), and ``key_ready`` rises when the sweep ends, at most 300 cycles after release.
The ring node accepts flits from the third ``ring_clk`` cycle after ``ring_rst_n`` is released, and flits that arrive in the first two cycles are lost, so the rule that a flit leaves two cycles after it arrives holds from the third cycle on.
The engine is not reset with the core. It offers every answer within 24 cycles of its request, whether or not ``eng_rsp_ready`` is high, and holds it until it is taken. A reset lasts at least 93 cycles, so every answer to a request made before the reset is offered by its release. All of them (at most 8) are taken in the first 12 cycles after release, during the sweep, and dropped as answers on free tags.

Slice ports
-----------

``flc_slice`` is a hardened partition placed eight times.
Every port is registered next to its pin inside the slice, so every path across its edge runs from register to register.

==================  =========  =====  ==========================================================
Port                Direction  Width  Meaning
==================  =========  =====  ==========================================================
``req_valid``       in         1      Lookup request
``req_ready``       out        1      Lookup request can be taken
``req_key``         in         104    Key
``req_tag``         in         6      Reorder buffer index, returned with the response
``ins_valid``       in         1      Insert request
``ins_ready``       out        1      Insert request can be taken
``ins_key``         in         104    Key
``ins_class``       in         16     Class
``ins_tag``         in         3      Pending-miss table entry, returned on ``done_tag``
``rsp_valid``       out        1      Lookup response
``rsp_ready``       in         1      Response can be taken
``rsp_hit``         out        1      Key found
``rsp_class``       out        16     Class when found
``rsp_tag``         out        6      Request's tag
``rsp_key``         out        104    Request's key, for the miss path
``done_valid``      out        1      An insert has finished, one cycle, without back-pressure
``done_lost``       out        1      With ``done_valid``, the insert ended by dropping an entry for a full stash
``done_tag``        out        3      Its tag
``ctl_flush``       in         1      One-cycle pulse that starts a sweep
``ctl_busy``        out        1      A lookup, insert or sweep is in the slice
``ctl_spare``       in         4      Reserved, tied low
``clk``             in         1      Clock, gated at the top
``rst_n``           in         1      Synchronous reset, active low, from the top's reset pipeline
``scan_en``         in         1      Scan shift enable
``scan_in``         in         7      Scan chain inputs
``scan_out``        out        7      Scan chain outputs
==================  =========  =====  ==========================================================

``req_ready`` and ``ins_ready`` come from registers, and a transfer is valid and ready high at the same edge, as on every other link.
Responses leave in request order.
An insert of a key already present updates its class in place.
``done_valid`` follows the insert's last SRAM write and is never held back.

ECO revision
------------

The ECO revision adds a 2-bit epoch to the hit rule, so that a change of ACL rules can retire old results without sweeping the cache.
Everything above holds for it, with the changes below.

=======  ===================  ======  =================================================================
Address  Name                 Access  Contents
=======  ===================  ======  =================================================================
0x02     ``STATUS``           RO      As in the base, and bit 3 ``EPOCH_BUSY``
0x10     ``EPOCH``            RW      Bits ``[1:0]``: the core's epoch as the ring node sees it, 0 while ``CORE_READY`` is 0. Other bits read 0. A write of bits ``[1:0]`` asks for a change of epoch
=======  ===================  ======  =================================================================

Epoch register
~~~~~~~~~~~~~~

``EPOCH`` reads a copy of the core's epoch that the ring node keeps in the ring domain, and never the written value itself.
The copy follows a change of the core's epoch on the third or fourth ``ring_clk`` edge after the first edge that follows the change, which is 3 to 5 ``ring_clk`` periods (at most 100 ns) later, and it never shows a value between the old epoch and the new one.
Whenever ``CORE_READY`` is 1 and ``EPOCH_BUSY`` is 0, ``EPOCH`` equals the epoch under which the core looks up and inserts, apart from the few ``ring_clk`` cycles in which a core reset has not yet reached ``CORE_READY``.
While ``EPOCH_BUSY`` is 1, ``EPOCH`` reads either the epoch from before the change or the new one.

A write to ``EPOCH`` is accepted only while ``CORE_READY`` is 1 and ``EPOCH_BUSY`` is 0, and is ignored otherwise.
An accepted write holds bits ``[1:0]`` for the core and sets ``EPOCH_BUSY``, so a ``STATUS`` read in the next flit shows it.
``EPOCH_BUSY`` stays 1 until the core has taken the value and ``EPOCH`` shows it.
It is also 1 while the core runs an epoch change whose request a ring reset has dropped.

Epoch change
~~~~~~~~~~~~

The core's epoch is 0 after the core reset.
An accepted ``EPOCH`` write stops key intake within 3 ``ring_clk`` periods plus 8 ``clk`` periods of the flit's arrival, as a flush does.
The block then waits until no lookup and no miss is in flight, marks every requested entry stale, waits for the insert of every answered entry to finish and frees answered and filled entries.
The core then takes the written value as its epoch.
If the written value has been the core's epoch at any time since the last sweep, the current value included, the slices are then swept as in a flush and ``FLUSHES`` counts it.
Otherwise nothing is swept.
Intake resumes once the change, and its sweep if there is one, has ended.
A ``FLUSH`` and an ``EPOCH`` write run in the order in which the core sees their requests, flush first when it sees both in one cycle, each with its own stop of intake, and intake can resume for a few cycles between them.
A ``FLUSH`` seen while a change with a sweep runs is ended by that sweep, so there is one stop of intake and one sweep, and ``FLUSHES`` grows by one.
A ``FLUSH`` seen while a change without a sweep runs is run after the change.
When the flush runs first, the ``EPOCH`` write is judged against the epochs used since the flush's sweep, so a write of the present value still sweeps a second time.

Once the core has taken the new epoch, a lookup hits only an entry that was written under it.
An entry written under another epoch counts as a miss, and its slot is free for a later insert.
Each slice clears its stash in the cycle after it sees a new epoch, since every stash entry then belongs to an older one.
A packet parked on a requested entry at the write still gets that entry's answer, which is not inserted.
Every key accepted after intake resumes gets the class of rules in force at the ``EPOCH`` write or later.

In the slice, ``ctl_spare[1:0]`` carries the core's epoch and ``ctl_spare[3:2]`` stays tied low.
The top changes ``ctl_spare`` only while no lookup or insert is in the slice.
Every word that the insert engine writes carries the epoch in its bits ``[125:124]``.

Handshake and resets
~~~~~~~~~~~~~~~~~~~~

The handshake between the ring node and the core passes through the phases below, for a write of the value W at the epoch E.
The last column gives the outcome of a ring reset that asserts in the phase.

.. list-table::
   :header-rows: 1
   :widths: 13 35 7 9 9 27

   * - Phase
     - Ring node and core
     - Core's epoch
     - ``EPOCH``
     - ``EPOCH_BUSY``
     - Ring reset in this phase
   * - Write accepted
     - The node holds W and raises its request, which the core has not yet seen
     - E
     - E
     - 1
     - The write is lost and the core keeps E. After the reset ``EPOCH`` reads E and ``EPOCH_BUSY`` 0
   * - Request seen
     - The core copies W into its own register and stops intake, within the bound above unless a flush is running
     - E
     - E
     - 1
     - The core completes the change without an acknowledge. After the reset ``EPOCH_BUSY`` is 1 until the change has ended and ``EPOCH`` shows W
   * - Drain
     - The block drains lookups and misses and updates the pending-miss table
     - E
     - E
     - 1
     - As for a reset in the phase before
   * - Taken
     - The core's epoch becomes W, and the slices use it from then on. The core raises its acknowledge at once, or at the end of the sweep
     - W
     - E, then W
     - 1
     - The core keeps W and completes any sweep. After the reset ``EPOCH`` reads W, and ``EPOCH_BUSY`` is 1 until the sweep has ended
   * - Acknowledge
     - The node sees the acknowledge with ``EPOCH`` showing W and drops its request
     - W
     - W
     - 1
     - The core keeps W. After the reset ``EPOCH`` reads W and ``EPOCH_BUSY`` 0
   * - Busy falling
     - The core sees the request fall and drops its acknowledge, and the node sees the acknowledge fall
     - W
     - W
     - 1, then 0
     - As for a reset in the phase before

The ring reset drops the node's request, but it leaves the written value and every synchronizer from the core into the ring running.
So from the first flit that the node takes after the reset, ``CORE_READY``, ``EPOCH_BUSY`` and ``EPOCH`` describe the core by the rules above, and a change that the reset cut off shows as busy until it has ended.
This holds because the reset lasts at least 4 ``ring_clk`` periods plus 8 ``clk`` periods, which is longer than the core needs to see the request fall and the ring needs to see a change that the core started before that.
The core can still see the request in its first few ``clk`` cycles of a ring reset, and then takes the written value as in the second row.

A core reset drops the change in any phase and sets the core's epoch to 0.
As for ``FLUSH``, ``STATUS`` shows ``CORE_READY`` 0 and ``EPOCH_BUSY`` 0 within 4 ``ring_clk`` cycles of the assertion, and ``EPOCH`` reads 0 from then on until a later write has been taken.

=======================  ====================================================================================================
Reset                    Effect in the ECO revision
=======================  ====================================================================================================
``rst_n`` alone          As in the base. An ``EPOCH`` write is dropped as described above, and the core's epoch becomes 0
``ring_rst_n`` alone     As in the base. ``SCRATCH`` clears and ``EPOCH`` does not. An ``EPOCH`` write ends as the table of phases gives
Both                     Both of the above
=======================  ====================================================================================================

Software changes the epoch as follows:

* It changes the engine's rules, then writes ``EPOCH`` while ``STATUS`` shows ``CORE_READY`` 1 and ``EPOCH_BUSY`` 0.
* It reads ``STATUS`` until ``EPOCH_BUSY`` is 0, and then reads ``EPOCH``, which holds the value written unless a reset came in between.
* After a ring reset it waits until ``CORE_READY`` is 1 and ``EPOCH_BUSY`` is 0, reads ``EPOCH``, and writes the wanted value again if ``EPOCH`` differs from it.
* After a core reset the epoch is 0 and the cache has been swept, and software writes the wanted value again once ``CORE_READY`` is 1.
