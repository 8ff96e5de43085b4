Worst paths of the release 1.3 development build
================================================

Generated file: ``make worst-paths`` (``scripts/worst_paths.py``) wrote it in the development build of commit ``833de9a``'s scripts (4 threads); the reports that it reads are those of the four whole ``--record`` sign-off runs and of flat timing of both revisions.
The changed top's run used the crossing entries before ``833de9a`` and failed its crossings check alone; its timing is that of the same layout.

Input pins are not listed in these reports, so the delay of a cell stage includes the wire into the cell.
The clock skew is the capture clock network delay less the launch one, and the excerpts leave out the clock trees.

Worst setup path of ``flc_slice`` at SS, path 1 of 5 (group clk) in ``signoff/flc_slice/timing/func/SS/setup.rpt``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``req_key[96]`` (input port clocked by clk)
   * - Endpoint
     - ``u_request.head_key[96]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 94.2 ps (met)
   * - Clock skew
     - -51.2 ps, capture 234.4 ps less launch 285.6 ps
   * - Largest stages
     - * input external delay, 566.0 ps
       * ``_19906_/Y`` (AO32x1_ASAP7_75t_R), 93.2 ps
       * ``_19907_/Y`` (AO32x1_ASAP7_75t_R), 49.0 ps
       * ``input232/Y`` (BUFx3_ASAP7_75t_R), 41.1 ps
       * ``req_key[96]`` (in), 3.0 ps

.. code-block:: text

   Startpoint: req_key[96] (input port clocked by clk)
   Endpoint: u_request.head_key[96]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
       ...
                       0.0355    0.0024    0.2856 ^ u_insert_port.port_entry[56]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.5660    0.8516 v input external delay
        1    0.8634    0.0120    0.0030    0.8546 v req_key[96] (in)
        1   13.5605    0.0609    0.0411    0.8957 v input232/Y (BUFx3_ASAP7_75t_R)
        2    1.0934    0.0233    0.0932    0.9889 v _19906_/Y (AO32x1_ASAP7_75t_R)
        1    0.6318    0.0184    0.0490    1.0380 v _19907_/Y (AO32x1_ASAP7_75t_R)
                       0.0184    0.0000    1.0380 v u_request.head_key[96]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           1.0380   data arrival time

                                 0.9430    0.9430   clock clk (rise edge)
       ...
                       0.0266    0.0015    1.1774 ^ u_request.head_key[96]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0280    1.1494   clock uncertainty
                                 0.0000    1.1494   clock reconvergence pessimism
                                -0.0172    1.1322   library setup time
                                           1.1322   data required time
       ...
                                           0.0942   slack (MET)

