flc_top epoch change
====================

The top's part of the epoch change was made on the routed base top by ``flow/flc_top/eco.tcl`` (``make eco-top-layout``), against the RTL of ``eco/epoch_top.patch``.
The script computes each changed register's next state from its old D net, existing register outputs and the new registers, with a few cells in front of the D pin, and builds the new registers from scan flops beside a register of their own clock domain.
Every base cell is locked and kept from the repairs, and the nets whose pins changed are routed again.

RTL
---

A first version of the patch failed the bench case ``epoch_flush``: with a ``FLUSH`` and an ``EPOCH`` write pending together, intake resumed for one cycle between them, a key was taken in that cycle, and the epoch change's drain ended before the key's lookup reached a slice.
``key_ready`` is a register that follows the intake enable one cycle late, so a key can be taken in the first cycle of any drain, after the drain's idle check has looked.
The drain now lasts at least two cycles (register ``intake_stopped``), which holds for a plain ``FLUSH`` in the ECO revision too.
A ``FLUSH`` is now acknowledged only while its own request is seen, so the sweep of an epoch change cannot acknowledge a ``FLUSH`` written just after it.

Layout
------

============================  ============================================================
Item                          Count
============================  ============================================================
Registers added               18 (16 scan flops in chains 66, 67 and 71, two first stages)
Gates added by the script     98
Cells added by the repairs    48 (27 slew, 13 rebuffer, 5 hold, 3 remap)
Cells removed                 16 tie cells on ``ctl_spare[1:0]``
Base cells moved or resized   0
============================  ============================================================

The repairs inside the script ran without the flow's list of cells that are not to be used, and placed some ``xp`` sizes.

A first sign-off run refused the routed netlist because the script named each new net like the cell that drives it; the nets now take the suffix ``_net``.

==========================  ===============  ===============
Extracted, func mode        Base top         Changed top
==========================  ===============  ===============
Setup at SS                 +35.7 ps         +33.7 ps
Hold at FF                  +16.3 ps         +16.3 ps
Worst new endpoint, SS      n/a              +95.7 ps (``epoch_ack``)
==========================  ===============  ===============

The routed netlist is proved equal to the synthesized patched RTL (``make eco-top-eqcheck``, both clocks, ``scan_en`` held at 0, slices as boxes).
Two inputs of one new cell swapped made the proof fail with a difference at ``ring_out_data[0]``; a swap of two ``used`` bits gave only an inconclusive result after 14.5 minutes.
The scan shift simulation of the changed top with the changed slices (``make eco-scan-top``) passes on all 72 chains.

A ring reset while an ``EPOCH`` request has not yet been seen by the core can let the core take a value that the ring no longer shows.
The cache stays consistent, because the decision to skip the sweep uses the value that the core took.

Flat timing of the changed hierarchy (``make eco-flat-timing``), from the netlists and parasitics of the two ECO sign-off runs, gave +51.4 ps of setup slack at SS and +13.6 ps of hold slack at FF, against +53.4 ps and +12.2 ps for the base.

Whole run
---------

``signoff run signoff/flc_top_eco.toml -j 10 --record``, started once the changed slice's own run had passed (the top reads that run's report for the slice's power and for ``levels``), gave SIGNOFF PASS in 85 minutes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 395 s
           note: placement: frozen.except allows 16 changes
   PASS  equiv        6 of 6 items passed, 424 s
   PASS  slack        42 of 42 items passed, 742 s
   PASS  crossings    10 of 10 items passed, 835 s
   PASS  bench        16 of 16 items passed, 981 s
   PASS  power        4 of 4 items passed, 1419 s
   PASS  lvs          7 of 7 items passed, 1459 s
   PASS  ir           2 of 2 items passed, 1867 s
   PASS  rtl          7 of 7 items passed, 2006 s
   PASS  mutants      2 of 2 items passed, 2995 s
   PASS  drc          3 of 3 items passed, 5097 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: setup_slack_ns=0.046315 hold_slack_ns=0.017215 power_mw=241.35 eco_cells=164
   SIGNOFF PASS flc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

An earlier start of this run, at the same time as the slice's, failed power and ir because the slice's run folder had just been emptied, so the two runs now go one after the other.

Excluded cells and the epoch mirror
-----------------------------------

The script was made again for two reasons.
Its repairs ran without the flow's list of excluded cells (``DONT_USE_CELLS``, the platform's ``*x1p*``, ``*xp*``, ``SDF*`` and ``ICG*``), because the flow's own stages apply that list themselves and a script run beside them gets none of it.
Run again on the current base and stopped before detailed routing, the previous script added 164 cells, of which 26 had excluded masters (10 of its own gates sized down to ``xp33`` or ``xp5``, and 16 repair cells such as ``HB1xp67``, ``HB2xp67`` and ``AOI21xp5``).
The patch had also grown: the ring node now keeps a mirror of the core's epoch, ``EPOCH`` reads that mirror, and ``EPOCH_BUSY`` also covers the core's own epoch change through the new level ``epoch_changing``.

