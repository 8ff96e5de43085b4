Same-slice pairs and the first flit after a ring reset
======================================================

Two faults of the top's RTL, found after release 1.2 and the release 1.3 development build, were mended at their cause (``7ba734c``), and the top was laid out again in both revisions.
The slices are unchanged.

Faults
------

**Same-slice pairs, both revisions.**
The interface allows one lost cycle of intake for a transfer whose two lanes go to one slice.
A run of such transfers took three cycles each (1,193 cycles for 400, ``key_ready`` high in one cycle of three).
The ingress gave each slice two credits, one for each entry of the slice port's two-entry dispatch queue, and a pair for one slice took both.
A credit was out from the edge that moves the pair into the lane registers until the slice takes the request, which is at least two cycles, so the second pair could move only after both requests of the first had left the queue.
Each queue now has three entries and the ingress three credits, so a pair can move while the slice still takes the previous one, which is one pair every two cycles, the slice's own rate.
This adds a 110-bit entry and a bit of each pointer to each of the eight queues, 896 flops at the top.

**First flit after a ring reset, base revision.**
The ring node's synchronizer of ``core_ready`` and the flush and snapshot acknowledges took the ring reset.
Its stages held 0 up to the fourth ``ring_clk`` edge after the release, while the node takes flits from the third, so in that first flit ``CORE_READY`` read 0, a ``FLUSH`` write was dropped, and ``STATUS`` and counter reads returned 0.
The base now leaves that reset off, as the ECO revision already did, and the ECO patch lost its hunk for it.

Tests
-----

The directed bench ``tb/flc_tb_directed.sv`` (``de98403``) runs in ``make sim`` and ``make eco-sim``.
Its figures on the RTL before ``7ba734c`` and on ``7ba734c``, seed 1 (seeds 1 to 7 from zeroed and from random registers gave the same):

==============================================  ======================  =====================
Check                                           Before, both revisions  After, both revisions
==============================================  ======================  =====================
400 pairs in slice 3, at most 800 cycles        1,193                   796
400 mixed, 50 same-slice, at most 450 cycles    461                     399
``STATUS`` after ``FLUSH`` in the first flit    0x4 (base), 0x5 (ECO)   0x5
``FLUSHES`` across that flush                   0 to 0 (base)           0 to 1
``STATUS`` read in the first flit               0x0 (base), 0x4 (ECO)   0x4
``LOOKUPS`` read in the first flit (48)         0 (base), 48 (ECO)      48
==============================================  ======================  =====================

The twelve runs of the sign-off testbench pass on the mended RTL in both revisions.

Scan chains
-----------

With 9,600 ``clk`` flops the top's first placement stopped in the scan stage:

.. code-block:: text

   [ERROR FLW-0021] 9600 flops of clock clk in 14 chains is 686 a chain, over 640

The sign-off testbench fixes the block's 72 scan ports, so the 135 ``ring_clk`` flops now share chain 71 and chain 70 joins the ``clk`` chains, which gives 640 a chain (``4825387``).

Epoch to the slices
-------------------

The base layout came out at +41.0 ps of setup in the flow's final report, but the changed top then failed at the slices' ``ctl_spare`` pins.
The slice sites of the spare plan are anchored on each slice port's flush register, which the placer now put up to 90 um east of the ``ctl_spare`` pins at the slice's west corner, and the change's inverter at the site drove that wire.
Each slice now also has a site of 2 INVx2 and 2 BUFx10 placed 3 um off the slice's edge by its ``ctl_spare`` pins (``edb5a5d``), and the tree from the epoch registers to the inverters there was tried three ways.
All four rows are the flow's final reports of the changed top, SS.

===  ==========================================================  =========================  ===========================================
#    Epoch tree                                                  ``ctl_spare`` setup        Outcome
===  ==========================================================  =========================  ===========================================
1    old sites: trunk BUFx10, a BUFx5 at slice 1's site for      +6.7 ps (slices 0, 4)      slew 319.6 ps against 312.3 ps at slice 2's
     slices 0 and 4, an INVx2 at each site                                                  pin, from an INVx2 92 um away
2    pin sites: one trunk from the register to every inverter,   -46.3 ps                   slew up to 593 ps at the far inverters
     a BUFx5 by slice 1's pins for slices 0 and 4
3    pin sites: a chain of BUFx5 through every site              -92.5 ps                   slew met; six stages of 40 to 154 ps
4    pin sites with BUFx10: a chain through the north            +52.6 ps                   kept; changed top +18.5 ps at slice 4's
     slices' sites, each also feeding the south slice's                                     flush register, base +31.4 ps
     inverter
