Integration notes
=================

``flc_top`` is the exact-flow cache of one ingress pipeline, and the chip places four of them.
It is a hard block that holds eight placements of the hardened slice ``flc_slice`` and 32 SRAMs, and it runs on one supply pair (``VDD`` and ``VSS``).
Two revisions are delivered, the base revision and the ECO revision with the epoch rule, and both have the same outline, pins and set of views.

Views
-----

``make handoff`` writes the views of both revisions, those of the base revision to ``build/handoff/base`` and those of the ECO revision to ``build/handoff/eco``.
``make handoff-base`` and ``make handoff-eco`` write one revision each.
Each folder holds the files below and ``SHA256SUMS``, the SHA-256 sum of every file in it.
The second column gives the target that builds each file's source for the base revision, or the folder that it is copied from, and ``make handoff`` copies or writes the file from there.
The ECO revision's files come from ``make eco-top-layout``, ``make eco-slice-final`` and ``make eco-slice-views`` in the same way.

=========================  ====================  =========  ===============================================================
File                       From                  Corner     Serves
=========================  ====================  =========  ===============================================================
``flc_top.gds``            ``make top-final``               Layout of the top with the eight slices merged in
``flc_top.lef``            ``make handoff``                 Abstract for the chip floorplan and routing
``flc_top_slow.lib``       ``make handoff``      SS         Timing model of the top in the functional mode
``flc_top_typical.lib``    ``make handoff``      TT         Timing model of the top in the functional mode
``flc_top_fast.lib``       ``make handoff``      FF         Timing model of the top in the functional mode
``flc_top.v``              ``make top-final``               Routed netlist, for LVS, simulation and flat timing
``flc_top.spef``           ``make top-final``    all three  Extracted parasitics of the top
``flc_top_func_*.sdc``     ``make handoff``      each       The top's functional constraints, with the port budgets
``flc_top_shift_*.sdc``    ``make handoff``      each       The top's scan shift constraints
``flc_slice.gds``          ``make slice-final``             Layout of the slice, as merged into ``flc_top.gds``
``flc_slice.lef``          ``make slice-views``             Abstract of the slice, as the top was placed with it
``flc_slice_slow.lib``     ``make slice-views``  SS         Timing model of the slice, as the top was timed with it
``flc_slice_typical.lib``  ``make slice-views``  TT         Timing model of the slice
``flc_slice_fast.lib``     ``make slice-views``  FF         Timing model of the slice, as the top was timed with it
``flc_slice.v``            ``make slice-final``             Routed netlist of the slice, for flat timing
``flc_slice.spef``         ``make slice-final``  all three  Parasitics of one slice, read under each of its eight instances
``flc_slice_func_*.sdc``   ``make handoff``      each       The slice's functional constraints
``flc_slice_shift_*.sdc``  ``make handoff``      each       The slice's scan shift constraints
=========================  ====================  =========  ===============================================================

The Liberty corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C).
Each model is written from the routed database and its parasitics in a session of one corner, with the functional constraints read without their ``set_driving_cell`` lines, and the top's models take the slice's model of the same corner.
The models hold the functional mode only, so the shift mode is timed from the netlists, the parasitics and the top's shift constraints.
The platform has one set of extraction rules with a single model, so each level has one SPEF, and it serves all three corners.

The port budgets count from the mean clock arrival at the top's own registers, which the models do not carry.
The arrivals of both clocks are given under Clocks.
The neighbours' registers must be clocked at that arrival for the budgets below to hold.
The models' delay arcs are written without the block's 5% derates, while their setup and hold arcs include them, so the chip's own derates must be applied to the block's instances.

``make views-check`` times the top's slow and fast models as the one instance of a wrapper with the top's functional constraints and compares each port group's worst slack with the routed top's own (``runs/flc_top_views.rst``).

The SRAM macro has only a typical model, so the SRAM timing and power inside every view rest on it and are estimates.
The block's own timing derates the SRAMs by 10% each way.
The four ``fakeram_256x128`` cells inside each slice are empty in both GDS files, because the platform has no layout for the SRAM.

Outline and pins
----------------

=========================  ===================================================================
Item                       Value
=========================  ===================================================================
Die                        426.546 by 412.020 um, origin at the lower left corner
Core                       424.386 by 409.860 um, 1.08 um inside the die on every side
Signal routing             M2 to M7
Power grid                 M8 and M9 over the whole die
Abstract blockage          M1 to M9 over the whole die
Signal pins                689
=========================  ===================================================================

