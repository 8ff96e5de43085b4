Verification of Harnosand-FLC
=============================

The top-level testbench ``flc_tb`` checks ``flc_top`` at its ports against the interface document and the specification.
It instantiates the block once as ``dut``, never looks inside it, and runs unchanged on the RTL and on the synthesized and routed netlists.
It drives ``clk`` at the period given by ``+period_ns`` (0.943 ns by default), ``ring_clk`` at 20 ns with a random phase, both resets low-active, and ``scan_en`` at 0.
A run is chosen with ``+test=NAME`` and seeded with ``+seed=N``.
It ends with ``BENCH PASS`` as its last line, or prints ``ERROR`` lines and ends with ``BENCH FAIL``.

Testbench
---------

The testbench has four parts, and only the first instantiates the block.

==================  ============================================================================================
Module              Contents
==================  ============================================================================================
``flc_tb``          Clocks and resets, key driver, result scoreboard, port checks, background traffic, the runs
``flc_tb_engine``   Engine model on the east ports, not reset with the core
``flc_tb_ring``     Ring master and pass-through checker on the north ports
``flc_tb_pkg``      Key and class functions shared by the others
==================  ============================================================================================

Every flow is a number, and its key lands in slice ``number mod 8`` through ``key[2:0]``.
Runs use one of two key formats.
Narrow keys carry the number in the source address under a fixed prefix, with the other fields hashed from the number.
Wide keys hash the number into all 104 bits.
The ``capacity`` run builds its own keys from the way hashes of the specification, as described under the runs.
The engine answers a request with a class that is a fixed function of the flow and of the rules generation in force when the request was transferred.
The generation can be read back from a class, so the scoreboard can tell which rules a result came from.
The bench starts new rules just before each ``CTRL.FLUSH`` write, as the control plane does.

The engine model takes a request when its ``eng_req_ready`` is high, which a run holds high or raises in 30% to 50% of cycles, and the flush run holds low for a while.
It answers every request exactly once, after a delay of 1 to 24 cycles, in any order.
Answers to requests made before a core reset stay offered through the reset and are taken first after it.
On demand it also offers answers that the block must drop, with a random class, on tags that have no outstanding request.

The ring master sends register requests to node 9 and, in the cycles it leaves free, foreign flits (requests for other nodes and responses naming any node).
It checks every cycle of ``ring_out_*`` against the flit that entered two ``ring_clk`` cycles before.

Checks
------

=====================================================  ==========================================================================================
Check                                                  Rule
=====================================================  ==========================================================================================
Every accepted key gets one result, in order           Sequence numbers in acceptance order, lane 0 before lane 1, no result without a key
Class                                                  The engine's answer for the key under some generation issued so far
Class after a flush                                    A key accepted more than 3 ``ring_clk`` plus 8 ``clk`` periods after the ``FLUSH`` flit has the new generation or a later one
Hit                                                    ``res_hit`` 1 only when the engine answered that key with that class before, since the last core reset
Present keys hit                                       After inserts have settled, misses of inserted flows do not exceed ``INSERT_LOSSES``
Inserted flows always hit                              A flow requested after the last flush ended gets ``res_hit`` 1 on every lookup after inserts have settled, until the next ``FLUSH`` write or core reset (not in ``stash_load``, nor for the 13 keys and the five probe keys per slice of ``capacity``)
Insert under lookups                                   In ``flow_burst``, no key of a flow accepted more than 48 cycles after the transfer of the flow's answer misses, with a lookup to its slice in every cycle
Losses by the insert rules                             In ``capacity``, the shared-index and probe keys that miss are exactly those that the insert rules, applied in the bench's order of inserts, have dropped
Update in place                                        In ``capacity``, after two keys have been updated in the stash, every hit carries the class of the flow's last answer
First lookup after a clear                             A flow's first key accepted after a core reset, or more than 3 ``ring_clk`` plus 8 ``clk`` periods after a ``FLUSH`` flit, gets ``res_hit`` 0
Insert losses                                          ``INSERT_LOSSES`` is 0 in every run but ``stash_load`` and ``capacity``, and in ``capacity`` it equals the count of the insert rules, which is also the engine requests for the shared-index and probe keys less the 16 entries that they keep in each slice and the two updates
Reorder buffer intake                                  While hits alone are offered, ``key_ready`` is high whenever at most 60 results are in the reorder buffer (accepted and not yet in the result port), and with ``res_ready`` held low intake stops at exactly 63 results, or 63 or 64 with paired keys
Lane rules                                             ``res_valid`` is never 2'b10, the bench never drives ``key_valid`` 2'b10
Held outputs                                           A result or engine request stays offered, unchanged, until it is taken
Engine rate                                            No request offered in the cycle after a request transfer
Engine tags and flows                                  Tags of outstanding requests differ, and a flow has one outstanding request unless a flush came in between
Engine requests per flow                               Exactly one request for each flow in the runs that allow no other outcome
Intake stops for a flush                               ``key_ready`` low from 3 ``ring_clk`` plus 8 ``clk`` periods after the ``FLUSH`` flit until 256 cycles after it, the length of the sweep
Readiness at a core reset                              ``key_ready``, ``eng_rsp_ready``, ``res_valid`` and ``eng_req_valid`` low 1 ps after ``rst_n`` falls and in every cycle of the reset
Release of a core reset                                No ready high at the first edge, ``eng_rsp_ready`` high from the 5th edge on, ``key_ready`` high by the 300th
Accesses as a reset ends                               In ``reset_core`` and ``reset_both`` a key is offered in the first cycle after every core reset, and an engine answer after at least one
Ring pass-through                                      Every flit leaves two cycles later, unchanged unless it is a request for this node, then as its response
Ring at a ring reset                                   ``ring_out_valid`` low 1 ps after ``ring_rst_n`` falls and while it is low, flits of the first two cycles after release lost, the third served
Registers                                              ``ID``, ``CTRL`` and unused addresses read their fixed values, ``SCRATCH`` holds what was written and clears on the ring reset, ``STATUS`` bits 31:3 are 0
Counters                                               At rest, ``LOOKUPS``, ``HITS``, ``ENGINE_REQUESTS``, ``DROPPED_ANSWERS``, ``INSERT_LOSSES`` (where known) and ``FLUSHES`` equal the bench's counts since the last core reset, and ``MISSES`` is ``LOOKUPS`` minus ``HITS``
Progress                                               A key or a result moves at least once in 5,000 cycles while either is waiting, and every run has a cycle limit
=====================================================  ==========================================================================================