===  ==========================================================  =========================  ===========================================

The launch is late by design: the epoch registers are spare flops at the flush controller, clocked at about 477 ps at SS, while the slices' clock pins see the clock at about 210 to 225 ps.

Proof of the top
----------------

The whole sign-off run on that layout (commit ``edb5a5d``) passed the slices, and the tops had passed every check but DRC, which was still running, when the project's proof of the top's synthesized netlist ended undecided:

.. code-block:: text

   diagnosis: points that differ, with registers paired by name or behaviour (880): u_slice_0.req_key[103], ...
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The three-entry queue's 2-bit read pointer never reaches 3, but the RTL read the entry array at the pointer, which is undefined at 3, and synthesis filled that case in its own way, so with the registers free the proof found the slices' ``req_key`` and ``req_tag`` pins different.
A proof with both resets named (``mode: replace``, 12 reset cycles) used up its 1,500 s and stayed undecided.
The read now takes entry 2 or else the entry that the pointer's low bit names (``44ae2ef``), and the same proof as before passed (EQUIVALENT, both clocks, ``scan_en`` held at 0), so that run was stopped and the top laid out again.

Slew on the extracted top
-------------------------

The new base layout's final report then showed nine max slew misses of up to 133 ps (453 ps against 320 ps), each a BUFx3 of the repairs driving one sink 120 to 136 um along the band, which the global route's estimate had passed.
The top's routed repair now runs ``repair_design`` on the extracted parasitics, with the new buffers placed around the locked base cells and their nets routed again, ahead of the hold rounds (``3efb354``).
It added 68 buffers and left no slew miss, and the hold round then added 329.

========================================  ===============  ===============
Flow's final report, SS setup, FF hold    Base top         Changed top
========================================  ===============  ===============
``edb5a5d``                               +31.4 / +10.2    +18.5 / +10.1
``44ae2ef``, nine slew misses             +32.8 / +10.1    +33.3 / +9.2
``3efb354``                               +28.5 / +10.1    +25.3 / +10.1
========================================  ===============  ===============

On the last layout the changed top's worst paths run from the dispatch queues into the slices' ``req_key`` pins (+25.3 ps), and the epoch reaches ``ctl_spare`` with +35.7 ps.

No longer built
---------------

``flow/flc_top/trials/eco_core_sync_reset.tcl`` holds the step of the top's metal-only change that took the ring reset off the synchronizers from the core on the older base layouts; ``flow/flc_top/eco.tcl`` ran it at commit ``ee8be27``.
No build and no CI job reads it.

Sign-off
--------

The build of ``e769315`` at 4 threads passed every proof of ``make signoff`` (``slice-eqcheck``, ``top-eqcheck``, ``eco-slice-synth-eqcheck``, ``eco-top-synth-eqcheck``, ``eco-top-eqcheck``, all EQUIVALENT) and its own checks, among them ``make sim`` and ``make eco-sim`` with the directed runs, the four-state and scan shift checks (72 chains at the top, chain 67 of 666 and chain 71 of 161 flops), idle power (7.8% of full load), the excluded-cell and spare-cost checks and ``eco-views-check``.
``views-check`` and its SDC fault case failed at first on hand-off views that a stopped run had left half written, and passed once ``make handoff`` had written them again.
Flat timing of both hierarchies passed (``make signoff-flat``), and ``runs/worst_paths_e769315.rst`` holds the worst paths.
A first pass reused the slices' sign-off runs of the build of ``edb5a5d``, whose slice DEF, LEF and Liberty files are equal to this build's and whose GDS differs only in its dates, and both tops then failed ``levels`` alone:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail flc_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL flc_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Both slices and then both tops were run again on this build's files, with ``--record``, and all four gave SIGNOFF PASS (slices 28 and 29 checks, tops 29 and 30).
The tops' timing figures of the two passes agree, since the layouts are the same; the first pass counted no slice power, because ``levels`` failed, so its IR drop read lower (1.56% and 1.70%).

==========================  ===============  ===============
Sign-off, func mode         Base top         Changed top
==========================  ===============  ===============
Setup at SS                 +39.6 ps         +35.4 ps
Hold at FF                  +2.1 ps          +2.1 ps
Flat, setup / hold          +41.9 / +2.5 ps  +40.8 / +3.2 ps
Port skew at SS, ``clk``    15.0 ps          15.2 ps
Static IR drop, VDD / VSS   1.63% / 1.78%    1.63% / 1.78%
Mutants, all and control    29 of 30, 18/20  29 of 30, 18/20
Block power at TT           239.5 mW         239.6 mW
==========================  ===============  ===============