The chip can route no wire across the block, since the abstract blocks every layer over the outline.

=======  ===================================================  =====  =========================  ======
Edge     Ports                                                Layer  Span of the pins (um)      Pins
=======  ===================================================  =====  =========================  ======
west     ``key_*``, ``res_*``                                 M6     y from 185.0 to 224.8      312
east     ``eng_*``                                            M6     y from 183.2 to 221.1      130
north    ``ring_clk``, ``ring_rst_n``, ``ring_node_id``,      M7     x from 133.8 to 319.9      100
         ``ring_in_*``, ``ring_out_*``
south    ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,        M7     x from 35.5 to 388.5       147
         ``scan_out``
=======  ===================================================  =====  =========================  ======

The key and result ports face the parser and the action stage, which abut the block on the west.
The engine ports face the decision-tree engine across the pipeline.
The west and east pins lie within the height of the band of the top's own logic (y from 180.9 to 231.1 um), and the north pins within the middle half of the die width.
Every top port is registered next to its pin, apart from the ready outputs, which are also gated by the reset.

Clocks
------

==============  ==========  ==========  ===================  ===================
Clock           ``func``    ``shift``   Mean arrival at SS   Mean arrival at FF
==============  ==========  ==========  ===================  ===================
``clk``         943 ps      10 ns       590 ps               327 ps
``ring_clk``    20 ns       10 ns       293 ps               166 ps
==============  ==========  ==========  ===================  ===================

Both modes set a clock uncertainty of 28 ps for setup and 8 ps for hold on both clocks, and derate cell and net delays by 5% early and late.
``ring_clk`` is asynchronous to ``clk``, and only the ring node crosses between them.
The mean arrival is the latency that the top's clock tree adds from the pin to the top's own registers, measured on the routed base revision with its SPEF (``runs/flc_top_views.rst``).
The ECO revision keeps the clock tree, and its arrivals have not been measured.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node, both active low.
Either may be asserted at any time without regard to the clocks, alone or together, and each is released through a synchronizer in its own domain.
A reset of one domain leaves the other running.

==============  =========  ==================================================  ===========================================================
Reset           Domain     Minimum length                                      After release
==============  =========  ==================================================  ===========================================================
``rst_n``       Core       4 ``ring_clk`` periods plus 8 ``clk`` periods       ``eng_rsp_ready`` rises within 5 ``clk`` cycles, and ``key_ready`` when the cache sweep ends, within 300 cycles
``ring_rst_n``  Ring       4 ``ring_clk`` periods plus 8 ``clk`` periods       The node takes flits from the third ``ring_clk`` cycle, and flits arriving in the first two are lost
==============  =========  ==================================================  ===========================================================

At the functional periods the minimum length is 93 ``clk`` cycles and 5 ``ring_clk`` cycles, and in shift 12 cycles of each clock.
The length is counted in edges of both clocks, so both clocks must run during the reset.
The ready outputs fall in the instant a reset asserts, and no port accepts a transfer in the first cycle after ``rst_n`` is released.

Port budgets
------------

Each budget is the time outside the block in the functional mode, from a neighbour's register clocked at the mean arrival to the pin for an input, and from the pin to the neighbour's register for an output.

======================================  =====  ============  ===========  ===========
Interface                               Edge   Clock         Inputs       Outputs
======================================  =====  ============  ===========  ===========
Key and result links                    west   ``clk``       380 ps       400 ps
Engine request and response             east   ``clk``       500 ps       500 ps
Register ring and ``ring_node_id``      north  ``ring_clk``  9,000 ps     9,000 ps
``scan_en`` and chains 0 to 70          south  ``clk``       377 ps       377 ps
Chain 71                                south  ``ring_clk``  8,000 ps     8,000 ps
======================================  =====  ============  ===========  ===========

The ring's budget is 45% of its period and the test ports' 40% of the clock's.
In shift every data port has 4,000 ps in and out, 40% of the 10 ns period, on the clock of its registers.
Every minimum delay is 0, so the block meets hold against a neighbour whose register launches right at the mean arrival.
Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver, and every port with a load of 4 fF.
``rst_n`` and ``ring_rst_n`` have no budget, because they assert asynchronously, and inside the block each is bounded to one period of its own clock.

Constraints
-----------

