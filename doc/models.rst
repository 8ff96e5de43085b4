Models
======

The miss protocol and the slice's insert engine are checked by two Murphi models and described at transaction level by a Python reference model.
The Murphi models are run by ``make model``, which generates each verifier with Rumur, compiles it with ``cc -O2 -mcx16`` and fails when a model reports an error or cannot run.
``make model-as-written`` runs both models with the rules as first written in the specification and fails unless each gives its counterexample.
The reference model is ``model/flc_model.py``, and its tests run with ``make model-test``.

Message model
-------------

``model/murphi/flc_messages.m`` holds the messages between one slice, the pending-miss table, the engine and the reorder buffer.
Every action is atomic, and a message that its receiver's state does not expect stops the run with an error.

==========================  ===============================================================================
Part                        Contents
==========================  ===============================================================================
Intake                      Any key while the table runs, four reorder buffer entries used as a ring
Slice                       Lookup queue (2), response queue (2), a cache held as a copy count and class per key, an insert that may lose its entry, and loss of any entry at any time
Miss bus                    One register
Pending-miss table          Two entries with the five states, key, class and an age rank among filled entries
Engine                      Request queue (2), four slots, answers in any order, not cleared by a core reset
Insert and insert-done      Queues of two each
Flush                       Drain, stale marking, wait for answered inserts, freeing and sweep, once per run
Core reset                  Clears the core and the slice, leaves the engine, once per run, followed by the sweep
==========================  ===============================================================================

The sizes are two keys and two table entries, so that two flows can meet on one entry and two packets of a flow can meet on one request.
Parks, direct results and broadcasts are applied at the reorder buffer as they are sent, because the channel is in order and its order within a cycle is checked in the pipeline model.
Keys form a symmetric set, so that states that differ only by a renaming of keys are counted once.

Pipeline model
--------------

``model/murphi/flc_pipeline.m`` fires one rule per clock cycle, with the cycle's inputs as parameters: the key offered, the engine slot that answers, whether the result port takes a result, and a flush write.

==========================  ===============================================================================
Part                        Contents
==========================  ===============================================================================
Lookup                      Stages A, R and S and a two-slot response queue. A lookup enters A only with a slot reserved and no insert step or sweep in the cycle. The SRAM read and the snapshot of the stash and the moving entry are taken in A
Insert engine               Queue of two, read and decide steps, presence check, lowest free way, moves with the victim never in the way just left and ties by the rotating pointer, stash, starvation limit of 2 cycles
Slice storage               Two ways of one word each, one stash slot, at most two moves
Table stage                 Start-of-cycle states for allocation, the miss before the answer on the channel, direct result for a miss that meets its answer, insert-done from a register
Engine                      Two slots, at most one request every two cycles, answers one or two cycles after the request
Flush                       Drain, stale marking, wait, freeing, a one-cycle sweep
Reorder buffer              Three entries, retired in order when the result port takes one
==========================  ===============================================================================

Three keys are used so that every key indexes the same word in both ways, which forces moves and a stash entry while no key is lost.
Ages are left out, because with all ages equal the victim is decided by the rotating pointer and the way just left, and the age rule is tested in the reference model.
The pipeline model leaves out the core reset, the second lane and the ring, which the message model and the testbench cover.

Properties
----------

Both models check the same properties where they hold the parts.

=================================================  ==========================================================================================
Property                                           Check
=================================================  ==========================================================================================
One outstanding request per flow                   No two requested, answered or filled entries hold one key. Stale entries are left out
Every parked packet gets its flow's answer         A parked packet's tag is requested or stale with the packet's key, and every retired result carries the packet's key
No key in a slice twice                            Copies in the ways, the stash and the moving entry are at most one
Results in order                                   The reorder buffer retires only its head, and a result must be under rules no older than those at the packet's acceptance
Present keys are found                             A lookup of a key whose insert has finished hits (pipeline model)
No deadlock                                        From every state a state is reachable with an empty reorder buffer and every entry free or filled, and no state is stuck
Flush and a late answer                            After a flush no class from the old rules is in the ways, the stash, the moving entry, the insert path or an answered or filled entry. An insert-done on an entry that is not answered is an error
Reset with answers held by the engine              An answer to a request made before the reset is never taken by a requested entry (message model)
Answer on a stale entry                            It is delivered and frees the entry, and the deadlock property covers the hang
=================================================  ==========================================================================================

Results
-------

Both models were run with one thread.

==================  ========================  =========================  ========
Model               Rules                     States                     Time
==================  ========================  =========================  ========
``flc_messages``    fixed                     1,671,023                  56 s
``flc_pipeline``    fixed                     763,234                    65 s
``flc_messages``    as first written          3,309, error found         below 1 s
``flc_pipeline``    as first written          16,849, error found        below 1 s
==================  ========================  =========================  ========

