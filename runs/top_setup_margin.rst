Top setup margin
================

Release 1.2 signed the top off at +16.7 ps of setup slack at SS (+17.2 ps in the changed top), against +48.4 ps at release 1.0 and +32.2 ps at release 1.1.
Its worst paths all ran from the key inputs into the ingress slot registers:

.. code-block:: text

   16.7  u_ingress.slot_need_one[1][5]/D   from key_tuple1[74]
   17.4  u_ingress.slot_need_one[0][5]/D   from key_tuple1[74]
   22.7  u_ingress.slot_need_one[1][1]/D   from key_tuple1[74]
   29.1  u_ingress.rob_used[5]/D           from key_valid[1]
   30.1  u_slice_0/scan_in[1]              from scan_in[1]

The aims were +32 ps at SS in both revisions, hold at or above zero at FF, no more hold buffers than release 1.2's (396 in the slice, 1,731 at the top), and an SLVT share at most one point above release 1.2's (0.3% and 4.6%).

Causes
------

The worst path carried two BUFx4 hold buffers on the port's own net, ahead of the port buffer that serves its five loads, about 80 ps together.
Release 1.2's top held 220 such buffers, one on each of 220 input ports (``key_tuple0`` 89, ``key_tuple1`` 94, ``key_seq0`` 15, ``key_seq1`` 16 and six others), 215 of them from the repair after the clock tree.
The repair pads the port's net because the port buffer is kept, and every load of the port then pays the delay, its setup paths too.

The capture register looked 75 ps early, at 490 ps against the launch reference's 565 ps.
On release 1.2's routed top both are clocked at the mean: ``u_ingress.slot_need_one[1][5]`` at 551.8 ps late and 479.7 ps early, and the reference register ``u_rob.class_q[46][10]`` at 555.0 and 482.8 ps.
The 75 ps is the gap between the late arrival at the reference register, from which the input budget counts, and the early arrival at the capture register, which the on-chip variation derates of 5% open on two clock paths of 550 ps that share only their first stages.
Clocking the slot registers nearer the mean therefore gains nothing; clocking them later would be useful skew, with 67 ps or more of hold slack at their inputs on the tree's estimate, and was not needed.

Attempts
--------

The first two ran on release 1.2's placed top and slice views, the third on the development layout of this release.

===  =============================================================  ==========  ==========  ============  =============
#    Change                                                         Setup, SS   Hold, FF    Hold buffers  SLVT share
===  =============================================================  ==========  ==========  ============  =============
     release 1.2                                                    +16.7 ps    +2.0 ps     1,731         4.6%
1    port nets kept from the repairs, so that hold buffers go on    +34.0 ps    +2.5 ps     1,677         4.2%
     the branches behind the port buffer
2    as 1, without the change margin (``CHANGE_MARGIN`` 0)          +16.4 ps    +2.5 ps     1,963         3.7%
3    as 1, on the new slice views, with the threshold restore       see below
===  =============================================================  ==========  ==========  ============  =============

The setup and hold figures of attempts 1 and 2 come from ``--only slack`` sign-off runs of trial layouts; the counts from their routed netlists.

Attempt 1 left no hold buffer on a port net.
Its worst path ran from ``key_tuple0[24]`` into ``u_ingress.slot_need_one[1][4]`` with one BUFx2 hold buffer behind the full adders, which serves another load of that node; the changed top reached +30.6 ps, on the epoch's repeaters from ``spare_flush_SDFHx1_11`` to ``u_slice_4/ctl_spare[0]``, with release 1.2's changed slice views.

Attempt 2 measured the change margin.
Without it the base top came out at +16.4 ps, worst on ``key_valid[1]`` into ``u_ingress.rob_used[5]``, with 286 more hold buffers, and the changed top missed by 147.3 ps on the flow's estimate, because no gate of the change fitted on the twelve ends it extends.
The margin stays on those twelve ends alone, where the change needs it.

On the development layout, with the slice's port branch and its new views, attempt 1 gave +53.0 ps at SS, +5.2 ps at FF and 897 hold buffers at the top, and the changed top +52.1 ps, but an SLVT share of 6.65%.
The repair after global routing had swapped 1,517 cells' thresholds while it mended -75 ps on the global route's estimate, and most of those paths had slack to spare once extracted.
Attempt 3 adds the threshold restore to the end of the routed hold repair: an SLVT data cell takes its RVT twin where its own worst path and those through the drivers in front of it keep 50 ps (``VT_RESTORE_SLACK``), with the change margin read, so that the twelve ends keep their room.
Its first form read the routed hold repair's constraints without the change margin and slowed the change's ends, so that the changed top missed by 56.5 ps on the flow's estimate; the hold repair now reads the margin too.

Result
------

The development build of commit ``833de9a``'s scripts (4 threads), signed off in whole ``--record`` runs:

==========================  ===============  ==============================
Figure                      Release 1.2      Release 1.3, development build
==========================  ===============  ==============================
Top setup at SS             +16.7 ps         +52.8 ps
Top hold at FF              +2.0 ps          +5.2 ps
Changed top setup at SS     +17.2 ps         +52.8 ps
Changed top hold at FF      +2.0 ps          +4.9 ps
Flat timing, base           +26.6 / +1.2 ps  +60.5 / +3.3 ps
Flat timing, changed        +25.6 / +1.1 ps  +56.9 / +3.5 ps
Hold buffers, slice / top   396 / 1,731      394 / 897
SLVT share, slice / top     0.3% / 4.6%      0.4% / 3.3%
Top cell leakage at TT      43.9 uW          35.4 uW
==========================  ===============  ==============================

The restore gave 1,690 cells their RVT twin and kept 1,407 at SLVT by their paths, and took 0.1 ps of setup slack on the flow's extraction (54.9 to 54.8 ps).
The worst setup paths are still the key inputs into the ingress slot registers:

.. code-block:: text

   setup, SS (flc_top record run)
     52.8  u_ingress.slot_need_one[0][1]/D   from key_tuple1[10]
     54.0  u_ingress.slot_need_one[0][2]/D   from key_tuple1[10]
     54.2  u_ingress.slot_need_one[1][1]/D   from key_tuple1[10]
   hold, FF
      5.2  g_slice[6].u_port.hit_tag[0]/D    from u_slice_6/rsp_tag[0]
      5.2  g_slice[2].u_port.miss_key[22]/D  from u_slice_2/rsp_key[22]