The handed-off SDC files hold the constraints of each level for each mode and Liberty corner, with the corner at the end of the name (``flc_top_func_slow.sdc``, ``flc_slice_shift_fast.sdc``).
``make handoff`` writes them from the project's constraints and the routed layout of the revision, and the first line of each file names the make target.
They keep the clocks, uncertainties, derates, case analysis, drives, loads and exceptions of the project's constraints, and a timer reads each of them alone.

The project's constraints count the port budgets from the clock arrival at the register of the block nearest the mean arrival, which a sign-off helper finds on the routed layout and passes as a reference pin.
The handed-off files give that register's early and late arrival as numbers instead.
The arrival changes with the corner, so each file serves only the corner in its name.
The delays are written as in the table below, which is how OpenSTA, and sign-off with it, counts a delay from a reference pin.

==================  ===================================
Delay               Value in the handed-off file
==================  ===================================
Input ``-max``      Budget plus the late arrival
Input ``-min``      Budget plus the early arrival
Output ``-max``     Budget minus the late arrival
Output ``-min``     Budget minus the early arrival
==================  ===================================

``make views-check`` times the routed top in OpenSTA with the project's functional constraints and with the handed-off ones, ``flc_top_func_slow.sdc`` for setup at SS and ``flc_top_func_fast.sdc`` for hold at FF, and requires each port group's worst slack to agree within 2 ps.
The files are written in OpenSTA as well, from the routed netlist and its parasitics, so that the reference register and its arrivals are the ones that OpenSTA finds with the project's constraints.
The router is not used for either, because it times an output delay from a reference pin as a capture at that register, early for setup and late for hold and with credit for the shared clock path, which moves the output slacks by up to 62 ps.
Sign-off reads its own extraction, on which the register nearest the mean arrival can be a neighbour of OpenSTA's pick here; on one layout the two lay 4.8 ps apart at FF, and the top's repairs keep 10 ps of hold at its input ports for that reason.
``make views-check-sdc-fault`` moves the late ``clk`` arrival of ``flc_top_func_slow.sdc`` by 3 ps, and the check fails on the four ``clk`` port groups.
No target compares the typical files, the shift files or the slice's files.

Straps, tie-offs and test
-------------------------

``ring_node_id[3:0]`` is a strap that gives the node's address on the ring.
It must be distinct from every other node on the same ring and must not change while ``ring_rst_n`` is released.
In functional use ``scan_en`` is tied or driven to 0, and ``scan_in`` may be tied to 0.
No other input may be left open.

Scan chains
~~~~~~~~~~~

The block has 72 scan chains, one clock domain each, on the ports ``scan_in[71:0]`` and ``scan_out[71:0]``.
Every flop is on a chain apart from the first stages of the synchronizers and the two reset synchronizers.

=============  ============  ===========================  ===================================================
Chains         Clock         Flops                        Length in the base revision
=============  ============  ===========================  ===================================================
0 to 55        ``clk``       slice ``s`` on 7s to 7s+6    592, and 594 on 7s+5
56 to 66       ``clk``       the top's own logic          640
67             ``clk``       the top's own logic          666
68 to 70       ``clk``       the top's own logic          640
71             ``ring_clk``  the ring node                161, inverting
=============  ============  ===========================  ===================================================

Chains are shifted with ``scan_en`` at 1 and both clocks at the 10 ns shift period, and every clock gate in the block is open while ``scan_en`` is 1.
A chain moves one bit at each rising edge of its clock, so a bit reaches ``scan_out`` as many edges after it enters as the chain has flops.
The kit's scan flop has only an inverted output, so a chain inverts its data when it holds an odd count of flops and inverters.
Capture runs at the functional periods with ``scan_en`` at 0, and there is no separate capture mode.

``make scan-top`` traces every chain of the stitched netlist, writes each chain's length and polarity to ``build/scan/flc_top/CHAINS.txt``, and shifts a random pattern through all 72 chains in simulation (``runs/scan_shift.rst``).
``make eco-scan-top`` does the same for the ECO revision and writes ``build/eco/scan/flc_top/CHAINS.txt``.
These lists are not part of the views.
Capture has not been simulated and stuck-at coverage has not been measured.

What the neighbours must guarantee
----------------------------------

