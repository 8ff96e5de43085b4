flc_slice placement
===================

The slice was placed on its designed floorplan twice.
The first run stitched six chains of 690 flops, over the 600 or so the plan allows, and its worst paths ran from ``scan_en`` to the SE pins of the stash.

.. code-block:: text

   wns 10.6 ps
   scan_en (in)  566.00 input external delay
   u_stash.entry[395]/SE (SDFHx1_ASAP7_75t_R)   27.08 slack (MET)

Fix
---

The slice got a seventh chain (``scan_in[6:0]``, and 72 chains at the top), which brings the chains to 586 to 592 flops.
``scan_en`` changes only while the clocks run at the shift period or stand still, so the functional constraints now hold it at 0 and the shift constraints time it, at 10 ns.
The scan flop's SI hold check has no condition on SE, so the flow still repairs hold on the chains.

==========================  =========  =========  ==========  ======================
Run                         WNS (ps)   TNS (ps)   Hold (ps)   Chains
==========================  =========  =========  ==========  ======================
Six chains                  10.6       0.0        17.5        6 x 690
Seven chains                39.6       0.0        15.0        6 x 592, 1 x 586
==========================  =========  =========  ==========  ======================

The placed slice is 51.4% utilized over a 94.55 by 174.96 um core, and the floorplan check passes.
Clocks are ideal at this stage, and hold was not repaired.
