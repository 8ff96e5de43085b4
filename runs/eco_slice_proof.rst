Proof of the routed changed slice
=================================

``make eco-slice-eqcheck`` proves the routed netlist of the changed slice against the patched RTL, with registers free, ``scan_en`` held at 0 and the four SRAMs compared at their pins.
It ended undecided at release 1.2 (``runs/closure.rst``).
The proof of the changed top completes on a copy of its netlist whose spare registers carry the names of the RTL registers that they hold, so the slice's proof now reads such a copy too.

Register map
------------

The slice's change (``flow/flc_slice/eco.tcl``) writes no map of the registers that it builds.
Its log names each spare register with a purpose (``epoch register 0``), not with a register of the RTL.
``scripts/spare_register_map.py`` derives the map from the netlists instead.
It takes the registers of the patched synthesis that the routed netlist lacks, and the spare registers whose data input the change has wired, and pairs them by the ports and registers that feed their data inputs.
A spare that is fed by another spare is paired once that one has its name, and the step fails when the counts differ, when a spare matches no register or several, or when a register of the synthesis stands under two names.
The same step gives the synthesis' form to registers that the change kept but whose form the patched synthesis changed.
These are the eight stash valid bits, which now load in every enabled cycle, so their suffix becomes ``$_DFF_P_`` instead of ``$_DFFE_PP_``.
``scripts/rename_instances.py`` then writes the copy, and it now also takes escaped instance names.

==============================  ========================  ===========================================
Instance in the routed netlist  Name in the copy          Fed by
==============================  ========================  ===========================================
``spare_way_select_SDFHx1_1``   ``epoch[0]$_DFF_P_``      ``ctl_spare[0]``
``spare_ports_SDFHx1_0``        ``epoch[1]$_DFF_P_``      ``ctl_spare[1]``
``spare_way_select_SDFHx1_0``   ``epoch_steady$_DFF_P_``  ``ctl_spare[1:0]``, ``epoch[0]``, ``epoch[1]``
==============================  ========================  ===========================================

The three pairs agree with the purposes in the change's log.
``make eco-slice-map-fault`` runs the step on two bad inputs and passes only when both fail: a map whose first line names an instance that the netlist lacks, and the base slice's routed netlist, in which no spare register is wired.

Runs
----

Every run used the release 1.2 build (copied, layouts not rebuilt) and three threads.
The control proves the routed base slice against the base RTL with the base synthesis' stages as hints.

====================================================  =================  ======  ====  ========  =========
Netlist                                               Hints              Budget  Exit  Time (s)  Result
====================================================  =================  ======  ====  ========  =========
Routed base slice (control)                           base synthesis     1,500   0     7         equal
Copy, three spares renamed                            none               1,500   2     436       undecided
Copy, three spares renamed                            base synthesis     1,500   2     509       undecided
Copy, three spares renamed, generated names prefixed  patched synthesis  1,500   2     511       undecided
Copy, three spares and eight stash bits renamed       none               1,500   2     455       undecided
Same, generated names prefixed                        patched synthesis  2,400   2     505       undecided
``make eco-slice-eqcheck`` as committed               none               1,500   2     452       undecided
====================================================  =================  ======  ====  ========  =========

The times are the checker's own wall time.
The committed target is the fifth row run through make (456 s for the whole target, with the map already written, and about 20 s more for the map step).
The other rows were run by hand on the same inputs, and the prefix kept the base synthesis' generated net names from being read as the patched synthesis' signals of the same name.
Every undecided run stopped long before its budget with the same diagnosis: no relation between the registers was found, and 2,902 registers of the reference stayed unknown.
Both sets of hints ran out of their share of the budget with 25,690 points undecided, and the larger budget of the sixth row changed neither the time nor the diagnosis.
The control shows that the checker proves a routed slice whose hints match it, and the renamed registers did not change the diagnosis, so the names of the change's registers are not what stops the proof.

Open
----

The proof of the routed changed slice stays undecided and is still listed as open.
The changed slice rests, as before, on the proof of its synthesized netlist (``make eco-slice-synth-eqcheck``) and on sign-off's equiv check between that netlist and the routed one.
The layouts were not rebuilt and the change was not run again, so a map written by the change itself was not tried.