The engine must take requests over the valid/ready link and answer every request exactly once, within 24 ``clk`` cycles of its transfer, in any order and with the request's tag.
It must offer each answer within that time whether or not ``eng_rsp_ready`` is high, and hold it until it is taken.
The block offers at most one request every two cycles, and takes every answer in the cycle it is offered while the core is out of reset.
The engine need not be reset with the core, since answers to requests made before a core reset are taken after the release and dropped.

The parser must never drive ``key_valid`` as ``2'b10``, must put the older key on lane 0, and must hold a key until it is taken.
The action stage may drive ``res_ready`` in any pattern.
The ring carries one flit per ``ring_clk`` cycle without back-pressure, and the node delays every flit by two ``ring_clk`` cycles.

Flush and epoch from software
-----------------------------

Software reaches the registers over the ring at the node's address, and ``doc/interface.rst`` gives the register map and the exact behaviour.
A ``FLUSH`` or an ``EPOCH`` write retires the results of the old ACL rules, so software must change the engine's rules before it writes either of them.
``EPOCH`` and ``STATUS`` bit 3 exist only in the ECO revision.

==================  ===============================================  ===============================================
Step                Flush, both revisions                            Epoch change, ECO revision
==================  ===============================================  ===============================================
Write only while    ``CORE_READY`` is 1 and ``FLUSH_BUSY`` is 0      ``CORE_READY`` is 1 and ``EPOCH_BUSY`` is 0
Write               1 to ``CTRL`` bit 0                              The new value to ``EPOCH`` bits ``[1:0]``
Poll                ``STATUS`` until ``FLUSH_BUSY`` is 0             ``STATUS`` until ``EPOCH_BUSY`` is 0
Then read           Nothing more is needed                           ``EPOCH``, which shows the written value unless a reset came in between
==================  ===============================================  ===============================================

A write at any other time is ignored, and an accepted write already shows as busy in the next ``STATUS`` read.
Either command stops key intake within 3 ``ring_clk`` periods plus 8 ``clk`` periods of the write flit's arrival.
While it runs ``key_ready`` is low, results of keys taken before the write keep coming, and a packet parked on a miss that was requested before the write gets the old answer.
Every key taken after intake resumes is answered under the rules in force at the write or later.

``EPOCH`` reads the core's epoch through a mirror in the ring domain, never the written value, and reads 0 while ``CORE_READY`` is 0.
The mirror follows a change of the core's epoch within 3 to 5 ``ring_clk`` periods, and while ``EPOCH_BUSY`` is 1 it shows either the old epoch or the new one.
An epoch change drains the block without sweeping the cache, unless the written value has been the core's epoch since the last sweep, the current value included.
That write also sweeps the cache, as a flush does, and ``FLUSHES`` counts it, so three changes to unused values can follow a sweep before the next one sweeps.
A ``FLUSH`` and an ``EPOCH`` write run in the order in which the core sees their requests, the flush first when it sees both in one cycle.
A ``FLUSH`` seen while a change with a sweep runs is ended by that sweep, so one sweep serves both and ``FLUSHES`` grows by one, and a ``FLUSH`` seen while a change without a sweep runs is run after it.
A write of the present epoch then sweeps a second time only when the flush runs first.

The rules after a reset are the following.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Flush
     - Epoch change
   * - ``ring_rst_n`` alone
     - A ``FLUSH`` that the core has not yet seen is lost, and one already running completes. Software writes ``FLUSH`` again unless it saw ``FLUSH_BUSY`` fall before the reset
     - ``EPOCH`` is kept, and ``EPOCH_BUSY`` covers a change that the reset cut off. Software waits until ``CORE_READY`` is 1 and ``EPOCH_BUSY`` is 0, reads ``EPOCH``, and writes the wanted value again if ``EPOCH`` differs from it
   * - ``rst_n`` alone
     - A pending ``FLUSH`` is dropped, and the sweep after the reset empties the cache, so no ``FLUSH`` is needed. Software writes nothing until ``CORE_READY`` is 1
     - A pending change is dropped and the epoch is 0. Software writes the wanted value again once ``CORE_READY`` is 1
   * - Both
     - As for ``rst_n`` alone
     - As for ``rst_n`` alone

``SCRATCH`` is cleared by a ring reset and by nothing else in the block, so a value that software keeps there shows whether a ring reset has occurred.

Power-save state
----------------

In the line card's power-save state both clocks keep running and the ports are idle, with no key offered, no engine traffic and no ring flit.
The block then closes its clock gates down to the slices and units, and its standard-cell power must be at most 15% of its power at full load, which the routed base revision meets at 7.8% (``runs/idle_power.rst``).
The block needs no reset, no supply switching and no retention to enter or leave this state.
``key_ready`` stays high in it, so the first key offered afterwards is taken.