Runs
----

Each run starts with both resets at their minimum length, asserted from time zero, and waits for ``key_ready``.
``miss_park``, ``stash_load``, ``reset_core`` and ``reset_ring`` use narrow keys, and the other runs wide ones.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Run
     - What it drives and checks
     - Review case
   * - ``workload``
     - Warms 256 flows, 32 per slice, and measures the hit latency on 24 single probes. Then offers both lanes in every cycle for 2,000 cycles, on hits whose lanes go to different slices, and keeps the ports idle for 1,000 cycles.
     - throughput, hit latency, idle power
   * - ``miss_park``
     - Six back-to-back packets of one flow, one key on both lanes, and eight flows answered out of order. Then one flow in every cycle for each answer delay from 1 to 24 cycles, so that an answer meets a miss of its flow at the table. One engine request per flow, then every flow hits.
     - 4
   * - ``pmt_full``
     - 128 new flows straight after reset, 16 per slice, on both lanes in every cycle with answers after 16 to 24 cycles, then the same flows mixed with 64 new ones.
     - 1
   * - ``stash_load``
     - 920 and then 1,000 distinct flows into slice 5, each time followed by every flow again. Reports the load reached and ``INSERT_LOSSES``.
     - 7
   * - ``flush``
     - Six flushes, each with the engine refusing requests so that the table fills, new misses and hits during the flush, and the engine released 30 to 300 cycles after the ``FLUSH`` flit. All warm flows again at the end, twice, so that each misses once and then hits.
     - 3, 13, 15
   * - ``backpressure``
     - Random traffic with ``res_ready`` at 50% and then 20% of cycles, and ``eng_req_ready`` at 50% and then 30%.
     - 6
   * - ``reset_core``
     - Eight core resets in mid-traffic with answers outstanding, each 0 to 85 ns after a ``FLUSH``, ``SNAPSHOT`` or combined write, with ``STATUS`` read 4 ring cycles into the reset and the counters checked after every second one.
     - 2, 10, 14
   * - ``reset_ring``
     - 36 ring resets during a ``FLUSH`` handshake, 6.25 ns apart over its first 100 ns and then one per ring cycle up to 500 ns, and 8 during a ``SNAPSHOT``. ``FLUSHES`` must grow by 0 or 1, and a flush that ran must have stopped intake in time.
     - 10
   * - ``reset_both``
     - Both resets together, three times, in mid-traffic, with ring flits in the first three cycles after release.
     - 2, 10
   * - ``registers``
     - Register values, foreign flits, counters, a counter read racing a ``SNAPSHOT``, a second ``FLUSH`` while busy (ignored), ``FLUSH`` with ``SNAPSHOT`` in one write, eight answers on free tags, eight answers on tags whose requests wait behind a low ``eng_req_ready``, and a long core reset with reads and commands.
     - 10, 15
   * - ``flow_burst``
     - One new flow in every cycle on lane 0, once per slice, and one flow on both lanes in every cycle. Then, once per slice, a lookup to the slice in every cycle, mostly of a warm flow, while a new flow's answer is inserted after a delay of one cycle. One engine request per flow, and no miss later than the insert bound.
     - 5
   * - ``capacity``
     - In every slice, eight groups of four keys that share their index in every way and the first four probe keys, then 13 keys on one further set of indexes, which fill four ways and the eight stash entries and lose one entry, with two keys updated in the stash of slice 0. Then the fifth probe key, which drops a probe key. Each slice's 13 keys and probe keys are looked up twice with the engine held, exactly 12 of the 13 must hit each time, and the keys that miss must be the ones that the insert rules drop. Then hits with ``res_ready`` at 70% of cycles, and hits with ``res_ready`` held low until intake stops, in pairs and one at a time.
     - 7

