Spare cells and the metal-only epoch change
===========================================

Release 1.1 (commit ``ef56e8a``) made the epoch change as a placed change.
Its scripts added 78 cells to each slice and 198 to the top, legalized them among the base cells and refilled, so the two revisions shared no mask.
The specification's Later change section asks for spare cells beside the four compare sites, the stash compare and the way select, and its floorplan section for spares beside the way select.
Release 1.2 keeps spare cells in both base layouts and makes the epoch change on them by rewiring and rerouting only.
The spare plan itself, with its sizes and cost, is in the floorplan documents (Spare cells sections).

Figures marked "GR" are the change script's own report on the global routes before detailed routing.
"Sign-off" figures are whole ``signoff run`` results on the dev build.

Method
------

``flow/common/spares.tcl`` runs after global placement (``POST_GLOBAL_PLACE_TCL``) and reads the level's plan (``flow/flc_slice/spares.tcl``, ``flow/flc_top/spares.tcl``).
``flow/common/spare_eco.tcl`` gives the change scripts their primitives: take the nearest free spare of a kind, connect it, put a spare buffer in front of a pin, chain spare repeaters on a long net, open a net that the change leaves without loads, and destroy the wires of every net whose pins changed.
The change scripts (``flow/flc_slice/eco.tcl``, ``flow/flc_top/eco.tcl``) keep release 1.1's gate-level form of the patch and map each gate onto the spare of the same function, except that the top's one NAND2x2 takes a NAND2x1, the insert engine's OR3x2 an OR3x1 and the top's AO211 of ``state[1]`` an AO21 and an OR2.
Sign-off's equiv check proves the result against the synthesized patched RTL.
Hold is mended with spare BUFx2 in front of the registers' inputs, on the global routes, before detailed routing.
``scripts/eco_changes.py`` (``make eco-changes``) counts the spares taken, the nets rerouted and the metal and via layers whose wiring differs.

Slice
-----

The slice's port registers must be clocked within 47.15 ps of the mean clock arrival of all port registers (the clocks check), and ``ctl_spare`` enters at the south edge while every reader of the epoch stands 100 to 130 um north of it.
Each attempt below is a different answer to that.

===  ===========================================================  ===============  ==================================================
No.  Change                                                       Result           Cause of the miss
===  ===========================================================  ===============  ==================================================
1    registers by the pins, as in release 1.1, no repeaters       -135.1 ps (GR)   one SDFHx1 drove 11 loads 130 um away (760 ps slew)
2    as 1, with a BUFx4 by the pins and one in the spine          -88.0 ps (GR)    the change level reached the stash OR2 at 559 ps,
                                                                                   170 ps after the valid bits
3    registers at the way select, six spare flops there           +21.1 ps (GR),   the base itself failed port skew (52.1 ps):
                                                                  port skew 53 ps  with six flops there, the tree clocked the
                                                                                   ungated port registers late
4    base with two spare flops at the way select and six by the   -57.3 ps (GR)    the steady flag's XOR stood by the pins, 110 um
     pins; epoch bit 0 and the steady flag at the way select,                      from its register
     bit 1 by the pins
5    as 4, that XOR beside its register                           -13.5 ps (GR)    ``ctl_spare[0]`` reached the way select through a
                                                                                   BUFx2 and a spine BUFx4
6    as 5, each pin driving the way select through one BUFx6f     -2.6 ps (GR),    sign-off passed, but the slice's timing view
                                                                  sign-off +5.5    gave a minimum period of 953.0 ps (943 ps clock),
                                                                                   which fails the top
7    as 6, one BUFx6f by each epoch register driving its sites,   +20.7 ps (GR)    met; minimum period 931.3 ps
     the spine repeater dropped
===  ===========================================================  ===============  ==================================================

A further base with four flops at each site failed port skew by 57.7 ps (``u_insert.done_lost``), so the plan stays at two and six.
The base of attempt 6 passes the clocks check with the way select's spares clocked on an early leaf (279.5 ps against 332.5 ps for those by the pins, on the flow's parasitics), which is why the script takes the earliest-clocked spare register for each epoch register.
With the BUFx6f repeater per epoch register of attempt 7, the change takes 54 of the 208 spares and leaves 154 (``make eco-changes`` on the release 1.2 scripts).
The old write-data drivers of bits 125:124 (``rebuffer1317``, ``rebuffer1318``) keep their places with their outputs open.

Top
---

The top's change is larger (31 registers and about 140 gates in release 1.1), and its repairs had rebuilt logic and resized base cells that a metal-only change cannot touch.

===  ===========================================================  ===============  ==================================================
No.  Change                                                       Result           Cause of the miss
===  ===========================================================  ===============  ==================================================
1    release 1.1's gates mapped onto the nearest spares           -360.3 ps (GR)   the no-pass NAND2x1 drove the eight slice flush
                                                                                   requests across the band (1,378 ps slew)
