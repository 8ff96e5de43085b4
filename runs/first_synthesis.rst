First synthesis and the number of ways
======================================

Both levels were synthesized at full size from the first RTL, at the slow corner with the functional constraints, to count cells before the number of ways was fixed.

==============================  ========  ========  =========  ==================================
Level                           Cells     Flops     SLVT       Source
==============================  ========  ========  =========  ==================================
``flc_slice``                   15,253    4,138     0.7%       ``build/flc_slice/synth/reports``
``flc_top``, slices as boxes    38,676    8,606     1.5%       ``build/flc_top/synth/reports``
==============================  ========  ========  =========  ==================================

After placement, with scan flops, port and repair buffers but without taps, a slice holds 17,026 cells and the top's own logic 45,609 (``slice_place_seven_chains`` and ``top_place_scan_en_in_shift`` in the table of runs).
The block as placed is therefore 8 x 17,026 + 45,609 = 181,817 cells and 32 SRAMs, against the 184,000 cells and 32 SRAMs planned.
Three ways would give 24 SRAMs and five would give 40, so ``WAYS`` stays at 4, which is the only count that gives 32 SRAMs and lands within 2% of the planned cells.

The slice came out at 15,253 cells against an estimate of about 21,000, and the top at 38,676 against about 16,000.
The top is larger mainly because of the reorder buffer (11,639 cells in a run with the hierarchy kept), whose 64 entries each take writes from eight slices, the direct results and the answer broadcasts, and because every ASAP7 flop has an inverted output only, which adds an inverter to most of the 8,606 flops.
Both counts are within the specification's ceilings (42,000 for the slice and 32,000 for the top, with synthesis allowed 1.5 times that).