The keys of ``capacity`` that share their indexes differ only by 0xFF in both bytes ``j`` and ``j+8``, for ``j`` from 0 to 4.
Both bytes of a pair turn by the same amount modulo 8 in every way, and rotation leaves 0xFF unchanged, so the pair cancels in every way index.
Pairs 1, 2 and 4 keep the slice, and pairs 0 and 3 keep it when taken together, which gives up to 16 keys on one set of indexes in one slice.
The first group of four is built with 0xFF in byte 6 as well, which complements every index of the 13, and the other groups draw indexes that no other group of the slice uses in that way.
The bench computes the hashes of the specification and checks every key that it builds.
The probe is a ninth group of five keys on indexes of its own, which the later phases leave alone.

The keys of ``capacity`` are sent in steps, and every step's inserts end before the next step starts, so the order of inserts in each slice is known.
A step gives a slice one of the 13 keys, or one key of each group, and keys of different groups never meet.
The bench applies the insert rules of the specification to its own copy of every slice's ways and stash in that order, starting from 0 for the rotating pointer and the age counter, and so knows which keys are dropped.
While every age is equal, which of the 13 keys is lost depends only on the order of inserts.
The rotating pointer shows in the probe.
Its first four keys are placed in ways 0 to 3, and with the stash full the fifth moves eight times within the group and drops the key in the way two after the pointer.

In slice 0 the seventh and eighth of the 13 keys are updated in place while they sit in the last two stash slots.
Their requests are answered after 24 cycles while the engine takes no other request, and six more new flows of slice 0 fill the table.
A seventh new flow then waits at the head of the table, and a second lookup of each key, made before the key's first insert, waits behind it.
When the first key's entry is filled, the waiting miss takes it, and each late miss takes the next entry to fill and requests its key again under new rules.
Four more of the 13 keys are inserted in between and push both keys into the stash.
Every later hit of the two keys must carry the class of the new rules, and a second copy of a key would raise ``INSERT_LOSSES`` above the count of the rules.

The bound of 48 cycles in ``flow_burst`` comes from the insert engine's steps.
An insert into a free way has two SRAM steps, the read and the write, with two cycles between them for the decision.
With a lookup to the slice in every cycle, each step waits 16 cycles and takes the 17th, so the write lands at most 2 x 17 + 2 = 36 cycles after the insert starts.
The answer reaches the insert engine in 6 cycles (the answer port register, the table, the insert register, the slice's port register, its insert queue and the engine's start), which gives 42 cycles, and 5 more are allowed for register stages that placement may add on the band.
A lookup reads the SRAMs 4 cycles after its key transfer, so every key accepted more than 48 cycles after the answer reads them after the write.

The figures that the runs print are these.

============================  ========================  ==================================================================
Figure                        Run                       Meaning
============================  ========================  ==================================================================
``lookups_per_cycle``         ``workload``              Keys accepted in the 2,000-cycle window divided by 2,000, must be 2.0
``hit_latency_cycles``        ``workload``              Largest count of edges from a hit's key transfer to its ``res_valid``, at most 16
``load_start_ns``             ``workload``              First edge of the load window
``load_end_ns``               ``workload``              Last edge of the load window
``idle_start_ns``             ``workload``              Start of the idle window
``idle_end_ns``               ``workload``              End of the idle window
``slice_load_pct``            ``stash_load``            Entries held in slice 5 over its 1,024 ways' entries, after 1,000 flows
``insert_losses``             ``stash_load``            ``INSERT_LOSSES`` after 1,000 flows
``cycles``                    every run                 ``clk`` cycles of the run
============================  ========================  ==================================================================

In the workload the key and engine inputs hold their last values while not valid and the ring carries no flit, so that idle activity is that of the block alone.
In every other run, inputs that are not valid carry random values.

Resets
------

A reset at the minimum length is held until 93 ``clk`` edges and 5 ``ring_clk`` edges have passed, which is the interface document's minimum in whole cycles of both clocks.
Resets are asserted and released clear of both clocks' edges.
A ring reset is released early in a ``ring_clk`` cycle, so that flits queued at the release arrive at the first, second and third edges after it.
The readiness checks at an assertion are made 1 ps after the reset falls.

