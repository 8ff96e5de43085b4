Hold buffers
============

Release 1.0 (commit ``3a8245a``) spent 10,662 hold buffers at the routed top and 2,126 in each routed slice, about 27,700 in the block.
They are the cells that the flow's hold repairs add, named ``hold*``.
This record measures them by the endpoints that they protect, gives the causes and the fixes, and the figures of each attempt.
The goal was at most half of release 1.0 at each level (top at most 5,700, slice at most 1,060) with sign-off setup and hold slack at or above zero in both modes at SS and FF, under the same uncertainty and derates.

Method
------

``make hold-classes`` (``flow/common/hold_classes.tcl``, ``scripts/hold_classes.py``) follows every chain of hold buffers from its first buffer to the cells that it drives, and classes each endpoint by its pin and by the start of the chain.
A scan input is "one leaf" when the launching and capturing flops share a clock leaf net, "across leaves" when they share the clock gate or port above their leaves, and "across gates" otherwise.
A chain belongs to the class of its tightest endpoint.
Each endpoint's hold slack is read in both modes at SS and FF, on the extracted parasitics of the routed database and on the global route's estimate of the same database, and "without" is the extracted slack less the delay that the chain adds, an estimate of the slack that the endpoint would have with no hold buffer.
The scan inputs are timed in the functional mode too, so both modes give them the same slack.

Release 1.0
-----------

The estimate columns below use the platform's layer values, as the flow did then.
"est-ext" is the estimated slack less the extracted one, at the 95th percentile and the median.

Slice, 2,126 buffers in 1,702 chains:

===========================  =======  =========  ================  =====  ======  =======  =======  ==========  ==========
Class                        Buffers  Endpoints  Binding run       Worst  Median  Without  Below 0  est-ext p5  est-ext med
===========================  =======  =========  ================  =====  ======  =======  =======  ==========  ==========
Scan input, across gates     1,324    1,152      func FF           16.3   26.7    7.8      130      4.4         -1.7
Port register                341      124        func FF           24.4   30.2    -12.5    116      3.8         0.0
SRAM input                   187      184        func FF           28.0   41.8    14.4     2        17.0        2.2
Register data                132      130        func FF           19.1   27.5    12.4     0        14.6        8.1
Logic                        84       74         func FF           21.0   36.0    19.1     2        9.6         0.9
Scan input from port         21       7          func FF           29.4   30.1    -16.0    7        3.1         -1.4
Scan input, across leaves    20       20         func FF           25.0   27.0    10.8     0        2.1         -0.1
Scan input, one leaf         12       12         func FF           27.4   28.6    14.4     0        0.9         0.0
Scan input from logic        5        5          func FF           28.6   36.8    22.8     0        0.6         -3.9
===========================  =======  =========  ================  =====  ======  =======  =======  ==========  ==========

Top, 10,662 buffers in 5,913 chains:

===========================  =======  =========  ================  =====  ======  =======  =======  ==========  ==========
Class                        Buffers  Endpoints  Binding run       Worst  Median  Without  Below 0  est-ext p5  est-ext med
===========================  =======  =========  ================  =====  ======  =======  =======  ==========  ==========
Scan input, across gates     5,430    2,469      func FF           16.3   40.1    5.3      688      20.3        -2.1
Register data                1,486    554        func FF           29.7   79.3    36.9     2        1.1         -5.2
Scan input, one leaf         1,244    1,244      func FF           25.9   34.7    19.8     0        0.9         -0.2
Logic                        1,209    729        func FF           20.1   42.1    12.2     323      3.6         -4.4
Scan input, across leaves    1,148    1,039      func FF           24.9   34.8    17.6     19       6.6         -0.4
Port register                83       42         func FF           20.8   31.7    4.1      13       14.6        10.2
Register from block          32       10         func FF           62.9   70.9    26.1     0        -11.5       -13.8
Scan input from port         15       7          func FF           48.2   56.2    19.9     1        22.2        -5.3
Output port                  8        8          func FF                  49.3             0        -6.0        -9.4
Scan input from logic        7        7          func FF           39.9   61.4    36.6     0        6.6         -2.1
===========================  =======  =========  ================  =====  ======  =======  =======  ==========  ==========

