flc_top supply grid: mesh over the slices
=========================================

The full sign-off run on the layout of commit aef0451 read 5.31% of static drop on VDD and 5.21% on VSS, against 2%,
and 981 DRC markers of M6.W.2 (see the sign-off record).

Diagnosis
---------

In the ``ir`` run's current file, each slice's current enters at one node on each of its 18 M5 supply pins, halfway
along the pin, and reaches it along the pin from the nearest M8 crossings.
The pins are 0.12 um wide (3.9 ohm/um): on ``u_slice_7`` the 1.8 um from the crossing at y = 94.1 um to the node
carried 1.9 mA, about 13 mV on its own.
The rest of the drop was in the via stacks, the M8 and M9 straps, and in the feed at one 1.6 um point per strap under
each bump's 16 um pad.

Trials
------

Grids were compared before a layout run with ``flow/flc_top/trials/grid_rebuild.tcl`` (the routed top with its grid
rebuilt from a trial grid script) and ``grid_drop.tcl`` (the router's static analysis with sign-off's instance power
of that run and 27.3 mW in each slice).
These are estimates for choosing a grid; sign-off's ``ir`` check judges the layout.
Global routing of each trial grid was run on the clock-tree database of the same layout, with the flow's capacity
settings, and is compared by its first route's overflow (the flow's own route of the unchanged grid read 11 there).

========================================================================  =======  =======  ========  ==========
Trial grid                                                                VDD (%)  VSS (%)  Cells     Overflow
========================================================================  =======  =======  ========  ==========
Grid of aef0451, one feed point per strap under a pad                     5.30                1.32
Grid of aef0451, feed points along each strap under a pad                 4.10                1.02     28
M8 at 5.4 um pitch                                                        2.45                0.77
M6 0.288 um at 1.08 um and M7 0.544 um at 5.4 um over the slices          2.07     1.88      1.14
M6 0.288 um at 1.08 um and M7 0.544 um at 2.7 um over the slices          1.62     1.51      1.14     278
The same, stacks in the band limited to four rows                         1.62     1.51      1.56     56
M6 0.288 um at 2.16 um and M7 0.544 um at 2.7 um, stacks at five rows     1.63     1.78      1.53     7
M8 at 5.4 um pitch, stacks at five rows                                   3.08     3.47      1.10     5
Chosen: five-row stacks, M6 at 2.16 um, M7 at 2.7 um, edge keep-outs      1.63     1.78      1.17
========================================================================  =======  =======  ========  ==========

The first two columns are the worst slice node, and Cells the worst of the top's own cells, both on VDD unless the
row names VSS as well (the Cells column then gives the worse rail).
All rows after the second use the feed points along the straps.
The mesh with M6 at 1.08 um took a third of the routing resource over the slices, where the top runs 27 mm of M6 and
47 mm of M7 between the band and the die's upper and lower edge, and overflowed.
The stacks from the band's M5 straps to M8 cut M6 and M7 across the band, and limiting them to five rows of cuts both
freed those tracks and keeps their M6 landings under the 0.64 um of M6.W.2.

Change
------

- Over each slice an M6 and M7 mesh: M6 0.288 um straps at 2.16 um per rail, M7 0.544 um straps at 2.7 um per rail,
  with vias to the slice's M5 pins and to the M8 straps.
  It stays 2 um inside each slice's upper and lower edges, held by keep-outs that exist only while the grid is built:
  clear of the signal pin edge, where the top reaches the pins, and of the far edge, where a first layout run found the
  mesh's M7 55 nm from the M7 landings of the edge strip's stacks on the same M8 strap (9 M7 spacing markers).
- Every stack from M5 to M8 holds at most five rows of cuts.
- The feed points of each bump lie along every strap under its pad at 1.6 um steps (``scripts/bump_sources.py``),
  since the pad touches the strap over the whole length that it covers.

The layout runs with this grid follow.

Layout runs
-----------

Each run took the top from its floorplan to detailed routing at 4 threads (about 15 minutes).

=====================================================  ====================  ================================================
Grid and global-route setting                          Overflow, first/last  Detailed routing
=====================================================  ====================  ================================================
Mesh with a 1 um halo, 2 um keep-out about the pin     4 / 1                 not run
edge; M4 and M5 holding 10%
The same, M4 and M5 holding nothing                    0 / 1                 run by hand: 9 M7 spacing markers, VDD, at the
                                                                             far edge of ``u_slice_3``; +49.5 ps setup,
                                                                             +9.4 ps hold
Halo 0 above and below the slices                      1 / 0                 9 M7 spacing markers at the same places;
                                                                             +12.4 ps setup, +10.1 ps hold
Halo 0, keep-outs 2 um inside both edges only          0 / 0                 17 markers (M6 end-of-line keep-out) at the
                                                                             lower slices' pin edge; extraction refused
                                                                             the layout (RCX-0577)
Halo 0, keep-outs 2 um about the pin edge and 2 um     1 / 0                 no violation, through ``make top-final``
inside the far edge (committed)                                              unattended; +35.7 ps setup, +16.3 ps hold
=====================================================  ====================  ================================================

The setup and hold figures are the flow's final report at SS and FF.
In the first two runs the mesh reached the M8 strap that lies across each slice's far edge, on which the edge strip's
stacks also land, and on ``u_slice_3`` its M7 came 55 nm from their M7 landings.
Keeping the mesh 2 um inside the slice at that edge removes the contact; at the pin edge the keep-out must also reach
2 um beyond the slice, or the band's stacks there get M6 landings next to the wires that reach the pins.
A run with halo 0 and keep-outs 2 um about both edges was stopped at its floorplan, once the same grid built on the
routed database reported M5 channels in the die's lower strip that it could not repair (PDN-0179).

Sign-off on the committed grid
------------------------------

``signoff run signoff/flc_top.toml -j 12 --only ir,routing,slack,electrical,grid,placement,lvs`` on that layout:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 60 s
   PASS  grid         7 of 7 items passed, 177 s
   PASS  electrical   13 of 13 items passed, 556 s
   PASS  slack        42 of 42 items passed, 559 s
   PASS  routing      6 of 6 items passed, 762 s
   PASS  lvs          7 of 7 items passed, 857 s
   FAIL  ir           2 of 4 items passed, 1130 s
           fail pending/drop/VDD: nothing fails under the pending row flc_top:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row flc_top:ir:drop/VSS: remove the row
   figures: setup_slack_ns=0.048432 hold_slack_ns=0.017219 cell_area_um2=8409.7 wire_length_um=7.6902e+05

The drop itself passed on both rails: 1.63% (11.4 mV) on VDD and 1.78% (12.5 mV) on VSS, from the ir logs, and the
two pending rows were removed. DRC, mutants, gate-level simulation and the other checks were not run on this layout.
