Harnosand-FLC specification
===========================

Harnosand-FLC is the exact-flow cache in front of the ACL classifier of one router ingress pipeline.
It takes two IPv4 five-tuple keys per cycle, looks them up in eight cuckoo-hash slices and returns a 16-bit classification per key in packet order.
Misses go to the decision-tree engine outside the block, and its answers are inserted into the cache.
Ports and registers are specified in the interface document, and this document gives the structure behind them.

Levels and units
----------------

The block is built as two levels.
``flc_slice`` is a hardened partition placed eight times (``u_slice_0`` to ``u_slice_7``), and ``flc_top`` holds the slices and the top's own logic.

==================  =======  =========================================================================================
Unit                Level    Contents
==================  =======  =========================================================================================
Ingress             top      Key port registers, slice-select hash, reorder buffer allocation, lane registers
Dispatch            top      2-to-8 crossbar and a two-entry queue in front of each slice
Lookup              slice    Four way hashes, one read of all four SRAMs, four key compares, stash and moving-entry compare, way select, response queue
Insert engine       slice    Insert queue, presence check, cuckoo placement with up to 8 moves and the stash
Response collect    top      Slice response registers, hits into the reorder buffer, misses onto the miss bus
Pending-miss table  top      8 entries, one match-and-allocate per cycle, in-order channel to the reorder buffer
Miss queue          top      Engine requests, at most one every two cycles
Reorder buffer      top      64 entries in flops, retires two per cycle in order
Ring node           top      Flit pass-through, control and status registers, counter snapshot
Flush control       top      Drain, pending-miss table update and sweep, after reset and on ``CTRL.FLUSH``
==================  =======  =========================================================================================

Main sizes
----------

The number of ways per slice is the RTL parameter ``WAYS``.
It is planned at 4, and any value from 3 to 5 is accepted once synthesis has given the cell count.
Each way is one SRAM, so at 4 ways a slice holds 4 SRAMs and the block 32.
A slice holds ``256 * WAYS`` entries in its ways and 8 more in its stash, which gives 1,024 flows per slice and 8,192 per block at 4 ways.

===============================  ============  ======================================================
Item                             Per slice     Block
===============================  ============  ======================================================
SRAMs (``fakeram_256x128``)      4             32
Capacity                         1,024 flows   8,192 flows
Standard cells (estimate)        about 21,000  about 184,000, of which about 16,000 are the top's own
Cell ceiling in the limits       42,000        32,000 for the top's own cells
===============================  ============  ======================================================

The cell estimates are checked against the first synthesis.
The ceilings are twice the estimates and only guard against a runaway synthesis.

The slice outline follows from the macros and the cells at 52% utilization.
The macro is 16.72 by 84 um (1,404 um2), so the four macros take 5,618 um2.
At an average of 0.14 um2 a cell (about a sixth of the cells are scan flops of 0.36 um2, and the rest average 0.10 um2), 21,000 cells take 2,940 um2.
The sum, 8,558 um2, fills 52% of 16,460 um2.
The macros stand two high in each column, which sets the height to 2 x 84 = 168 um plus a 7 um strip along the port edge, or 175 um.
The width is then 16,460 / 175 = 94 um, and the slice outline is 94 by 175 um.

The die follows from the slices.
Four slices side by side with three channels of 10 um take 4 x 94 + 3 x 10 = 406 um, and 7 um at the west and east edges for the pin rows make 420 um.
Two slices and the 50 um band take 2 x 175 + 50 = 400 um, and 5 um at the north and south edges make 410 um.
The die is therefore 420 by 410 um (0.172 mm2).
The top's own cells take 2,200 to 3,700 um2, depending on how many of them are flops, which is under a fifth of the band.
The band's size is set by its wiring, not by its cells.
These areas rest on the cell estimates and on the macro's abstract, and are estimates until the first placement.

Entry format
------------

Each slice has ``WAYS`` ways (4), each a 256-word by 128-bit single-port SRAM behind the wrapper ``flc_sram``.
A word is laid out as follows.

