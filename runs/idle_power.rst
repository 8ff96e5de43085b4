Standard-cell idle power
========================

``scripts/idle_power.py`` sums the standard cells of four sign-off power runs at TT, with the workload's activity on the final netlists: each level over the workload's full-load window (2,208 to 4,093 ns) and over its power-save window (4,285 to 5,228 ns), in which no key, answer or ring flit arrives and both clocks run.
The SRAMs and, at the top, the slices are left out of the sums, and the slice's own standard cells count eight times.

==========================  ==============  ==============
Standard cells              Full load (mW)  Idle (mW)
==========================  ==============  ==============
One slice                   2.904           0.005
Top's own logic             22.724          3.531
Block (top + 8 slices)      45.953          3.575
==========================  ==============  ==============

.. code-block:: text

   FIGURE idle_power_ratio 0.0778
   PASS idle power is 7.8% of full load, within 15%

The slices' gates close completely when no work is outstanding, so a slice idles at 0.2% of its load.
What remains at the top is its clock tree down to the unit gates, the ring node and the always-clocked reset and port stages.
The runs behind it: ``build/signoff/power/flc_slice.load``, ``flc_slice.idle``, ``flc_top.load`` and ``flc_top.idle`` (``make idle-power``).
The check fails on ``tests/cases/idle_power_half``, a block at half its full load (``make idle-power-fault``).
