Release 1.2
===========

Release 1.2 is commit ``24edc4f``.
It differs from commit ``c5947eb`` only in one row of ``runs/signoff.csv`` and in records and the README, which no build step reads.

The release run was one command in a fresh clone of ``c5947eb``, with ``build/`` a link to an empty folder::

    make signoff THREADS=4 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release

It started at 22:31:04 UTC on 2026-12-24 and ended after 179 minutes with exit 2.
It built both levels of both revisions to GDS with their hand-off views, ran the sign-off command with the release bars on the four configurations, the proofs and the project's own checks, and flat timing of both hierarchies.
Every run, proof and check passed except the changed top's record check: its synthesized cell count was 39,499, against 41,041 in ``runs/signoff.csv``, which an earlier form of the change's synthesis had left there (the bar is 2%).
Commit ``24edc4f`` renews that row from a ``--only size --record`` run on a development build whose synthesized netlist has the same SHA-256 sum as the release's.
The clone was then checked out at ``24edc4f`` and the changed top signed off again with the release bars, on the release build, with nothing rebuilt::

    signoff run signoff/flc_top_eco.toml -j 14 --release --out build/signoff/flc_top_eco

It started at 01:33:36 UTC on 2026-12-25, ended after 61 minutes, and printed::

    SIGNOFF PASS flc_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

with the record check at 26 of 26 items.
Its timing reports give the same worst paths, stage by stage, as the first run's, which ``make worst-paths`` had read.

The layouts ran at 4 threads, as in release 1.1; each sign-off run had 7 cores instead of 5 (14 for the second run of the changed top), which changes its time and not its figures.
Each report holds ``"release": true`` and ``signoff/pending`` is empty.
The slices' rows of ``runs/signoff.csv`` come from whole ``--record`` runs on a development build of the same scripts, the tops' rows from ``--record`` runs on development layouts with the spares and the metal-only change, and the changed top's synthesized cell count from the run named above.
The lock check printed N/A in the clone, which has no locked copy beside it; ``signoff lock`` passes in the working checkout.
``.ci/run`` passed on commit ``bc8d031``, whose layout scripts are those of ``24edc4f``, in 15 minutes with an empty home folder.

The development build, made before the release at the same thread count, gave hand-off views with the same SHA-256 sums as the release's (all 52 files), so the layouts repeat exactly.

Changes from release 1.1
------------------------

* Spare cells in both base layouts, placed by a stage after global placement from each level's plan, inputs tied low (the floorplan documents' Spare cells sections): 208 spares and 48 tie cells in the slice, 408 and 96 at the top.
* The epoch change as a metal-only change on those spares, at both levels: no base cell added, removed, moved or resized, fill and taps included (``runs/eco_metal_only.rst``).
* The top's base flow keeps 160 ps of room on the twelve ends that the change extends, and ends its hold repair with a swap to SLVT on paths within 25 ps of the clock.
* The changed top's crossing entries name the spare flops that hold the change's registers.
* ``make eco-changes``, ``make spare-cost`` and ``make worst-paths`` join the own checks of ``make signoff``.

Verdicts
--------

The release run of ``c5947eb``, then the second run of the changed top at ``24edc4f``:

.. code-block:: text

   flc_slice: SIGNOFF PASS flc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   flc_slice_eco: SIGNOFF PASS flc_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS slice-eqcheck
   PASS top-eqcheck
   PASS eco-slice-synth-eqcheck
   PASS eco-top-synth-eqcheck
   PASS eco-top-eqcheck
   PASS top-bumps-check
   PASS eco-top-bumps-check
   PASS fourstate
   PASS fourstate-fault
   PASS scan-slice
   PASS scan-top
   PASS scan-fault
   PASS idle-power
   PASS idle-power-fault
   PASS eco-idle-power
   PASS eco-sim
   PASS eco-check-fault
   PASS eco-scan-slice
   PASS eco-scan-top
   PASS views-check
   PASS views-check-fault
   PASS views-check-sdc-fault
   PASS eco-views-check
   PASS cells-check
   PASS cells-check-fault
   PASS eco-changes
   PASS spare-cost
   flc_top: SIGNOFF PASS flc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   flc_top_eco: SIGNOFF FAIL flc_top_eco (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults
   PASS flat-timing
   PASS flat-timing-fault
   PASS eco-flat-timing
   PASS worst-paths
   make signoff: FAIL, see the lines above

   SIGNOFF PASS flc_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

=================  ==============  ==============  ==============  ==============
Figure             flc_slice       flc_slice_eco   flc_top         flc_top_eco
=================  ==============  ==============  ==============  ==============
Setup slack        +107.0 ps       +27.2 ps        +16.7 ps        +17.2 ps
Hold slack         +2.4 ps         +3.0 ps         +2.0 ps         +2.0 ps
Static IR drop     0.27%           0.27%           1.78%           1.78%
Cell area          2,939.4 um2     2,939.4 um2     7,642.2 um2     7,642.2 um2
Power at TT        27.2 mW         27.2 mW         239.3 mW        239.4 mW
Routed cells       17,824          17,824          51,944          51,944
ECO cells                          0                               0
DRC markers        0               0               0               0
=================  ==============  ==============  ==============  ==============

The power figures count each SRAM twice, at its Liberty power and again at the limits' 3 mW (``runs/idle_power.rst``), and rest on the SRAM's typical-only model, as do the IR figures, so both are estimates.

==========================  ==================================================================
Check                       Result
==========================  ==================================================================
Scan shift, slice           7 chains, 2,385 cycles at 10 ns, both revisions
Scan shift, top             72 chains, 2,553 cycles at 10 ns, both revisions
Idle power, base            8.6% of full load (3.790 of 44.120 mW of standard cells)
Idle power, ECO             8.6% of full load (3.791 of 44.148 mW of standard cells)
Flat timing, base           +26.6 ps setup at SS, +1.2 ps hold at FF
Flat timing, ECO            +25.6 ps setup at SS, +1.1 ps hold at FF
Top's Liberty in a wrapper  every port group within 1.0 ps of the routed top, both revisions
Hand-off SDC files          every port group within 0.00 ps of the project's constraints
Excluded cells              none in the placed and routed DEFs of either revision
Spares used, slice          54 of 208 (``make eco-changes``)
Spares used, top            194 of 408 (``make eco-changes``)
Spare cost, slice           1.44% of cells with ties, 0.86% of area, 0.82% of leakage at TT
Spare cost, top             0.97% of cells with ties, 0.77% of area, 0.14% of leakage at TT
==========================  ==================================================================

Each check that the project writes failed on its bad input in the same run (``*-fault`` targets above).

Spares and masks
----------------

``make eco-changes`` in the release build counted the spares that the change takes, by kind:

Slice (each of the eight copies):

==========  =====  =====  =====
Kind        Base   Used   Left
==========  =====  =====  =====
AND2x2      8      3      5
AND3x1      8      4      4
AOI22x1     2      0      2
BUFx2       40     3      37
BUFx4       10     0      10
BUFx6f      8      5      3
INVx1       22     5      17
NAND2x1     16     0      16
NOR2x1      16     0      16
OAI22x1     2      0      2
OR2x2       20     9      11
OR3x1       8      4      4
SDFHx1      8      3      5
XNOR2x1     2      0      2
XOR2x1      38     18     20
all spares  208    54     154
==========  =====  =====  =====

Top:

==========  =====  =====  =====
Kind        Base   Used   Left
==========  =====  =====  =====
AND2x2      40     21     19
AND3x1      12     6      6
AND4x1      10     5      5
AND5x1      2      1      1
AO211x2     2      0      2
AO21x1      8      5      3
AO22x1      14     7      7
AOI211x1    2      0      2
AOI21x1     4      2      2
AOI22x1     10     5      5
BUFx10      4      3      1
BUFx2       10     0      10
BUFx3       26     10     16
BUFx5       20     5      15
DFFHQNx1    10     5      5
INVx1       58     30     28
INVx2       20     18     2
NAND2x1     28     12     16
NAND3x1     4      3      1
NOR2x1      28     9      19
NOR3x1      8      3      5
OA21x2      2      2      0
OAI21x1     10     5      5
OR2x2       4      1      3
OR3x1       2      1      1
SDFHx1      52     26     26
XNOR2x1     14     7      7
XOR2x1      4      2      2
all spares  408    194    214
==========  =====  =====  =====

Each slice's change rewires 75 nets and reroutes 139 (51 new, 2 removed, 86 changed); the top's rewires 141 and reroutes 746 (168 new, 30 removed, 548 changed).
The components and special nets of each level's DEF are identical between the revisions, so they share the front-end layers, M1's shapes and the power grid.
The layers whose wiring differs, each a mask:

======  ==============================================================================
Level   Layers touched
======  ==============================================================================
Slice   V1, M2, V2, M3, V3, M4, V4, M5; M1 only by the ends of 428 changed V1 vias
Top     V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7; M1 only by the ends of 1,263
        changed V1 vias
======  ==============================================================================

``make spare-cost`` in the release build:

.. code-block:: text

   flc_slice build/flc_slice/orfs/results/asap7/flc_slice/base/6_final.v
   cost cells 17824 spares 208 ties 48 share 1.44%
   cost area cells 2939.4 um2 spares 23.2 um2 ties 2.1 um2 share 0.86%
   cost leakage cells 3.944 uW spares 0.032 uW share 0.82%
   flc_top build/flc_top/orfs/results/asap7/flc_top/base/6_final.v
   cost cells 51944 spares 408 ties 96 share 0.97%
   cost area cells 7642.2 um2 spares 54.7 um2 ties 4.2 um2 share 0.77%
   cost leakage cells 43.877 uW spares 0.060 uW share 0.14%

Worst paths
-----------

``make worst-paths`` in the release build wrote the worst setup path at SS and the worst hold path at FF of each sign-off run and of flat timing, with its stages and an excerpt of the report; its record is ``runs/worst_paths_1.2.rst``, a generated file.

=============  ========  =========  =============================================  ============================================  ========
Run            Check     Slack      Start                                          End                                           Skew
=============  ========  =========  =============================================  ============================================  ========
flc_slice      setup SS  +107.0 ps  ``req_key[78]``                                ``u_request.head_key[78]$_DFFE_PP_``          -50.6 ps
flc_slice      hold FF   +2.4 ps    ``req_key[50]``                                ``u_request.skid_key[50]$_DFFE_PP_``          +23.2 ps
flc_slice_eco  setup SS  +27.2 ps   ``spare_ports_SDFHx1_0``                       ``u_insert.write_way[0]$_DFFE_PP_``           -93.1 ps
flc_slice_eco  hold FF   +3.0 ps    ``req_key[50]``                                ``u_request.skid_key[50]$_DFFE_PP_``          +22.5 ps
flc_top        setup SS  +16.7 ps   ``key_tuple1[74]``                             ``u_ingress.slot_need_one[1][5]$_DFFE_PP_``   -74.9 ps
flc_top        hold FF   +2.0 ps    ``u_slice_3``                                  ``g_slice[3].u_port.miss_key[13]$_DFFE_PP_``  +225.4 ps
flc_top_eco    setup SS  +17.2 ps   ``key_tuple1[74]``                             ``u_ingress.slot_need_one[1][5]$_DFFE_PP_``   -74.4 ps
flc_top_eco    hold FF   +2.0 ps    ``u_slice_3``                                  ``g_slice[3].u_port.miss_key[13]$_DFFE_PP_``  +225.5 ps
flat, base     setup SS  +26.55 ps  ``key_tuple1[74]``                             ``u_ingress.slot_need_one[1][5]$_DFFE_PP_``   none
flat, base     hold FF   +1.18 ps   ``u_slice_2/u_response.rsp_key[0]$_DFFE_PP_``  ``g_slice[2].u_port.miss_key[0]$_DFFE_PP_``   +99.25 ps
flat, ECO      setup SS  +25.65 ps  ``key_tuple1[74]``                             ``u_ingress.slot_need_one[1][5]$_DFFE_PP_``   none
flat, ECO      hold FF   +1.12 ps   ``u_slice_2/u_response.rsp_key[0]$_DFFE_PP_``  ``g_slice[2].u_port.miss_key[0]$_DFFE_PP_``   +99.29 ps
=============  ========  =========  =============================================  ============================================  ========

The skew is the capture clock less the launch clock; flat timing carries an input's launch clock in its input delay as a number, so its input path shows none.

Setup slack since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 and 1.1 recorded no worst path for most levels, and their builds are not kept, so the paths that set their +48.4 ps and +32.2 ps at the top, and +75.9 ps and +24.4 ps in the changed slice, are not known; what follows reads release 1.2's paths.

The top's worst setup path in both revisions runs from the key input ``key_tuple1[74]`` to ``u_ingress.slot_need_one[1][5]`` (+16.7 ps base, +17.2 ps ECO).
The port's budget is 380 ps from the top's mean clock arrival (565 ps); the capture register is clocked at 490 ps, 75 ps earlier.
Three hold buffers stand on the path, 128 ps together: ``hold10085`` and ``hold10086`` (BUFx4) on the port's net ahead of its input buffer, which serves five loads, and ``hold13865`` (BUFx2) behind the full adder.
They serve the port's hold budget at FF towards the later-clocked of those loads.
What would recover the slack, none of it tried:

* Hold buffers on the branches that need them, not on the port's shared net: each of the two BUFx4 costs this path about 40 ps.
* The ingress slot registers clocked on a leaf nearer the mean arrival: up to 75 ps, less what their own fan-out then loses, and the hold margin of the ports behind them.
* A base top flow without the change's 160 ps margin (``CHANGE_MARGIN``): the margin added hold buffers in the base (1,149, 48 and 534 in the three repairs, against 600, 302 and 130 without it, ``runs/eco_metal_only.rst``); whether it caused the buffers on this path was not measured.

The changed slice's worst setup path runs from ``spare_ports_SDFHx1_0``, the spare flop by the ``ctl_spare`` pins that holds epoch bit 1, to the insert engine's ``u_insert.write_way[0]`` (+27.2 ps).
The launch flop is clocked at 331 ps on the ungated leaf by the pins and the capture register at 238 ps (93 ps of skew against the path); the flop's QN drives 9.4 fF (146 ps), the spine's BUFx6f 34 fF (74 ps), and the insert site's spare XOR2x1 and OR3x1 take 132 and 78 ps before the base logic.
In release 1.1 the change's registers were new cells placed by the repairs beside their loads.
What would recover it: epoch bit 1 in a spare flop on an early leaf at the way select, as bit 0 is (about 50 ps earlier there on the flow's parasitics), which needs two more spare flops at that site and failed the port skew in the plans that tried four and six (``runs/eco_metal_only.rst``); or an XOR2x2 spare at the insert sites.

The base slice improved (+77.0, +86.8, +107.0 ps); its worst setup path is the request port ``req_key[78]`` into ``u_request.head_key[78]``, whose 566 ps budget is the top's.

Hold
~~~~

The slice's worst hold path is the request port ``req_key[50]`` into ``u_request.skid_key[50]`` (+2.4 ps base, +3.0 ps ECO): the port's budget counts from the register nearest the mean arrival (130 ps), and the capture register is clocked 23 ps later.
The top's is the slice's ``rsp_key[13]`` into ``g_slice[3].u_port.miss_key[13]`` (+2.0 ps both revisions): the slice is clocked at 143 ps and the port register at 368 ps, and the slice's view gives 193 ps from its clock pin.
Flat timing sees the same crossing one register deeper, from ``u_slice_2/u_response.rsp_key[0]`` to ``g_slice[2].u_port.miss_key[0]`` (+1.2 ps base, +1.1 ps ECO).

DRC windows
-----------

The sign-off DRC of the release run checked 362 of the 1,806 windows of each top and 36 of the 180 windows of each slice, with the command's default seed, and judged no marker in any of the four; its notes count 198,034 markers at the base top and 198,533 at the changed top in 17 rules that stock blocks break too, which it does not judge.

The two more seeds of ``make drc-seeds`` and ``make eco-drc-seeds`` were not run to the end for release 1.2, so this item stays open and the windows checked are those of the default seed only.
The seed runs were started on the development layouts, whose hand-off GDS files have the same SHA-256 sums as the release's, beside the release run; a top's run of the deck took about 100 minutes there with 7 cores, and the seed runs, which shared the cores with it, had reached about 100 of 362 windows of seed 1 on each top when they were stopped, to leave the cores to the release run.
A second start of seed 1 on the changed top, beside the changed top's second sign-off run, was stopped after 18 windows for the same reason.
No seed run ended, so no window or marker count from them is recorded.

Hand-off views
--------------

``build/handoff/base`` and ``build/handoff/eco``, as ``make handoff`` wrote them in the release run; the GDS files carry zero dates, so a rebuild gives the same sums:

.. code-block:: text

   base
   217d2c41c1fc76423f32f17d10bed169eb138e2d49d326ebb14315ce31e5aba1  flc_slice.gds
   720b43543c2ded6711287f29a0423e39f86a8d4c5d5cb089a78acee03c61dc3c  flc_slice.lef
   990f602ff8d2993e64eebeb57e4a04880c705024db2a34ceb8dae47be4a3dafc  flc_slice.spef
   d6ac74a48d24d66495263acf53a5b5ef67aaa2e9145708c8df0fa34e045694d7  flc_slice.v
   b666428557d63202a4575af33d4e8d476d36c4da419d3b1c00f4a7e0913bc461  flc_slice_fast.lib
   ee8f1dbd0c02ef6e910104a7a5cce8e8d5cbcb127fe874bf51f69098a6463019  flc_slice_func_fast.sdc
   de59703a40c1e707f926f32319f435681a2194d0f8b923d600cec50ccc8fc605  flc_slice_func_slow.sdc
   61423082a7fd53e22dc6875a41058707720c0691b0018423477c2fa6d02780c1  flc_slice_func_typical.sdc
   752f047edc418b3e3f4b849ed252ecd1fdca2c5c8c559e53bfd3845e16b67fcd  flc_slice_shift_fast.sdc
   b34267466229e43f5447316bc0b2efff1e00f6a1605dd0a43a1400da0df20e3c  flc_slice_shift_slow.sdc
   8760af8ce38422c8a8ccaeb80c47d19d560e3c07e8278617ebaae1e59d2ae2ea  flc_slice_shift_typical.sdc
   543273c71ba63df0f066b37db12b90a9577a3691a58f93f0dc025580e267a6eb  flc_slice_slow.lib
   20f6788974496b518df9b466d55af92ef41915094d03b15f3f5b711dccdb239d  flc_slice_typical.lib
   96de8299c767d45cc9a538e31e232cd8fc30d63c7e850120cc30487211bc7e9e  flc_top.gds
   180bb6aca527cf850a6750f351a1e7b29a96d4a642558fd9947298195bf351e6  flc_top.lef
   5f2a4f79319fc131426016b2b99f7fb10f686cd0e5ba54034c28faf64f9961c7  flc_top.spef
   cfacccbb515d31f3e45109ac6e182f88d3ea428d123e55ae7874267bff4922a7  flc_top.v
   ffeec70e7488bf8606165ab1178e76c1c31312f813ceae9c60d82aca9626fd36  flc_top_fast.lib
   a80c0bf6aeedaab5b9f19d703fd4cb382e1b32be0261cff4bfe94ce087e98680  flc_top_func_fast.sdc
   471d464db200beb89173a112cf0ff86b5d6946d9692d0274673b8ce5312d10cd  flc_top_func_slow.sdc
   d75002af8419e2cb18abd1267ccef80f510aa0d14208402d1e71a1db17387a94  flc_top_func_typical.sdc
   84fca1296089d69a9d8738be76a96083f40d18dfbb902c1b4dc39c6477e33f18  flc_top_shift_fast.sdc
   270c70d85c8d5f6ce15fb8eb0281c201a415fa54054bd5bda7485ebf19c9952c  flc_top_shift_slow.sdc
   2ccb78c9602a9eb21e4c68b958846a8ebe207e97d4689d78b5fead76c8b88773  flc_top_shift_typical.sdc
   0966744c41d9d02d648fb49946da27365ab2cfd80bce5abb2f254d7bbeb2401b  flc_top_slow.lib
   6fa852db793b7fa2df959232f7645e20a97e1cb470e0e95829f7c1833eac8799  flc_top_typical.lib
   eco
   4d48c103a2699757111cdda5772c4b0873e54286418379575b45ca97eabff8b9  flc_slice.gds
   720b43543c2ded6711287f29a0423e39f86a8d4c5d5cb089a78acee03c61dc3c  flc_slice.lef
   cda2704c63f0cd24e98652fb149222efef5987157f16123fc2de4de4cae1d7b8  flc_slice.spef
   c70d6f2c44ac09474bf02346da9f540d0d82bd2b73da6508e0672549bd448de0  flc_slice.v
   a05d78393ba9c8c150fcde4e53e13be8d4922f61b6cba64e44ebbc9158ac0f56  flc_slice_fast.lib
   e60f12731d40057a4e7323b5df25494462e727d3a22af950e7e8c080a7e01c87  flc_slice_func_fast.sdc
   0f5846cc4e1c533baf1425a4f72486f534f6d521285d2fe786f40437e5af6821  flc_slice_func_slow.sdc
   dff82b5e9593631a4dc2fe68a6e6fd87356466e694c4cd9e4a0eaf1575e2953b  flc_slice_func_typical.sdc
   e1569279b351d653beb63a81ec032fe9585d629e30867707a8d658cd0d617db3  flc_slice_shift_fast.sdc
   26ee03d7eb0966a6687bd083b08cf604ac06b13ee7b105ee8d19b61fe7001f17  flc_slice_shift_slow.sdc
   ffe5682d6a07171efe212fc13f67707b51e8a42290728f9645e817fc129d48be  flc_slice_shift_typical.sdc
   3c6b896b8c5cb2d2a90662d1570194616a8eef658c1602438d664b4ff03d1fda  flc_slice_slow.lib
   2ed401e5c2571bf72c86859d05ac0c86c0f31640654f21db59fd4b7c14d3822b  flc_slice_typical.lib
   67de8fafdabfd75dd8aa8950ad70ade5e623920d986a235834738888c6b16bb1  flc_top.gds
   180bb6aca527cf850a6750f351a1e7b29a96d4a642558fd9947298195bf351e6  flc_top.lef
   51487306db66f56e4600a22cea3d787a3f8cdbd719f157f35c3ba233734ae52f  flc_top.spef
   687242583a9fc275220905ba7f0ba9bc85726572b65f9c6fe75e8720958db991  flc_top.v
   e111cc17c1e0372ae7f54d09e8f619d83ee32d73001ea9e8bd57547b60d4c506  flc_top_fast.lib
   c33dfba2cbec4de625ba4ec6807a3b5b06fcc5beb789a3a03b13c9f9244965f3  flc_top_func_fast.sdc
   5c824d74dcc6e82b0540d5977cf1cbca952243900d6c541b6c8f92437ab6660f  flc_top_func_slow.sdc
   dbaebea2575f67b426c65d45578d03f096a304dc087dbcef26d7adb622bfefef  flc_top_func_typical.sdc
   26f14aa27f9d0125c0d3ff26ca3922907300971d36fe9469e2bfb8a59fc450b7  flc_top_shift_fast.sdc
   75bfe097e2134b0299da37e6086dbaf61484dc4e13241da577419ab2a9edda53  flc_top_shift_slow.sdc
   ff55c799f7038c51e8f8600c85dfdb6ed6aa64557531328190d6b0c121b74841  flc_top_shift_typical.sdc
   6ab7570492fd53c3c14346791d9ed50c5ad72d4ad64cfb05bd880afc9df64036  flc_top_slow.lib
   5323e82542a17d394a2380312334aa4fea5ff205e0534adee56dd1c7e259d272  flc_top_typical.lib