Slacks are in ps at FF on extraction.
Every class binds at FF, nearly all in the functional mode; at SS every such endpoint of the slice had 49 ps or more, and of the top 22 ps or more.
About 71% of the buffers at each level (1,518 in the slice, 7,634 at the top) stood in chains whose every endpoint would have met hold at zero margin without them: the extracted slack less the chain's delay stayed positive.
The "logic" endpoints of the top are the buffers behind the key input ports (``key_tuple0``, ``key_tuple1``), and the slice's port registers are those of the insert bus (``ins_key``, ``ins_class``), both with a minimum input delay of 0 at the mean clock arrival.

Causes and fixes
----------------

Scan links across clock gates held 62% of the slice's buffers and 51% of the top's.
The chains were stitched by location alone, so consecutive flops often sat behind different clock gates, whose branches of the tree the builder balances only coarsely.
``flow/common/scan_stitch.tcl`` now keeps the flops of one clock gate together within each chain, in the order of their mean place along it.
The slice's wire length at global route grew by 1.3%.

The blanket margins (25 ps at the top, 15 ps in the slice) padded every endpoint below them, one leaf or not.
Both levels now repair with a hold margin of 5 ps, and a hold repair on the extracted parasitics of the routed database ends the route stage (``flow/common/hold_repair.tcl``: extraction, repair, legalization with every other cell locked, incremental global and detailed routing of the nets on new buffers, extraction again, at most two rounds, with a margin of 3 ps in the slice and 10 ps at the top).
The top keeps more because its port budgets count from the register nearest the mean clock arrival, and timers picked registers 4.8 ps apart on one layout: with 3 ps a key input stood at +0.4 ps in sign-off and at -4.6 ps in flat timing.
It fails on any router violation left behind; the count of its report's markers gave 2 on a made-up report with two and 0 on an empty one.
Gate-grouped chains left up to two gcell edges of the slice one track into the 25% that M2 and M3 keep for pin access, with tracks still free there, so the global route's judge (``flow/common/judge_global_route.py``) now lets up to four such edges pass when the router reports free tracks on every one; it still failed on a copy of the log that reported an edge short of tracks, and with ``--reserve-edges 1``.

The estimate that the repairs work from misjudged the deep gated clock branches.
On the first rebuilt top, the global route's estimate with the platform's layer values put the clock of ``g_slice[2].u_port.miss_key[84]`` at 460.5 ps and the clock pin of ``u_slice_2`` at 208.1 ps at FF, where extraction gave 367.0 ps and 157.0 ps, so this port register behind a slice looked 42 ps short of hold that it had.
The hold repair after global routing then gave 241 such endpoints 5,273 buffers, up to eleven where two served.
The layout tool's layer file (``tools/layer_rc.tcl``) now makes every stage estimate wires from the platform's extraction rules; the same two arrivals then came to 371.1 ps and 158.0 ps at global route, and to 364.6 ps and 158.9 ps on the placement estimate.
With those estimates, the est-ext columns of release 1.0's own databases fall to a median within 2 ps in most classes (the 95th percentile of the top's scan links across gates from 20.3 to 7.7 ps).
The flow's own layer file, for a tool without that command, keeps the platform's values with the clock wires estimated on M5.

The tool's hold repair pads ends that meet the margin narrowly.
On extracted parasitics it found 7 ends below the margin and added 1,372 buffers, and after global routing 49 ends took 2,159.
The hold repairs at the tree, after global routing and after routing now get the argument that pads only the ends that miss (``HOLD_REPAIR_ARGS`` of ``tools/tools.mk``; ``flow/common/repair_args.tcl`` hands it to the stock repair after global routing).

The slice's SRAM inputs need 50 ps of hold.
Each SRAM's clock buffer is now fed one tree stage higher, so the macros are clocked about one stage ahead of the registers, since their write paths had setup to spare.
The SRAM inputs then left the classes altogether, and the slice's worst setup on extraction is +86.3 ps in the flow's report, against +79.2 ps in release 1.0.

Attempts
--------

Each attempt was judged at global route and on extraction before the next; all at 4 threads.

