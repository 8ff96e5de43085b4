flc_slice epoch change
======================

The epoch change was made on the routed base slice by ``flow/flc_slice/eco.tcl`` (``make eco-slice-final``), against the RTL of ``eco/epoch_slice.patch``.
The script finds every site by the names that synthesis kept, adds the cells, legalizes them with every base cell locked, repairs the new nets, and routes only the nets whose pins changed.

First attempt
-------------

The first edit placed each new cell at the mean of the pins on its nets, and left the epoch registers' outputs unbuffered.
With the global route's parasitics, setup at SS failed by 215.7 ps:

.. code-block:: text

   epoch[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)     11 loads  35.9 fF  slew 560.7  316.3 ps
   eco_word_epoch_0_0/Y (XOR2x1_ASAP7_75t_R)              14.3 fF  slew 283.6  259.6 ps
   ...
   u_insert.write_way[1]$_DFFE_PP_/D                                           -220.0 ps slack
   u_lookup.g_compare[0].u_compare.hit$_DFF_P_/D                                -69.4 ps slack

The cells stood far from the registers that they feed, and the epoch nets crossed the slice with no buffer.
Each compare cell is now placed on its hit register, each insert-engine cell on the word's valid register and each stash cell on its entry's valid register, and repair_design buffers the new nets before the hold repair.

The netlist written from that layout also named a net and a cell alike (``eco_write_epoch_0``), which the sign-off command's netlist reader refused, so the script's nets now take the suffix ``_net``.

Scan inputs
-----------

Synthesis and the repairs share nets between logic and scan inputs, so a register's output can feed both through one repair buffer.
Moving such a buffer's sinks would put the gated value on the chain, so the script copies the buffer for the logic and leaves the original on the chain.
The scan shift simulation of the changed slice (``make eco-scan-slice``) passes on all seven chains, 589 to 592 flops.

Result
------

.. code-block:: text

   eco: removed 4 cells: rebuffer1141 rebuffer1142 _16199_ _16200_
   eco: 62 cells added in all, 4 removed
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

==========================  ===============  ===============
Extracted, both modes       Base slice       Changed slice
==========================  ===============  ===============
Setup at SS                 +79.2 ps         +80.8 ps
Hold at FF                  +10.1 ps         +10.4 ps
Cells, no taps or fill      19,235           19,293
==========================  ===============  ===============

A partial sign-off run (``--only frozen,goals,placement,routing,grid,slack,clocks,electrical``, then ``equiv,rtl,structure``) passed placement, grid, electrical, slack (+75.7 ps setup, +12.7 ps hold), routing, clocks, goals (62 cells changed of at most 200), equiv, rtl and structure.
frozen failed on the four removed cells and the three new registers on a clock leaf, which are now listed under ``except`` with their reason.
The first equiv run failed because the reference was synthesized from the base top file of the slice with the patched units, which left the epoch ports open; the rule now synthesizes the patched top file.

The project's own equivalence run (``make eco-slice-eqcheck``) on the routed netlist ended inconclusive after 10 minutes, with no relation found between the registers, so the proof rests on the sign-off command's equiv and rtl checks.
Whole run
---------

The first whole run failed three checks.
``design`` refused 19 bench runs (the limits allow 12) and the moving-entry check, which reaches inside the design.
The sign-off bench now runs the seven epoch cases with five base cases, and the check stays in ``make eco-sim``.
``parasitics`` found 8 nets with no parasitics, every one of them on a pin of ``epoch[0]$_DFF_P_`` or ``epoch[1]$_DFF_P_``:

.. code-block:: text

   [WARNING STA-1648] .../SS.spef line 875251, instance epoch\[1\]$_DFF_P_:CLK not found.

The timing reader matched no top-level cell with a bracketed name to its parasitics, so the two registers are now named ``epoch_0$_DFF_P_`` and ``epoch_1$_DFF_P_``, and the second run's parasitics check passed.

The third whole run, with the base's twelve runs as the bench and the seven epoch cases as an extra bench, gave SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        1 of 1 items passed
   figures: setup_slack_ns=0.077678 hold_slack_ns=0.012772 power_mw=27.303 eco_cells=62
   SIGNOFF PASS flc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The second whole run had kept only five base runs beside the seven epoch cases, to stay within twelve bench runs, and its mutant check caught 19 of 30.

Cell list and release
---------------------

The script's hold repair ran without the flow's list of excluded cells: the result above held eight ``HB1xp67`` and ``HB2xp67`` buffers and two base ``BUFx2`` resized to them.
The script now applies the flow's ``DONT_USE_CELLS`` before its repair and stops if an added or resized cell is one that the list excludes, which it did on those ten cells of the old result.
Rerun with the list, the change adds 61 cells and removes 4, none excluded.
The epoch cases now run inside the bench's twelve runs, and the extra bench is gone.
In release 1.0 the changed slice gave SIGNOFF PASS with the release bars, 29 checks, +75.9 ps setup and +10.2 ps hold (``runs/release_1.0.rst``).
