Release 1.1
===========

Release 1.1 is commit ``ef56e8a``.
It was built and signed off by one command in a fresh clone of that commit, with ``build/`` a link to an empty folder::

    make signoff THREADS=4 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--release

The command started at 09:27:37 UTC on 2026-12-24 and ended after 113 minutes with exit 0.
It built both levels of both revisions to GDS with their hand-off views, ran the sign-off command with the release bars on the four configurations, the proofs and the project's own checks, and flat timing of both hierarchies.
Each report holds ``"release": true``; ``signoff/pending`` is empty, and the record check compared each run's figures with ``runs/signoff.csv`` as renewed before the release.
The lock check printed N/A in the clone, which has no locked copy beside it; ``signoff lock`` passes in the working checkout, with the testbench among the locked files.
``.ci/run`` passed on commit ``11be00c``, whose layout scripts are those of ``ef56e8a``, in 11 minutes with an empty home folder.

Changes from release 1.0
------------------------

* Hold buffers at their causes (``runs/hold_buffers.rst``): chains by clock gate, wire estimates from the extraction rules, repairs that pad only the ends that miss, hold margins of 5 ps, a repair on the extracted parasitics once routed (3 ps in the slice, 10 ps at the top), SRAMs clocked one stage earlier, and at the top the scan enable repaired in shift mode and a buffer behind every input.
* The excluded-cell list from the floorplan's repair on, with ``make cells-check`` (``runs/excluded_cells.rst``).
* Hand-off SDC files for each level, mode and corner without the sign-off helper, and GDS files with zero dates.
* Flat timing reads the handed-off constraints, so that its port budgets count from the top's own mean clock arrival.

Verdicts
--------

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
   flc_top: SIGNOFF PASS flc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   flc_top_eco: SIGNOFF PASS flc_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS flat-timing
   PASS flat-timing-fault
   PASS eco-flat-timing
   make signoff: every level, proof and own check passed

=================  ==============  ==============  ==============  ==============
Figure             flc_slice       flc_slice_eco   flc_top         flc_top_eco
=================  ==============  ==============  ==============  ==============
Setup slack        +86.8 ps        +24.4 ps        +32.2 ps        +32.0 ps
Hold slack         +4.5 ps         +8.4 ps         +4.3 ps         +4.1 ps
Static IR drop     0.30%           0.30%           1.77%           1.78%
Cell area          2,898.3 um2     2,906.9 um2     7,484.0 um2     7,510.8 um2
Power at TT        27.1 mW         27.1 mW         238.6 mW        238.7 mW
ECO cells                          78                              198
=================  ==============  ==============  ==============  ==============

The power figures count each SRAM twice, at its Liberty power and again at the limits' 3 mW (``runs/idle_power.rst``), and rest on the SRAM's typical-only model, as do the IR figures, so both are estimates.

==========================  ==================================================================
Check                       Result
==========================  ==================================================================
Scan shift, slice           7 chains, 2,377 cycles at 10 ns, both revisions
Scan shift, top             72 chains, 2,497 cycles (base) and 2,549 cycles (ECO) at 10 ns
Idle power, base            8.0% of full load (3.466 of 43.406 mW of standard cells)
Idle power, ECO             8.0% of full load (3.490 of 43.500 mW of standard cells)
Flat timing, base           +38.2 ps setup at SS, +2.2 ps hold at FF
Flat timing, ECO            +24.2 ps setup at SS, +2.0 ps hold at FF
Top's Liberty in a wrapper  every port group within 0.7 ps of the routed top, both revisions
Hand-off SDC files          every port group within 0.00 ps of the project's constraints
Excluded cells              none in the placed and routed DEFs of either revision
==========================  ==================================================================

Each check that the project writes failed on its bad input in the same run (``*-fault`` targets above).
The release 1.0 idle power of the ECO revision, measured afterwards with ``make eco-idle-power`` on release 1.0's own layouts, was 8.0% (3.704 of 46.235 mW).

Hand-off views
--------------

``build/handoff/base`` and ``build/handoff/eco``, as ``make handoff`` wrote them; the GDS files carry zero dates, so a rebuild gives the same sums:

.. code-block:: text

   base
   5f98f4d329a5c5dfa4d5bf0e3af509f9abaaa02f27feb6c527fd671ef2421102  flc_slice.gds
   720b43543c2ded6711287f29a0423e39f86a8d4c5d5cb089a78acee03c61dc3c  flc_slice.lef
   d1558584019d642faf3b1c38043ef83dd8303fa34a4aa24d9687d6a5dc1a21a8  flc_slice.spef
   b9dd4bdb2c2790108bf0a9f75f41f2368d629d7a4f09fd16a4b99532e32731c9  flc_slice.v
   953f9d494106a362f215b3e6acb857f4eb899f290a4a24771670883c2008d63b  flc_slice_fast.lib
   7fb1eb9ff798dda9eeada083cc56df52eb1d93dcf0f3fc971ad29062ff8ba4af  flc_slice_func_fast.sdc
   c6e5eb51a27b37bd1e3c23556404438725e456ba5b454c16ecb0ed005f038a86  flc_slice_func_slow.sdc
   faedc78a7f43e8831f4073875cf428eaac62a71406403864cdb3ab9c7d14c9d4  flc_slice_func_typical.sdc
   d6836a9dc799eeb02c957dea3da5c50b305bbe2b3a49f7b33365708e6992b2e4  flc_slice_shift_fast.sdc
   2e0d238ed262aaaf34ac2b6721341972ec519cb0259a2362f93a226b92487cca  flc_slice_shift_slow.sdc
   ff62ce8793b9e13522cbc048b4a50c15594d7c917f000b8cf41ba8330c601221  flc_slice_shift_typical.sdc
   b7a51f57366ef90a92809bccd87c7777cb04108452f502d385fe9ac68e466caa  flc_slice_slow.lib
   3b6e2f67854e9e856f670f843a52bf874c35b26df346c6b505cc77c254dc14a9  flc_slice_typical.lib
   be2fee8ccb4062ec1487bd2a1370108b0ffa307f010985eaf92223af6f00bf36  flc_top.gds
   23facdb4645a6eb9cd39804fc5095fb2d55e2c29c7de143f8b262d984db50225  flc_top.lef
   ff200bb04d0af09cb578c0a305241cd4c8ed82a048720bb7f6a3c49ee4162685  flc_top.spef
   d002f046c5e7c449e50391372f6ce057ce04ef0061e5ebe105f8459be90263d4  flc_top.v
   61d5d32c48ef3fce232d19276cf5a8f80d14ca169dc3f4a085045df2c79b48bb  flc_top_fast.lib
   1536c21de5949f90e20fc553f02c5037fb19b7a9174386a9d25f7ed1eb08d9e3  flc_top_func_fast.sdc
   c0efaecccae9a8f464a028f080f87d74568a70ca0c82f0015df1c39e67ad1028  flc_top_func_slow.sdc
   d0da858205078e0ef3b0062a293d23346a2b603d7bb725476dbfa5d2061d8d62  flc_top_func_typical.sdc
   a3cfab05cc1a29dcc1668db9967b987dca9f40e0fa4b23ca718e03d29b0e4a35  flc_top_shift_fast.sdc
   2d3a62b32bf9edf35e21a23a0b14493d659e0b0c9873eba14b02a0cdc038c9c6  flc_top_shift_slow.sdc
   08c215358a820f9414df84f12d410bcb73fb5f642d05906eda5ff1722c4517d8  flc_top_shift_typical.sdc
   76846eea29d91e6fab91dda664a3c41796a30574adf512d96602a5d2e2c3992f  flc_top_slow.lib
   aa2abc69da7f7c45bc6522519340254a31995bbc78251080b4da525c34148236  flc_top_typical.lib
   eco
   59aaf917b866ef0b2e1cffc3fb62820fa5171721870167526012535fb017e2b0  flc_slice.gds
   720b43543c2ded6711287f29a0423e39f86a8d4c5d5cb089a78acee03c61dc3c  flc_slice.lef
   8fc61e884326a29fac1386336117e0ebc5979681d19efabd6dd4326bd61245d8  flc_slice.spef
   f4037959084c7abbeb9f05afe5d71070b6e70293a820abc7f651bd510267a572  flc_slice.v
   8ff23e596b98ed9108857436d8e006d0672fa67b75c85f1b503c56ade66ded05  flc_slice_fast.lib
   946c49b1c3f2a72d06f14b4d1b7370898099cb1f6c64584d3f9c8061bd52434c  flc_slice_func_fast.sdc
   2c6dae35d8ce4f0c8ff10824bfc361d562f4568031e53c39b38e0564f5c685ed  flc_slice_func_slow.sdc
   e33c88741fd02b6975cadf9c0bdb67558b45a1413bc56cb37fbfc51e8463a9cd  flc_slice_func_typical.sdc
   918edbf0a17bf520775f5c04b6804eb570eb72e7e7f31c37ac536cf67f535e1d  flc_slice_shift_fast.sdc
   adcce2ec58ccb300d87beb340920a60ac982c4ebcb69ae625c7eb4654bd2c8e4  flc_slice_shift_slow.sdc
   c21b1c2c742794d589f378c6a25f8a6fea082f1d95ee5564a7b4a9fae9ce00ac  flc_slice_shift_typical.sdc
   ead2a2d42dcf901de09709ba4c173b3364ba6ca29487c89e6f19813aa7c8e7d9  flc_slice_slow.lib
   41398120b5dd80294a4e28c034bcd5168f3650d36db8e03bf0fe6c850d4aa482  flc_slice_typical.lib
   ce46bb34be1abfb4efef58db9381a3f554203d45758101b41fbccd895f258296  flc_top.gds
   23facdb4645a6eb9cd39804fc5095fb2d55e2c29c7de143f8b262d984db50225  flc_top.lef
   fa6e10b3686ca90c2ff164cc7defe98dc56c65bd92087a1f4673dbf83d48b54f  flc_top.spef
   f790ba2cb65e7a4ff7cd4f1d74ec2b858be837b02fc21bbb4c4097f90f3b91e3  flc_top.v
   9686ba3207750fcb6bdcbab25556d3887ee67593f67b4571ab12f15ec9dc5741  flc_top_fast.lib
   eb40f322c121aff171d412e9c9c5202bc9a2284eb080fa0796c9df1a2b09724b  flc_top_func_fast.sdc
   d38072edb24e7c7a6d2eab54f9b99195988da7b79a50e28ea0cc095015674242  flc_top_func_slow.sdc
   50234dec98fcf55b1aeb9e641eba1212db2c2534d5e228bb64758ce17cc53e2f  flc_top_func_typical.sdc
   5ab3f61285845446ed990b83dba5f109987c13a88a8a258a520bbcac1a706485  flc_top_shift_fast.sdc
   18cc8c03a1e87cb10e8ed3ee2740bbf95383ca386ce4a9c232a048e88ef54859  flc_top_shift_slow.sdc
   bc11f12f73c863dfa63f0c45216f0f8ec146ef88d09eb7d50b88815b51e34775  flc_top_shift_typical.sdc
   aac40d18da3f77c5401ad7e0913d50008d1e0a080e833bbd191a1ebe4ea6585a  flc_top_slow.lib
   bc8c69363af9681063b7ed92f7db3a78e6160a6de1ba77c1933d118258d77904  flc_top_typical.lib
