flc_top placement: scan enable into the slices
==============================================

Once the counters were back in the band, the only paths beyond the 47 ps allowed at placement ran from the ``scan_en`` port to the slices.

.. code-block:: text

   scan_en (input)   u_slice_3/scan_en (flc_slice)   -146.26
   scan_en (input)   u_slice_7/scan_en (flc_slice)   -135.35
   scan_en (input)   u_slice_0/scan_en (flc_slice)    -96.08

   377.2  input external delay
   131.0  rebuffer681/Y   (178 um from the south strip to the band)
   100.1  rebuffer684/Y   (105 um along the band)
  -318.6  library setup time at u_slice_3/scan_en

Diagnosis
---------

Each slice's timing view asks for ``scan_en`` about 320 ps before its clock, because the enable fans out to every scan flop of the slice.
With the port's 377 ps and the 28 ps uncertainty this leaves about 200 ps from the south pin to the slice pins in the band, which are up to 380 um away.
The first 178 um cross a slice, where no rows exist, so that stretch has one driver.
The repair had also built one tree for the slices and the top's scan flops alike, whose branches to the slices carried up to nine other loads.
At the placement estimate (0.032 kOhm and 0.173 fF per um) the crossing alone costs about 130 ps.
Over the slices the router can only use M6 and M7, whose resistance is about a third of that estimate, so a trial global route was timed as well.

Fix
---

After the first repair, the flow adds a tree for the slices alone: one BUFx16f next to the pin in the south strip, one in the middle of the band above it, and one for each half of the band, each kept from later repairs.
The top's own scan flops stay on the tree that repair builds.

The soft blockages had also kept the ring and test port buffers out of the strips, so the ports drove the wire across the slices again and 30 inputs broke the 320 ps slew limit by up to 58 ps.
Before the first repair, these buffers are now set back next to their pins.

=========================================  =========  ==========  ================================
Run                                        WNS (ps)   TNS (ps)    WNS on trial global routes (ps)
=========================================  =========  ==========  ================================
Soft blockages                             -146.26    -679.09     -49.39
Tree for the slices' scan enable           -121.46    -938.75     -18.54
Port buffers at their pins                 -121.57    -933.91     -8.95
=========================================  =========  ==========  ================================

The placement estimate still misses the 47 ps limit on the eight ``scan_en`` paths (-106 to -122 ps), and nowhere else: the next path is ``u_ingress.read_pointer`` to ``u_ingress.tail[5]`` at -18.17 ps.
The same layout on trial global routes has a WNS of -8.95 ps, and there every ``scan_en`` path meets.

Open items
----------

Thirty pins still break the 320 ps slew limit after placement, the worst at the input of a CKINVDCx20 driven from ``u_ring_node.in_data[7]`` (655 ps), then buffers near the band's north edge.
These nets were not repaired here.
Hold was not repaired at this stage, and the clocks are ideal, so the slices' ``scan_en`` setup of 320 ps still contains no credit for their clock trees.
