Floorplan of flc_top
====================

The top holds eight copies of the hardened slice (``u_slice_0`` to ``u_slice_7``) and a horizontal band of its own logic across the middle of the die.
Four slices stand above the band and four below it.
The lower row is flipped in y, so that the port edge of every slice faces the band and every slice port is reached from the band without crossing a slice.
The west end of the band holds the key and result ports, and the east end holds the engine ports.

.. image:: images/flc_top_routed.png
   :width: 480

The geometry is derived from the slice outline by the floorplan script of the top, which reads the slice's LEF.
The figures below are for the routed slice's outline of 95.634 by 176.580 um, and they move with the slice's own LEF.

Derivation
----------

Slices are placed on a grid of 0.432 um in x, the smallest step that is a multiple of both the M5 track pitch (0.048 um) and the site width (0.054 um), so that the slices' M5 pins land on the top's tracks.
In y the grid is 2.16 um, a multiple of both the row height (0.27 um) and the M4 pitch (0.048 um).

================================  ======================================================  ===========
Size                              Derivation                                              Value (um)
================================  ======================================================  ===========
Slice pitch in x                  slice width plus 10 um, rounded down to the x grid      105.408
Channel between slices            pitch less slice width                                  9.774
West and east edge to slice       7.3 um rounded up to the x grid                         7.344
Die width                         two edges, three pitches and one slice width            426.546
South edge to slice               4.3 um rounded up to the y grid                         4.320
Band                              50 um from the lower row, to the nearest y grid step    50.220
Die height                        two edges, two slice heights and the band               412.020
================================  ======================================================  ===========

The core is the die less 1.08 um on every side.
The band holds 186 rows of 0.27 um over the full core width, about 21,300 um2.
The top's own cells took about 6,200 um2 after placement, so the band was about 30% full and left room for the clock tree, hold buffers and repair.

Slices
------

==============  =========  =========  ===========
Instance        x (um)     y (um)     Orientation
==============  =========  =========  ===========
``u_slice_0``   7.344      231.120    R0
``u_slice_1``   112.752    231.120    R0
``u_slice_2``   218.160    231.120    R0
``u_slice_3``   323.568    231.120    R0
``u_slice_4``   7.344      4.320      MX
``u_slice_5``   112.752    4.320      MX
``u_slice_6``   218.160    4.320      MX
``u_slice_7``   323.568    4.320      MX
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

Scan chains
-----------

Every flop of the top's own logic is swapped for the scan flop of the same drive and threshold after the floorplan, keeping its name.
The first stages of the three synchronizers (five flops in ``u_ring_node.u_core_sync``, ``u_counters.u_request_sync`` and ``u_flush_control.u_request_sync``) stay plain flops, so that no chain starts or ends on one.
The two reset synchronizers keep their flops with an asynchronous reset, which have no scan twin.

After the first global placement the chains are stitched by location, one clock domain per chain.
The flops of a domain are sorted by x and cut into strips of equal count, one strip a chain, and each chain runs up the west half of its strip and down the east half.
Its last flop drives ``scan_out`` through a buffer, and the constant that drove the port before is removed.
The clock domain of a flop is found by tracing its clock pin back through buffers and clock gates to the port.

=============  ============  ======================  ==============================================
Chains         Clock         Flops                   Ports
=============  ============  ======================  ==============================================
0 to 55        ``clk``       inside the slices       the slice pins ``scan_in`` and ``scan_out``
56 to 70       ``clk``       9,626 (640, 666 on 67)  ``scan_in[70:56]``, ``scan_out[70:56]``
71             ``ring_clk``  161                     ``scan_in[71]``, ``scan_out[71]``
=============  ============  ======================  ==============================================

The slices' chains need only the top's wiring from the ports to the slice pins, which the RTL already holds.
The top has 9,600 flops in the ``clk`` domain, of which 896 are the third entries and wider pointers of the eight dispatch queues.
The 72 scan ports are fixed, so the ``ring_clk`` flops share one chain and the ``clk`` flops take fifteen, which gives 640 a chain, about 7% over 600, and the flow stops above 640.
The spare flops join the chains after that check, so chain 67 takes the flush site's 26 and holds 666, and chain 71 takes the ring node site's 26 and holds 161.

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

