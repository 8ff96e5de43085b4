flc_slice routing: spacing between the stacked SRAMs
====================================================

The first routed slice passed the global route on every count: no overflow, 67.5 ps of setup slack at SS and 15.1 ps of hold slack at FF on global-route parasitics.
Detailed routing reached no violations among wires by its sixth iteration, but its closing check left two markers, one in each macro column.

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_memory.u_way_0.u_macro inst:u_memory.u_way_1.u_macro
       bbox = (0.5400, 92.0160) - (17.2600, 92.0400) on Layer M4
   violation type: Metal Spacing
       srcs: inst:u_memory.g_way_3.u_way_3.u_macro inst:u_memory.u_way_2.u_macro
       bbox = (78.3740, 92.0160) - (95.0940, 92.0400) on Layer M4

Diagnosis
---------

The two macros of a column stood 0.024 um apart, half an M4 pitch, so that the flipped upper macro's pins fall on M4 tracks.
Each macro carries an M4 obstruction over its whole area, and the technology's spacing table asks 0.072 um next to M4 wider than 0.025 um.
The macros themselves broke the rule, and no wire was involved.

No pin-access fault was reported at the macro pins.
Every pin was reached on M4 through the reserved strips, and the router needed no pin outside them.

Fix
---

The lower macro of each column now stands 1.5 M4 pitches (0.072 um) below the upper one, which keeps the upper macro's pins on the track grid.
The core outline is unchanged, and the channel below the macros shrinks from 6.94 to 6.89 um.

===========================  ==============  ===============  ============
Run                          Macro gap (um)  Router markers   Overflow
===========================  ==============  ===============  ============
First route                  0.024           2 (M4 spacing)   0
Gap of 1.5 pitches           0.072           0                0
===========================  ==============  ===============  ============

The router's own check also lists eight M5 spacing pairs between a VSS strap at x = 17.45 um and the reserved M5 strip of the west macros.
The strips are routing obstructions that the final DEF leaves out, so they are not metal, and sign-off's routing check passed.
