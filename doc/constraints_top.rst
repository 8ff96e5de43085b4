Constraints of flc_top
======================

The top is constrained in two modes, each with its own SDC in ``constraints/``.
``flc_top_func.sdc`` is the functional mode and is also the file that synthesis and the layout flow read.
``flc_top_shift.sdc`` is the scan shift mode.
Times are in ps and capacitances in fF.
Every port is registered next to its pin, so each port budget covers one wire, one buffer and one register.

Clocks
------

=============  =============  ==============  ===================================================
Clock          ``func``       ``shift``       Source
=============  =============  ==============  ===================================================
``clk``        943 ps         10,000 ps       port ``clk``, south edge
``ring_clk``   20,000 ps      10,000 ps       port ``ring_clk``, north edge, asynchronous to ``clk``
=============  =============  ==============  ===================================================

Both modes set a setup uncertainty of 28 ps and a hold uncertainty of 8 ps on both clocks.
On-chip variation is a derate of 5% early and late, on cell and net delays alike.
Clocks are ideal until the clock tree is built, after which the layout flow propagates them.

Port budgets
------------

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every port carries 4 fF.
Delays count from the mean clock arrival at the registers of the port's clock, which the SDC takes from ``at_mean_arrival`` of the sign-off command's SDC library, so that the budgets follow the clock tree once it is built.
Every minimum delay is 0.

=============================  =====  ============  ===========  ============  =============================
Ports                          Edge   Clock         Input (max)  Output (max)  Derivation
=============================  =====  ============  ===========  ============  =============================
``key_*``, ``res_*``           west   ``clk``       380          400           parser and action stages abut
``eng_*``                      east   ``clk``       500          500           engine across the pipeline
``ring_in_*``, ``ring_out_*``  north  ``ring_clk``  9,000        9,000         45% of 20,000
``ring_node_id``               north  ``ring_clk``  9,000                      timed as a ring input
``scan_en``, chains 0 to 70    south  ``clk``       377          377           40% of 943
chain 71                       south  ``ring_clk``  8,000        8,000         40% of 20,000
=============================  =====  ============  ===========  ============  =============================

``ring_node_id`` is a strap that does not change while the ring runs.
It is timed as one more ring input rather than cut, which needs no exception and costs nothing at 20 ns.

``scan_en`` is held at 0 by case analysis in the functional mode, because it changes only while the clocks run at the shift period or stand still.
The scan flop's SI hold check has no condition on SE, so the layout flow still repairs hold on the chains.
The test ports keep a budget in that mode, 40% of the clock period, which leaves the tester the remaining 60%.

In ``shift`` every data port has 4,000 ps in and out, 40% of the 10 ns shift period, on ``clk`` or on ``ring_clk`` by the same split as above.
``scan_en`` is left free, so its transitions into shift and back to capture are timed at 10 ns.
Because it reaches the registers of both clocks, it carries an input delay on each, and every register is timed against a launch on its own clock.

Exceptions
----------

==========================================================  =========  ====================================================
Exception                                                   Modes      Reason
==========================================================  =========  ====================================================
``set_case_analysis 0`` on ``scan_en``                      func       the enable changes only at the shift period
``set_max_delay`` of one period from ``rst_n``              both       asynchronous assertion, see below
``set_max_delay`` of one period from ``ring_rst_n``         both       asynchronous assertion, see below
``set_false_path -hold`` from both reset ports              both       asynchronous inputs have no hold relation
``set_max_delay 943`` between ``clk`` and ``ring_clk``      both       asynchronous crossing, see below
``set_false_path -hold`` between ``clk`` and ``ring_clk``   both       the clocks share no phase
==========================================================  =========  ====================================================

Every maximum delay uses ``-ignore_clock_latency``.
No clock groups and no false paths in both directions are used, so every path between the clocks keeps a bound.

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and reach only the clear pins of their reset synchronizers.
The ready outputs are gated by the synchronizer flop, so a path also runs from each reset port through that flop's clear arc to ``key_ready``, ``eng_rsp_ready`` and ``ring_out_valid``.
Each reset is bounded by the period of its own clock (943 ps for ``rst_n`` and 20,000 ps for ``ring_rst_n`` in ``func``, 10,000 ps for both in ``shift``).
On a path to an output the output delay is taken from the bound, which leaves 543 ps from ``rst_n`` to ``key_ready``.
The release is retimed by the synchronizer, so no recovery relation to an outside clock exists.

Crossings
~~~~~~~~~

Every crossing between ``clk`` and ``ring_clk`` ends in a two-flop synchronizer or is held data qualified by a synchronized toggle.
Held data is stable for at least two cycles of the receiving clock before it is sampled.
A bound of one core period (943 ps) is far inside that, and keeps the crossing logic from being spread along the band.
The same bound holds in ``shift``, since the placement is the same.
In ``shift`` the bound starts at the registers of each clock, so that ``scan_en``, the one port that reaches the registers of both clocks, is not taken for a crossing and is timed within each clock instead.