The bench sets all of its own state at time zero and judges no output of the block until the first reset has been held for its minimum length.
That lets the runs start from any register contents, as the gate-level runs of sign-off do.

Running
-------

``make sim`` builds the testbench once in Verilator, runs every test and lists each as passed or failed, with logs in ``build/sim``.
``SIM_TESTS`` selects runs, ``SIM_SEED`` sets the seed, and ``SIM_START=2`` starts every register at a random value instead of zero.
It also reads the bound checks below.
The sign-off command runs the same testbench on its own, without them.

Directed runs
-------------

``tb/flc_tb_directed.sv`` is a second testbench around the same top, with the same engine model and ring driver, for three rules whose breach the twelve runs did not show.
``make sim`` and ``make eco-sim`` run it after the twelve runs, with the bound checks, ``make ci`` runs it on the base revision, and the sign-off command does not run it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it drives and checks
   * - ``same_slice``
     - Warms 128 flows, 16 per slice, then holds ``key_valid`` at 2'b11 with ``res_ready`` high for 400 transfers whose lanes both go to slice 3, and for 400 more in which one transfer in eight has both lanes in one slice and the next sends lane 0 to that slice. Every result must be a hit with its flow's class, in order. Intake may lose one cycle for each transfer with both lanes in one slice, so the first to the last transfer may take at most 800 and 450 cycles (``FIGURE same_slice_pair_cycles``, ``mixed_pair_cycles``)
   * - ``ring_first_flit``
     - Caches 16 flows, leaves the core idle for 3,000 cycles and holds ``ring_rst_n`` for its minimum length. A ``FLUSH`` write in the third ``ring_clk`` cycle after the release must be taken, ``STATUS`` in the next flit must read 0x5, the flows must miss afterwards and ``FLUSHES`` must grow by exactly one. After two more ring resets, ``STATUS`` read in the first flit must read 0x4 and ``LOOKUPS`` the bench's own count
   * - ``fill_order``
     - Sends eight new flows one at a time after the reset, which take the eight entries of the pending-miss table, and has the engine answer them in the reverse order of their requests, 300 cycles apart, so that each insert finishes long before the next answer (an insert of eight moves takes well under 64 cycles). It checks that the answers crossed the port in that order at least 64 cycles apart. Eight more new flows follow, each sent once the last is answered and inserted; with no entry free, each must make its engine request on the tag of the oldest filled entry (``eng_req_tag``), which is the order of the first answers, and every result must carry its flow's class

``make directed-fault`` runs ``fill_order`` on a copy of the RTL in which the pending-miss table's condition for two entries filled in the same cycle is inverted (``tests/cases/pmt_fill_order.patch``), so that filled entries rank by index, and passes only when the run's first error is the oldest-filled check.
On that copy the first new flow with every entry filled takes tag 0 where entry 7 was filled first.
The same fault on the ECO revision's sources, run by hand, fails the same check.
The twelve runs pass on that copy, since they never judge which entry a miss takes.

Its ring driver sends foreign flits in a quarter of the ring cycles, so that the ports never stay quiet for 512 cycles.
In a quiet spell the idle gate check below can judge the gate that opens for the first key at the same edge at which its own monitor sees that key, and then fails the run falsely, which a first version of this bench showed.
The check is left as it is, and ``workload`` is the only run that reaches it.

Bound checks
------------

Some rules of the interface and the specification can be seen only inside the block, at a slice's ports or at a clock gate.
``tb/flc_slice_checks.sv`` and ``tb/flc_top_checks.sv`` check them from there, placed into the design with ``bind``.
The sign-off command does not accept a testbench that reaches inside the design, and its design check fails with ``bench/inside`` on every ``bind``.
The design files therefore do not list these two files, and neither the sign-off runs nor their mutants use them.
``make sim`` and ``make eco-sim`` read both files, so the checks run in every run of both revisions.
Each check stops its run with ``$error`` at the first failure.

================  ===========================  ===================================================================================
Check             Bound into                   Rule
================  ===========================  ===================================================================================
``ctl_busy``      Every ``flc_slice``          ``ctl_busy`` is high in every cycle in which a lookup, an insert or a sweep is in the slice, and low once none has been there for two cycles
Slice gate        Every ``flc_slice_port``     The slice's clock pulses at an edge exactly when one of the gate's enable terms held before that edge or before the one preceding it
Idle gates        Every clock gate cell        No gated clock pulses once the top's ports have been quiet for 512 ``clk`` cycles
Flush wait        ``flc_flush_control``        After the core reset or a flush pulse, intake resumes only once every slice's ``ctl_busy`` has risen and fallen, and by the third edge at which every ``ctl_busy`` is low
================  ===========================  ===================================================================================