Spare cells
-----------

The base layout keeps spare cells beside the logic that the epoch change reaches, so that the change costs metal and via masks only.
They are placed by the same stage as the slice's, after global placement, with the same ties and the same treatment of spare flops (see the slice floorplan's Spare cells section).
Each site holds about twice the cells of each kind that release 1.1's placed change took there.

==============  ==============================================  ======================================================  =====
Site            Beside                                          Spare cells                                             Cells
==============  ==============================================  ======================================================  =====
ring input      the ring node's input stage at the north edge   8 XNOR2, 8 AND4, 2 AND5, 6 INV, 2 NAND2, 2 NOR2,        34
                                                                2 BUFx2, 2 BUFx5, 2 BUFx10
ring node       the ring node's flush request register          18 INV, 6 NOR3, 2 AND3, 6 XNOR2, 2 OAI21, 4 XOR2,       118
                                                                2 NAND3, 6 AOI22, 4 NAND2, 6 AO21, 8 AND2, 8 NOR2,
                                                                4 AO22, 4 BUFx2, 4 BUFx3, 26 SDFH and 8 DFFHQN on
                                                                ``ring_clk``
flush           the flush controller's acknowledge register     34 INV, 4 INVx2, 10 AND3, 10 NOR2, 10 AO22, 16 AND2,    176
                                                                14 NAND2, 2 NAND3, 4 AOI22, 4 AOI21, 2 AND4, 8 OAI21,
                                                                2 OA21, 2 AOI211, 2 AO211, 2 AO21, 2 NOR3, 4 OR2,
                                                                2 OR3, 4 BUFx2, 6 BUFx3, 2 BUFx5, 2 BUFx10, 26 SDFH
                                                                and 2 DFFHQN on ``clk``
slice 0..7      each slice port's flush request register        2 AND2, NAND2, NOR2, 2 BUFx3                            6 each
epoch 0..7      each slice's ``ctl_spare[1:0]`` pins, 3 um off  2 INVx2, 2 BUFx10                                       4 each
                the slice's edge
==============  ==============================================  ======================================================  =====

The DFFHQN spares stay out of the chains, for first synchronizer stages.
The sites by the slice ports carry the flush gating to each slice across the band, and the sites by the pins drive the epoch into each slice.
The slice port's registers spread over the slice's width, up to 90 um from the ``ctl_spare`` pins at the slice's west corner, and an inverter there could not drive that wire within the slice pin's slew limit.

At release 1.2 the top holds 408 spare cells and 96 tie cells, 0.97% of its 51,944 cells, within the 2% allowed.
They take 58.9 um2 of 7,642.2 um2 of cell area (0.77%) and 0.060 uW of 43.8 uW of cell leakage at TT (0.14%), and the band's cells stay at about 36% of its rows.

The change extends the next state of the flush controller's state registers, its flush acknowledge and the eight slice flush requests by a gate.
The layout flow therefore repairs those twelve ends to 160 ps inside the clock period (``CHANGE_MARGIN``), a margin of the flow alone; sign-off reads the project's constraints.
Without it the base left about 25 ps there, and no gate of the change fitted.

Clock tree
----------

Both clocks enter on the south edge and get a buffer tree each from the layout flow, balanced with a skew limit of 40 ps and a clock slew aim of 70 ps at the sinks.
The tree is estimated with the resistance of M5 and routed on M4 to M7, since the platform's clock wire estimate of 51 ohm/um is far above those layers.
Each slice's ``clk`` pin is driven by its own clock gate in the band (``g_slice[s].u_port.u_slice_gate``).
The tree builder reads the slice's clock insertion from the slice's timing view (``max_clock_tree_path`` and ``min_clock_tree_path``, about 280 ps at SS) and starts each slice's branch that much earlier, so that the slice's registers and the top's registers in front of it are clocked together.
The slices are not on a tree of their own, because each sits alone behind its gate.

==============  ========  ===============  ====================================
Clock           Buffers   Latency           Note
==============  ========  ===============  ====================================
``clk``         602       270 to 563 ps    the low end is the slices' ``clk`` pins
``ring_clk``    39        279 to 281 ps
==============  ========  ===============  ====================================

