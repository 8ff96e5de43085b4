Closure from a clean checkout
=============================

Closure ends when one ``make signoff`` from a fresh clone, at a pinned thread count, builds both levels of both revisions to GDS, gives SIGNOFF PASS at every level, passes the project's own checks, and when ``signoff run --release`` passes on the four configurations.
This record keeps the decisions taken on the way there, each with its cause, fix and figures.
The release run itself is recorded in ``runs/release_1.0.rst``.

Outline
-------

The specification's limits now hold the outline fixed at RTL freeze as a goal on ``die_area_um2``: at most 16,900 um2 for ``flc_slice`` and 175,800 um2 for ``flc_top``.
The locked files were copied into ``signoff/``, and the lock check passes.
A whole sign-off run of each base level on layouts rebuilt unchanged at 4 threads (``make slice-final slice-views top-final``) measured 16,887.1 um2 and 175,745 um2 and passed the goal (flc_slice, 29 checks, and flc_top, 30 checks, both SIGNOFF PASS).

Release bars of the ECO revision
--------------------------------

A release counts no ``[[extra_bench]]``, so the ECO revision's seven epoch cases could not stand beside the bench.
The ECO bench (``eco/epoch_tb.patch``) now runs a comma-joined list of tests in one simulation, and each epoch case follows the base test of its subject, so the twelve runs hold every base test and every epoch case.
The extra bench tables are gone from both ECO configurations.

==================  ==================  ==================  =========
Figure              ECO top             ECO slice           Bar
==================  ==================  ==================  =========
Lines               99.5% (863 of 867)  99.3% (272 of 274)  90%
Branches            99.5% (368 of 370)  99.2% (119 of 120)  90%
Mutants, all        29 of 30            28 of 30            26 of 30
Mutants, control    18 of 20            20 of 20            14 of 20
Twelve runs         3.3 s               4.9 s               40 s
==================  ==================  ==================  =========

The figures come from ``signoff run signoff/flc_top_eco.toml --only coverage,mutants`` and the same for the slice, on the patched sources of commit 905e473.
The five survivors change no port, and ``doc/verification.rst`` gives the reason for each.

Cells that the flow excludes
----------------------------

The repairs inside the top's ECO script ran without the flow's excluded cells and placed ``xp`` sizes.
Both ECO scripts now apply the flow's ``DONT_USE_CELLS`` before any repair and end with a check that stops the stage if an added or resized cell is one that the list excludes.
The scan flops are the ``SDFH`` twins that the flow's own scan swap places, as in the base.
The slice's script had the same fault: its hold repair placed eight ``HB1xp67`` and ``HB2xp67`` buffers and resized two base ``BUFx2`` to them, and the new check fires on those ten cells of the old result.
Rerun with the list, the slice adds 61 cells and removes 4, none excluded, against the limit of 200 per slice.
The top's script was redone together with the ring node's epoch mirror below (``runs/flc_top_eco.rst``): 212 cells added and 17 removed, none resized and none excluded; the old script placed 26 excluded cells.

The base top does not keep to the list either.
Its final layout holds 6,742 logic cells of ``xp`` sizes (4,009 ``INVxp33``, 2,380 ``NOR2xp67``, 318 ``INVxp67`` and others), none of which the synthesized netlist has: the floorplan stage's setup repair resized 11,327 instances (``2_1_floorplan.log``).
The stock floorplan script runs that repair (``unbuffer,sizeup,swap,vt_swap``) before any script of the flow has applied ``set_dont_use``, which the placement, clock tree, resize and global route scripts do, so the platform's list, which excludes every ``xp`` size, does not hold there.
The slice's floorplan repair found nothing to repair and resized no cell, so the slice holds none.
A fix is a ``set_dont_use`` of the list ahead of the floorplan's repair in the top's flow, which changes the base top and so both revisions of it; it was not made in this closure, and release 1.1 made it (``runs/hold_buffers.rst``).
The slice holds none.
The base top is signed off with them, since sign-off holds no cell list, and rebuilding it with the list would change both revisions of the top; it stays open in the README.
The top holds no slice's cells, and the limit of 200 added or moved cells applies to each slice, so the top's count stands on its own with no limit of its own.

Proof of the changed slice
--------------------------

The project's proof of the routed changed slice against the patched RTL (``make eco-slice-eqcheck``) ended undecided, which is a failure.
The chain is now closed by a proof that completes: ``make eco-slice-synth-eqcheck`` proves the patched RTL equal to its synthesized netlist (a complete proof, registers free, ``scan_en`` held at 0, the four SRAMs compared at their pins), and sign-off's ``equiv`` check proves that netlist equal to the routed one.
Run against the base slice's netlist, the same proof finds 1,014 points that differ, the epoch bits of the SRAM write data first, so it can fail.
What the chain leaves out: the scan outputs and shift mode, which the project's scan shift simulation covers, and the inside of the SRAMs.
The routed proof stays a target and is not relied on.
It was tried three ways, each ending undecided with no relation found between the registers: with the patched synthesis' stages as hints (10 minutes), with no hints (7 minutes at 8 threads), and with the base synthesis' stages, whose generated names the routed netlist keeps (6.5 minutes).

