flc_top placement: core logic in the edge strips
================================================

The first placement of the top with the hardened slice's own views missed setup at SS by far.

.. code-block:: text

   wns max -753.09
   tns max -13307.19
   reset_stage$_DFF_P_/QN   u_counters.count[133]$_DFFE_PP_/D     -753.09
   reset_stage$_DFF_P_/QN   u_counters.snapshot[133]$_DFFE_PP_/D  -346.42
   u_counters.increment[16]$_DFF_P_/QN   u_counters.count[152]$_DFFE_PP_/D  -262.24

The worst path runs from the reset stage flop in the band through eight buffers of 150 to 220 ps each, with 31 fF loads and slews near 500 ps at the counter registers.

Diagnosis
---------

The placed DEF puts 377 cells of ``u_counters`` and about 1,500 unnamed cells in the north strip, at y = 408 um, while the reset stage and the reset synchronizer stand in the band at y = 214 to 229 um.
The counters and their snapshot feed the ring node, whose pins are on the north edge, so global placement pulls them into the rows next to those pins, about 180 um from the band and across a slice without rows.
The reset net and the counters' increment inputs then run the full height of a slice twice, on wires that can only be buffered at their ends.
The reset synchronizer itself was in the band, so only the counters and part of the ring node had left it.

Fix
---

The floorplan now lays soft placement blockages over everything outside the band, on the strips too.
Global placement keeps logic out of them, while buffers added by repair and the port buffers may still stand there.

========================  ==========  ============  ==================================
Run                       WNS (ps)    TNS (ps)      Cells of ``u_counters`` north
========================  ==========  ============  ==================================
Edge strips open          -753.09     -13,307.19    377
Soft blockages            -146.26     -679.09       0
========================  ==========  ============  ==================================

With the counters in the band the reset and increment paths meet (the worst reset path has +3.6 ps).
The paths from the miss bus through the key compares into the pending-miss table show +115.2 ps, so the RTL of the miss bus and the table is unchanged.
The worst path after this run is ``scan_en`` to the slices' ``scan_en`` pins at -146.26 ps, which had been hidden behind the counters.