=========================================================  ==============  ==============  ==============================================
Attempt                                                    Slice buffers   Top buffers     Result
=========================================================  ==============  ==============  ==============================================
Release 1.0                                                2,126           10,662
Chains by clock gate, margins 5 ps, repair after routing   1,233 at GRT    3,744 at GRT    top with release 1.0's slice views
SRAMs clocked a stage earlier                              1,055           7,365           new slice views: slice outputs met the top's
                                                                                           port registers 250 ps later in the clock tree,
                                                                                           and the estimate over-repaired them
No hold repair after global routing                        831             3,433           setup margin 5 ps left the top's global route
                                                                                           43 ps short on the slices' scan inputs (back
                                                                                           to 20 ps); the ECO top missed setup by 177 ps,
                                                                                           its repair taken back for the hold misses that
                                                                                           the estimate saw
Estimates from the extraction rules, repair after GRT on   492             3,200           2,159 buffers for 49 ends after global routing
Hold repairs pad only the ends that miss                   394             501             top's sign-off: scan enable slew 340 ps
                                                                                           against 320 ps, key_valid[0] without a
                                                                                           buffer; key inputs +0.4 ps hold in sign-off
                                                                                           and -4.6 ps in flat timing
Scan enable in shift mode, 10 ps at the top after routing  394             1,045           kept
=========================================================  ==============  ==============  ==============================================

The kept layouts time as follows on extraction in the flow's own report (worst of both modes):

=========  ==============  ==============  ==============  ==============
Level      Setup SS        Hold SS         Hold FF         Repair after routing
=========  ==============  ==============  ==============  ==============
Slice      +86.3 ps        +21.0 ps        +5.8 ps         none needed
Top        +38.1 ps        +22.3 ps        +10.1 ps        218 buffers, 436 nets
=========  ==============  ==============  ==============  ==============

Release 1.1
-----------

Slice, 394 buffers in 143 chains, and top, 1,045 buffers in 634 chains (``make hold-classes`` on the layouts of release 1.1, estimates from the extraction rules):

===========================  =======  =========  =====  ======  =======  =======  ==========  ==========
Class                        Buffers  Endpoints  Worst  Median  Without  Below 0  est-ext p5  est-ext med
===========================  =======  =========  =====  ======  =======  =======  ==========  ==========
Slice, port register         366      125        12.4   15.5    -23.2    124      2.4         0.9
Slice, scan input from port  17       7          14.0   16.4    -16.1    7        2.4         0.5
Slice, register data         6        6          9.9    13.4    0.9      2        4.8         2.4
Slice, scan across gates     5        5          8.8    11.1    -5.3     5        2.1         -2.4
Top, logic                   478      351        6.2    14.5    -15.3    325      5.9         1.2
Top, register data           437      266        9.7    18.8    -5.1     168      6.0         -4.0
Top, port register           80       38         7.6    16.7    -18.8    38       4.0         -2.5
Top, scan across leaves      31       29         10.7   20.3    3.0      6        0.1         -1.3
Top, scan across gates       14       11         11.3   18.1    -0.4     6        6.9         3.9
Top, others                  5        5          20.6   21.1             1
===========================  =======  =========  =====  ======  =======  =======  ==========  ==========

Every class binds at FF in the functional mode.
What remains is set by the port budgets and the slice boundary: the slice's insert-bus inputs and the top's key inputs have a minimum input delay of 0 at the mean clock arrival, and their registers are clocked after it, so they need 15 to 25 ps of delay each whatever the margins (366 of the slice's 394 buffers, 478 of the top's), and the top's port registers behind the slices (``g_slice[*].u_port.miss_key`` and kin) are clocked after the slices that drive them (437 buffers).

Not done
--------

The top's clock tree still clocks each slice ahead of the top's port registers behind it (by 210 ps at FF from ``u_slice_2/clk`` to ``g_slice[2].u_port.miss_key[84]``, measured on one of the rebuilt tops); the repairs now meet that skew with few buffers, but the skew itself stands.
The est-ext columns of release 1.1 compare the global route's estimate before the repair after routing with extraction after it, so an endpoint that the last repair touched is compared across that change.