=========  =======  ===================================================================
Bits       Field    Meaning
=========  =======  ===================================================================
103:0      key      Five-tuple
119:104    class    Classification
120        valid    Entry holds a key
123:121    age      Value of the slice's age counter when the entry was written by an insert
127:124    spare    Written as 0 by an insert, kept by a move
=========  =======  ===================================================================

Hashes
------

The slice of a key is ``key[74:72] ^ key[42:40] ^ key[26:24] ^ key[10:8] ^ key[2:0]``.
Within a slice, the word index of way ``w`` is

``index_w = C_w ^ XOR over j = 0..12 of rotl8(key[8j+7:8j], (j * (2w+1) + (j / 8) * (w+1)) mod 8)``

with ``C = {0x00, 0x5A, 0xA5, 0xC3, 0x3C}`` for ways 0 to 4 and ``rotl8`` an 8-bit left rotation.
Each index bit is the exclusive OR of 13 key bits and a constant.
The term ``(j / 8) * (w+1)`` (integer division) turns bytes 8 to 12 one to five places further than bytes 0 to 4, so that no two key bytes rotate alike in every way. Without it, keys that differ by one byte value repeated in bytes ``j`` and ``j+8`` would share every index.

Lookup
------

The lookup pipeline in the slice has these stages.

=====  =================================================================================================
Stage  Work
=====  =================================================================================================
P      Request port register at the slice edge
A      Way hashes to the SRAM address pins. Snapshot of the stash and of the moving entry
R      SRAM read data and the four key compares beside the macros, stash compare, moving-entry compare
S      Way select, then the response queue and the response port register at the slice edge
=====  =================================================================================================

A lookup enters stage A only when a slot in the response queue is reserved for it and no insert step or sweep owns the SRAMs in that cycle.
No stage after A ever stalls, so the SRAM output is always consumed in the cycle after its read.
The response queue reserves four slots, one for each lookup that can be between its read and its response transfer, held in three queue entries and the response port register.
It is passed straight through when it is empty, so the result reaches the response port register at the end of stage S.
A lookup sees the table, the stash and the moving entry as they stand in its read cycle.
A key that is present in one of these places is always found.
When a key is present in more than one place (a moving entry just written back) they hold the same class, and the way with the lowest number wins, then the stash, then the moving entry.

Insert engine
-------------

Inserts arrive on their own port and wait in an eight-entry queue, so that the pending-miss table can always send every answered entry's insert.
One insert runs at a time, in steps that each own all SRAMs for one cycle.

