Release 1.0
===========

Release 1.0 is commit ``3a8245a``.
It was built and signed off by one command in a fresh clone of that commit, with ``build/`` a link to an empty folder::

    make signoff THREADS=4 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--release

The layouts ran at 4 threads, so they repeat exactly the databases of the development builds (the final DEFs of both levels of both revisions were byte for byte the same), and each sign-off run had 5 cores.
The command started at 00:39:50 UTC on 2026-12-24 and ended after 91 minutes 25 seconds with exit 0.
It built both levels of both revisions to GDS, the hand-off views of both revisions (``make handoff``), ran the sign-off command with the release bars on the four configurations, the proofs and the project's own checks.

Each sign-off run was a release: ``report.json`` holds ``"release": true``, no ``[[extra_bench]]`` counted, and no item stood open, since ``signoff/pending`` is empty.
The lock check printed N/A, because the clone had no locked copy of the limits beside it to compare; in the working checkout ``signoff lock`` passes.

Verdicts
--------

.. code-block:: text

   flc_slice: SIGNOFF PASS flc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   flc_slice_eco: SIGNOFF PASS flc_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   flc_top: SIGNOFF PASS flc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   flc_top_eco: SIGNOFF PASS flc_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   make signoff: every level, proof and own check passed

=================  ==============  ==============  ==============  ==============
Figure             flc_slice       flc_slice_eco   flc_top         flc_top_eco
=================  ==============  ==============  ==============  ==============
Setup slack        +77.0 ps        +75.9 ps        +48.4 ps        +46.6 ps
Hold slack         +12.2 ps        +10.2 ps        +17.2 ps        +17.2 ps
Static IR drop     0.30%           0.30%           1.79%           1.79%
Die area           16,887 um2      16,887 um2      175,745 um2     175,745 um2
Power at TT        27.3 mW         27.3 mW         241.2 mW        241.4 mW
ECO cells                          61                              212
DRC windows        36 of 180       36 of 180       362 of 1,806    362 of 1,806
=================  ==============  ==============  ==============  ==============

The power figures count each SRAM twice, at its Liberty power and again at the limits' 3 mW (``runs/idle_power.rst``), and rest on the SRAM's typical-only model, as do the IR figures, so both are estimates.
Every DRC marker drawn lay in the rules that stock blocks break too, which the check does not judge.

Proofs and own checks
---------------------

Every one passed:

.. code-block:: text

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
   PASS eco-sim
   PASS eco-check-fault
   PASS eco-scan-slice
   PASS eco-scan-top
   PASS views-check
   PASS views-check-fault
   PASS eco-views-check
   PASS flat-timing
   PASS flat-timing-fault
   PASS eco-flat-timing

==========================  ==================================================================
Check                       Result
==========================  ==================================================================
Scan shift, slice           7 chains, 2,377 cycles at 10 ns, both revisions
Scan shift, top             72 chains, 2,497 cycles (base) and 2,529 cycles (ECO) at 10 ns
Four-state                  no control output unknown in 400 cycles after reset
Idle power                  8.0% of full load (3.679 of 46.125 mW of standard cells)
ECO bench                   12 of 12 runs pass, with the bound checks
Flat timing, base           +53.4 ps setup at SS, +12.2 ps hold at FF
Flat timing, ECO            +51.8 ps setup at SS, +13.6 ps hold at FF
Top's Liberty in a wrapper  every port group within 2 ps of the routed top, both revisions
==========================  ==================================================================

Each check that the project writes was seen to fail on its bad input in the same run: the four-state and shift checks on their faulty copies, idle power on a block at half its load (50.0%), flat timing with the core clock 200 ps short (-146.6 ps), the moving-entry check on a copy that displaces old entries, and the views check on the typical model.

CI
--

``.ci/run`` on a fresh clone of commit ``9f1fafd``, whose only changes after ``3a8245a`` are to the README and runs/, passed in 15 minutes with an empty home folder.

Hand-off views
--------------

``build/handoff/base`` and ``build/handoff/eco`` hold the views; their SHA-256 sums, as ``make handoff`` wrote them.
A later rebuild from a fresh clone of ``3a8245a`` gave the same sums for every view but the four GDS files, whose library and structure records carry the time of writing; from release 1.1 on, the hand-off writes those dates as zero.