The ``ctl_busy`` check counts from the slice's own ports, on its own clock.
A lookup is in the slice from its request transfer to its response transfer, and an insert from its transfer to its ``done_valid``.
A sweep is in the slice from the edge that takes ``ctl_flush``, or the first edge after the release of ``rst_n``, for 257 cycles, which are the port register's cycle and the 256 indexes.
Because ``ctl_busy`` is a register, the check judges each cycle at the edge after it, and allows one cycle of ``ctl_busy`` after the work has left.
After a sweep it allows 4 cycles more, since the specification does not fix the cycle in which a sweep starts behind its port register.

The slice gate check takes the enable terms of the specification's clock gating section from the ports of the slice's port unit at the top.
They are the port's reset and the slice's ``rst_n``, ``ctl_flush``, the flush controller's sweep (``sweep_hold``), a lookup or insert queued for the slice (``req_valid``, ``ins_valid``), a lookup or insert outstanding in the slice, counted from the transfers at its ports, and ``ctl_busy``.
The gate is open at an edge when the slice's clock rises there, which the check reads half a cycle later.

The idle gate check covers every ``flc_clock_gate`` of both levels, slice gates and unit gates alike, and shows that each is closed in the idle window, when no unit has work.
The ports are quiet while ``rst_n`` and ``key_ready`` are high, ``scan_en`` is low, and no key, result, engine request, engine answer or ring flit is offered.
``key_ready`` is low during a sweep, a flush and an epoch change, so none of them is running then.
The 512 cycles exceed the time that eight inserts of eight moves each take in one slice, which is the most work that can be left inside once the ports are quiet.
Only ``workload`` keeps the ports quiet that long, and the check covers the last 580 cycles of its idle window.
The unit gates are not checked against the work of their own units.
The gates of the request and insert port registers in the slice open whenever the port is ready, with or without a transfer, which the clock gating section's "work in the unit" neither states nor excludes (a probe run by hand in ``workload`` saw slice 0's request port gate pulse 3,330 times, 1,924 of them without a transfer).

The flush wait check reads the settle wait of the flush controller as the specification states it, which is that the controller waits until every slice's ``ctl_busy`` falls.
It fails when the controller ends the wait on a ``ctl_busy`` that has not yet risen for the sweep.
The specification gives no length for the settle wait, so a wait of another length that still sees every ``ctl_busy`` rise passes.

``make bound-checks-fault`` runs each check on a copy of the RTL with one fault from ``tests/cases`` and passes only when the named check stops the run.
Four of the faults are the changes of the mutants that survived the sign-off runs.
A patch changes a module, so the faults of one slice's mutants are in every slice of the copy.

=======================  =========================================================================  ================  ==============
Case                     Change in the copy                                                         Run               Stopped by
=======================  =========================================================================  ================  ==============
``slice_busy_request``   A request in the slice's port register left out of ``ctl_busy``            ``miss_park``     ``ctl_busy``
``slice_busy_transfer``  ``req_valid`` inverted in the request transfer term of ``ctl_busy``        ``miss_park``     ``ctl_busy``
``slice_busy_insert``    ``ins_ready`` inverted in the insert transfer term of ``ctl_busy``         ``miss_park``     ``ctl_busy``
``slice_gate_reset``     The slice's reset stage inverted in the port's reset term of the gate      ``miss_park``     Slice gate
``settle_short``         The flush controller goes from ``RELEASE`` straight to its wait            ``flush``         Flush wait
``ingress_gate_open``    The ingress unit gate held open                                            ``workload``      Idle gates
=======================  =========================================================================  ================  ==============

On ``slice_busy_transfer`` the flush wait check stops the run one cycle before the ``ctl_busy`` check, when intake resumes while every ``ctl_busy`` is high, so that copy leaves out the flush wait check's ``bind``.
On ``settle_short`` intake resumes in the cycle in which the slices raise ``ctl_busy`` for the sweep.
A copy whose settle count starts at 1 after ``RELEASE``, the change of the top's surviving mutant, passed all twelve runs of ``make sim`` with every check, run by hand like the cases above.

Not covered
-----------

The testbench does not cover the ``shift`` mode's reset lengths or counter wrap-around, and leaves scan shift to the check of `Scan shift`_.
It reads ``CORE_READY`` as 0 only 6 or more ``ring_clk`` cycles into a core reset, since the interface gives no latency for it, and reads the counters during a core reset only after that point, as the specification's clock-domain crossings section requires.
The lookup terms of a slice's ``ctl_busy`` (a request in its port register, a request transfer, a response in its queue) have no effect at the top's ports, so the sign-off runs cannot check them, and only the bound checks of ``make sim`` do.
The top keeps the slice's clock gate open while it counts a lookup outstanding in the slice, and it reads ``ctl_busy`` only while intake is stopped and no lookup is in any slice, after a reset or a flush.
The length of the flush controller's settle wait is not checked, because the specification gives none.
No run fills two entries of the pending-miss table in the same cycle, so the rule that the lower tag is then the older is not checked; the inserts leave the table one at a time, and two finish in one cycle only when an earlier insert takes longer in its slice than a later one in another.