1. Read all ways at the key's indexes, and compare the stash and the moving entry.
2. If the key is present, write its class in place (the way's word, or the stash entry) and finish.
3. If a way's word is invalid, write the entry into the lowest such way and finish.
4. Otherwise write the entry into the victim's place and take the victim as the moving entry, then read its ways and repeat from step 3 for it.
5. After eight moves, the moving entry still takes a free way if its read finds one, and otherwise goes into a free stash slot. With the stash full it is dropped and counted in ``INSERT_LOSSES``.

The victim is the oldest of the candidate words, never in the way that the moving entry has just left.
Age is the modular distance ``(counter - age) mod 8`` from the slice's 3-bit age counter.
Ties go to the first candidate way at or after a rotating pointer that advances on every move.
The starting insert writes age equal to the counter and spare bits 0, and a move keeps the word as it was.
The age counter counts inserts of new entries, not updates in place, and advances at the first write of every 128th such insert.
That insert writes the old value as its age and uses it for its first victim choice, and its later moves compare ages against the new value.
The rotating pointer, the age counter and its count of inserts start at 0 when the slice leaves reset, and a sweep keeps them.
``done_valid`` is pulsed with the tag in the cycle after the insert's last SRAM write.
An insert step waits while lookups take the SRAMs, but after 16 cycles of waiting it takes the next cycle and the request port waits instead.

Sweep
-----

A sweep writes an all-zero word to every index of every way, one index per cycle, and clears the stash and the moving entry.
It takes 256 cycles, runs after the slice's reset and on ``ctl_flush``, and holds ``ctl_busy`` high.
Lookups and inserts wait during a sweep.

Hit latency
-----------

A hit without contention passes these registers.
Each row is one ``clk`` cycle that ends in the register named.

=====  ====================  ======================================================================
Cycle  Unit                  Register at the end of the cycle
=====  ====================  ======================================================================
1      Ingress               Key port registers (the key transfer)
2      Ingress               Lane registers, after the slice-select hash and reorder buffer allocation
3      Dispatch              Dispatch queue, after the lane broadcast along the band
4      Slice, stage P        Slice request port register
5      Slice, stage A        SRAM address, after the way hashes, and the stash and moving-entry snapshot
6      Slice, stage R        Compare results, after the SRAM read and the key compares
7      Slice, stage S        Slice response port register, after way select
8      Response collect      Top response register in front of the slice
9      Reorder buffer        Reorder buffer entry
10     Reorder buffer        Retire window, the four entries from the head
11     Reorder buffer        Result port registers, after retirement
=====  ====================  ======================================================================

Row 1 is the edge of the key transfer itself, so the result port registers are loaded at the tenth edge after it and ``res_valid`` is first seen at the eleventh, which is 11 cycles by the interface document's count.
The limit is 16 cycles, and the workload prints the largest latency it sees as ``FIGURE hit_latency_cycles``.
The other five cycles are kept for register stages that placement may ask for on the band, which runs about 400 um from the ingress and the reorder buffer in the west to the farthest slices.
The likely places are the lane broadcast and the return from the slice response registers to the reorder buffer.
A stage added there is added for every slice, so that the hit latency does not depend on the slice.

Throughput
----------

The block takes two keys per cycle when both lanes of every transfer go to different slices and ``res_ready`` is high.
Each slice then receives at most one lookup per cycle, which is the rate at which it reads its SRAMs, so no dispatch queue grows beyond one entry.
Hits in flight never exceed 2 x 16 = 32, so the 64-entry reorder buffer never stops intake on hits.
When both lanes of a transfer go to one slice, the second waits one cycle in its dispatch queue, and intake loses at most one cycle.
A run of such transfers to one slice moves one transfer every two cycles, the slice's own rate of one read per cycle.
The workload prints the rate over its load window as ``FIGURE lookups_per_cycle``, which must reach 2.0.

A miss holds its reorder buffer entry until its class is known, which takes about 45 cycles when the engine is asked (the hit path, the miss bus, the table, the request and up to 24 cycles in the engine).
At two keys per cycle a miss at the head of the buffer stops intake after 64 keys, so throughput on new flows is set by the engine and the table, not by the slices.
With 8 table entries and answers within 24 cycles, at most about one new flow every 4 cycles is requested, below the engine's limit of one every 2.

Dispatch and reorder buffer
---------------------------

The key port registers hold up to two transfers.
The oldest computes the slice of each lane, and moves into the lane registers only when every dispatch queue that it needs has room, which the ingress tracks with three credits per queue.
The move allocates reorder buffer entries for both lanes in acceptance order.
The lane registers broadcast along the band, and the crossbar in front of each slice writes the lanes that select it into its three-entry dispatch queue, lane 0 first.
The head of the queue drives the slice's request port, and each request transfer returns a credit.
A credit is out for at least two cycles, from the move into the lane registers to the request transfer, so the third credit lets a pair for one slice move while the slice still takes the previous pair.
``key_ready`` comes from a register, so it is computed a cycle ahead.
It is high only when intake is enabled, the key port registers will hold at most one transfer, and at most 62 reorder buffer entries will be in use.

The reorder buffer has 64 entries, indexed by ``req_tag``.
Each holds the sequence number, the class, the hit flag and a state.

==========  ============================================================  ==================================================
State       Entered when                                                  Left when
==========  ============================================================  ==================================================
empty       reset, or retirement                                          allocated at the ingress
waiting     allocated                                                     a hit, a park or a direct result arrives
parked      a park arrives with its table tag                             the broadcast for that tag arrives
done        a hit, a direct result, or the broadcast for its tag          retired
==========  ============================================================  ==================================================

Hits are written by index from the response register of each slice, eight write ports in all.
The table's channel carries up to one miss item and one broadcast in each cycle, both through the same register stage.
A miss item is a park (index and tag) or a direct result (index and class), and a broadcast (tag and class) completes every entry parked on that tag.
A direct result and a broadcast set the hit flag to 0.
Up to two done entries leave the head of the buffer each cycle in order, into the result port registers.
A done entry behind a waiting head stays until the head is done.

Response collect and miss bus
-----------------------------

A register in front of each slice takes its responses.
A hit goes to the reorder buffer in the next cycle and never waits.
A miss waits in that register for the miss bus, which carries one miss per cycle east to the pending-miss table and serves the slices in round-robin order.
While a miss waits, the register does not take the slice's next response, so a stalled table backs up through the slices to ``key_ready``.
Insert-done pulses have their own register in front of each slice, run east without waiting and are never held back.

Pending-miss table
------------------

Each of the 8 entries is free, requested, answered, filled or stale, and holds a key, a class and an age stamp.

==========  ==========================================  =================================================
State       Entered when                                Left when
==========  ==========================================  =================================================
free        reset, flush, stale answer delivered        a miss allocates it
requested   a miss allocates it                         its answer arrives (answered), or a flush (stale)
answered    its answer arrives                          its insert is done (filled)
filled      insert-done for its tag                     taken by a miss when none is free, or a flush
stale       a flush finds it requested                  its answer has been delivered (free)
==========  ==========================================  =================================================

One miss per cycle is matched against every entry and either matches or allocates.
A match on a requested entry sends a park for the miss's reorder buffer index and tag.
A match on an answered or filled entry sends the class as a direct result.
A miss that matches an entry in the cycle its answer arrives takes the class directly.
An allocation takes a free entry, else the oldest filled one, queues an engine request and sends a park.
Filled entries are ordered by the cycle of their insert-done, and of entries filled in the same cycle the one with the lower tag is older.
With neither, the miss bus stalls.
A stale entry matches no miss.
An insert-done on an entry that is not answered is ignored.
An allocation sees the entry states at the start of its cycle, so an entry freed by a stale answer is taken in the next cycle at the earliest.
Within one cycle the table stage's park or direct result goes on the channel ahead of the answer's broadcast.
An answer on a requested entry marks it answered, broadcasts tag and class to the reorder buffer and sends an insert to the key's slice.
Inserts go out one at a time, over one bus to all slices, at most one every two cycles, and of the answered entries waiting for their insert the one with the lowest tag goes first.
An answer on a stale entry is broadcast and frees the entry without an insert.
Parks, direct results and broadcasts reach the reorder buffer on one in-order channel, so a park always precedes the broadcast for its tag.

Miss queue and engine rate
--------------------------

The miss queue holds the tags of table entries waiting for an engine request.
It has 8 entries, one for each table entry, so it can never overflow.
The request port registers load the key from the table entry named by the tag at the head.
After a request transfer the port offers nothing in the next cycle, so requests are at least two cycles apart, as the engine requires.
Answers are taken in the cycle they are offered and need no queue, because the table handles one answer and one miss in every cycle.

Flush
-----

A flush stops key intake and waits until no lookup is in any slice and the miss bus and table stage are empty.
It then marks every requested entry stale, and waits until every answered entry has had its insert done.
An answer that arrives in the cycle of the marking is applied first, so its entry becomes answered, sends its insert and is waited for like any other answered entry.
After that it frees answered and filled entries, pulses ``ctl_flush`` to every slice, and waits until every slice's ``ctl_busy`` falls.
Intake then resumes.
Stale entries are freed as their answers arrive, which may be after the flush has ended.

Ring node
---------

The ring node runs on ``ring_clk``.
Every flit passes two registers, the input register and the output register, so it leaves two cycles after it arrives.
A request for this node is decoded from the input register and turned into its response on its way into the output register.
Every readable value is already held in the ring domain, or is held data that the crossing rules below make safe to read, so a read never waits for the core.
``ID``, ``SCRATCH`` and the command requests of ``CTRL`` are ring registers.
``STATUS`` and the counter copy come from the core domain as described under clock-domain crossings.
``ring_node_id`` is a strap and must not change while ``ring_rst_n`` is released.

Clocks and modes
----------------

=============  ==========  ==========  ===================================================================
Clock          ``func``    ``shift``   Notes
=============  ==========  ==========  ===================================================================
``clk``        943 ps      10 ns       Core clock of the top and of every slice
``ring_clk``   20 ns       10 ns       Ring node only, asynchronous to ``clk``
=============  ==========  ==========  ===================================================================

Setup is checked at SS (0.63 V, 100 C) and hold at FF, in both modes, with 5% on-chip variation and a clock uncertainty of 28 ps for setup and 8 ps for hold.
The two modes differ in their periods and in ``scan_en``, which is held at 0 by case analysis in ``func`` and left free in ``shift``.
``scan_en`` changes only while the clocks run at the shift period or stand still, so its transitions, into shift and back to capture, are timed at 10 ns.
In ``shift`` every clock gate is open through its test enable and both clocks run at 100 MHz.
There is no separate capture mode, since capture runs at the ``func`` periods with ``scan_en`` at 0.
Port budgets in ``func`` are the specification's limits: keys and results 380 ps in and 400 ps out, the engine link 500 ps both ways, and the ring 45% of its period.

Resets
------

The core domain has ``rst_n`` and the ring domain ``ring_rst_n``.
Each is asserted asynchronously and released through its own reset synchronizer (``flc_reset_sync``, two stages).
The reset synchronizers are the only flops with an asynchronous reset, because no scan flop of the kit has one.
Every other flop has a synchronous reset from its domain's synchronizer, or no reset when its content is qualified by a flop that has one (keys, classes and sequence numbers, for example).
The slices take their reset from a pipeline of two registers at the top, and register it again at their ``rst_n`` pin like every other port.
Every ready output is the AND of its register and its domain's synchronizer output, so it falls in the instant the reset asserts.

A reset of one domain clears that domain only.
The ring learns of a core reset from ``CORE_READY``, and the core learns of a ring reset when the ring's command requests fall.
The behaviour at the ports is given in the interface document.

Each reset must be held for at least 4 ``ring_clk`` periods plus 8 ``clk`` periods.
The core reset needs the longer time, which is made up as follows.

=====================================================================  =======  ============
Step                                                                   ``clk``  ``ring_clk``
=====================================================================  =======  ============
Top clock gates and per-slice gates open (gate latch)                  1
Reset pipeline to the slices                                           2
Slice ``rst_n`` port register                                          1
Slice clock gates open (gate latch)                                    1
Every slice flop takes the reset                                       1
Reset pipeline stages that placement may add on the band               2
The ring sees ``CORE_READY`` fall (phase and two stages)                        3
The ring drops its requests and both busy bits clear                            1
Total                                                                  8        4
=====================================================================  =======  ============

The ring reset needs less, 2 ``ring_clk`` periods for the ring's flops to clear and 3 ``clk`` periods for the core to see the requests fall.
The rule adds the two clocks' parts instead of taking the longer, so that it holds at any ratio and phase of the two clocks.
At the ``func`` periods it comes to 87.5 ns, which is 93 ``clk`` and 5 ``ring_clk`` cycles, and in ``shift`` to 12 cycles of each clock.

After ``rst_n`` is released the top leaves reset two edges later and the slices three edges after the top.
``eng_rsp_ready`` rises within 5 cycles of the release and stays high through the sweep, and answers that arrive then land on free tags and are dropped.
Every slice sweeps (256 cycles), and ``key_ready`` rises when the top has seen every ``ctl_busy`` fall, which is at most 300 cycles after the release.
After ``ring_rst_n`` is released the node takes flits from the third ``ring_clk`` cycle.

Clock-domain crossings
----------------------

Only the ring node crosses between ``clk`` and ``ring_clk``.
Every crossing uses one of three schemes, and every synchronizer is the project's two-stage wrapper ``flc_sync``.

=================================  ==============  ==============================================  ==========================================================
Signal                             Direction       Scheme                                          Reason
=================================  ==============  ==============================================  ==========================================================
``CORE_READY``                     core to ring    Two-stage synchronizer                          A slow level that only needs to be seen
``FLUSH`` and ``SNAPSHOT``         ring to core    Four-phase request and acknowledge levels       No event is lost at any clock ratio, and each side returns to idle when the other is reset
Counter copy (32 bits each)        core to ring    Held data, read only while no copy is pending   Too wide to synchronize bit by bit, and stable when read
=================================  ==============  ==============================================  ==========================================================

Each command has a request level in the ring domain and an acknowledge level in the core domain, and each level is synchronized into the other domain.
The ring raises the request on a write of the command's bit and drops it when it sees the acknowledge.
The core acts on a request that it sees while its acknowledge is low, and holds the acknowledge high until it sees the request fall.
For ``SNAPSHOT`` the core copies the counters and raises the acknowledge in the same cycle.
For ``FLUSH`` it raises the acknowledge when the flush has ended.
A command is busy while its request is high, or while its synchronized acknowledge is high and the core is ready.
The ring reads the counter copy only while the snapshot is not busy and ``CORE_READY`` is 1.
The copy changes only after a request that the ring has raised, so it is stable whenever it is read.

The handshake recovers from a reset of either side alone.
While ``CORE_READY`` is 0 the ring drops both requests and ignores writes of the commands, and the core's reset clears both acknowledges.
A ring reset clears both requests, the core sees them fall and returns its acknowledges to 0, and a flush that the core has already accepted runs to its end.
The counter copy is cleared by the core reset, so a counter read that arrives within 4 ``ring_clk`` cycles of the assertion of ``rst_n``, before the ring has seen ``CORE_READY`` fall, may return a mix of the old copy and 0.

Clock gating
------------

The power-save state of the line card keeps both clocks running with the ports idle, so clock gating is built at three levels.
Every gate is a ``flc_clock_gate``, or a clock gate inferred by synthesis, and every gate's test enable is on ``scan_en``.
Every enable includes its domain's reset, and in the core domain the sweep, so that a synchronous reset reaches every flop even from a start in which the gate was closed or unknown.

=========================  ===========================  ================================================================================
Level                      Where                        Enable
=========================  ===========================  ================================================================================
Slice gate                 Top, in front of each        Reset, flush or sweep, a lookup or insert queued for the slice or outstanding in
                           slice's ``clk`` pin          it, ``ctl_busy``, and one more cycle after all of these fall
Unit gate                  Each unit or pipeline        Reset, sweep or flush, and work in the unit or stage
                           stage, top and slice
Leaf gate                  Register groups with a       Inferred by synthesis from the group's load enable
                           common load enable
=========================  ===========================  ================================================================================

The top counts the lookups and inserts outstanding in each slice from dispatch until the response or the insert-done returns.
The slice gate stays open while the count is above 0, and one cycle after all its enable terms have fallen, so that the slice's output registers settle before its clock stops.
A register with a reset writes its reset value in the same branch as its load enable, so an inferred leaf gate's enable includes the reset too.

The idle target is standard-cell power at most 15% of full load, at TT with the workload's activity.
It is measured for the whole block (the top's own cells and all eight slices, clock tree included, SRAMs excluded) on the routed netlists with extracted parasitics.
The workload has a load window and an idle window and prints their limits as ``FIGURE load_start_ns``, ``FIGURE load_end_ns``, ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``.
In the load window both lanes are offered in every cycle with the workload's mix of flows and ``res_ready`` is high.
The idle window starts 64 cycles after the last result has left, with no key offered, no engine traffic and no ring flit, lasts at least 1,000 ``clk`` cycles, and keeps both clocks at their ``func`` periods.
Idle power divided by load power is printed as ``FIGURE idle_power_ratio`` and must not exceed 0.15.

Power and IR drop
-----------------

Every SRAM counts 3 mW, its power at a read in every cycle.
The static IR limit of 3% per rail is shared as 1% for the slice and 2% for the top, since the two drops add.
At the TT supply of 0.7 V that is 7 mV in the slice and 14 mV in the top.
The slice is fed over its supply pins on M5.
The top is fed at the chip's bumps, which stand 50 um apart for each rail and are modelled as source points on the M9 straps under each bump, not along the whole strap.

The currents below are estimates.
They assume 0.5 uW a standard cell at full load at TT, an upper figure for a mix in which flops take about 1 fJ a clock and the other cells switch at an activity near 0.1.
The SRAM figure rests on the macro's typical-only model.
The first power run at each level replaces them.

=================================  ==============  ==============  ==============
Item                               Slice           Top's own       Block
=================================  ==============  ==============  ==============
Standard cells                     10.5 mW         8.0 mW          92 mW
SRAMs                              12 mW                           96 mW
Total                              22.5 mW         8.0 mW          188 mW
Current at 0.7 V                   32 mA           11 mA           269 mA
IR limit                           7 mV            14 mV
=================================  ==============  ==============  ==============

The block draws about 1.1 W/mm2 over its 0.172 mm2.
The die holds about 8 by 8 bumps of each rail, so each carries about 4 mA.
The top's IR run must see the slices' power, since their cells and SRAMs carry most of the current.

Threshold voltages
------------------

At each level at most 28% of the standard cells may be SLVT.
LVT and RVT cells are free.
Synthesis maps to LVT and RVT first and uses SLVT only where timing needs it, and the share is counted on the routed netlist of each level.

Scan
----

Every flop is a scan flop except the reset synchronizers and the first stage of every other synchronizer, and the chains are stitched by location after the first global placement.
Each chain holds flops of one clock domain only, so no chain needs a lockup latch, and holds at most about 600 flops.
The kit's scan flop has only an inverted output, so a chain may invert, and the shift simulation follows the inversions of each chain.

=============  ================  ==================================  ==================
Level          Chains            Domain                              Ports
=============  ================  ==================================  ==================
Slice          7                 ``clk``                             ``scan_in[6:0]``, ``scan_out[6:0]``
Top, slices    0 to 55           ``clk``, slice ``s`` on 7s to 7s+6  ``scan_in``, ``scan_out``
Top, own       56 to 70          ``clk``
Top, own       71                ``ring_clk``
=============  ================  ==================================  ==================

At 600 a chain this allows 4,200 flops in a slice, 9,000 in the top's ``clk`` domain and 600 in its ``ring_clk`` domain.
Synthesis gives 4,138 flops a slice (591 a chain), and 9,600 in the top's ``clk`` domain (640 a chain) and 135 in its ``ring_clk`` domain, before the spare flops join the chains.

Epoch change
------------

The ECO revision adds a 2-bit epoch to the hit rule after netlist freeze, within 200 added or moved cells per slice.
The base revision prepares for it as follows.

* Spare bits ``[125:124]`` of every word will hold the epoch. The base writes them as 0 and a move keeps them.
* ``ctl_spare[1:0]`` will carry the current epoch into the slice, and its two port registers are the two flops that the change adds. ``ctl_spare[3:2]`` stays tied low.
* The stash and the moving entry hold whole words in the RTL, so they can carry the spare bits into the same hit terms as the ways.
* The paths through the four compare sites, the stash compare and the way select close with at least 50 ps of setup slack at SS, and spare cells stand beside each of them.
* Register 0x10 is reserved for ``EPOCH``, and reads as 0 in the base.

In the ECO revision a hit also needs the entry's epoch to equal the current one, and an entry with another epoch counts as free for an insert.
At the top an ``EPOCH`` write runs the flush's drain and table update without the sweep, then hands the slices the new epoch.
A write of a value that has been in use since the last sweep runs a full flush first, so that an old answer is never stored under a reused epoch.

The slice's part of the change is made as follows.

=========================  ==========================================================================================
Site                       Change
=========================  ==========================================================================================
Port registers             ``epoch[1:0]`` takes ``ctl_spare[1:0]`` every cycle, and ``epoch_steady`` is 1 when it already equals them
Compare sites              Each way's hit register also needs the read word's bits ``[125:124]`` to equal ``epoch``
Insert engine              A captured word of another epoch reads as invalid, so it is free and is never chosen as a victim
Write data                 Bits ``[125:124]`` of every insert-engine write are ``epoch``, and 0 during the sweep
Stash                      While ``epoch_steady`` is 0 every entry reads as invalid, and its clock gate opens so that the entries are cleared
=========================  ==========================================================================================

Synthesis removed the stash's spare bits from the base netlist, because nothing reads them there.
The stash is therefore cleared when the epoch changes, which costs one register in place of sixteen.
This is the same behaviour as a compare, because every entry in the stash was written under an older epoch at that moment, and a reused epoch is preceded by a full flush.
The moving entry gets no epoch term.
It only exists while the insert engine runs, and an ``EPOCH`` write waits for every insert to finish before the slices see the new value.
An update in place and a move write back words that were read under the present epoch, so every word that the insert engine writes carries the present epoch.

The top's part of the change adds the ``EPOCH`` register and its handshake to the ring node and the flush control.
The request and the acknowledge are four-phase levels as for ``FLUSH``, and the written value is held data that the core takes only while it sees the request.
``EPOCH`` reads a copy of the core's epoch in the ring domain, so that it always shows the epoch in use, across a ring reset too.
The core exports ``epoch_changing``, which is 1 from the start of a change until the change has ended, its sweep included, and ``EPOCH_BUSY`` covers it.
The copy takes the core's two epoch bits and ``epoch_changing`` together, and only when two synchronized samples in a row agree, so that it never shows bits that their synchronizers resolved in different cycles.
The ring node keeps its request up until the acknowledge is back and the copy shows the written value.
The copy and the change level add 13 registers at the top:

==================================  ============  ====  ========================================================
Register                            Domain        Bits  Use
==================================  ============  ====  ========================================================
``u_flush_control.epoch_changing``  ``clk``       1     1 while an epoch change runs
``u_ring_node.u_core_epoch_sync``   ``ring_clk``  4     Two stages for each bit of the core's epoch
``u_ring_node.u_changing_sync``     ``ring_clk``  2     Two stages for ``epoch_changing``
``u_ring_node.epoch_sample``        ``ring_clk``  2     The synchronized epoch one cycle earlier
``u_ring_node.changing_sample``     ``ring_clk``  1     The synchronized ``epoch_changing`` one cycle earlier
``u_ring_node.epoch_mirror``        ``ring_clk``  2     The copy that ``EPOCH`` reads
``u_ring_node.changing_mirror``     ``ring_clk``  1     The copy of ``epoch_changing`` that ``EPOCH_BUSY`` reads
==================================  ============  ====  ========================================================

The three first stages stay out of the scan chains, like every other synchronizer's.
None of the ring node's synchronizers from the core take the ring reset, and neither does the held value, so that ``STATUS`` and ``EPOCH`` are right in the first cycle in which the node takes a flit after a ring reset.
They follow registers of the core, so they are known within 4 ``ring_clk`` cycles once the core reset has acted, which the minimum reset length covers.

Floorplan
---------

The die is about 420 by 410 um.
The top's logic fills a band about 50 um high across the middle, from the key and result ports at the west edge to the engine ports at the east edge.
Four slices stand above the band and four below it, mirrored, each with its ports on the edge that faces the band, and the channels between slices are at most 10 um wide.
Along the band the ingress and the reorder buffer sit west, each slice's dispatch queue and response registers sit in front of it, and the pending-miss table and the miss queue sit east.
The ring ports are on the north edge and cross the northern slices on M6 and M7.
The top routes signals on M2 to M7 and builds its grid on M8 and M9.

Each slice is one rectangle of about 94 by 175 um, routed on M1 to M5.
Its four macros stand in two columns with the logic spine between them, their pins turned towards the spine and the address pins of all four meeting at its middle.
The macros' pin edges have a keep-out and reserved access on M4 and M5 before routing, following the access reservation in Improving Routability of 3-Dimensional Maze Routing, Chapter 5.
Spare cells sit beside the way select.
The slice floorplan and the top floorplan documents give the coordinates, orientations and pin placement, and the scripts that build them.
