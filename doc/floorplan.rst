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

Spare cells
-----------

The base layout keeps spare cells, so that a late change (the epoch change of the specification's Later change section, or one like it) costs metal and via masks only.
A stage after global placement puts them beside the sites that the change reaches, tied and ready to be rewired.
Each site holds about twice the cells that release 1.1's placed form of the epoch change took there, by kind, which leaves room for a second change of the same size.
Where the metal-only change needs repeaters or strong drivers that the placed change got from its repairs, the site holds those too.

=============  ===========================================  =====================================================  =====
Site           Beside                                       Spare cells                                            Cells
=============  ===========================================  =====================================================  =====
compare 0..3   each way's hit register                      4 XOR2, 2 AND3, NAND2, NOR2, INV, 2 BUFx2              11 each
insert 0..3    the valid bit of each captured word          4 XOR2, 2 OR3, NAND2, NOR2, INV, 2 BUFx2               11 each
stash          the stash gate and the eight valid bits      18 OR2, 2 NAND2, 2 NOR2, 2 INV, 2 BUFx2                26
write data     the sweep register that gates write data     4 AND2, 4 INV, NAND2, NOR2, 2 BUFx4, 2 BUFx2           14
way select     the other-hit register                       4 NAND2, 4 NOR2, 4 INV, 3 AND2, 2 OR2, 2 AOI22,        39
                                                            2 OAI22, 4 XOR2, 2 XNOR2, 4 BUFx2, 2 BUFx4,
                                                            4 BUFx6f, 2 SDFH
spine          halfway from the pins to the way select      2 BUFx6f, 2 BUFx4, 2 BUFx2, 2 INV                      8
ports          the ``ctl_spare`` pins                       6 SDFH, 2 XOR2, AND2, 2 INV, NAND2, NOR2, 14 BUFx2,    33
                                                            4 BUFx4, 2 BUFx6f
=============  ===========================================  =====================================================  =====

The epoch change took two XOR2 and an AND3 at each compare site, two XOR2 and an OR3 at each insert site, nine OR2 at the stash, two inverters and two AND2 on the write data, and three registers, two XOR2, an AND2 and the input buffers by the pins.
Its repairs added four load buffers on the epoch nets and hold buffers at the registers.
The flops sit at the way select and by the pins, because the epoch registers are port registers and must be clocked within the port-skew limit of the mean port-register arrival.
The way select's two keep the stash's steady flag and epoch bit 0 beside the sites that read them; the ones by the pins serve a register whose reader is near the pins.

Every input of a combinational spare is tied low through a tie cell of its site (at most eight inputs a tie cell), its output is left open, and it is kept from the repairs and the tree builder (dont_touch).
Spare flops are SDFH scan flops with D tied low.
They are left free, because the tree builder stops on a dont_touch sink, so the repairs may size them.
Each is clocked from the free ``clk`` (no clock gate stands in front of it, because the epoch registers sample the pins every cycle) and joins the scan chain of the nearest ungated flop, just ahead of it, with that flop's scan enable.
Scan and the four-state check therefore see them as ordinary chain stages, the structure check sees only open outputs, and the clock tree carries them like other sinks.

At release 1.2 the slice holds 208 spare cells and 48 tie cells, 1.44% of its 17,824 cells, within the 2% allowed.
They take 25.3 um2 of 2,939.4 um2 of cell area (0.86%) and 0.032 uW of 3.944 uW of cell leakage at TT (0.82%), and the placed utilization stays at 52%.
``make spare-cost`` gives these figures from the routed netlist.

Clock tree
----------

The tree is built on the placed slice with its skew held to 40 ps and a slew aim of 70 ps at the register pins at SS.
The SRAM clock pins are taken off the clock net while the tree is built, since the tree builder would otherwise give the four macros a tree of their own, clocked well ahead of the registers.
Once the tree stands, each macro gets a buffer of its own beside its clock pin, fed from the tree two levels above the nearest leaf that reaches ``clk`` through buffers alone.
No macro is fed from behind a clock gate, because the SRAMs run on the free clock.
The saved stage pays for the longer wire to the macro, so the macros are clocked near the registers' mean arrival.

The port delays count from the mean clock arrival at the 501 port registers, and each must be clocked within 47.15 ps (5% of the period) of that mean.
481 of them sit behind the request, response and insert port gates, whose branches the tree builder balances closely.
The 20 ungated ones would land on the free tree's latest leaves, about 40 ps after the gated branches, so they get a branch of their own once the tree stands, together with the eight spare flops, which a change may turn into port registers.
Each group of these sinks that shared a leaf moves to a new leaf beside it, and one root buffer feeds every new leaf.
The root's input net and size are chosen together so that the branch's mean arrival comes nearest the gated port registers' mean on the tree's estimate, and only that one net of the tree takes a new load.
The flow stops when the port registers spread more than 30 ps about their mean on that estimate (``PORT_SKEW_LIMIT``), which leaves 17 ps of the bound for legalizing, routing and extraction.
The port registers are traced in the layout from every input but ``clk`` and ``scan_en`` and back from every output, through combinational cells to a register pin other than the clock (``flow/common/port_registers.tcl``).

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
