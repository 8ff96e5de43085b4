Port registers on a branch of their own
=======================================

The slice's port delays count from the mean clock arrival at its 501 port registers, and the clocks check bounds each port register's arrival to 47.15 ps (5% of the period) of that mean.
Release 1.2 passed at 46.8 ps (SS), and two of the four spare plans tried for it failed at 52.1 and 57.7 ps.

Cause
-----

481 of the port registers sit behind the request, response and insert port gates, and the tree builder balances those branches within a few picoseconds.
The other 20 are ungated (``u_response.rsp_valid``, ``count``, ``slot_free``, ``ctl_busy``, ``reset_n``, ``u_request.head_valid``, ``u_insert_port.port_valid``, ``u_sweep.index[1]`` and others), and the tree builder hung them on six small leaves of the free tree, seven levels deep, beside the pins, together with the spare flops and other sinks.
Those leaves came about 43 ps after the gated branches on the tree's estimate of release 1.2's layout, which set the figure alone:

.. code-block:: text

   clkbuf_leaf_13_clk   BUFx4f  n=4  +44.9 ps   (u_response.rsp_valid, count[0], ...)
   clkbuf_leaf_12_clk   BUFx4f  n=4  +42.9 ps   (ctl_busy, ...)
   clkbuf_leaf_8_clk    BUFx5   n=6  +42.7 ps   (u_response.slot_free, u_sweep.index[1], ...)
   clkbuf_leaf_5__04656_ BUFx12f n=25 -4.9 ps   (u_request.head_key, gated)

The port registers are found in the layout by tracing from every input except ``clk`` and ``scan_en`` through combinational cells to a register pin other than its clock, and back from every output (``flow/common/port_registers.tcl``).
On release 1.2's layout that gives the same 501 registers that the clocks check counts.

Attempts
--------

All three were judged on the tree's placement estimate of the slice, on release 1.2's placed database.

===  ================================================================  =====================  ==========================================
#    Change                                                            Spread about the mean  Outcome
===  ================================================================  =====================  ==========================================
1    a buffer before the tree, driving the ungated port registers      43.1 ps                the tree builder split the buffer in two
     and the spare flops, so that the tree builder balances it as a                           and left one half driving ten registers
     branch                                                                                   directly, 39 ps late
2    after the tree, each group of ungated port registers that shared  46.6 ps                every group took the same BUFx4 of level
     a leaf on a leaf of its own, each fed from the level nearest the                         3, which slowed by 24 ps under six new
     gated mean, one group at a time                                                          loads and moved the whole group
3    after the tree, one root buffer feeding a leaf for each group,    19.1 ps                kept
     the level above the leaves and the root's size chosen together
     for the branch's mean, so that one net of the tree takes one
     new load
===  ================================================================  =====================  ==========================================

The third attempt is the slice flow's port branch (``flow/flc_slice/cts_repair.tcl``).
It takes the gated port registers' mean arrival as the branch's insertion delay, tries every level from the first group's old leaf up to the clock port with every root size from BUFx16f to BUFx2, and keeps the pair nearest that delay.
Old leaves left without loads are removed.
The stage stops when the port registers spread more than 30 ps (``PORT_SKEW_LIMIT``) about their mean on the tree's estimate, which leaves 17 ps of the sign-off bound for legalizing, routing and extraction.
With the limit set to 10 ps for one run the stage stopped as it must:

.. code-block:: text

   port branch: port registers within 19.1 ps of their mean arrival 284.3 ps
   [ERROR FLW-0031] port registers 19.1 ps from their mean arrival, over 10 ps

On the shipped spare plan the branch takes 28 sinks (the 20 ungated port registers and the eight spare flops) on seven leaves under a BUFx5 fed from level 2 of the free tree, at 279.2 ps against the gated mean of 284.6 ps.

Both spare plans
----------------

The shipped plan has two spare flops at the way select and six by the pins; the plan that failed for release 1.2 had four at each.
Both were run through routing and the metal-only change with the port branch, from release 1.2's scripts with the branch added, and signed off with ``--only clocks,slack``:

=================================  ===========  ===========  =============  ===============  ============
Plan                               Port skew    Port skew    Setup, base    Setup, changed   Hold buffers
                                   release 1.2  with branch  slice          slice            (base)
=================================  ===========  ===========  =============  ===============  ============
two at the way select, six by the  46.8 ps      13.9 ps      +94.2 ps       +64.0 ps         394
pins (shipped)
four at each site                  57.7 ps      14.8 ps      +60.0 ps       +58.7 ps         411
=================================  ===========  ===========  =============  ===============  ============

Port skew is at SS; TT and FF gave 14.9 and 15.2 ps on the shipped plan and 15.6 and 16.8 ps on the other, and the changed slice of each plan gave the same figures as its base.
Release 1.2 shipped 396 hold buffers in the slice.

The plan with four flops at the way select lets the metal-only change take epoch bit 1 there, as release 1.2's record proposed, and the change then took the way select's flops for bit 0, bit 1 and the steady flag.
That changed slice signed off at +58.7 ps, limited by the base's SRAM read into the compare (its placement differs from the shipped plan's), against +64.0 ps for the shipped plan with bit 1 still by the pins.
On the branch, bit 1's flop by the pins is clocked at 288.5 ps, against 331 ps in release 1.2, which recovers the 93 ps of skew that its path to ``u_insert.write_way[0]`` had lost.
The plan with four flops at each site also gave 411 hold buffers, against release 1.2's 396; a second run with the tree stage's hold margin at 3 ps in place of 5 ps gave 412, so the extra buffers follow the plan's placement (371 of them stand on the insert port's inputs, against 356 in release 1.2).
The shipped plan therefore stays, with bit 1 by the pins.