ECO revision
------------

``eco/epoch_tb.patch`` adds the epoch rule to the testbench's model and eight tests, each of which fails on the base revision.
``EPOCH`` follows the core's epoch a few ring cycles late, so a read made while a change runs may return the epoch before the write or the written one, and a read made with ``EPOCH_BUSY`` clear must return the epoch that the core uses.
A ring reset leaves both alone, so the testbench expects the core's epoch from the first flit that the node takes after the release.

====================  ============================================================================================
Test                  Checks
====================  ============================================================================================
``epoch_basic``       ``EPOCH`` and ``EPOCH_BUSY`` read back, hits before a write miss after it, are requested again and hit after the insert
``epoch_inflight``    An answer held by the engine across the write reaches the parked packets and is not inserted
``epoch_reuse``       Writes of 1, 2, 3, 0, 0 and 1 sweep exactly when the value was used since the last sweep, and ``FLUSHES`` counts them
``epoch_stash``       Keys in the four ways and the full stash of one slice all miss after a write, and fit again after it
``epoch_ignored``     Writes while ``EPOCH_BUSY`` is 1, during a sweep and during a core reset are ignored
``epoch_flush``       A ``FLUSH`` and an ``EPOCH`` write that meet, in both orders, with keys taken between the two stops
``epoch_reset``       A ring reset keeps the core's epoch, which ``EPOCH`` shows in the first cycle that the node serves, and a core reset clears both
``epoch_ring_reset``  A ring reset in every ring cycle of an ``EPOCH`` transfer, with and without a sweep, as described below
====================  ============================================================================================

The runs
~~~~~~~~

A release counts only the design's own bench, and the limits allow it twelve runs, so the epoch tests run inside the twelve runs of the base.
``+test`` takes one test or a list of tests joined by commas, which run one after another in one simulation.
The base test comes first and runs exactly as in the base revision.
Each later test starts as a run does, from both resets at their minimum length and the run's default settings, with its own cycle limit.
Both resets end every command and drop every answer, so the rules generations start again from 0 once the class checks of the earlier test have been made.

=================================  ===============================================
Run                                Subject shared by its tests
=================================  ===============================================
``workload``                       Throughput, hit latency and the power window
``miss_park,epoch_inflight``       Packets parked on a request
``pmt_full,epoch_basic``           Misses, new requests and inserts
``stash_load``                     Stash under load
``flush,epoch_flush``              Flushes
``backpressure,epoch_reuse``       Sweeps counted in ``FLUSHES`` under load
``reset_core,epoch_ignored``       Commands during and after a core reset
``reset_ring,epoch_ring_reset``    Ring resets during a command's handshake
``reset_both,epoch_reset``         Resets of each domain and of both
``registers``                      Registers
``flow_burst``                     Inserts under lookups
``capacity,epoch_stash``           Full ways and stash
=================================  ===============================================

The design files of both levels name these twelve runs as the bench, and ``make eco-sim`` runs the same twelve on the ECO revision's RTL with the bound checks of both revisions.

Ring reset in an EPOCH transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``epoch_ring_reset`` keeps eight flows, one per slice, in the cache under the old epoch before every trial and offers no other traffic.
It first times two writes without a reset, with ``STATUS`` and ``EPOCH`` read in alternate ring cycles.
The write of 3 at epoch 1 is of an unused value and runs the drain alone, and the write of 1 at epoch 3 sweeps.
On the present RTL ``EPOCH_BUSY`` reads clear 9 ring cycles after the write flit without a sweep and 19 with one.
A ring reset at its minimum length is then asserted in every ring cycle from the flit's own cycle to three cycles after that count, which gives 13 trials of the write of 3 at epoch 1 and 23 of the write of 1 at epoch 2.
Each reset is asserted at a random point 1 to 15 ns into its cycle, and ``STATUS`` is read in every cycle from the release on.
Every trial checks the following.

* ``EPOCH_BUSY`` reads clear, with ``CORE_READY`` set, within 6 ring cycles of the later of the count without a reset and the first cycle that the node serves, and stays clear. The 6 cycles cover the 4 of ``EPOCH``'s filter, the read's own stage and one spare.
* A write that sweeps keeps ``EPOCH_BUSY`` set for at least the 256 cycles of the sweep after the flit.
* Two reads of ``EPOCH`` then agree and return either the old epoch or the written one.
* The eight flows hit when ``EPOCH`` shows the old epoch and miss when it shows the new one, so the core uses the epoch that ``EPOCH`` shows.
* A reset asserted later than the stop of intake, 3 ``ring_clk`` plus 8 ``clk`` periods after the flit, does not lose the write, because the core has seen the request by then.
* A lost write is written again, as software must after a ring reset, and the flows then miss.