Power and IR drop
-----------------

The supply pins are the grid's M9 straps, which run north to south over the whole die height (y from 1.071 to 410.949 um).
Each strap is 1.6 um wide, the straps of each rail are 10.8 um apart, and those of the two rails alternate 5.4 um apart, with 39 of ``VDD`` (the first at x = 7.68 um) and 40 of ``VSS`` (the first at x = 2.28 um).

The block's share of the static IR limit is 3% of each rail, 1% inside the slices and 2% in the top's grid.
The top's grid assumes that the chip feeds each rail at bumps on a 50 um grid, with the grid of ``VSS`` offset from that of ``VDD`` by 25 um in x and in y, so the two rails form a checkerboard centred on the die.
Each bump is modelled as a pad 16 um wide, and the rail enters on every M9 strap of that rail under the pad, at points 1.6 um apart along the strap over the pad's length.
``scripts/bump_sources.py`` places the bumps on the routed DEF (``build/flc_top/final/flc_top.def``) and writes the points into ``signoff/flc_top_bumps.toml`` (``make top-bumps``), which the sign-off configurations of both revisions include.

======  ========  ==============================  ==============================  ==========  ===========
Rail    Bumps     Centres in x (um)               Centres in y (um)               Straps      Feed points
======  ========  ==============================  ==============================  ==========  ===========
VDD     8 by 8    25.77 to 375.77, 50 apart       18.51 to 368.51, 50 apart       88          792
VSS     8 by 8    50.77 to 400.77, 50 apart       43.51 to 393.51, 50 apart       96          864
======  ========  ==============================  ==============================  ==========  ===========

The Straps column counts the straps under the pads, summed over the bumps of the rail, and each of them takes nine feed points.

With these feeds the routed base revision drops 1.63% on ``VDD`` and 1.78% on ``VSS`` in the top (``runs/dispatch_credits_ring_reset.rst``).
A coarser bump pitch, or feeds that do not land on those straps, will break the 2% share.

The block's full-load power at TT with the workload's activity is about 140 mW (200 mA at 0.7 V): 22.0 mW of the top's own cells, 2.8 mW of cells in each slice and 3 mW for each of the 32 SRAMs at a read every cycle.
The sign-off power figures (27.2 mW a slice and 22.0 mW for the top's own cells, 239.5 mW for the block) count each SRAM twice, at its Liberty power and again at the specification's 3 mW, so the IR figures that rest on them are conservative.
The SRAM figures, and the IR figures built on them, rest on the macro's typical-only model and are estimates.

ECO revision
------------

The ECO revision adds a 2-bit epoch, so that an ACL change can retire old results without sweeping the whole cache.
It is made by scripts on the routed databases of both levels, and it keeps the base revision's outline, pins, macros, power grid and clock tree.

================================  ==================================  ==================================================
Item                              Base revision                       ECO revision
================================  ==================================  ==================================================
Ports and pins                    689 signal pins                     The same ports at the same places
Register 0x10                     Reserved, reads 0, writes ignored   ``EPOCH``, 2 bits, read and write
``STATUS`` bit 3                  Reads 0                             ``EPOCH_BUSY``
Hit rule                          Key match on a valid entry          Key match on a valid entry written under the current epoch
Change of ACL rules               ``CTRL.FLUSH`` (full sweep)         ``EPOCH`` write, or ``CTRL.FLUSH``
Stash of each slice               Cleared by a sweep                  Also cleared when the epoch changes
Slice input ``ctl_spare[1:0]``    Tied low                            The core's epoch
Slice chain lengths               592, and 594 on chain 5             The same
Views                             ``build/handoff/base``              ``build/handoff/eco``
================================  ==================================  ==================================================

Every inserted entry carries the epoch under which it was written, and a lookup that finds its key under another epoch counts as a miss and leaves the slot free for a later insert.
The flush behaves as in the base revision.
The new flops of the ECO revision join existing chains, so its chain lengths are those of its own ``CHAINS.txt``.

The two views folders hold the same files, the top's Liberty models included.
Every file is written from the revision's own databases, so the SDC files of the two differ in their clock arrivals.
``make eco-views-check`` runs the wrapper check on the ECO revision's models, and passed on the build of ``e769315``.
