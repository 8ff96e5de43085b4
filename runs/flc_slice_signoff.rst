flc_slice sign-off
==================

The routed slice was signed off with ``signoff run signoff/flc_slice.toml -j 6 --record``.
The first full run ended open on one check, the testbench's mutant score (23 of 30), which then stood in the pending list.
After the bench was strengthened, the same layout gave SIGNOFF PASS with 27 checks passed and the pending list empty (second block below).

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  routing      6 of 6 items passed
           opens pass 0 of 20075 signal nets open; rules pass 0 violations; top_layer pass 0 nets above M5
   PASS  drc          3 of 3 items passed
           note: 11984 markers lie in rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD pass 0.29971 % (at most 1), 2.1 mV at clkbuf_macro_2 (20.466, 92.61)
   PASS  slack        36 of 36 items passed
           setup/func/SS pass 0.077023 ns (at least 0), req_valid to ctl_busy$_DFF_P_/D
           hold/func/FF pass 0.01218 ns (at least 0), ctl_busy$_DFF_P_/QN to u_response.entry[108]$_DFFE_PP_/SI
   PASS  clocks       10 of 10 items passed
           port_skew/func/SS/clk pass 0.019397 ns (at most 0.04715); 0 of 492 port registers over
           slew/func/TT pass 27.515 ps (at most 60)
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
           registers pass 4138 of 4138 registers' next states proved equal to the synthesised netlist
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        3 of 3 items passed
           total pass 27.29 mW on the run test=workload,seed=1, mode func, corner TT
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (4 others proved equivalent)
   SIGNOFF OPEN flc_slice (not signed off): 26 passed; open: mutants

The run on the same GDS with the strengthened bench:

.. code-block:: text

   PASS  coverage     3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS flc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============================  ===============  ==============
Figure                         Value            Limit
=============================  ===============  ==============
Setup slack, func, SS          77.0 ps          0
Hold slack, worst mode         12.2 ps          0
Clock skew                     32.2 ps
Port register skew             19.5 ps          47.2 ps
Clock slew at TT               27.5 ps          60 ps
Static IR drop                 0.30%            1%
Power, workload at TT          27.29 mW
Placed cells                   19,235
Utilization                    52.8%
Router markers                 0                0
=============================  ===============  ==============

The mutant survivors lie in the ``ctl_busy`` terms, the stash insert compare, the insert engine's wait count and left way, and the reset value of its victim pointer.
They are a matter for the testbench, and no layout change touches them.
Paths through the SRAMs are estimates, because the macro's timing view is typical only.
The DRC deck ran on 36 of the die's 180 windows of 10 um.
