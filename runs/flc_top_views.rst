Hand-off views of the top and their wrapper check
=================================================

``make handoff-base`` wrote ``build/handoff/base`` from the signed-off base layout.
Make only checked ``slice-final``, ``slice-views`` and ``top-final`` and rebuilt none of their stages.
The top's three Liberty models were written from its routed database and its ``6_final.spef``, in one router session a corner, each session with the cell libraries and the slice's model of its own corner and the functional constraints without their ``set_driving_cell`` line.
Each session took about seven seconds.
The abstract LEF and the Liberty models both have 691 pins.

The top's GDS holds eight instances of ``flc_slice``, whose cell has 217,623 shapes, exactly as ``flc_slice.gds`` has, so the flow's final GDS already merges the slices.
The four ``fakeram_256x128`` cells inside each slice are empty, because the platform has no layout for the SRAM.

The platform's extraction rules hold a single model, so each level is handed one SPEF, the flow's own, for all three corners.

Wrapper check
-------------

``make views-check`` links the slow or the fast model as the one instance of a wrapper, reads the top's functional constraints unchanged, and times setup at SS and hold at FF.
It compares the worst slack of each port group with that of the routed top, read with its SPEF, its constraints and the slice's model of the same corner.
The groups are the constraints' own port lists: ``west`` holds the key and result ports, ``east`` the engine ports and ``ring`` the ring ports and the node id strap.

The budgets count from the mean clock arrival at the top's registers, and the wrapper holds none of them, so it counts them from the clock edge at the pin.
The routed top is therefore timed twice, once as sign-off reads it and once from the clock edge, and the difference of the two moves the model's slack onto the routed top's frame.
That offset is -633.3 ps for the core inputs at SS (the late arrival at the reference register) and +305.4 ps at FF, and the mean arrival is 590 ps for ``clk`` and 293 ps for ``ring_clk`` at SS, and 327 ps and 166 ps at FF.

=========  ======  ===========  ============  ===============  ================
Group      Check   Corner       Model (ps)    Routed (ps)      Difference (ps)
=========  ======  ===========  ============  ===============  ================
west in    setup   SS           +70.95        +71.04           -0.09
west out   setup   SS           +122.05       +122.29          -0.24
east in    setup   SS           +83.99        +83.93           +0.06
east out   setup   SS           +95.40        +95.42           -0.02
ring in    setup   SS           +10686.44     +10686.58        -0.14
ring out   setup   SS           +10552.83     +10552.70        +0.13
west in    hold    FF           +24.21        +23.53           +0.68
west out   hold    FF           +50.84        +51.11           -0.27
east in    hold    FF           +29.06        +28.92           +0.14
east out   hold    FF           +27.21        +27.47           -0.26
ring in    hold    FF           +19.96        +20.07           -0.11
ring out   hold    FF           +33.84        +33.97           -0.13
=========  ======  ===========  ============  ===============  ================

.. code-block:: text

   views west_in  hold  FF model    +24.21 routed    +23.53 difference  +0.68 offset  +305.37
   PASS model port slacks within 2 ps of the routed top, setup at SS
   PASS model port slacks within 2 ps of the routed top, hold at FF

The check fails when any group differs by more than 2 ps.
The model is written from the same timing graph as the routed top, so the two can differ only by the model's table lookups in slew and load and by the port nets lumped into pin loads.
Sign-off lets a rebuilt Liberty figure differ by 0.5 ps, and the wrapper adds a lookup on each side of the model, which gives 2 ps with some room.
That is a tenth of the smallest port slack (+20 ps hold on the ring inputs at FF), and a model in error by more than that fails here before the chip times against it.

Every worst port path starts or ends at one of the top's port registers (setup ``u_ingress.rob_used[3]``, ``u_rob.res_class1[6]``, ``u_miss_queue.request_sent``, hold ``u_ingress.slot_seq0[0][3]``, ``u_miss_queue.answer_tag[0]`` and the ring node's ports), and none passes through a slice, so no figure in the table rests on the SRAM's typical-only view.
The models' minimum periods for ``clk`` (907.3 ps at SS, 639.0 ps at TT and 512.9 ps at FF) take in the slices' models, whose SRAM paths use that view, so they are estimates.

Derates of the model
--------------------

The first wrapper set the derates on the model's instance to 1, on the assumption that the model's arcs held them already.
The output groups then read 33 to 45 ps better than the routed top at SS, while the input groups agreed.
The model's delay arcs are written without the derates and its setup and hold arcs with them, so the wrapper now keeps the constraints' 5% derates on the model, as the chip's timing must.

===========  ==============================  ==========================
Group (SS)   Derates off the model (ps)      Derates kept (ps)
===========  ==============================  ==========================
west out     +44.69                          -0.24
east out     +41.42                          -0.02
ring out     +32.95                          +0.13
west in      -0.09                           -0.09
===========  ==============================  ==========================

The figures are the differences to the routed top.

Failing input
-------------

``make views-check-fault`` runs the check with the typical model in place of the slow one, and every group fails, as it must.

.. code-block:: text

   FAIL west_in setup model slack +25.11 ps against +71.04 ps routed
   FAIL west_out setup model slack +398.00 ps against +122.29 ps routed
   FAIL east_in setup model slack -1.13 ps against +83.93 ps routed
   FAIL ring_in setup model slack +10691.04 ps against +10686.58 ps routed

Two traps of the help were tried once by hand.
A slow model written with the ``set_driving_cell`` line kept, and the slice's model written without ``FLC_VIEWS``, came out byte for byte the same as the hand-off ones, so this router does not count the driver into the arcs, and the views scripts leave the line out for a timer that does.
A fast model written in one session with both corners loaded differed from the hand-off one only in its minimum periods, which took the slow values (907.3 ps in place of 512.9 ps for ``clk``), and its port slacks passed the check.

Commands
--------

.. code-block:: text

   make handoff-base THREADS=4
   make views-check THREADS=4
   make views-check-fault THREADS=4

The figures of each session are in ``build/views-check``.

Not checked
-----------

* The typical models, which no routed timing at TT is compared with.
* The shift mode, since the models hold the functional mode only.
* The models' minimum period, pulse width and clock tree path arcs, and the slice's models, which no wrapper times.
* The ECO revision: its databases were being rebuilt, so ``make handoff-eco`` and ``make eco-views-check`` were not run.
* The abstract LEF against the GDS, beyond the pin count.
