flc_slice sign-off: scan enable hold and port buffer
====================================================

The first full sign-off of the routed slice failed two timing items, both on ``scan_en``.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.028074 ns (at least 0), scan_en to u_insert_port.port_entry[6]$_DFF_P_/SE; 5 of 12986 endpoints miss
           fail hold/shift/TT: -0.017739 ns (at least 0), scan_en to u_insert_port.port_entry[6]$_DFF_P_/SE
           fail hold/shift/FF: -0.014131 ns (at least 0), scan_en to u_insert_port.port_entry[6]$_DFF_P_/SE

   0.2383 v input external delay
   0.2649 v scan_en (in)                                   fanout 7
   0.2649 v u_insert_port.port_entry[6]$_DFF_P_/SE
   0.2787 ^ u_insert_port.port_entry[6]$_DFF_P_/CLK        behind u_insert_port.u_port_gate

Diagnosis
---------

The flow timed only the functional constraints, which hold ``scan_en`` at 0, so neither repair nor port buffering ever saw the enable.
Seven SE pins of the insert port registers next to the pin hung straight on the port.
Their clock comes through a clock gate and arrives 40 ps after the mean arrival that the shift constraints count the input from, so the enable reached them too early.

Fix
---

A BUFx4 is put on ``scan_en`` at its pin before the clock tree.
From the tree on, the flow reads both modes and times the shift mode at the slow and the fast corner beside the functional one, so that setup and hold repair at the tree and at global routing cover the scan enable as well.

==================================  ===================  =====================  ====================  ==============
Run                                 Setup func SS (ps)   Hold, worst mode (ps)  Hold shift SS (ps)    Port buffers
==================================  ===================  =====================  ====================  ==============
Functional constraints alone        92.0                 -28.1 (shift, SS)      -28.1                 scan_en missing
Both modes in the flow              77.0                 12.2 (FF)              31.9                  all
==================================  ===================  =====================  ====================  ==============

Both rows are sign-off's figures, the second from ``signoff run --only slack,electrical``.
Setup moved from 92 to 77 ps with the new layout, whose worst path now runs from ``req_valid`` to ``ctl_busy``.