These are the tree builder's own figures on the placement estimate.

Once the tree stands, the flow reads the constraints again, so that the port delays count from the mean clock arrival, and repairs setup and hold at SS and FF with margins of 20 ps and 25 ps.
The functional constraints hold ``scan_en`` at 0, and the timer then takes no slew on its tree.
The flow therefore repairs that tree once with the case lifted and 30% of the slew limit in hand, and keeps its 395 buffers from the later repairs, which would otherwise shrink them as buffers with endless slack.
Every input port that drives one buffer alone also keeps it, since the repair otherwise removed the buffer behind ``ring_rst_n``, whose paths have almost a whole ring period of slack.
The net from each such port to its buffer is kept from the repairs as well.
A hold buffer there delays every load of the port, and release 1.2 carried 220 of them, which cost its key inputs' setup paths up to 80 ps; the hold repairs now pad only the branches behind the port buffer that need it.

The repairs swap cells to SLVT on the estimates of their stages, and many of those paths have slack to spare once the layout is extracted.
The last step of the routed hold repair therefore gives every SLVT data cell its RVT twin where its worst path, and the paths through the drivers in front of it, keep 50 ps of setup slack (``VT_RESTORE_SLACK``).
The twin has the same footprint, so no wire moves, and clock cells keep their threshold.

Power grid and bumps
--------------------

The grid has rails on M1 and M2 along the rows, M5 straps in the band (0.12 um wide, 10.8 um pitch), and a mesh of M8 and M9 straps over the whole die (1.6 um wide, 10.8 um pitch for each pair).
Every slice is fed over its M5 supply pins by stacked vias from the M8 straps that cross it.
The vias between M8 and M9, and the stacks down to M5, use a cut pitch of 0.114 um, because the default arrays break the kit's cut spacing above M6.

The chip feeds the top at its bumps.
Each rail has bumps on a 50 um grid, and the grid of VSS is offset from that of VDD by 25 um in x and in y, so the two rails form a checkerboard centred on the die, with 8 by 8 bumps of each rail.
A bump is modelled by its pad, 16 um wide, and the rail enters the grid on every M9 strap of that rail under the pad.
``scripts/bump_sources.py`` reads the M9 straps of VDD and VSS from the routed DEF, places the bumps, and writes one feed point for each strap under each pad into ``signoff/flc_top_bumps.toml`` (``make top-bumps``), a generated file that the sign-off configurations of both revisions include, since the ECO keeps the grid.
``make top-bumps-check`` and ``make eco-top-bumps-check`` write the points again from each revision's routed DEF and fail if they differ from the committed file.

======  =====  ===========  =============
Rail    Bumps  M9 straps    Feed points
======  =====  ===========  =============
VDD     64     39           792
VSS     64     40           864
======  =====  ===========  =============

Feeding at the bumps, rather than along the whole length of every M9 strap, is what gives the top's share of the IR drop (2%) its meaning.

Routing
-------

The top routes signals and clocks on M2 to M7, below the grid.
Wires between the edges and the band cross the slices on M6 and M7, above the slices' own layers.

The band's M5 straps carry via stacks down to the rails in every row and up to every M8 strap, which narrow the horizontal tracks of M4 and M6 at each strap.
With the platform's reserve of 25% on every layer, the middle of the band, which carries the most horizontal wiring, was over the global router's capacity on about 1,300 gcell edges.
Global routing therefore keeps 25% of M2 and M3 for the cells' pin access, 10% of M4 and M5, and nothing of M6 and M7, whose blockages the router already sees.
Placement keeps the platform's uniform reserve.

Checks
------

``scripts/check_channels.py`` reads the placed DEF and the slice LEF, and fails when a channel between neighbouring slices exceeds 10 um, when two slices overlap, or when a slice's port edge does not face the band.

The placement report times setup at SS twice: with the placement estimate, and on a trial global route that is not kept.
The second reading is needed because every wire between an edge and the band crosses a slice on M6 and M7, at about a third of the resistance that the placement estimate takes.
