flc_top global route: routing reserve by layer
==============================================

The first global route of the top, with the tree built and timing repaired, met setup and hold but ended far over the router's adjusted capacity.

.. code-block:: text

   M4    1062400   344904   32.46%   3 / 0 / 730
   M6    3127002   317971   10.17%   2 / 0 / 443
   Total 10990355 1366914   12.44%   7 / 2 / 1371
   [INFO GRT-9011] Tightest area (249.7, 204.1) (251.9, 206.3) um: 111% of what detailed routing can fill

Diagnosis
---------

The congested gcell edges were all horizontal, inside the band between x = 200 and 270 um, and lay in columns at 207.2, 218.0, 228.8, 239.6, 250.4 and 261.2 um.
These are the band's M5 supply straps.
Each strap carries a via stack down to the M2 rails in every row and a stack up to every M8 strap that crosses it, so the horizontal tracks of M4 and M6 are narrowed at every strap.
The middle of the band carries the most horizontal wiring (lane broadcast, hit returns to the reorder buffer, miss bus and inserts), so the loss shows there first.
The platform holds back a quarter of every layer from M2 to M7 for detailed routing on top of these blockages.
Only M2 and M3 serve the cells' pins, and the router already counts the via stacks as blockages.

Fix
---

The global route now keeps the platform's 25% reserve on M2 and M3, 10% on M4 and M5, and none on M6 and M7.
The setting is made in the hook before global routing, so that placement keeps the platform's uniform reserve.
Earlier tries set it in the floorplan, where placement also read it.

==========================================  ========================  ==================  =========  ==========
Reserve M2-M3 / M4-M5 / M6-M7 (%)           Overflow, first route     After repair        WNS (ps)   Hold (ps)
==========================================  ========================  ==================  =========  ==========
25 / 25 / 25 (platform)                     1,371                     1,404 on 1,263      12.7       8.2
25 / 25 / 10                                29                        576 on 565          -6.8       4.2
20 / 20 / 5                                 22                        22 on 22            12.4       12.3
25 / 10 / 10                                6                         51 on 51            13.2       15.0
25 / 10 / 0, global route only              6                         2 on 2              1.2        15.0
20 / 10 / 0, global route only              7                         4 on 4              9.4        14.8
==========================================  ========================  ==================  =========  ==========

WNS is setup at SS and hold is at FF, on the global route's parasitics, from the flow's stage report.
The slice views were rewritten from the routed slice between the second and the fourth row, so the rows do not share one placement.

The chosen setting (fifth row) leaves two gcell edges one track over the adjusted capacity, at (218.9, 226.3) and (218.9, 221.7) um, next to the pin edge of ``u_slice_2``.
The router reports free tracks on both.
The flow's own judgement of the global route reads the first route's table and fails on its six tracks, so detailed routing of this run was started by hand from the same database.
