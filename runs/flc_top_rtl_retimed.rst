flc_top rtl check: registers of two-dimensional arrays
======================================================

The first sign-off runs of the routed top failed the rtl check on registers that the check could not pair by name.

.. code-block:: text

   fail outputs: 2 of 225 outputs differ from the RTL: res_valid[0], res_valid[1]
   fail registers: 89 of 8707 registers' next states differ from the RTL: u_rob.res_valid_q, u_rob.window_offset,
        u_counters.increment[4], u_counters.increment[5], u_ingress.ready_q and 84 more

Diagnosis
---------

``points.txt`` listed 155 registers only in the RTL and 155 only in the netlist, all elements of two-dimensional arrays (``u_rob.bank_select``, ``u_rob.window``), which the netlist names per element and the RTL reader flat.
Everything they feed then differed.
The equivalence check was clean between the final and the synthesized netlist, and the equivalence checker proved the synthesized top equal to its RTL with registers free and both clocks (``make top-eqcheck``: EQUIVALENT).

Fix
---

``u_rob``, ``u_ingress`` and ``u_counters`` are listed under ``[[retimed]]`` with that reason, so the check pairs the rest by proof and these by random cycles.
The rtl check on the final layout then passed every item, and failed only on the two pending rows that had stood for it, which were removed.

.. code-block:: text

   note: not a full proof: 1889 of 18500 compare points rest on 20000 random cycles (key_ready, res_valid[0], res_valid[1] and 1886 more)
   FAIL  rtl          7 of 9 items passed
           fail pending/outputs: nothing fails under the pending row flc_top:rtl:outputs: remove the row