Worst hold path of ``flc_slice`` at FF, path 1 of 5 (group clk) in ``signoff/flc_slice/timing/func/FF/hold.rpt``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``u_insert.write_word[49]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Endpoint
     - ``u_memory.u_way_2.u_macro`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 3.7 ps (met)
   * - Clock skew
     - 24.5 ps, capture 158.2 ps less launch 133.7 ps
   * - Largest stages
     - * ``u_insert.write_word[49]$_DFFE_PP_/QN`` (SDFHx1_ASAP7_75t_R), 46.8 ps
       * ``_16123_/Y`` (NOR2x1_ASAP7_75t_R), 28.3 ps
       * ``u_memory.u_way_2.u_macro/wd_in[49]`` (fakeram_256x128), 3.2 ps

.. code-block:: text

   Startpoint: u_insert.write_word[49]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_memory.u_way_2.u_macro
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
       ...
                       0.0160    0.0016    0.1337 ^ u_insert.write_word[49]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        3    4.0485    0.0317    0.0468    0.1804 v u_insert.write_word[49]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        2    7.4364    0.0512    0.0283    0.2088 ^ _16123_/Y (NOR2x1_ASAP7_75t_R)
                       0.0389    0.0032    0.2120 ^ u_memory.u_way_2.u_macro/wd_in[49] (fakeram_256x128)
                                           0.2120   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0435    0.0028    0.1582 ^ u_memory.u_way_2.u_macro/clk (fakeram_256x128)
                                 0.0080    0.1662   clock uncertainty
                                -0.0079    0.1583   clock reconvergence pessimism
                                 0.0500    0.2083   library hold time
                                           0.2083   data required time
       ...
                                           0.0037   slack (MET)

Worst setup path of ``flc_slice_eco`` at SS, path 1 of 5 (group clk) in ``signoff/flc_slice_eco/timing/func/SS/setup.rpt``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``spare_ports_SDFHx1_0`` (rising edge-triggered flip-flop clocked by clk)
   * - Endpoint
     - ``u_insert.write_way[0]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 64.0 ps (met)
   * - Clock skew
     - -49.3 ps, capture 240.2 ps less launch 289.5 ps
   * - Largest stages
     - * ``spare_ports_SDFHx1_0/QN`` (SDFHx1_ASAP7_75t_R), 148.5 ps
       * ``spare_insert_3_XOR2x1_2/Y`` (XOR2x1_ASAP7_75t_R), 139.4 ps
       * ``_23555_/Y`` (OR4x1_ASAP7_75t_R), 97.2 ps
       * ``spare_insert_3_OR3x1_0/Y`` (OR3x1_ASAP7_75t_R), 75.3 ps
       * ``spare_spine_BUFx6f_0/Y`` (BUFx6f_ASAP7_75t_R), 74.3 ps

.. code-block:: text

   Startpoint: spare_ports_SDFHx1_0
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_insert.write_way[0]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
       ...
                       0.0414    0.0012    0.2895 ^ spare_ports_SDFHx1_0/CLK (SDFHx1_ASAP7_75t_R)
        2    9.4572    0.1277    0.1485    0.4379 v spare_ports_SDFHx1_0/QN (SDFHx1_ASAP7_75t_R)
       10   33.4912    0.0769    0.0743    0.5122 v spare_spine_BUFx6f_0/Y (BUFx6f_ASAP7_75t_R)
        1    0.8760    0.0509    0.1394    0.6516 v spare_insert_3_XOR2x1_2/Y (XOR2x1_ASAP7_75t_R)
        3    3.9690    0.0533    0.0753    0.7268 v spare_insert_3_OR3x1_0/Y (OR3x1_ASAP7_75t_R)
        3    4.7526    0.0664    0.0972    0.8240 v _23555_/Y (OR4x1_ASAP7_75t_R)
       ...
                       0.0261    0.0001    1.0751 ^ u_insert.write_way[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           1.0751   data arrival time

                                 0.9430    0.9430   clock clk (rise edge)
       ...
                       0.0330    0.0008    1.1832 ^ u_insert.write_way[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0280    1.1552   clock uncertainty
                                 0.0153    1.1705   clock reconvergence pessimism
                                -0.0314    1.1391   library setup time
                                           1.1391   data required time
       ...
                                           0.0640   slack (MET)

Worst hold path of ``flc_slice_eco`` at FF, path 1 of 5 (group clk) in ``signoff/flc_slice_eco/timing/func/FF/hold.rpt``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``u_insert.write_word[49]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Endpoint
     - ``u_memory.u_way_2.u_macro`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 3.8 ps (met)
   * - Clock skew
     - 24.5 ps, capture 158.3 ps less launch 133.8 ps
   * - Largest stages
     - * ``u_insert.write_word[49]$_DFFE_PP_/QN`` (SDFHx1_ASAP7_75t_R), 46.8 ps
       * ``_16123_/Y`` (NOR2x1_ASAP7_75t_R), 28.3 ps
       * ``u_memory.u_way_2.u_macro/wd_in[49]`` (fakeram_256x128), 3.2 ps

.. code-block:: text

   Startpoint: u_insert.write_word[49]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_memory.u_way_2.u_macro
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
       ...
                       0.0160    0.0016    0.1338 ^ u_insert.write_word[49]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        3    4.0485    0.0317    0.0468    0.1806 v u_insert.write_word[49]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        2    7.4374    0.0512    0.0283    0.2089 ^ _16123_/Y (NOR2x1_ASAP7_75t_R)
                       0.0389    0.0032    0.2121 ^ u_memory.u_way_2.u_macro/wd_in[49] (fakeram_256x128)
                                           0.2121   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0435    0.0028    0.1583 ^ u_memory.u_way_2.u_macro/clk (fakeram_256x128)
                                 0.0080    0.1663   clock uncertainty
                                -0.0079    0.1583   clock reconvergence pessimism
                                 0.0500    0.2083   library hold time
                                           0.2083   data required time
       ...
                                           0.0038   slack (MET)

