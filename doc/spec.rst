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

``index_w = C_w ^ XOR over j = 0..12 of rotl8(key[8j+7:8j], (j * (2w+1)) mod 8)``

with ``C = {0x00, 0x5A, 0xA5, 0xC3, 0x3C}`` for ways 0 to 4 and ``rotl8`` an 8-bit left rotation.
Each index bit is the exclusive OR of 13 key bits and a constant.

Lookup
------

The lookup pipeline in the slice has these stages.

=====  =================================================================================================
Stage  Work
=====  =================================================================================================
P      Request port register at the slice edge
A      Way hashes to the SRAM address pins. Snapshot of the stash and of the moving entry
R      SRAM read data and the four key compares beside the macros, stash compare, moving-entry compare
S      Way select and result register
Q      Response queue, then the response port register at the slice edge
=====  =================================================================================================

A lookup enters stage A only when a slot in the response queue is reserved for it and no insert step or sweep owns the SRAMs in that cycle.
No stage after A ever stalls, so the SRAM output is always consumed in the cycle after its read.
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
5. After eight moves, place the moving entry into a free stash slot. With the stash full it is dropped and counted in ``INSERT_LOSSES``.

The victim is the oldest of the candidate words, never in the way that the moving entry has just left.
Age is the modular distance ``(counter - age) mod 8`` from the slice's 3-bit age counter, which advances once every 128 inserts.
Ties go to the first candidate way at or after a rotating pointer that advances on every move.
The starting insert writes age equal to the counter and spare bits 0, and a move keeps the word as it was.
``done_valid`` is pulsed with the tag in the cycle after the insert's last SRAM write.
An insert step waits while lookups take the SRAMs, but after 16 cycles of waiting it takes the next cycle and the request port waits instead.

Sweep
-----

A sweep writes an all-zero word to every index of every way, one index per cycle, and clears the stash and the moving entry.
It takes 256 cycles, runs after the slice's reset and on ``ctl_flush``, and holds ``ctl_busy`` high.
Lookups and inserts wait during a sweep.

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
With neither, the miss bus stalls.
A stale entry matches no miss.
An answer on a requested entry marks it answered, broadcasts tag and class to the reorder buffer and sends an insert to the key's slice.
An answer on a stale entry is broadcast and frees the entry without an insert.
Parks, direct results and broadcasts reach the reorder buffer on one in-order channel, so a park always precedes the broadcast for its tag.

Flush
-----

A flush stops key intake and waits until no lookup is in any slice and the miss bus and table stage are empty.
It then marks every requested entry stale, and waits until every answered entry has had its insert done.
After that it frees answered and filled entries, pulses ``ctl_flush`` to every slice, and waits until every slice's ``ctl_busy`` falls.
Intake then resumes.
Stale entries are freed as their answers arrive, which may be after the flush has ended.
