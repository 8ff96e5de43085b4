Slice floorplan
===============

``flc_slice`` is one rectangle with its four SRAMs in two columns and the logic spine between them.
Every signal pin is on the south edge, which faces the top's band.

.. image:: images/flc_slice_placed.png
   :width: 40%

Outline
-------

The core height is set by the macro columns and the pin channel below them.
Two macros of 84 um stand one above the other 0.072 um apart, and a channel of 6.89 um lies below them, which gives 648 rows of 0.27 um (174.96 um).
The gap is the M4 spacing for wide metal, because each macro carries an M4 obstruction over its whole area.

The core width follows from the synthesized area at 52% utilization (cells, taps and macros over the core).
``scripts/slice_outline.py`` reads the synthesis summary and adds what the layout will add:

=====================================  ===============================================
Part                                   Area
=====================================  ===============================================
Four macros                            4 x 16.72 x 84 = 5617.9 um2
Standard cells, synthesized            2371.0 um2 (15,167 cells, 4,138 flops)
Timing repair allowance                8% of the synthesized cells
Scan flops                             0.0729 um2 more for each flop (SDFHx1 over DFFHQNx1)
Taps                                   one every 25 um in every row, plus the row ends
=====================================  ===============================================

That is 8594 um2, so the core is 94.55 by 174.96 um and the die 95.63 by 176.58 um.
The die has a margin of 0.54 um on three sides and 1.08 um on the south side, where the signal pins stand clear of the supply straps.
After placement the utilization is 51.4%.

Macros
------

Each macro has all its pins on its left edge on M4: read data from 0 to 37 um, write data from 39 to 76 um, address and control from 78 to 84 um.

=============  ======  ============  =========================
Position       Way     Orientation   Pins face
=============  ======  ============  =========================
West, lower    0       MY            east
West, upper    1       R180          east
East, lower    2       R0            west
East, upper    3       MX            west
=============  ======  ============  =========================

The macros are found by their master name and placed in name order.
Each column is flush with its core edge and with the north edge, so no row beside a macro is shorter than 14 um and every row gets its taps.
The upper macro of each column is flipped in y, so the address and control pins of all four meet at the middle of the spine, and read data enters the spine at both ends.
Macro origins are multiples of 0.048 um (lower) or offset by 0.024 um (upper), which puts every pin on an M4 track.

Keep-outs and pin access
------------------------

Each pin edge has a keep-out of 2.16 um (40 sites), a placement blockage over the full macro height, and the tap step cuts the rows there too.
Other edges keep 1.08 um in y from the rows.

A macro pin can be left only on M4 towards the spine, since the macro blocks M1 to M4 above it.
An early net that drops a via in front of the pin seals it.
Following the access reservation of Improving Routability of 3-Dimensional Maze Routing (section 5.2), the M4 track in front of each pin is reserved: M3 and M5 are blocked over a 0.192 um strip along the pin edge for each pin group.
No other net can then land on those tracks, and each pin's own net leaves on M4 and turns beyond the strip.

Power grid
----------

Rails run on M1 and M2 at the row pitch.
Straps of 0.12 um run on M5 in VDD and VSS pairs every 5.4 um, and cross the macros, whose M4 supply bars they join with M4 to M5 vias.
The strap offset is searched on the M5 track grid so that no strap falls on a reserved strip.
The straps are the slice's supply pins on M5, which the top reaches with stacked vias.

Pins and scan
-------------

Place-and-route puts the 393 signal pins on the south edge only, over its whole width, on M5.
The top and the slice meet there across the band.

Synthesis maps every flop to DFFHQN.
After the floorplan each is replaced by the SDFH of the same drive and threshold under its own name, with SE on ``scan_en``.
After a first global placement the flops are cut into seven vertical strips of equal count, one chain each, from ``scan_in[i]`` to ``scan_out[i]``.
A chain runs up the west half of its strip and down the east half, so both ends are near the south edge.
SDFH has only QN, so every chain inverts at each stage.
The slice has no synchronizers, so no first stage needs to be kept out of a chain.

Clock tree
----------

The tree is built on the placed slice with its skew held to 40 ps and a slew aim of 70 ps at the register pins at SS.
The SRAM clock pins are taken off the clock net while the tree is built, since the tree builder would otherwise give the four macros a tree of their own, clocked well ahead of the registers.
Once the tree stands, each macro gets a buffer of its own beside its clock pin, fed from the tree two levels above the nearest leaf that reaches ``clk`` through buffers alone.
No macro is fed from behind a clock gate, because the SRAMs run on the free clock.
The saved stage pays for the longer wire to the macro, so the macros are clocked near the registers' mean arrival.

======================================  ==================
Clock arrival at SS, extracted          ps
======================================  ==================
Registers, earliest                     231
Registers, latest                       312
SRAM clock pins                         289
======================================  ==================

The constraints are read again after the tree, so that the port delays count from the mean clock arrival, and setup and hold are then repaired at both corners.
Each SRAM input needs 50 ps of hold, which the repair meets with delay buffers in front of the pin edges.
Hold is repaired to 15 ps and setup to 10 ps beyond the constraints, which leaves room for what flat timing at the top adds.

Routing
-------

Signals are routed on M2 to M5 and the clock on M4 and M5, and nothing of the slice lies above M5.
Detailed routing starts only from a global route without overflow whose setup slack at SS is above -25 ps and hold slack at FF above -5 ps.
Fill and decap cells are placed before detailed routing, so that the router keeps its wires clear of them.

.. image:: images/flc_slice_routed.png
   :width: 40%
