Bound checks for the surviving mutants
======================================

The mutant runs of release 1.2 left survivors at every configuration.
In the slice both lie in the lookup terms of ``ctl_busy``.
At the top they are bit 0 of the flush controller's settle count after ``RELEASE``, slice 1's reset stage inverted in the slice port's reset term, which only keeps that slice's clock gate open, and slice 5's insert transfer term of ``ctl_busy``.
The ECO revision has the same changes under other numbers.

.. code-block:: text

   survivor 4 (all): rtl/flc_slice.sv:280: request_busy stuck at 0 in 'request_busy || response_busy', in the logic of ctl_busy
   survivor 22 (all): rtl/flc_slice.sv:281: u_request.req_valid inverted in 'req_valid && req_ready', in the logic of ctl_busy
   survivor 13 (all): rtl/flc_flush_control.sv:85: bit 0 of the value after 'RELEASE: begin' stuck at 1, in the logic of u_flush_control.settle_count
   survivor 96 (control): rtl/flc_slice_port.sv:84: g_slice[1].u_port.slice_reset_q inverted in '~slice_reset_q', in the logic of g_slice[1].u_port.slice_in_reset
   survivor 106 (control): rtl/flc_slice.sv:281: u_slice_5.u_insert_port.ins_ready inverted in 'ins_valid && ins_ready', in the logic of u_slice_5.ctl_busy

Cause
-----

None of these changes reaches the top's ports, which are all that the testbench reads.
They show at a slice's ports and at the clock gates, where the interface's ``ctl_busy`` row and the specification's clock gating section specify the behaviour.

Fix
---

``tb/flc_slice_checks.sv`` and ``tb/flc_top_checks.sv`` check those rules with ``bind``: ``ctl_busy`` in every slice against its lookups, inserts and sweeps, each slice gate against its enable terms and one-cycle tail, every clock gate closed after 512 quiet cycles at the top's ports, and the flush controller's wait for every ``ctl_busy`` to rise and fall.
The verification document gives their rules and the fault cases of ``make bound-checks-fault``, each of which passed:

.. code-block:: text

   pass  slice_busy_request: ERROR flc_tb.dut.u_slice_0.u_slice_checks: ctl_busy low with 1 lookups, 0 inserts and 0 sweep cycles in the slice
   pass  slice_busy_transfer: ERROR flc_tb.dut.u_slice_0.u_slice_checks: ctl_busy high with no lookup, insert or sweep in the slice for two cycles
   pass  slice_busy_insert: ERROR flc_tb.dut.u_slice_2.u_slice_checks: ctl_busy low with 0 lookups, 1 inserts and 0 sweep cycles in the slice
   pass  slice_gate_reset: ERROR flc_tb.dut.g_slice[0].u_port.u_slice_gate_check: slice gate open, expected closed from its terms and tail
   pass  settle_short: ERROR flc_tb.dut.u_flush_control.u_flush_wait_check: intake resumed while slices 11111111 hold ctl_busy
   pass  ingress_gate_open: ERROR flc_tb.dut.u_ingress.u_unit_gate.u_icg.u_idle_check: gated clock runs after 512 quiet cycles at the ports

On the unchanged RTL the checks passed all twelve runs of ``make sim`` at seed 1 from zero and at seeds 1 to 6 from random register contents (``SIM_START=2``), and of ``make eco-sim`` at seeds 1 to 3.

What failed
-----------

The sign-off command rejects a testbench that binds into the design.
With both files in the bench of the four design files, the design check failed at every configuration, while the bench check passed every run:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/inside: 5 places where the bench reaches inside the design: tb/flc_slice_checks.sv:72 bind flc_slice, tb/flc_top_checks.sv:43 bind flc_top, tb/flc_top_checks.sv:72 bind ICGx1_ASAP7_75t_R, tb/flc_top_checks.sv:136 bind flc_slice_port, tb/flc_top_checks.sv:203 bind flc_flush_control
   PASS  bench        16 of 16 items passed

The design files were therefore left as they were, and only ``make sim``, ``make eco-sim`` and ``make signoff`` (through ``sim``, ``eco-sim`` and ``bound-checks-fault``) run the checks.
The sign-off testbench is unchanged, so the mutant figures of the sign-off runs are unchanged too.

Before and after
----------------

``signoff run signoff/NAME.toml --only mutants -j 4``, before on a worktree at ``8aa7ba1``, after in the working checkout at ``347299f``, and a trial on a copy of the checkout with the checks in the design files, whose design check fails:

=================  ==================  ==================  ==================  ===================
Configuration      Before              After               Trial               Survivors
=================  ==================  ==================  ==================  ===================
``flc_slice``      28 of 30, 20 of 20  28 of 30, 20 of 20  30 of 30, 20 of 20  4, 22
``flc_top``        29 of 30, 18 of 20  29 of 30, 18 of 20  29 of 30, 19 of 20  13, 96, 106
``flc_slice_eco``  28 of 30, 20 of 20  28 of 30, 20 of 20  30 of 30, 20 of 20  4, 22
``flc_top_eco``    29 of 30, 18 of 20  29 of 30, 18 of 20  29 of 30, 19 of 20  14, 97, 107
=================  ==================  ==================  ==================  ===================

Each cell gives all modules, then control logic, and the survivors are those before and after.
The trial left 13 and 106 at the top (14 and 107 in the ECO revision) and none at the slice.
In the trial the top's mutants ran on a flattened netlist with only port and cell names, so only the idle gate check, bound into the clock gate cell, stayed in, and it stopped mutant 96:

.. code-block:: text

   ERROR flc_tb.dut.g_slice[1].u_port.u_slice_gate.u_icg.u_idle_check: gated clock runs after 512 quiet cycles at the ports

Twelve runs, wall clock, from the simulator that each ``--only design,bench`` run built:

=================  ======================  ====================
Configuration      Sign-off testbench      With the bound checks
=================  ======================  ====================
``flc_slice``      4.2 s                   5.0 s
``flc_top``        3.9 s                   4.2 s
``flc_slice_eco``  5.4 s                   7.1 s
``flc_top_eco``    6.4 s                   7.3 s
=================  ======================  ====================

Each figure is the middle one of three repeats, on a machine that ran other layouts at the same time, against the limit of 40 s.

Not checked
-----------

The settle count's length is not checked, because the specification gives none, and the survivor at the top passes with every check.
The unit gates are checked only in the idle window, not against the work of their own units.
The bound checks run on the RTL only, not on the netlists, and the sign-off command's gate-level runs were not repeated, since its testbench did not change.
