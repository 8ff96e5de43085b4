flc_top routing: repair margins
===============================

The top was taken from placement through the clock tree, global and detailed routing to GDS with the routed slice's views.
Its own scan chains were stitched in this run for the first time: chains 56 to 69 hold 618 to 622 ``clk`` flops each, and chains 70 and 71 hold 68 and 67 ``ring_clk`` flops.
Detailed routing ended with no violation.
On the extracted parasitics of the first routed run, setup and hold both missed by a few picoseconds.

.. code-block:: text

   wns slow -5.3 ps
   hold fast -4.6 ps
   tns -7.5 ps
   hold tns -86.2 ps

   g_slice[6].u_port.entry_key[1][24]$_DFFE_PP_/D    1456.15  1461.40   -5.25 (VIOLATED)   setup, SS
   g_slice[2].u_port.entry_key[1][28]$_DFFE_PP_/SI    366.53   361.93   -4.60 (VIOLATED)   hold, FF

Diagnosis
---------

Eleven of the fourteen misses were hold at the SI pins of the entry registers of the slice ports (``g_slice[s].u_port``), that is, on the scan chains.
Their data arrive through short flop-to-flop wires whose hold was repaired at the global route's estimate with a margin of 15 ps, and extraction took about 20 ps of it away.
Setup lost about 7 ps in the same step.

Fix
---

The repair margins after the clock tree and after global routing were raised from 10 ps to 20 ps for setup and from 15 ps to 25 ps for hold.

=================================  ==========  ==========  ==========  ===========
Run                                WNS SS      TNS         Hold FF     Hold TNS
=================================  ==========  ==========  ==========  ===========
Margins 10 ps and 15 ps            -5.3        -7.5        -4.6        -86.2
Margins 20 ps and 25 ps            18.7        0.0         11.7        0.0
=================================  ==========  ==========  ==========  ===========

Figures are in ps, from the flow's final report with the extracted parasitics read for each corner.
The global route of both runs ended with two gcell edges one track over the adjusted capacity (see the record on the routing reserve), and detailed routing cleared every marker.

The tree buffers of the ``scan_en`` branches to the slices had nets of their own names, and the netlist written from the layout declared each name twice, which stopped the sign-off command's netlist reader.
The nets now take the buffer's name with ``_net`` added, and the top was placed and routed again from placement.

Scan enable slew
----------------

The first sign-off run of this layout found 100 scan enable pins over the slew limit at SS, in both modes.

.. code-block:: text

   fail slew/func/SS: 100 pins over; worst load_slew15087/A 0.3806 ns (at most 0.32),
        g_slice[4].u_port.miss_key[74]$_DFFE_PP_/SE 0.3803 ns (at most 0.32)

The flow's own final report showed none, because the functional constraints hold ``scan_en`` at 0 and the timer then takes no slew on that net.
With the case lifted on the routed top, the flow's timer showed the same misses (368 ps), for example a BUFx2 driving 26 SE pins and 47 fF.
The repairs after global routing see the tree as a constant with endless slack, so they had shrunk its buffers.

After the first repair of the tree, the flow now repairs the ``scan_en`` tree once more with the case lifted and 30% of the slew limit in hand, and keeps its 396 buffers from the later repairs.
A first try with 20% in hand and without keeping the buffers still showed 371 ps after extraction.
On the routed top the flow's timer then finds no slew miss with the case lifted.

===================================  ==========  ==========  =============  ===========================
Run                                  WNS SS      Hold FF     Global route   Slew misses, case lifted
===================================  ==========  ==========  =============  ===========================
Margins 20 ps and 25 ps              18.7        11.7        7 and 2        100 (sign-off)
Scan enable tree repaired and kept   13.0        3.8         11 and 9       0
===================================  ==========  ==========  =============  ===========================

The global route column gives the tracks over the adjusted capacity at the first route and after repair.

The layout run of sign-off on this layout then found ``ring_rst_n`` driving the reset synchronizers with no buffer, which the repair after the tree had removed.
The flow now keeps the buffer that each input port drives alone.
On that last layout the flow's final report reads 14.5 ps of setup slack at SS and 13.4 ps of hold slack at FF, and detailed routing again ends with no violation.
The top holds 61,098 cells of its own besides taps and fill, 11,364 of them hold buffers, and 5.4% of them SLVT.