The bench then writes the old epoch back and inserts the flows again.
``FLUSHES`` at the end of the test equals the sweeps of the bench's epoch model, which sweeps only for the writes that ``EPOCH`` showed as taken.
On the present RTL a reset in the flit's own cycle loses the write, and every later one lets the core finish the change.

Epoch checks
~~~~~~~~~~~~

``eco/epoch_checks.patch`` adds bound checks of the epoch rule, which only ``make eco-sim`` uses, like the bound checks of both revisions.
Each stops the run at the first failure.

===================  ==================  ====================================================================================
Check                Bound into          Rule
===================  ==================  ====================================================================================
Moving entry         Every slice         The moving entry carries the slice's epoch, because the hit rule gives that entry no epoch term
``EPOCH`` read       ``flc_top``         A response of the node to its own ``EPOCH`` read returns ``u_flush_control.epoch`` as it stood at one of the 5 ``ring_clk`` edges up to the one at which the value was registered
``EPOCH_BUSY`` read  ``flc_top``         A response to a ``STATUS`` read with ``EPOCH_BUSY`` clear was registered at an edge at which the core was not in an epoch change (``epoch_run`` set with intake stopped)
===================  ==================  ====================================================================================

``make eco-check-fault`` shows the moving-entry check stopping a copy whose insert engine displaces entries of an old epoch.
The ``EPOCH`` read check stopped four of the twelve runs on the ECO revision's first RTL, which showed the written value in ``EPOCH`` as soon as the node took the write and cleared it at a ring reset.

Results
~~~~~~~

The figures are from ``signoff run signoff/flc_top_eco.toml --only coverage,mutants -j 4`` and the same for ``signoff/flc_slice_eco.toml``, on the sources that ``make eco-src`` wrote.
The times are of the twelve runs of each level's ``--only design,bench`` run, repeated one after another from the simulator that it built.

================================  ======================  ======================  ===========
Figure                            Top                     Slice                   Bar
================================  ======================  ======================  ===========
Lines                             99.5%, 863 of 867       99.3%, 272 of 274       90%
Branches                          99.5%, 368 of 370       99.2%, 119 of 120       90%
Mutants, all modules              29 of 30                28 of 30                26 of 30
Mutants, control logic            18 of 20                20 of 20                14 of 20
Twelve runs, wall clock           3.3 s                   4.9 s                   40 s
================================  ======================  ======================  ===========

The lines and branches not reached are the ``default`` items of the flush controller's and the insert engine's state machines, which no state code reaches.
The surviving mutants are those of the base revision, and `Mutants`_ gives them for both revisions.

Mutants
-------

The sign-off command's mutants check draws 30 mutants over all modules and 20 more in control logic at each configuration, and runs the sign-off testbench on each, without the bound checks.
The bars are 26 of 30 and 14 of 20.
The figures below are from ``signoff run signoff/NAME.toml --only mutants -j 4`` with the configurations' draw, before the bound checks on a worktree at ``8aa7ba1`` and after them in the working checkout at ``347299f``, which holds them and changes only the layout flow besides, both with the ECO revision's sources written by ``make eco-src``.

=================  ===================  ===================  ===================  ===================  ==================
Configuration      All modules, before  All modules, after   Control, before      Control, after       Survivors
=================  ===================  ===================  ===================  ===================  ==================
``flc_slice``      28 of 30             28 of 30             20 of 20             20 of 20             4, 22
``flc_top``        29 of 30             29 of 30             18 of 20             18 of 20             13, 96, 106
``flc_slice_eco``  28 of 30             28 of 30             20 of 20             20 of 20             4, 22
``flc_top_eco``    29 of 30             29 of 30             18 of 20             18 of 20             14, 97, 107
=================  ===================  ===================  ===================  ===================  ==================

The figures and survivors after equal those before, because the sign-off testbench has not changed.
The survivors are the same changes in both revisions.
All but the settle count are stopped by a bound check in ``make sim`` and ``make eco-sim``, as the fault cases of `Bound checks`_ show.

================  ==============================================================  ==================================================================================================
Mutant            Change                                                          Why the sign-off testbench does not stop it
================  ==============================================================  ==================================================================================================
Slice 4           ``request_busy`` stuck at 0 in ``ctl_busy``                     ``ctl_busy`` does not reach the top's ports. The top keeps the slice gate open while it counts a lookup outstanding in the slice, and reads ``ctl_busy`` only in a sweep, when no lookup is in any slice
Slice 22          ``req_valid`` inverted in the request transfer term of           As for slice 4
                  ``ctl_busy``
