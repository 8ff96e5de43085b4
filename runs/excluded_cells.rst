Excluded cells from the first repair on
=======================================

The flow's excluded-cell list (``FLOW_DONT_USE`` in ``mk/layout.mk``: ``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*`` and ``DFFHQx4``) kept the repairs of placement, the tree and global routing away from those cells, but the stock floorplan stage runs a setup repair before any stage has applied it.
In release 1.0 that repair left 6,841 logic cells of ``xp`` sizes in the placed top and 6,742 in the routed one (``INVxp33``, ``NOR2xp67``, ``INVxp67``, ``NAND2xp67`` and a few of other threshold voltages); the slice's repair resized nothing.
It also resized 374 of the top's flops before the scan swap, which then took the scan twin of each new size.

The floorplan of both levels now sources ``flow/common/dont_use.tcl``, which applies the list, at the hook that the stock script reads just before its repair, and the top's flow takes the same list as the slice's, ``DFFHQx4`` included.

``scripts/check_floorplan.py``, which CI runs on the placed slice (``make slice-check``), now also fails on an excluded cell, and ``make cells-check`` runs the same rule alone on the placed and routed DEFs of both levels and both revisions, as one of ``make signoff``'s own checks.
Fill cells pass, and so do the flow's own scan flops and clock gates: an ``SDFH`` cell must be the scan twin of a ``DFFHQN`` size (drive 1 to 3, any threshold voltage) with its ``SE`` fed from ``scan_en`` through buffers and inverters, and an ``ICGx1_ASAP7_75t_R`` must be the cell of a clock-gate wrapper (``*.u_icg``) with ``SE`` fed the same way.
``make slice-check-fault`` (in CI) and ``make cells-check-fault`` (in ``make signoff``) plant four cells in a copy of the placed slice, an ``HB1xp67`` buffer, an ``SDFHx4`` flop, a scan flop cut off ``scan_en`` and a second clock gate outside its wrapper, and pass only when the check fails and names all four:

.. code-block:: text

   FAIL HB1xp67_ASAP7_75t_R on input10 is excluded by *xp*_ASAP7*
   FAIL SDFHx4_ASAP7_75t_R on reset_n$_DFF_P_ is excluded by SDF*
   FAIL SDFHx1_ASAP7_75t_R on u_insert.action\[0\]$_DFFE_PP_ has SE off scan_en
   FAIL ICGx1_ASAP7_75t_R on u_insert.u_check_gate.u_icg_copy is not a clock-gate wrapper's cell
   the slice check fails on the faulty copy, as it must

==========================  =====================  =====================
DEF                         Release 1.0            Release 1.1
==========================  =====================  =====================
Top, placed                 6,841 excluded         0
Top, routed                 6,742 excluded         0
Slice, routed               0                      0
ECO slice, routed           0                      0
ECO top, routed             6,742 excluded         0
==========================  =====================  =====================

The release 1.0 figures come from ``make cells-check`` on release 1.0's own DEFs, the release 1.1 figures from the layouts of release 1.1.
The rule names the clock-gate cell and its wrapper's instance name, so it must follow any change to ``rtl/flc_clock_gate.sv``, and the ``scan_en`` trace follows only buffer and inverter cells.