The script now applies ``set_dont_use`` on ``$::env(DONT_USE_CELLS)`` before its first repair, and creates only allowed cells.
The scan flops are allowed as the flow allows them, because its own scan swap places ``SDFHx1`` to ``SDFHx3`` although ``SDF*`` bars them, and the script builds its scan registers from ``SDFHx1`` in the same way.
At its end the script fails (``FLW-0042``) when a cell that it added or resized has an excluded master, scan flops and fill aside.
A copy of the script without ``set_dont_use``, stopped before detailed routing, failed this check on 22 of 201 added cells:

.. code-block:: text

   [ERROR FLW-0042] 22 added or resized cells are excluded by the flow: eco_ring_address_1 (INVxp33_ASAP7_75t_R),
   eco_core_request_stage (NOR2xp33_ASAP7_75t_R), ... hold23654 (HB2xp67_ASAP7_75t_R) ...

The new logic follows the patch register by register:

=========================================================================  ========  =================================================
Registers                                                                  Clock     Built as
=========================================================================  ========  =================================================
``u_flush_control.epoch_changing``                                         clk       Scan flop in chain 67
``u_core_epoch_sync.stage1_0``, ``stage1_1``, ``u_changing_sync.stage1``   ring_clk  Plain flops beside ``u_core_sync.stage1``
``u_core_epoch_sync.stage2_0``, ``stage2_1``, ``u_changing_sync.stage2``   ring_clk  Scan flops in chain 71
``epoch_sample_0``, ``epoch_sample_1``, ``changing_sample``                ring_clk  Scan flops in chain 71
``epoch_mirror_0``, ``epoch_mirror_1``, ``changing_mirror``                ring_clk  Scan flops in chain 71, loaded when all three
                                                                                     bits agree with their samples
=========================================================================  ========  =================================================

The first stages of the epoch take the slices' copy of it, and that of the change level takes an inverter on ``epoch_changing``.

New registers are named without a bit index in brackets (``epoch_mirror_0``), which the sign-off rtl and equiv checks pair with the RTL.
``EPOCH`` now reads the mirror gated by ``CORE_READY``, the request falls only once the acknowledge is back and the mirror shows the value, and ``epoch_value`` is cleared only while ``CORE_READY`` is 0.
The ring's synchronizers from the core no longer take the ring reset.
Each reset gate in front of ``u_core_sync`` (one AND2 and five NOR2) now has its data net on both inputs, which adds no cell, and the inverter that fed two of them (``_45152_``) is removed.
The change needs 13 registers and 21 gates more than the previous script, and the ring reset's hazard noted above no longer applies.

===============================  ========================================  ========================================
Figure                           Previous script                           This script
===============================  ========================================  ========================================
Cells made by the script         119                                       153 (31 registers, 122 gates)
Cells added in all               164                                       212
Of these, after the repairs      18 registers, 98 gates, 48 repair cells   31 registers, 117 gates, 64 repair cells
Repair cells                     27 slew, 13 rebuffer, 5 hold, 3 remap     37 slew, 16 rebuffer, 1 hold, 10 remap
Cells removed                    16                                        17
Base cells moved or resized      0                                         0
Added cells, excluded masters    26                                        0
Setup at SS, func, flow report   +33.7 ps                                  +33.7 ps
Hold at FF, func, flow report    +16.3 ps                                  +16.2 ps
Setup at SS, func, sign-off      +46.3 ps                                  +46.6 ps
Hold at FF, sign-off             +17.2 ps                                  +17.2 ps
Setup at SS, shift, sign-off     not recorded                              +538.0 ps
===============================  ========================================  ========================================

The top's cell count has no maximum.
The limit of 200 added or moved cells applies to each slice, whose change now adds 61 cells and removes 4.
The slice's script (``flow/flc_slice/eco.tcl``) had the same fault: its hold repair added 8 ``HB1xp67`` and ``HB2xp67`` buffers and sized two base hold buffers from ``BUFx2`` to them.
It now applies the same list and ends with the same check, which fails on the previous result with those 10 cells and passes on the new one.

The project's proof (``make eco-top-eqcheck``) with the patched synthesis' stages as hints ended undecided after 12 minutes, and so did a copy whose new registers took the RTL's bracketed names.
The routed netlist keeps the generated names of the base synthesis, and the patched synthesis gives the same names to other signals.
Without hints the proof completes in 18 s with the two designs equal, registers free and ``scan_en`` held at 0.

With ``eco_ring_agree`` and ``eco_ring_disagree`` swapped on one mirror bit, the same proof ended undecided (exit 2), so it does not pass a faulty copy.
The scan shift simulation of the changed top with the changed slices (``make eco-scan-top``) passes on all 72 chains, chain 71 now holding 80 flops.
A partial sign-off run (``--only frozen,equiv,rtl,crossings,structure,slack,clocks,electrical,goals,placement,routing,antenna``) passed frozen, equiv, rtl, crossings, structure, slack, clocks, electrical, placement and routing.
Its goals check passed ``eco_cells`` (212) and erred on the two bench figures, which only the bench check measures.

The base top itself holds 6,742 cells of excluded masters (``INVxp33``, ``NOR2xp67``, ``INVxp67``, ``NAND2xp67``), which the flow's floorplan step places when its setup repair runs before any stage has applied the list.
The change leaves them as they are.
The bench, coverage, mutants, power, IR, DRC, LVS and levels checks were not run on this layout, and the slice's own sign-off was not run again.