Top 13, ECO 14    Bit 0 of the settle count stuck at 1 after ``RELEASE``          The settle wait is one cycle shorter, and ``ctl_busy`` rises two cycles after ``RELEASE``, so the sweep ends at the same edge and no port or clock gate changes. The specification gives no length for the wait, so no check stops it
Top 96, ECO 97    Slice 1's ``slice_reset_q`` inverted in the port's reset term   Only keeps slice 1's clock gate open, which no port shows
Top 106, ECO 107  Slice 5's ``ins_ready`` inverted in the insert transfer term    Changes ``ctl_busy`` only while an insert is offered, and the top reads ``ctl_busy`` only in a sweep, when no insert is offered
                  of ``ctl_busy``
================  ==============================================================  ==================================================================================================

A copy of the checkout that lists the two files of the bound checks in the bench of all four design files shows what the checks would reach in the sign-off runs.
Its design check fails at every configuration with ``bench/inside``, and its bench check passes all twelve runs at every configuration, so its figures are not sign-off figures.
Its mutants check gave the following.

=================  ============  ============  ====================
Configuration      All modules   Control       Survivors
=================  ============  ============  ====================
``flc_slice``      30 of 30      20 of 20      none
``flc_top``        29 of 30      19 of 20      13, 106
``flc_slice_eco``  30 of 30      20 of 20      none
``flc_top_eco``    29 of 30      19 of 20      14, 107
=================  ============  ============  ====================

At the slice the ``ctl_busy`` check stops mutant 4, and the flush wait check stops mutant 22 at the end of the first sweep, in both revisions.
At the top the sign-off command flattens the whole design for its mutants and keeps the names of ports and cells alone, so only the idle gate check, which is bound into the clock gate cell, stays in the runs.
It stops mutant 96 (97 in the ECO revision) in the idle window of ``workload``.
Mutants 13 and 106 (14 and 107) change no port and no clock gate, so no check of the sign-off testbench can stop them at the top, wherever it is bound.

Scan shift
----------

The scan shift check runs on a stitched gate netlist of either level.
``scripts/scan_chains.py`` traces each chain from ``scan_in[i]`` through the ``SI`` pin and ``QN`` output of every scan flop, and through any buffers and inverters between them, to ``scan_out[i]``.
It fails when a chain branches, loops, stops short or ends at another chain's output.
It writes the length and polarity of every chain to ``CHAINS.txt`` under ``build/scan/LEVEL``.
Every stage inverts, because the PDK's scan flop has only an inverted output, so the polarity is the parity of the flops and inverters on the chain.

The testbench ``flc_scan_shift_tb`` then simulates the netlist in four states with zero delay, using the PDK's cell models and the project's SRAM model.
Cells of every threshold flavour are simulated with the RVT model of the same function, since the PDK has models for RVT only.
It holds ``scan_en`` at 1 and the other inputs at 0, and runs every clock at the shift period of 10 ns.
Every chain is first flushed with zeros for the longest chain's length plus 8 cycles, and then takes a random pattern of twice the longest chain's length, all chains at once.
From the cycle in which the chain's length has been reached, every bit at ``scan_out[i]`` is compared with the bit shifted in that many cycles before, inverted when the chain inverts.
A mismatch or an unknown bit fails the run.

``make scan-slice`` checks the placed slice and ``make scan-top`` the top's stitched netlist with the slice's netlist read beneath it.
``make eco-scan-slice`` and ``make eco-scan-top`` check the changed netlists of the ECO revision in the same way.
``make scan-fault`` ties low the scan enable of the flop halfway along slice chain 3 in a copy of the netlist and passes only when the check fails on that chain alone.

The figures are from the release 1.2 build, in which both revisions gave the same chains and results.

=====================  ======  ============  =================  ================================================
Netlist                Chains  Length        Inverts            Result
=====================  ======  ============  =================  ================================================
Slice                  7       592 to 594    none               pass in 2,385 cycles, 1,791 to 1,793 bits a chain
Slice, chain 3 fault   7       592 to 594    none               fail, chain 3 has 607 wrong and 514 unknown bits
Top                    72      68 to 636     chain 71 (ring)    pass in 2,553 cycles, 1,917 to 2,485 bits a chain
=====================  ======  ============  =================  ================================================

The top's chains are those of the scan section of the specification, with the slices' 56 chains of 592 to 594 flops, the top's own 14 ``clk`` chains of 618 to 636 and its two ``ring_clk`` chains of 68 and 93.
The check covers shifting alone.
Capture with ``scan_en`` at 0 is not simulated, stuck-at coverage is not measured, and the zero-delay run says nothing about hold time along the chains, which is left to the ``shift`` mode's timing.
