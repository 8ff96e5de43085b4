Floorplan of flc_top
====================

The top holds eight copies of the hardened slice (``u_slice_0`` to ``u_slice_7``) and a horizontal band of its own logic across the middle of the die.
Four slices stand above the band and four below it.
The lower row is flipped in y, so that the port edge of every slice faces the band and every slice port is reached from the band without crossing a slice.
The west end of the band holds the key and result ports, and the east end holds the engine ports.

.. image:: images/flc_top_placed.png
   :width: 480

The geometry is derived from the slice outline by the floorplan script of the top, which reads the slice's LEF.
The figures below are for the planned outline of 94.068 by 175.23 um, and they move with the slice's own LEF.

Derivation
----------

Slices are placed on a grid of 0.432 um in x, the smallest step that is a multiple of both the M5 track pitch (0.048 um) and the site width (0.054 um), so that the slices' M5 pins land on the top's tracks.
In y the grid is 2.16 um, a multiple of both the row height (0.27 um) and the M4 pitch (0.048 um).

================================  ======================================================  ===========
Size                              Derivation                                              Value (um)
================================  ======================================================  ===========
Slice pitch in x                  slice width plus 10 um, rounded down to the x grid      103.680
Channel between slices            pitch less slice width                                  9.612
West and east edge to slice       7.3 um rounded up to the x grid                         7.344
Die width                         two edges, three pitches and one slice width            419.796
South edge to slice               4.3 um rounded up to the y grid                         4.320
Band                              50 um from the lower row, to the nearest y grid step    49.410
Die height                        two edges, two slice heights and the band               408.510
================================  ======================================================  ===========

The core is the die less 1.08 um on every side.
The band holds 183 rows of 0.27 um over the full core width, about 20,600 um2.
The top's own cells take about 6,200 um2 after placement, so the band is about 30% full and leaves room for the clock tree, hold buffers and repair.

Slices
------

==============  =========  =========  ===========
Instance        x (um)     y (um)     Orientation
==============  =========  =========  ===========
``u_slice_0``   7.344      228.960    R0
``u_slice_1``   111.024    228.960    R0
``u_slice_2``   214.704    228.960    R0
``u_slice_3``   318.384    228.960    R0
``u_slice_4``   7.344      4.320      MX
``u_slice_5``   111.024    4.320      MX
``u_slice_6``   214.704    4.320      MX
``u_slice_7``   318.384    4.320      MX
==============  =========  =========  ===========

The slices are found by their master and placed at fixed locations.
The channels between them are plain, and carry no rows and no cells.

Rows
----

Rows exist only in the band and in two strips along the north and south edges of the die.
Rows beside the slices are removed, because a channel of under 10 um is too narrow for taps.
The edge strips take the buffers of the ring and test ports next to their pins, so that no port drives a wire across a slice.
Before these strips were added, 98 ring inputs broke the slew limit of 320 ps, with about 374 ps on the wire from the north edge to the band.

Soft placement blockages cover the die outside the band, strips included.
Without them global placement drew the counters and part of the ring node into the north strip, next to the ring pins, and the reset and increment paths to the counters crossed a slice twice (-753 ps at SS).
Global placement keeps logic out of the blockages, while repair buffers may still be placed there.
Because the blockages also push the port buffers into the band, the buffer of every north and south port is set back next to its pin after global placement, before the first repair.

Scan enable
-----------

Each slice needs ``scan_en`` about 320 ps before its clock, because the enable fans out to every scan flop inside it.
The eight slice pins therefore get a buffer tree of their own, apart from the top's scan flops, and the later repairs leave it as it is.

==================  ==================================================  ===========
Buffer              Place                                               Drives
==================  ==================================================  ===========
``scan_en_trunk``   south strip, next to the ``scan_en`` pin            the hub
``scan_en_hub``     middle of the band, above the pin                   both sides
``scan_en_west``    middle of the band, at the mean x of its slices     4 slices
``scan_en_east``    middle of the band, at the mean x of its slices     4 slices
==================  ==================================================  ===========

All four are BUFx16f.
The trunk drives the wire across a slice, which has no rows along it.

Pins
----

=======  =================================================================  =====================================
Edge     Ports                                                              Span
=======  =================================================================  =====================================
west     ``key_*``, ``res_*``                                               height of the band
east     ``eng_*``                                                          height of the band
north    ``ring_clk``, ``ring_rst_n``, ``ring_node_id``, ``ring_in_*``,     middle half of the die width
         ``ring_out_*``
south    ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``         whole width
=======  =================================================================  =====================================

Pins are on M6 on the west and east edges and on M7 on the north and south edges.
Wires between the north and south edges and the band cross the slices on M6 and M7, above the slices' own layers.

Power grid and routing
----------------------

The top routes signals on M2 to M7.
Its grid has rails on M1 and M2 along the rows, M5 straps in the band (0.12 um wide, 10.8 um pitch), and a mesh of M8 and M9 straps over the whole die (1.6 um wide, 10.8 um pitch for each pair).
Every slice is fed over its M5 supply pins by stacked vias from the M8 straps that cross it.
The vias between M8 and M9, and the stacks down to M5, use a cut pitch of 0.114 um, because the default arrays break the kit's cut spacing above M6.
M9 carries the grid's pins, where the bumps connect.

Checks
------

``scripts/check_channels.py`` reads the placed DEF and the slice LEF, and fails when a channel between neighbouring slices exceeds 10 um, when two slices overlap, or when a slice's port edge does not face the band.

The placement report times setup at SS twice: with the placement estimate, and on a trial global route that is not kept.
The second reading is needed because every wire between an edge and the band crosses a slice on M6 and M7, at about a third of the resistance that the placement estimate takes.
