flc_slice clock tree: SRAM clock pins
=====================================

The SRAM clock pins are taken off the clock net before the tree is built, so that the tree builder does not give the four macros a tree of their own.
The first run hung them afterwards on the leaf net whose buffer lay nearest to their pins.
All four picked the same leaf in the middle of the spine, 22 to 40 um from the pins, and that net then carried four macro pins on long wires.

.. code-block:: text

   u_memory.u_way_1.u_macro/clk on clknet_leaf_10_clk, 40.1 um from its driver
    491.06 source latency u_memory.u_way_1.u_macro/clk ^
   -256.87 target latency u_insert.word[193]$_DFF_P_/CLK ^
   Found 1642 endpoints with hold violations.
   Inserted 2680 hold buffers.
   hold2751/Y    320.00  455.57 -135.57 (VIOLATED)

Diagnosis
---------

The macros were clocked about 240 ps after the registers, and so were the registers on the same leaf.
Hold repair then had to cover that skew on every path into those registers and into the SRAM inputs, and its delay chains broke the 320 ps slew limit.

Fix
---

Each macro now gets a BUFx5 of its own beside its clock pin, fed from the tree two levels above the nearest ungated leaf.
The stage saved pays for the wire to the pin, and at SS the macros are clocked at 289 ps, inside the registers' spread of 231 to 312 ps.
Of the 2,126 hold buffers in the final slice, 187 stand in chains that end at SRAM inputs.

=============================  ==========  ===========  =============  ===============  ============
Run                            WNS (ps)    Hold (ps)    Hold buffers   Slew misses      Area (um2)
=============================  ==========  ===========  =============  ===============  ============
Macros on the nearest leaf     12.8        11.2         2,680          64 (to 455 ps)
Own buffer per macro           40.9        15.0         1,359          0                8,661
=============================  ==========  ===========  =============  ===============  ============

WNS is the slow corner's setup and hold the fast corner's, from the stage report after the repair at the tree stage, with placement parasitics.
