flc_top placement: reorder buffer retirement
============================================

With ``scan_en`` held in the functional mode the placement estimate met setup, but the trial global route still missed by up to 113 ps.

.. code-block:: text

   u_rob.head[3]            u_rob.res_class0[2]   -113.35
   u_rob.head[3]            u_rob.res_class1[2]   -106.61
   u_rob.head[3]            u_rob.res_class0[8]    -19.61
   u_pmt.ins_valid[0]       u_pmt.ins_key[37]      -10.10
   g_slice[3].u_port.fill[0]  u_ingress.tail[5]     +3.83   (placement estimate)

Diagnosis
---------

The result port registers loaded straight from two 32-to-1 muxes of the reorder buffer's banks, selected by the binary head pointer, and the done bits of the same read decided the retirement, ``take`` and then the load enables.
The 64 entries spread along the west half of the band, so each head bit drove a deep buffer tree before the mux and the retire decision came after it.

In the pending-miss table the 123 data enables of the insert register waited for ``ins_valid & ins_ready`` of the slice being served, and ``ins_ready`` comes back from across the band.
In the ingress, the credit check decoded the head slot's slice numbers after the read pointer, and the late ``slice_pop`` from the dispatch queues went through the whole check before ``advance`` selected the next tail.

Fix
---

The reorder buffer now reads the next retire candidates a cycle ahead into a retire window of four registers, one per bank of entries with the same index mod 4.
Each bank has a one-hot row select of 16 flops that rotates when that bank's entry retires, so every select bit drives only 34 AND gates.
The result port registers load from the window through a 4-to-1 mux on ``head[1:0]``.
An entry that turns done is seen a cycle later, and only entries that were allocated when the window was read may retire from it.
This adds one cycle to the hit latency and keeps two retirements in every cycle, as the specification's hit latency table now shows.

The pending-miss table loads its next insert only while no insert is offered, so the data enables depend on its own registers.
Consecutive inserts are then two cycles apart, which matches the engine's own rate.

The ingress decodes the dispatch queues that each key pair needs when the pair enters the key port registers, so the credit check starts from registers, and ``slice_pop`` enters the check last.
The next tail and ``key_ready`` are formed for both outcomes and ``advance`` selects between them.

A first attempt read the window through one 64-bit one-hot head, whose bits each drove 136 AND gates.
It left the head select to the window as the worst path on the trial global route, at -83.84 ps, which the banked read removed.

Results
-------

The testbench passes all twelve runs.
The workload reports ``FIGURE lookups_per_cycle 2.000`` before and after, and ``FIGURE hit_latency_cycles`` 11 against 10 before.

==================================  =========  =========  ==================================  ==================================
Run                                 WNS (ps)   TNS (ps)   WNS on trial global routes (ps)     TNS on trial global routes (ps)
==================================  =========  =========  ==================================  ==================================
``scan_en`` timed in shift          0.00       0.00       -113.35                             -308.22
One-hot head, four-entry window     0.00       0.00       -83.84                              -401.27
Banked window, insert and ingress   0.00       0.00       0.00                                0.00
==================================  =========  =========  ==================================  ==================================

On the trial global route the worst slack of each former path is now:

.. code-block:: text

   u_rob.bank_select[1][6]    u_rob.window[1][27]     76.59
   res_ready (input)          u_rob.res_seq1[2]       73.16
   u_pmt.ins_valid[4]         u_pmt.ins_valid[5]      69.63
   u_slice_3/req_ready        u_ingress.tail[4]       74.58

The worst path of the trial global route is now the dispatch queue's read pointer into the slice's request port, with 11.40 ps.

.. code-block:: text

   g_slice[7].u_port.read_pointer   u_slice_7/req_key[4]   11.40

The top as placed holds 47,552 cells besides its taps and the eight slices.
Hold, the clock tree and extracted parasitics were not checked in this run.
