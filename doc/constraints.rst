Slice constraints
=================

``flc_slice`` has one clock, ``clk``, and two modes.
Times in the constraint files are in ps and loads in fF, as the ASAP7 libraries give them.

============  =======================================  ========  =================================
Mode          File                                     Period    ``scan_en``
============  =======================================  ========  =================================
``func``      ``constraints/flc_slice_func.sdc``       943 ps    0 by case analysis
``shift``     ``constraints/flc_slice_shift.sdc``      10 ns     free
============  =======================================  ========  =================================

``scan_en`` changes only while the clocks run at the shift period or stand still, so it is held at 0 there and its transitions are timed in ``shift``.
Up to placement the flow reads the functional file alone.
From the clock tree on it reads both files as two modes, each at the slow and the fast corner, so that repair also sees the hold paths of ``scan_en``.
Both files are read again once the tree is built, because the port delays count from its mean clock arrival.
The scan flop's SI hold check has no condition on SE, so the flow still times and repairs hold on the chains.

Clock and variation
-------------------

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes.
Cell and net delays are derated by 5% early and late.
The SRAM macro has a typical view only, so its own delays are derated by 10% each way.

Port budgets
------------

Every slice port is registered next to its pin inside the slice, and the top registers it again in the band in front of the slice.
Each crossing therefore runs from flop to flop over one band wire, and the 943 ps cycle is shared between the two sides.
Delays count from the mean clock arrival at the slice registers (``at_mean_arrival``).

The wire length follows from the floorplans.
Slice pins lie along the 94.5 um south edge, and the top's registers for a slice sit in the 50 um band in front of it.
The longest crossing wire is about 47 um along the edge and 25 um into the band, or 75 um.
At the platform's signal wire values (0.032 kOhm and 0.173 fF per um) that wire has 2.4 kOhm and 13 fF, which a BUFx4 drives in about 50 ps at SS.

================================  ==========  ==========  ===========================================
Ports                             Outside     Slice       Reason
================================  ==========  ==========  ===========================================
Inputs (but ``rsp_ready``)        566 ps      349 ps      Registered at the pin
Outputs                           566 ps      349 ps      Straight from a register
``rsp_ready``                     300 ps      615 ps      Holds the response registers (see below)
================================  ==========  ==========  ===========================================

The slice column is what is left after the 28 ps uncertainty.
The top gets 60% of the cycle because its side holds the long wire, clock-to-output of its register and its own skew, about 170 ps in all, with room for a repeater.
The slice side needs only its port register and a few um of wire.

``rsp_ready`` is the one input that is not registered at its pin, because the response port registers hold their value until the transfer and load only when it is high.
It reaches the enables of the 128 response port registers, so it gets most of the cycle inside the slice, and the top must drive it from its own response register in front of the slice within 300 ps.

In ``shift`` every input and output has 40% of the 10 ns period outside the slice, for the tester or the top's own chain segments.
Minimum delays are 0 in both modes, which checks hold against a register that launches right at the clock edge.

Drive and load
--------------

The specification gives no driver or load for the slice ports.
Inputs are driven by a BUFx2 (RVT), the cell that the top's own limits name, since the top repeats its band wires with buffers of that size or larger.
Outputs carry 10 fF, which is the 50 um of band wire to the first repeater of the top and one buffer input.

The timing views for the top are written with ``FLC_VIEWS`` set, which leaves out the driving cells.
The views record (``runs/flc_top_views.rst``) found that this router's ``write_timing_model`` gives byte-identical models with and without the driving cell, and the view scripts leave the driver out anyway, for a timer that would count it into every arc.
They are written from the routed slice with its extracted parasitics, one session for each of the slow, typical and fast corners, because a session with several corners gives every view the slow clock-to-output.

Exceptions
----------

==========================================  ====================================================================
Exception                                   Reason
==========================================  ====================================================================
``set_case_analysis 0 scan_en`` (func)      Functional mode holds the scan enable, which is timed at the shift clock
10% derate on ``fakeram_256x128``           The macro has a typical view only
==========================================  ====================================================================

There are no false or multicycle paths.
``rst_n`` is synchronous at the slice and is timed as a data input.