.. code-block:: text

   base
   a9f4922199a7a1c3ddcad631680b90fdcc940d6869ba915c55287f944f286ab9  flc_slice.gds
   d394bac1c418c44a675f4f7799e3a519cbf67d76e66cd682902af79b5a2dfb47  flc_slice.lef
   7e867cf08189d7748fd3b716bf24ad7917983ebb77831bf02f479b6d1ab62693  flc_slice.spef
   618ee409b9c0bea79acf2713b33fd71c8e2b01ca57e32cc825e3e1da6af2e240  flc_slice.v
   c65cb1cc54a9bd4361b862c1b6e71541424f991d7e95f9f6365c66886a22f03f  flc_slice_fast.lib
   af238f833677ef17d1e23a380a92e52aabf1a4e0cb8f640022f7c82b2976f4f1  flc_slice_func.sdc
   54b870d7fd62df0dac251c4c095a2c2c56fad527f908c1497f92be7d098e701e  flc_slice_shift.sdc
   8ef362951ce92aa1a1b3df162a7221a42881958c7388950c934ed29cfb07df71  flc_slice_slow.lib
   ec5b5fa0eed42381c96f952f33f7cb3f78d028fa638aab8efe3a3407803be69e  flc_slice_typical.lib
   61e9e74a3afadf235a305f095221ca8b1899940a7fd7868e3d4cee9d8e0c1fe3  flc_top.gds
   0601334cf49ecf88dc51d34f79ab651b6a379729c691077fbaf5a9e88a162d35  flc_top.lef
   3591deb2df846b24da1d930fa86b8ea9067e3c5fb9c33e039337b42654c1c03b  flc_top.spef
   21f2a980cf19370425618ee2da6b94d1efdb623226f013ec0777d4c5c3c5fc40  flc_top.v
   e4841af4cd68160b2f83844b5711944fd24d50d29aefed1ce25bea9142ad7db4  flc_top_fast.lib
   0fd6b65685ab07f8c13fc2e2a389a8960aca1689ba2de719513ddfa650451b2c  flc_top_func.sdc
   85d67a87b17933b6ee40f0359c1a905b2218e0eae27216dfcd4ee5e5fe91f7c4  flc_top_shift.sdc
   d604923aa7c7bebb8443eb5b1ae62f60afce423eceff8f473660122440f0f4b9  flc_top_slow.lib
   133d914e2276c8721873ffb1a89f05b7b633d4f27ac7c666e13224d849753b88  flc_top_typical.lib

   eco
   a9728bd810e74b4ec57ac99f1ccea29a7c727f0aa1cbb1798e6b2845500aefc9  flc_slice.gds
   d394bac1c418c44a675f4f7799e3a519cbf67d76e66cd682902af79b5a2dfb47  flc_slice.lef
   f885471c4236265d93786cf0dfcf2b9b038ad6e972be028bcaa7a456b7044b7f  flc_slice.spef
   81eaaa9bc80a54739538e2cc07ec4013955452b9591e41a990cdaac3ae2a6385  flc_slice.v
   a96f50c5e9845b1fa5b21656a668d3b99011a31525e786668674aecb03311e0b  flc_slice_fast.lib
   af238f833677ef17d1e23a380a92e52aabf1a4e0cb8f640022f7c82b2976f4f1  flc_slice_func.sdc
   54b870d7fd62df0dac251c4c095a2c2c56fad527f908c1497f92be7d098e701e  flc_slice_shift.sdc
   b7598a2283fe6270f22d1616e360223fb82a93be53854c5dae418a6e2df93238  flc_slice_slow.lib
   f5240d3c19ca576ed2aafd2bf3bb13873f886e0c994b58cb2841b564f07903d2  flc_slice_typical.lib
   45e0508474db1b4d30b2633d57d5999ba295686e431be2aca795d4d1cd880ae3  flc_top.gds
   0601334cf49ecf88dc51d34f79ab651b6a379729c691077fbaf5a9e88a162d35  flc_top.lef
   e3cda03cd79e72988fe72f84076791f53ff056d3e0af67a5b57eaeef1e9f8f1e  flc_top.spef
   edf8edc36b98c38961ae859da6a8c738bce7ff611ebe1275ce189bc076d82676  flc_top.v
   a0c6ff5e601ec7a89a82f4fe601b46208b2c9e83bafba4593a5138798e856ea0  flc_top_fast.lib
   0fd6b65685ab07f8c13fc2e2a389a8960aca1689ba2de719513ddfa650451b2c  flc_top_func.sdc
   85d67a87b17933b6ee40f0359c1a905b2218e0eae27216dfcd4ee5e5fe91f7c4  flc_top_shift.sdc
   17c14217c4e117f8e67fa913074b3390e09759836a18c452857157cc11407634  flc_top_slow.lib
   829883b95235590de9712e3dd64ba6699edb93e420bdcaac90059437f9d4f656  flc_top_typical.lib

The LEF abstracts and the SDC files are the same in both revisions; every other view differs.
The SPEF serves every corner, since the platform's extraction has one set of rules, as sign-off's own extraction of each corner shows.