2    as 1, with buffer trees at the slice sites for the           -174.6 ps (GR)   the next states of the flush controller arrive
     no-pass term and the epoch                                                    with about 25 ps left, and the change put up to
                                                                                   four gates after them
3    as 2, the late next states entering one gate from their      -316.4 ps (GR)   the new tree chained the epoch through four
     registers (derived below), near sinks kept off the tree                       slices; the base still left 25 ps
4    base repaired to 100 ps inside the period on the twelve      -39.0 ps (GR)    the western slices' epoch and flush request
     ends that the change extends (``CHANGE_MARGIN``), with 3                      through the tree's far buffers
5    margin 160 ps, a BUFx10 trunk by the epoch register and an   -46.4 ps,        the no-pass NAND2x1 drove the whole tree
     inverter at each slice site, a west repeater                 -56.9 ps (GR)
6    as 5, the no-pass gate driving one BUFx5 that drives the     +5.9 ps (GR),    met
     tree, the west repeater feeding the two westmost slices      +10.4 ps flow
===  ===========================================================  ===============  ==================================================

In attempt 3 the change's next value of ``epoch_changing`` was rewritten from release 1.1's four stages after ``state_next(0)`` into one.
With kept = !release_pass & (changing & !reset | start & !run) and started = !release_pass & start & run, the next value is !(sweep & next_1) & (kept | started & !next_0), built as an OA21 feeding an AOI21.
The acknowledge takes ``state_next(1)`` through two NAND2 instead of an AO21.
The margin of attempt 4 is the layout flow's alone (``flow/flc_top/change_margin.tcl``, sourced after the constraints in the tree stage's repair); sign-off and the change script read the project's constraints.
It cost base hold buffers: the top's three repairs added 1,149, 48 and 534, against 600, 302 and 130 without it.
Attempt 6 took 187 spares; with the chains on long nets described below, the change takes 194 of the 408 and leaves 214 (``make eco-changes`` on the release 1.2 scripts).

Sign-off of the base top with the 160 ps margin found one setup end 0.8 ps short (``scan_in[1]`` to ``u_slice_0/scan_in[1]`` in mode func at SS, through the port's buffers), where the flow's extraction had read +10.4 ps.
The hold repair's rerouting after the flow's last setup repair had taken the slack there.
The route stage's hold repair now ends with a swap to SLVT on the extracted parasitics (``SETUP_SWAP_MARGIN``, 25 ps at the top): every cell of a path within 25 ps of the clock takes its SLVT twin, which keeps its footprint, place and wires, unless a hold path through it has less than 25 ps.
A first form of the swap ran before the hold rounds, whose rerouting then undid it (+44.5 ps after the swap, +10.4 ps after the rounds); a second ran after them without the hold guard and took the fast hold from 10.1 to 5.7 ps.
The changed top then broke the slew limit on 17 pins (up to 492 ps against 320 ps) where the change carries the ring node's input stage, at the north edge, 190 um to the ring node; every net of the change that runs over 80 um from a driver that is not a buffer now takes a strong spare near the driver for its far sinks (with 120 um and inverters left out, two pins stayed over, at 399 ps and 386 ps).
With the 80 um rule the changed top's electrical and slack checks passed on the dev layout.

The changed top's crossing entries named the RTL registers of the epoch handshake, the epoch and the epoch value, as release 1.1's placed change did.
A metal-only change keeps the spare flops' names, so the crossings check found seven crossings between ``spare_flush_*`` and ``spare_ring_node_*`` flops that no entry named, and three entries that matched nothing.
The entries now name the spare flops, and their reasons the register that each holds, from the change script's register map (``eco_registers.map``); the crossings check then passed on the dev layout.

Masks
-----

The change scripts keep every base cell, fill and tap in place, and sign-off's frozen check (``base_layers``) confirms it at each level.
``make eco-changes`` on the dev layouts built from the release 1.2 scripts (``make signoff`` at 4 threads) gave:

======  ===========  =========================  ===================================================
Level   Spares used  Nets rerouted              Layers whose wiring differs
======  ===========  =========================  ===================================================
Slice   54 of 208    139 (51 new, 2 removed,    M1 (via ends only), V1, M2, V2, M3, V3, M4, V4, M5
                     86 changed)
Top     194 of 408   746 (168 new, 30 removed,  M1 (via ends only), V1 to V6, M2 to M7
                     548 changed)
======  ===========  =========================  ===================================================

The spares taken, by kind, are in the release record (``runs/release_1.2.rst``).
The components and special nets of each DEF are identical between the revisions, so the front-end layers, M1's shapes and the power grid are shared, and every via and metal layer from V1 up to the top routing layer is touched.
The router moves wires of neighbouring nets as it routes the changed ones, so a change this size reaches every routing layer; holding whole masks, by routing the changed nets in a scratch session with the held nets made special, was not tried.
