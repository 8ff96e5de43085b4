Standard-cell idle power
========================

``scripts/idle_power.py`` sums the standard cells of four sign-off power runs at TT, with the workload's activity on the final netlists: each level over the workload's full-load window (2,208 to 4,093 ns) and over its power-save window (4,285 to 5,228 ns), in which no key, answer or ring flit arrives and both clocks run.
The SRAMs and, at the top, the slices are left out of the sums, and the slice's own standard cells count eight times.

==========================  ==============  ==============
Standard cells              Full load (mW)  Idle (mW)
==========================  ==============  ==============
One slice                   2.904           0.006
Top's own logic             22.896          3.634
Block (top + 8 slices)      46.125          3.679
==========================  ==============  ==============

.. code-block:: text

   FIGURE idle_power_ratio 0.0798
   PASS idle power is 8.0% of full load, within 15%

The slices' gates close completely when no work is outstanding, so a slice idles at 0.2% of its load.
What remains at the top is its clock tree down to the unit gates, the ring node and the always-clocked reset and port stages.
The figures are those of the release 1.0 run (``runs/release_1.0.rst``).
In release 1.1 the block's standard cells take 43.406 mW at full load and 3.466 mW idle (8.0%), and 43.500 and 3.490 mW in the ECO revision (``runs/release_1.1.rst``).
The runs behind it: ``build/signoff/power/flc_slice.load``, ``flc_slice.idle``, ``flc_top.load`` and ``flc_top.idle`` (``make idle-power``).
The check fails on ``tests/cases/idle_power_half``, a block at half its full load (``make idle-power-fault``).

Reconciling the power figures
-----------------------------

The slice's sign-off power (27.3 mW) and the 2.9 mW of its standard cells above are both right, and they count different parts.
Both come from sign-off power runs at TT in mode ``func``, with the activity of the run ``test=workload,seed=1`` over its full-load window (2,208 to 4,093 ns).
The sign-off total adds three parts, which a power run on the rebuilt slice of commit e92e76b gave as follows (``signoff run signoff/flc_slice.toml --only power``, report figures and ``power/instances.tsv``):

=======================================================  ==========  ============================================
Part                                                     mW          Source
=======================================================  ==========  ============================================
Standard cells, clock tree included                      2.904       Liberty, workload activity
Four SRAMs, from the SRAM's own Liberty tables           12.389      Liberty, workload activity (3.09 to 3.11 each)
Four SRAMs, the specification's 3 mW each                12.000      ``power.macro_mw`` of the slice's limits
Total (``power_mw``)                                     27.293      sign-off ``power`` check
=======================================================  ==========  ============================================

The sign-off command adds ``power.macro_mw`` to each instance on top of what its Liberty states, and the SRAM's Liberty carries internal power of its own.
Each SRAM is therefore counted at about 6.1 mW, twice the 3 mW at a read in every cycle that the requirements give for the IR budget.
The slice's total at the requirement's count is 2.9 mW of cells and 12.0 mW of SRAMs, about 14.9 mW.
The IR figures of both levels (1.63% and 1.78% at the top) rest on the doubled count and are high by the same margin, so they stand as conservative.
The locked limit is kept as it is, and the double count is listed in the README.

The top's sign-off power (241.2 mW in runs/signoff.csv) counts each of the eight slices at its own run's 27.3 mW and the top's own cells at 22.9 mW (release run).
The idle-power check sums standard cells alone, because the requirement on idle power is a standard-cell target.
