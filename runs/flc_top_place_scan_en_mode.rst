flc_top placement: scan enable timed in shift
=============================================

After the scan enable tree of its own, the placement estimate still missed on the eight ``scan_en`` paths into the slices (-121.57 ps), and nowhere else.
Those paths were timed at the functional period only because the functional constraints left ``scan_en`` free.

Fix
---

``scan_en`` changes only while the clocks run at the shift period or stand still, so the functional constraints of both levels now hold it at 0, and the shift constraints leave it free, so that its transitions into shift and back to capture are timed at 10 ns.
It is then constant in one mode only, as the sign-off's constraint rules ask.

=================================  =========  =========  ================================
Run                                WNS (ps)   TNS (ps)   WNS on trial global routes (ps)
=================================  =========  =========  ================================
Port buffers at their pins         -121.57    -933.91    -8.95
``scan_en`` timed in shift         0.00       0.00       -113.35
=================================  =========  =========  ================================

The top as placed holds 45,609 cells besides its taps and the eight slices.

Open item
---------

On trial global routes the worst path now runs from the reorder buffer's head pointer to the result port registers:

.. code-block:: text

   u_rob.head[3]   u_rob.res_class0[2]   -113.35
   u_rob.head[3]   u_rob.res_class1[2]   -106.61
   u_pmt.ins_valid[0]   u_pmt.ins_key[37]   -10.10

The retire path reads 64 entries through a mux selected by the head pointer, and the placement spreads the buffer along the band.
It is the first path to mend before the clock tree.