Three properties were seen to fail on a changed model: the sweep without waiting for answered inserts (old rules after a flush), a stale answer that does not free its entry (deadlock), and a lookup that ignores the moving entry (present key missed).

Findings
--------

Answer in the cycle of the stale marking.
A miss of flow K allocates entry 0 and its request is sent. A flush is written, and the drain ends in the cycle in which K's answer arrives. The answer marks the entry answered and sends the insert, while the stale marking writes the same entry stale. The flush then sees no answered entry, frees nothing, sweeps, and the insert waits out the sweep and writes K's old class into the slice after the flush, which is where the run stops. Left alone, its insert-done would meet a stale or reused entry, and the stale entry would never be freed.
The fix is that the answer is applied first: an entry answered in the marking cycle becomes answered, not stale, and the flush waits for its insert-done. An insert-done on an entry that is not answered is ignored, so that a reused tag is never marked filled.

Answers held across a core reset.
Flow K allocates entry 0 and the engine takes the request. The core is reset, the sweep ends, a new miss of K allocates entry 0 again, and the engine's answer to the request from before the reset is taken as the answer to the new one.
Nothing in the block can tell the two apart, so the rule rests on timing: the engine offers each answer within 24 cycles of its request, a reset lasts at least 93 cycles, at most 8 answers are held, and ``eng_rsp_ready`` is high from 4 cycles after release through the 256-cycle sweep, so every held answer is taken and dropped before the first new request. The fixed message model ends the sweep only when no answer from before the reset is held.

Channel order within a cycle.
With the table stage's park put on the channel ahead of the same cycle's broadcast, a miss that meets its answer is delivered correctly whether it parks or takes the class directly. The direct result is kept as specified, and the RTL must keep the park ahead of the broadcast.

Hash aliasing.
The hash as first written rotated bytes ``j`` and ``j+8`` by the same amount in every way, so keys that differ by one byte value repeated in both bytes shared every index. The hash now turns bytes 8 to 12 further (Hashes in the specification). A byte of 0xFF is left alone by every rotation, so 0xFF in both bytes ``j`` and ``j+8`` still cancels in every way, and the tests use that to build displacement chains.

Reference model
---------------

``model/flc_model.py`` uses the standard library only.
It holds the slice hash, the way hashes, the entry format, the insert engine with presence check, lowest invalid way, victim choice by modular age, never the way just left and rotating-pointer ties, up to 8 moves and an 8-entry stash, lookup against the ways, the stash and the moving entry, and the pending-miss table with its states and flush.
An insert is a sequence of steps, so that lookups can be made between the steps of a displacement.
The age counter advances at the first write of every 128th insert of a new entry, as in the RTL, and an update in place does not count.
That insert takes the old value as its age and for its first victim choice, and its later moves compare ages against the new value.
After the eighth move the moving entry still takes a free way if its read finds one, and goes to the stash only otherwise.

``python3 model/flc_model.py load --seed N`` fills one slice with random keys of slice 0 until 1,032 keys have been offered, and prints the load reached before the first loss and the entries lost.

======  ===================  ============
Seed    Load at first loss   Entries lost
======  ===================  ============
1       0.903                49
2       0.875                62
======  ===================  ============

The tests in ``tests/test_model.py`` check hand-worked slice and way hashes, the entry format, the lowest invalid way and the presence check, a displacement chain of eight moves into the stash, a chain in which the oldest word is in the way just left, moves that keep age and spare bits, the stash filling and the first loss, lookups of the moving entry between steps, the age counter period, and the table's park, answer, fill, oldest-filled allocation, stale answer and late insert-done.
Each of these changes to the model makes at least one test fail: a right rotation, a pointer that does not advance, a victim allowed in the way just left, the youngest victim, a stash of 7, the highest free way, and an insert-done that fills any entry that is not free.

Testbench cases
---------------

The findings call for these directed cases.

========================================  =========================================================================================
Case                                      Stimulus and check
========================================  =========================================================================================
Answer at the end of the flush drain      One miss outstanding, ``CTRL.FLUSH`` written, the answer timed to the cycle in which the drain ends. After the flush the key misses, the parked packet gets the answer, and the entry is freed
Late insert-done                          An answered entry at a flush, then new misses that reuse its tag. The reused entry stays requested until its own answer
Answers held across a core reset          Requests outstanding, ``rst_n`` asserted for the minimum length with the engine holding answers, then new misses of the same keys on the same tags. Old answers are dropped and counted in ``DROPPED_ANSWERS``, and new packets get new answers
Answer on a stale entry                   A flush with the table full of requested entries, then new misses. Parked packets get the old answers, stale entries are freed, and new misses proceed
Miss in the cycle of its answer           A second packet of a flow reaches the table stage in the answer's cycle and gets the class with ``res_hit`` 0
Table full of new flows                   More new flows than table entries, spread over all slices, with inserts running
========================================  =========================================================================================
