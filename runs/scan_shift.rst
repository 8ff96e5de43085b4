Scan shift through every chain
==============================

The scan shift check (``make scan-slice``, ``make scan-top``) traced and shifted every chain of the stitched netlists at placement, in four states with the kit's cell models and zero delay.

==========  =======  ==========================================  =========================
Level       Chains   Lengths                                     Result
==========  =======  ==========================================  =========================
flc_slice   7        6 x 592, 586                                every bit intact, 2,377 cycles
flc_top     72       slices 8 x (6 x 592, 586), top 13 x 622,    every bit intact, 2,497 cycles
                     618, ring 68 and 67 (67 inverts)
==========  =======  ==========================================  =========================

.. code-block:: text

   SCAN SHIFT PASS: 72 chains, 2497 cycles at 10.0 ns

With the SE pin of one flop of chain 3 tied low (``make scan-fault``) the slice check fails on chain 3 alone, with 569 wrong and 706 unknown bits of 1,785.
The top's own clk chains hold 622 flops, a little over the 600 or so planned, because 8,700 top flops share fourteen chains.
Capture is not tested and stuck-at coverage is not measured.
