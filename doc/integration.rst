Integration notes
=================

``flc_top`` is the exact-flow cache of one ingress pipeline, and the chip places four of them.
It is a hard block of about 420 by 410 um, routed on M2 to M7, with its power grid on M8 and M9.
It holds eight placements of the hardened slice ``flc_slice`` and 32 SRAMs, and runs on one supply pair (``VDD`` and ``VSS``).
Two revisions are delivered, the base revision and the ECO revision with the epoch rule, and both have the same outline, pins and views.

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
``flc_top_func.sdc``       ``constraints/``                 The top's functional constraints, with the port budgets
``flc_top_shift.sdc``      ``constraints/``                 The top's scan shift constraints
``flc_slice.gds``          ``make slice-final``             Layout of the slice, as merged into ``flc_top.gds``
``flc_slice.lef``          ``make slice-views``             Abstract of the slice, as the top was placed with it
``flc_slice_slow.lib``     ``make slice-views``  SS         Timing model of the slice, as the top was timed with it
``flc_slice_typical.lib``  ``make slice-views``  TT         Timing model of the slice
``flc_slice_fast.lib``     ``make slice-views``  FF         Timing model of the slice, as the top was timed with it
``flc_slice.v``            ``make slice-final``             Routed netlist of the slice, for flat timing
``flc_slice.spef``         ``make slice-final``  all three  Parasitics of one slice, read under each of its eight instances
``flc_slice_func.sdc``     ``constraints/``                 The slice's functional constraints
``flc_slice_shift.sdc``    ``constraints/``                 The slice's scan shift constraints
=========================  ====================  =========  ===============================================================

The Liberty corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C).
Each model is written from the routed database and its parasitics in a session of one corner, with the functional constraints read without their ``set_driving_cell`` lines, and the top's models take the slice's model of the same corner.
The models hold the functional mode only, so the shift mode is timed from the netlists, the parasitics and ``flc_top_shift.sdc``.
The platform has one set of extraction rules with a single model, so each level has one SPEF, and it serves all three corners.
The SDC files source the sign-off command's helper ``/opt/signoff/sdc.tcl``, which gives ``at_mean_arrival``.

The port budgets count from the mean clock arrival at the top's own registers, which the models do not carry.
In the base revision that arrival is 590 ps after the ``clk`` pin and 293 ps after the ``ring_clk`` pin at SS, and 327 ps and 166 ps at FF.
The neighbours' registers must be clocked at that arrival for the budgets below to hold.
The models' delay arcs are written without the block's 5% derates, while their setup and hold arcs include them, so the chip's own derates must be applied to the block's instances.

``make views-check`` times the top's slow and fast models as the one instance of a wrapper with the top's functional constraints and compares each port group's worst slack with the routed top's own (``runs/flc_top_views.rst``).

The SRAM macro has only a typical model, so the SRAM timing and power inside every view rest on it and are estimates.
The block's own timing derates the SRAMs by 10% at the slow and fast corners.

Placement and ports
-------------------

The key and result ports are on the west edge, where the parser and the action stage abut the block.
The engine ports are on the east edge, towards the decision-tree engine across the pipeline.
The ring ports are on the north edge, and clock, reset and test on the south edge.

===========================  =================================================
Interface                    Budget outside the block (``func``)
===========================  =================================================
Keys and results             380 ps input delay, 400 ps output delay
Engine request and answer    500 ps in and out
Register ring                45% of the ``ring_clk`` period
===========================  =================================================

Every top port is registered next to its pin, apart from the ready outputs, which are also gated by the reset.

Clocks and resets
-----------------

=================  ===========  ===========  =================================================
Clock              ``func``     ``shift``    Notes
=================  ===========  ===========  =================================================
``clk``            943 ps       10 ns        Core clock
``ring_clk``       20 ns        10 ns        Register ring, asynchronous to ``clk``
=================  ===========  ===========  =================================================

``rst_n`` resets the core and ``ring_rst_n`` the ring node, both active low.
Either may be asserted at any time without regard to the clocks, alone or together.
Each must be held for at least 4 ``ring_clk`` periods plus 8 ``clk`` periods, which is 93 ``clk`` cycles and 5 ``ring_clk`` cycles at the functional periods and 12 cycles of each clock in shift.
Both clocks must run during the reset.
After ``rst_n`` is released the block sweeps its cache and raises ``key_ready`` within 300 cycles.
After ``ring_rst_n`` is released the node takes flits from the third ``ring_clk`` cycle.
A reset of one domain leaves the other running.