Worst setup path of ``flc_top`` at SS, path 6 of 15 (group clk) in ``signoff/flc_top/timing/func/SS/setup.rpt``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``key_tuple1[10]`` (input port clocked by clk)
   * - Endpoint
     - ``u_ingress.slot_need_one[0][1]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 52.8 ps (met)
   * - Clock skew
     - -63.8 ps, capture 425.2 ps less launch 489.0 ps
   * - Largest stages
     - * input external delay, 380.0 ps
       * ``_69884_/SN`` (FAx1_ASAP7_75t_SL), 54.2 ps
       * ``_69885_/SN`` (FAx1_ASAP7_75t_SL), 41.5 ps
       * ``hold12226/Y`` (BUFx2_ASAP7_75t_R), 39.3 ps
       * ``input250/Y`` (BUFx2_ASAP7_75t_L), 39.0 ps

.. code-block:: text

   Startpoint: key_tuple1[10] (input port clocked by clk)
   Endpoint: u_ingress.slot_need_one[0][1]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
       ...
                       0.0324    0.0012    0.4890 ^ u_ingress.slot_tuple1[0][3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.3800    0.8690 ^ input external delay
        1    9.3672    0.0748    0.0349    0.9039 ^ key_tuple1[10] (in)
        2    2.9471    0.0245    0.0390    0.9429 ^ input250/Y (BUFx2_ASAP7_75t_L)
        1    1.5325    0.0506    0.0542    0.9971 v _69884_/SN (FAx1_ASAP7_75t_SL)
        1    0.5478    0.0399    0.0415    1.0387 v _69885_/SN (FAx1_ASAP7_75t_SL)
       ...
                       0.0425    0.0000    1.2509 ^ u_ingress.slot_need_one[0][1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           1.2509   data arrival time

                                 0.9430    0.9430   clock clk (rise edge)
       ...
                       0.0270    0.0021    1.3682 ^ u_ingress.slot_need_one[0][1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0280    1.3402   clock uncertainty
                                 0.0000    1.3402   clock reconvergence pessimism
                                -0.0364    1.3037   library setup time
                                           1.3037   data required time
       ...
                                           0.0528   slack (MET)

Worst hold path of ``flc_top`` at FF, path 1 of 10 (group clk) in ``signoff/flc_top/timing/func/FF/hold.rpt``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``u_slice_6`` (rising edge-triggered flip-flop clocked by clk)
   * - Endpoint
     - ``g_slice[6].u_port.hit_tag[0]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 5.2 ps (met)
   * - Clock skew
     - 206.4 ps, capture 322.3 ps less launch 115.9 ps
   * - Largest stages
     - * ``u_slice_6/rsp_tag[0]`` (flc_slice), 187.9 ps
       * ``_69065_/Y`` (AO32x1_ASAP7_75t_R), 16.6 ps
       * ``hold9692/Y`` (BUFx2_ASAP7_75t_R), 11.8 ps

.. code-block:: text

   Startpoint: u_slice_6 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_slice[6].u_port.hit_tag[0]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
       ...
                       0.0174    0.0026    0.1159 ^ u_slice_6/clk (flc_slice)
        1    5.0027    0.0178    0.1879    0.3037 v u_slice_6/rsp_tag[0] (flc_slice)
        1    0.5187    0.0061    0.0166    0.3203 v _69065_/Y (AO32x1_ASAP7_75t_R)
        1    0.5644    0.0048    0.0118    0.3322 v hold9692/Y (BUFx2_ASAP7_75t_R)
                       0.0048    0.0000    0.3322 v g_slice[6].u_port.hit_tag[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           0.3322   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0198    0.0031    0.3223 ^ g_slice[6].u_port.hit_tag[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.3303   clock uncertainty
                                -0.0111    0.3192   clock reconvergence pessimism
                                 0.0078    0.3270   library hold time
                                           0.3270   data required time
       ...
                                           0.0052   slack (MET)

Worst setup path of ``flc_top_eco`` at SS, path 6 of 15 (group clk) in ``signoff/flc_top_eco/timing/func/SS/setup.rpt``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``key_tuple1[10]`` (input port clocked by clk)
   * - Endpoint
     - ``u_ingress.slot_need_one[0][1]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 52.8 ps (met)
   * - Clock skew
     - -63.9 ps, capture 425.3 ps less launch 489.2 ps
   * - Largest stages
     - * input external delay, 380.0 ps
       * ``_69884_/SN`` (FAx1_ASAP7_75t_SL), 54.2 ps
       * ``_69885_/SN`` (FAx1_ASAP7_75t_SL), 41.5 ps
       * ``hold12226/Y`` (BUFx2_ASAP7_75t_R), 39.3 ps
       * ``input250/Y`` (BUFx2_ASAP7_75t_L), 39.0 ps

.. code-block:: text

   Startpoint: key_tuple1[10] (input port clocked by clk)
   Endpoint: u_ingress.slot_need_one[0][1]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
       ...
                       0.0301    0.0023    0.4892 ^ g_slice[0].u_port.hit_class[12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.3800    0.8692 ^ input external delay
        1    9.3672    0.0748    0.0349    0.9041 ^ key_tuple1[10] (in)
        2    2.9471    0.0245    0.0390    0.9431 ^ input250/Y (BUFx2_ASAP7_75t_L)
        1    1.5325    0.0506    0.0542    0.9973 v _69884_/SN (FAx1_ASAP7_75t_SL)
        1    0.5478    0.0399    0.0415    1.0388 v _69885_/SN (FAx1_ASAP7_75t_SL)
       ...
                       0.0425    0.0000    1.2511 ^ u_ingress.slot_need_one[0][1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           1.2511   data arrival time

                                 0.9430    0.9430   clock clk (rise edge)
       ...
                       0.0271    0.0021    1.3683 ^ u_ingress.slot_need_one[0][1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0280    1.3403   clock uncertainty
                                 0.0000    1.3403   clock reconvergence pessimism
                                -0.0364    1.3039   library setup time
                                           1.3039   data required time
       ...
                                           0.0528   slack (MET)

Worst hold path of ``flc_top_eco`` at FF, path 1 of 10 (group clk) in ``signoff/flc_top_eco/timing/func/FF/hold.rpt``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``u_slice_2`` (rising edge-triggered flip-flop clocked by clk)
   * - Endpoint
     - ``g_slice[2].u_port.miss_key[37]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 4.9 ps (met)
   * - Clock skew
     - 200.6 ps, capture 319.1 ps less launch 118.5 ps
   * - Largest stages
     - * ``u_slice_2/rsp_key[37]`` (flc_slice), 184.6 ps
       * ``hold9671/Y`` (BUFx2_ASAP7_75t_R), 13.6 ps
       * ``_48119_/Y`` (AO32x1_ASAP7_75t_R), 11.9 ps

.. code-block:: text

   Startpoint: u_slice_2 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_slice[2].u_port.miss_key[37]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
       ...
                       0.0176    0.0027    0.1185 ^ u_slice_2/clk (flc_slice)
        1    3.2538    0.0122    0.1846    0.3031 v u_slice_2/rsp_key[37] (flc_slice)
        1    0.3848    0.0046    0.0136    0.3167 v hold9671/Y (BUFx2_ASAP7_75t_R)
        1    0.5746    0.0061    0.0119    0.3286 v _48119_/Y (AO32x1_ASAP7_75t_R)
                       0.0061    0.0000    0.3286 v g_slice[2].u_port.miss_key[37]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           0.3286   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0202    0.0037    0.3191 ^ g_slice[2].u_port.miss_key[37]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.3271   clock uncertainty
                                -0.0111    0.3160   clock reconvergence pessimism
                                 0.0077    0.3237   library hold time
                                           0.3237   data required time
       ...
                                           0.0049   slack (MET)

Worst setup path of ``flat_timing`` at SS, path 3 of 4 (group clk) in ``flat_timing/setup.log``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``key_tuple1[10]`` (input port clocked by clk)
   * - Endpoint
     - ``u_ingress.slot_need_one[0][1]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 60.47 ps (met)
   * - Clock skew
     - none, the input delay holds the launch clock's arrival as a number (capture 425.23 ps)
   * - Largest stages
     - * input external delay, 861.36 ps
       * ``_69884_/SN`` (FAx1_ASAP7_75t_SL), 54.22 ps
       * ``_69885_/SN`` (FAx1_ASAP7_75t_SL), 41.53 ps
       * ``input250/Y`` (BUFx2_ASAP7_75t_L), 40.75 ps
       * ``hold12226/Y`` (BUFx2_ASAP7_75t_R), 39.34 ps

.. code-block:: text

   Startpoint: key_tuple1[10] (input port clocked by clk)
   Endpoint: u_ingress.slot_need_one[0][1]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout     Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------------
                             0.00    0.00   clock clk (rise edge)
                             0.00    0.00   clock network delay (propagated)
                           861.36  861.36 ^ input external delay
        1    9.37   74.78   33.15  894.50 ^ key_tuple1[10] (in)
        2    2.95   24.58   40.75  935.26 ^ input250/Y (BUFx2_ASAP7_75t_L)
        1    1.53   50.62   54.22  989.48 v _69884_/SN (FAx1_ASAP7_75t_SL)
        1    0.55   39.92   41.53 1031.01 v _69885_/SN (FAx1_ASAP7_75t_SL)
       ...
                    42.51    0.02 1243.30 ^ u_ingress.slot_need_one[0][1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                  1243.30   data arrival time

                           943.00  943.00   clock clk (rise edge)
                           425.23 1368.23   clock network delay (propagated)
                           -28.00 1340.23   clock uncertainty
                             0.00 1340.23   clock reconvergence pessimism
                                  1340.23 ^ u_ingress.slot_need_one[0][1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           -36.46 1303.77   library setup time
                                  1303.77   data required time
       ...
                                    60.47   slack (MET)

Worst hold path of ``flat_timing`` at FF, path 1 of 2 (group clk) in ``flat_timing/hold.log``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``key_tuple1[28]`` (input port clocked by clk)
   * - Endpoint
     - ``u_ingress.slot_tuple1[0][28]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 3.26 ps (met)
   * - Clock skew
     - none, the input delay holds the launch clock's arrival as a number (capture 321.49 ps)
   * - Largest stages
     - * input external delay, 272.31 ps
       * ``input269/Y`` (BUFx2_ASAP7_75t_R), 20.65 ps
       * ``hold9821/Y`` (BUFx2_ASAP7_75t_R), 14.76 ps
       * ``_55430_/Y`` (AO32x1_ASAP7_75t_R), 12.25 ps
       * ``hold9822/Y`` (BUFx2_ASAP7_75t_R), 11.75 ps

.. code-block:: text

   Startpoint: key_tuple1[28] (input port clocked by clk)
   Endpoint: u_ingress.slot_tuple1[0][28]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout     Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------------
                             0.00    0.00   clock clk (rise edge)
                             0.00    0.00   clock network delay (propagated)
                           272.31  272.31 v input external delay
        1    6.80   20.68    8.88  281.19 v key_tuple1[28] (in)
        1    3.29   12.50   20.65  301.84 v input269/Y (BUFx2_ASAP7_75t_R)
        1    0.49    4.79   14.76  316.60 v hold9821/Y (BUFx2_ASAP7_75t_R)
       ...
                     5.40    0.04  340.63 v u_ingress.slot_tuple1[0][28]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                   340.63   data arrival time

                             0.00    0.00   clock clk (rise edge)
                           321.49  321.49   clock network delay (propagated)
                             8.00  329.49   clock uncertainty
                             0.00  329.49   clock reconvergence pessimism
                                   329.49 ^ u_ingress.slot_tuple1[0][28]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                             7.88  337.37   library hold time
                                   337.37   data required time
       ...
                                     3.26   slack (MET)

Worst setup path of ``eco/flat_timing`` at SS, path 3 of 4 (group clk) in ``eco/flat_timing/setup.log``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``spare_flush_SDFHx1_9`` (rising edge-triggered flip-flop clocked by clk)
   * - Endpoint
     - ``g_slice[4].u_port.ctl_flush$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 56.88 ps (met)
   * - Clock skew
     - -55.74 ps, capture 429.25 ps less launch 484.99 ps
   * - Largest stages
     - * ``spare_slice_1_BUFx3_0/Y`` (BUFx3_ASAP7_75t_R), 146.29 ps
       * ``spare_flush_SDFHx1_9/QN`` (SDFHx1_ASAP7_75t_R), 141.97 ps
       * ``spare_slice_6_BUFx3_0/Y`` (BUFx3_ASAP7_75t_R), 82.92 ps
       * ``spare_slice_0_BUFx3_0/Y`` (BUFx3_ASAP7_75t_R), 81.73 ps
       * ``spare_flush_AO22x1_3/Y`` (AO22x1_ASAP7_75t_R), 60.72 ps

.. code-block:: text

   Startpoint: spare_flush_SDFHx1_9
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_slice[4].u_port.ctl_flush$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout     Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------------
                             0.00    0.00   clock clk (rise edge)
                           484.99  484.99   clock network delay (propagated)
                    35.19    0.00  484.99 ^ spare_flush_SDFHx1_9/CLK (SDFHx1_ASAP7_75t_R)
        6    7.87  132.42  141.97  626.96 ^ spare_flush_SDFHx1_9/QN (SDFHx1_ASAP7_75t_R)
       ...
        2   32.76  182.41   82.92  996.90 ^ spare_slice_6_BUFx3_0/Y (BUFx3_ASAP7_75t_R)
        3   21.88  123.31  146.29 1143.19 ^ spare_slice_1_BUFx3_0/Y (BUFx3_ASAP7_75t_R)
       ...
                    15.03    0.07 1286.34 ^ g_slice[4].u_port.ctl_flush$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                  1286.34   data arrival time

                           943.00  943.00   clock clk (rise edge)
                           429.25 1372.25   clock network delay (propagated)
                           -28.00 1344.25   clock uncertainty
                            29.03 1373.28   clock reconvergence pessimism
                                  1373.28 ^ g_slice[4].u_port.ctl_flush$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           -30.06 1343.22   library setup time
                                  1343.22   data required time
       ...
                                    56.88   slack (MET)

Worst hold path of ``eco/flat_timing`` at FF, path 1 of 2 (group clk) in ``eco/flat_timing/hold.log``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``key_tuple1[28]`` (input port clocked by clk)
   * - Endpoint
     - ``u_ingress.slot_tuple1[0][28]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 3.47 ps (met)
   * - Clock skew
     - none, the input delay holds the launch clock's arrival as a number (capture 321.60 ps)
   * - Largest stages
     - * input external delay, 272.62 ps
       * ``input269/Y`` (BUFx2_ASAP7_75t_R), 20.65 ps
       * ``hold9821/Y`` (BUFx2_ASAP7_75t_R), 14.76 ps
       * ``_55430_/Y`` (AO32x1_ASAP7_75t_R), 12.25 ps
       * ``hold9822/Y`` (BUFx2_ASAP7_75t_R), 11.75 ps

.. code-block:: text

   Startpoint: key_tuple1[28] (input port clocked by clk)
   Endpoint: u_ingress.slot_tuple1[0][28]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout     Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------------
                             0.00    0.00   clock clk (rise edge)
                             0.00    0.00   clock network delay (propagated)
                           272.62  272.62 v input external delay
        1    6.80   20.68    8.88  281.50 v key_tuple1[28] (in)
        1    3.29   12.50   20.65  302.16 v input269/Y (BUFx2_ASAP7_75t_R)
        1    0.49    4.79   14.76  316.91 v hold9821/Y (BUFx2_ASAP7_75t_R)
       ...
                     5.40    0.04  340.95 v u_ingress.slot_tuple1[0][28]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                   340.95   data arrival time

                             0.00    0.00   clock clk (rise edge)
                           321.60  321.60   clock network delay (propagated)
                             8.00  329.60   clock uncertainty
                             0.00  329.60   clock reconvergence pessimism
                                   329.60 ^ u_ingress.slot_tuple1[0][28]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                             7.88  337.48   library hold time
                                   337.48   data required time
       ...
                                     3.47   slack (MET)
