Flat timing across the hierarchy
================================

``make flat-timing`` links the routed top's final netlist with the routed slice's, reads each level's extracted parasitics (the slice's under each of the eight instances), reads the top's functional constraints with the tree built, and times setup at SS and hold at FF, one corner a session.
It ran on the final netlists and parasitics of the sign-off runs of both levels.

===========  =========  ===========  ======================================================
Check        Corner     Slack (ps)   Worst path
===========  =========  ===========  ======================================================
setup        SS         +12.6        to the output port ``eng_req_key[82]``
hold         FF         +3.5         from ``scan_in[57]`` into the SI of a dispatch queue flop
===========  =========  ===========  ======================================================

.. code-block:: text

   FIGURE flat_setup_slack_ps 12.6
   FIGURE flat_hold_slack_ps 3.5

A first run read the constraints before marking the tree as built, so every port budget counted from an unbuilt tree and hold read -272 ps on the scan inputs.
With the core clock 200 ps short (``tests/cases/flat_timing_tight.sdc``) the check fails at -187.4 ps, as ``make flat-timing-fault`` requires.
Paths inside the slices through the SRAMs rest on the macro's typical-only view and are estimates.