Straps, tie-offs and test
-------------------------

``ring_node_id[3:0]`` is a strap that gives the node's address on the ring.
It must be tied to a constant, distinct from every other node on the same ring.
In functional use ``scan_en`` is tied or driven to 0, and ``scan_in`` may be tied to 0.
No other input may be left open.

The block has 72 scan chains, shifted at 100 MHz with ``scan_en`` high.
Every clock gate in the block is open while ``scan_en`` is high.

=============  ==================  =========================================
Chains         Clock               Contents
=============  ==================  =========================================
0 to 55        ``clk``             Slice ``s`` on chains 7s to 7s+6
56 to 69       ``clk``             The top's own logic
70 and 71      ``ring_clk``        The ring node
=============  ==================  =========================================

Each chain holds at most about 600 flops.
Exact lengths are fixed when the chains are stitched after the first placement, and are listed beside the views as ``flc_top_chains.txt``.
The kit's scan flop has only an inverted output, so a chain may invert its data, and the list gives each chain's length and polarity.

Power-save state
----------------

In the line card's power-save state both clocks keep running and the ports are idle, with no key offered, no engine traffic and no ring flit.
The block then closes its clock gates down to the slices and units, and its standard-cell power is at most 15% of its power at full load.
The block needs no reset, no supply switching and no retention to enter or leave this state, and takes keys again in the first cycle they are offered.

Power and IR drop
-----------------

The block's share of the static IR limit is 3% of each rail, 1% inside the slices and 2% in the top's grid.
The top's grid assumes feeds at the chip's bumps, 50 um apart for each rail, landing on the M9 straps under each bump.
A coarser bump pitch, or feeds that do not land on those straps, will break the 2% share.
The block's full-load power at TT with the workload's activity is about 142 mW (203 mA at 0.7 V): 22.7 mW of the top's own cells, 2.9 mW of cells in each slice and 3 mW for each of the 32 SRAMs at a read every cycle.
The sign-off power figures (27.3 mW a slice, 241.2 mW for the block) count each SRAM twice, at its Liberty power and again at the specification's 3 mW, so the IR figures that rest on them are conservative.
The SRAM figures rest on the macro's typical-only model and are estimates.

What the neighbours must guarantee
----------------------------------

The engine must take requests over the valid/ready link and answer every request exactly once, within 24 ``clk`` cycles of its transfer, in any order and with the request's tag.
It must hold an answer until it is taken.
The block offers at most one request every two cycles, and takes every answer in the cycle it is offered while the core is out of reset.
The engine need not be reset with the core, since answers to requests made before a core reset are dropped.

The parser must never drive ``key_valid`` as ``2'b10``, must put the older key on lane 0, and must hold a key until it is taken.
The action stage may drive ``res_ready`` in any pattern.
The control plane must change the engine's rules before it writes ``CTRL.FLUSH``, since keys that follow the flush are answered under the rules in force at the write.

ECO revision
------------

The ECO revision adds a 2-bit epoch, so that an ACL change can retire old results without flushing the whole cache.
No port changes, and the outline, pins, power grid and clock tree are those of the base revision.

=====================  ==================================  ==================================================
Item                   Base revision                       ECO revision
=====================  ==================================  ==================================================
Register 0x10          Reserved, reads 0, writes ignored   ``EPOCH``, 2 bits, read and write
Hit rule               Key match on a valid entry          Key match on a valid entry of the current epoch
Change of ACL rules    ``CTRL.FLUSH`` (full sweep)         ``EPOCH`` write, or ``CTRL.FLUSH``
Views                  ``build/handoff/base``              ``build/handoff/eco``
=====================  ==================================  ==================================================

An ``EPOCH`` write stops intake, drains the lookups and the misses in flight, and resumes without sweeping the cache.
A lookup that finds its key under another epoch counts as a miss, and the entry is free for a later insert.
A write of a value that has been used since the last sweep runs a full flush first.
The interface document's section on the ECO revision gives the exact register and status behaviour.
The control plane must change the engine's rules before it writes ``EPOCH``, as before a ``FLUSH``.

``make handoff`` writes the views of both revisions: the GDS, abstract LEF and netlist of each level, the slice's Liberty at the slow, typical and fast corners, the extracted SPEF of each level, and the SDC of both modes.