The top's ECO is proved both ways: the routed top against the patched RTL (``make eco-top-eqcheck``), which completes once it takes no hints from a synthesis whose generated names differ from the routed netlist's, and the synthesized top against the patched RTL (``make eco-top-synth-eqcheck``).

Proofs in make signoff
----------------------

The rtl check of ``u_rob``, ``u_ingress`` and ``u_counters`` at the top rests on ``make top-eqcheck``, and the ECO revision's on its own proofs, but ``make signoff`` ran none of them.
It now runs ``slice-eqcheck``, ``top-eqcheck``, ``eco-slice-synth-eqcheck``, ``eco-top-synth-eqcheck`` and ``eco-top-eqcheck`` and fails when any fails or ends undecided, since the equivalence checker's exit code is 0 only for a proof.

Generated configuration
-----------------------

The bump feed points stood as about 1,660 generated lines in each top configuration, with nothing to mark them, and the comment on the multi-dimensional registers stood above them instead of above ``[[retimed]]``.
``scripts/bump_sources.py`` now writes them to ``signoff/flc_top_bumps.toml``, whose header names its generator and ``make top-bumps``, and both top configurations include that one file, so the revisions cannot drift apart.
``make top-bumps-check`` and ``make eco-top-bumps-check`` write the points again from each routed DEF and fail on any difference, as they did on a point moved by 10 nm.
The points written from the rebuilt base top equal the list that was committed.

EPOCH after a ring reset
------------------------

A ring reset cleared ``EPOCH`` and its request while the core could still take the written value, so ``EPOCH`` could read 0 while the core used another epoch, and a write accepted after the reset could be acknowledged by the old change.
The fix, the specification of each phase and the tests are in ``doc/interface.rst``, ``runs/flc_top_eco.rst`` and ``doc/verification.rst``.
In short, ``EPOCH`` reads a mirror of the core's epoch, and ``EPOCH_BUSY`` covers a change that a ring reset cut off.
The bench case ``epoch_ring_reset`` asserts a minimum-length ring reset in every ring cycle of the transfer, 13 trials for a change without a sweep and 23 for one with a sweep, and fails on the earlier RTL.

DRC coverage
------------

Each drc run draws 362 of the top's 1,806 windows, favouring those with more wires.
``make drc-seeds`` runs the drc check on the final top with seeds 1 and 2, and ``make drc-windows`` places each window that the runs checked on the die's grid and counts the distinct ones.

==============================  ========  ==========================  ==============
Run on the base top             Windows   Not checked by a run above  Judged markers
==============================  ========  ==========================  ==============
Whole sign-off run, seed 0      362       362                         0
``--seed 1``                    362       153                         0
``--seed 2``                    362       131                         0
==============================  ========  ==========================  ==============

==============================  ========  ==========================  ==============
Run on the ECO top              Windows   Not checked by a run above  Judged markers
==============================  ========  ==========================  ==============
Release run, seed 0             362       362                         0
``--seed 1``                    362       152                         0
``--seed 2``                    362       131                         0
==============================  ========  ==========================  ==============

The three runs on each top checked 646 distinct windows of the base top and 645 of the ECO top, of 1,806, with no judged marker.
The base top's seed-0 run is the whole run on the rebuilt layout, whose DEF the release run repeated byte for byte; the ECO top's is the release run's own.
The draw favours windows with more wires, so those not yet drawn hold fewer wires on the whole.
Every marker that the deck drew lies in the rules that stock blocks break too, which the check does not judge.

Power figures
-------------

``runs/idle_power.rst`` now says which corner, window and parts each figure counts.
The slice's 27.3 mW is 2.9 mW of standard cells, 12.4 mW of SRAMs from their Liberty and 12.0 mW that the locked ``power.macro_mw`` adds to each SRAM on top of its Liberty power.
Each SRAM is thus counted at about 6.1 mW, twice the requirement's 3 mW, so the IR figures are conservative.
The locked limit is left as it is.

Result
------

The release run of commit 3a8245a from a fresh clone, at 4 layout threads and 5 cores a sign-off run, gave SIGNOFF PASS with the release bars on all four configurations and passed every proof and own check, in 91 minutes (``runs/release_1.0.rst``).
``signoff/pending`` stays empty.
What stays open is in the README's list of known weaknesses.
