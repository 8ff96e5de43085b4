Worst paths of the build of e769315
===================================

Generated file: ``make worst-paths`` (``scripts/worst_paths.py``) wrote it in the build of commit ``e769315`` (4 threads); the reports that it reads are those of the four whole ``--record`` sign-off runs of that build and of flat timing of both revisions.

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
     - ``u_pmt.ins_key[95]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Endpoint
     - ``u_slice_0`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 39.6 ps (met)
   * - Clock skew
     - -274.5 ps, capture 202.8 ps less launch 477.3 ps
   * - Largest stages
     - * ``load_slew11964/Y`` (BUFx5_ASAP7_75t_R), 157.5 ps
       * ``max_length12328/Y`` (BUFx3_ASAP7_75t_R), 103.9 ps
       * ``u_pmt.ins_key[95]$_DFFE_PP_/QN`` (SDFHx1_ASAP7_75t_R), 103.8 ps
       * ``rebuffer3554/Y`` (BUFx2_ASAP7_75t_L), 98.2 ps
       * ``rebuffer3555/Y`` (BUFx3_ASAP7_75t_SL), 86.5 ps

.. code-block:: text

   Startpoint: u_pmt.ins_key[95]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_slice_0 (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
       ...
                       0.0345    0.0024    0.4773 ^ u_pmt.ins_key[95]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        3    2.3601    0.0505    0.1038    0.5812 v u_pmt.ins_key[95]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       ...
        1   29.6033    0.1674    0.1039    0.9074 ^ max_length12328/Y (BUFx3_ASAP7_75t_R)
        3   35.0766    0.1284    0.1575    1.0648 ^ load_slew11964/Y (BUFx5_ASAP7_75t_R)
        2   16.1923    0.0688    0.0865    1.1513 ^ rebuffer3555/Y (BUFx3_ASAP7_75t_SL)
                       0.0782    0.0140    1.1653 ^ u_slice_0/ins_key[95] (flc_slice)
                                           1.1653   data arrival time

                                 0.9430    0.9430   clock clk (rise edge)
       ...
                       0.0357    0.0036    1.1458 ^ u_slice_0/clk (flc_slice)
                                -0.0280    1.1178   clock uncertainty
                                 0.0186    1.1364   clock reconvergence pessimism
                                 0.0685    1.2050   library setup time
                                           1.2050   data required time
       ...
                                           0.0396   slack (MET)

Worst hold path of ``flc_top`` at FF, path 1 of 10 (group clk) in ``signoff/flc_top/timing/func/FF/hold.rpt``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``u_slice_6`` (rising edge-triggered flip-flop clocked by clk)
   * - Endpoint
     - ``g_slice[6].u_port.hit_tag[4]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 2.1 ps (met)
   * - Clock skew
     - 197.2 ps, capture 312.2 ps less launch 115.0 ps
   * - Largest stages
     - * ``u_slice_6/rsp_tag[4]`` (flc_slice), 187.3 ps
       * ``_75461_/Y`` (AO32x1_ASAP7_75t_R), 17.6 ps

.. code-block:: text

   Startpoint: u_slice_6 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_slice[6].u_port.hit_tag[4]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
       ...
                       0.0179    0.0031    0.1150 ^ u_slice_6/clk (flc_slice)
        1    5.6688    0.0196    0.1873    0.3023 v u_slice_6/rsp_tag[4] (flc_slice)
        1    0.6003    0.0066    0.0176    0.3199 v _75461_/Y (AO32x1_ASAP7_75t_R)
                       0.0066    0.0000    0.3199 v g_slice[6].u_port.hit_tag[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           0.3199   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0172    0.0014    0.3122 ^ g_slice[6].u_port.hit_tag[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.3202   clock uncertainty
                                -0.0082    0.3120   clock reconvergence pessimism
                                 0.0059    0.3179   library hold time
                                           0.3179   data required time
       ...
                                           0.0021   slack (MET)

Worst setup path of ``flc_top_eco`` at SS, path 6 of 15 (group clk) in ``signoff/flc_top_eco/timing/func/SS/setup.rpt``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``spare_flush_SDFHx1_12`` (rising edge-triggered flip-flop clocked by clk)
   * - Endpoint
     - ``u_slice_4`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 35.4 ps (met)
   * - Clock skew
     - -276.3 ps, capture 202.3 ps less launch 478.6 ps
   * - Largest stages
     - * ``spare_epoch_1_BUFx10_1/Y`` (BUFx10_ASAP7_75t_R), 151.6 ps
       * ``spare_flush_SDFHx1_12/QN`` (SDFHx1_ASAP7_75t_R), 150.0 ps
       * ``spare_epoch_2_BUFx10_0/Y`` (BUFx10_ASAP7_75t_R), 110.0 ps
       * ``spare_flush_BUFx10_0/Y`` (BUFx10_ASAP7_75t_R), 71.3 ps
       * ``spare_epoch_0_BUFx10_0/Y`` (BUFx10_ASAP7_75t_R), 70.5 ps

.. code-block:: text

   Startpoint: spare_flush_SDFHx1_12
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_slice_4 (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
       ...
                       0.0354    0.0010    0.4786 ^ spare_flush_SDFHx1_12/CLK (SDFHx1_ASAP7_75t_R)
        7    9.6918    0.1267    0.1500    0.6286 v spare_flush_SDFHx1_12/QN (SDFHx1_ASAP7_75t_R)
       ...
        3   44.7592    0.0640    0.1100    0.8603 v spare_epoch_2_BUFx10_0/Y (BUFx10_ASAP7_75t_R)
        3   24.9872    0.0473    0.1516    1.0120 v spare_epoch_1_BUFx10_1/Y (BUFx10_ASAP7_75t_R)
       ...
                       0.0480    0.0009    1.1180 ^ u_slice_4/ctl_spare[0] (flc_slice)
                                           1.1180   data arrival time

                                 0.9430    0.9430   clock clk (rise edge)
       ...
                       0.0354    0.0036    1.1453 ^ u_slice_4/clk (flc_slice)
                                -0.0280    1.1173   clock uncertainty
                                 0.0186    1.1360   clock reconvergence pessimism
                                 0.0174    1.1534   library setup time
                                           1.1534   data required time
       ...
                                           0.0354   slack (MET)

Worst hold path of ``flc_top_eco`` at FF, path 1 of 10 (group clk) in ``signoff/flc_top_eco/timing/func/FF/hold.rpt``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``u_slice_6`` (rising edge-triggered flip-flop clocked by clk)
   * - Endpoint
     - ``g_slice[6].u_port.hit_tag[4]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 2.1 ps (met)
   * - Clock skew
     - 197.2 ps, capture 312.2 ps less launch 115.0 ps
   * - Largest stages
     - * ``u_slice_6/rsp_tag[4]`` (flc_slice), 187.3 ps
       * ``_75461_/Y`` (AO32x1_ASAP7_75t_R), 17.6 ps

.. code-block:: text

   Startpoint: u_slice_6 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_slice[6].u_port.hit_tag[4]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
       ...
                       0.0179    0.0031    0.1150 ^ u_slice_6/clk (flc_slice)
        1    5.6688    0.0196    0.1873    0.3023 v u_slice_6/rsp_tag[4] (flc_slice)
        1    0.6003    0.0066    0.0176    0.3199 v _75461_/Y (AO32x1_ASAP7_75t_R)
                       0.0066    0.0000    0.3200 v g_slice[6].u_port.hit_tag[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           0.3200   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0172    0.0014    0.3122 ^ g_slice[6].u_port.hit_tag[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.3202   clock uncertainty
                                -0.0082    0.3120   clock reconvergence pessimism
                                 0.0059    0.3179   library hold time
                                           0.3179   data required time
       ...
                                           0.0021   slack (MET)

Worst setup path of ``flat_timing`` at SS, path 3 of 4 (group clk) in ``flat_timing/setup.log``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``g_slice[3].u_port.read_pointer[0]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Endpoint
     - ``u_slice_3/u_request.head_key[29]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 41.93 ps (met)
   * - Clock skew
     - -50.07 ps, capture 424.16 ps less launch 474.23 ps
   * - Largest stages
     - * ``load_slew12393/Y`` (BUFx2_ASAP7_75t_R), 120.81 ps
       * ``_45512_/Y`` (OA332x1_ASAP7_75t_R), 90.95 ps
       * ``g_slice[3].u_port.read_pointer[0]$_DFFE_PP_/QN`` (SDFHx1_ASAP7_75t_R), 90.28 ps
       * ``u_slice_3/input158/Y`` (BUFx3_ASAP7_75t_R), 85.98 ps
       * ``load_slew11419/Y`` (BUFx2_ASAP7_75t_L), 79.99 ps

.. code-block:: text

   Startpoint: g_slice[3].u_port.read_pointer[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_slice_3/u_request.head_key[29]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout     Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------------
                             0.00    0.00   clock clk (rise edge)
                           474.23  474.23   clock network delay (propagated)
                    30.26    0.00  474.23 ^ g_slice[3].u_port.read_pointer[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.30   36.75   90.28  564.51 ^ g_slice[3].u_port.read_pointer[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       ...
        1    1.13   29.93   90.95  764.24 v _45512_/Y (OA332x1_ASAP7_75t_R)
       ...
        1   15.67  129.82  120.81 1011.08 ^ load_slew12393/Y (BUFx2_ASAP7_75t_R)
       ...
                    23.26    0.04 1277.71 ^ u_slice_3/u_request.head_key[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                  1277.71   data arrival time

                           943.00  943.00   clock clk (rise edge)
                           424.16 1367.16   clock network delay (propagated)
                           -28.00 1339.16   clock uncertainty
                            13.27 1352.43   clock reconvergence pessimism
                                  1352.43 ^ u_slice_3/u_request.head_key[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           -32.79 1319.65   library setup time
                                  1319.65   data required time
       ...
                                    41.93   slack (MET)

Worst hold path of ``flat_timing`` at FF, path 1 of 2 (group clk) in ``flat_timing/hold.log``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``key_tuple0[80]`` (input port clocked by clk)
   * - Endpoint
     - ``u_ingress.slot_tuple0[0][80]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 2.45 ps (met)
   * - Clock skew
     - none, the input delay holds the launch clock's arrival as a number (capture 316.04 ps)
   * - Largest stages
     - * input external delay, 262.15 ps
       * ``hold9995/Y`` (BUFx4_ASAP7_75t_R), 20.83 ps
       * ``input251/Y`` (BUFx2_ASAP7_75t_R), 18.57 ps
       * ``hold9996/Y`` (BUFx4_ASAP7_75t_R), 17.25 ps
       * ``_62319_/Y`` (AO32x1_ASAP7_75t_R), 9.25 ps

.. code-block:: text

   Startpoint: key_tuple0[80] (input port clocked by clk)
   Endpoint: u_ingress.slot_tuple0[0][80]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout     Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------------
                             0.00    0.00   clock clk (rise edge)
                             0.00    0.00   clock network delay (propagated)
                           262.15  262.15 v input external delay
        1    4.59   15.04    6.36  268.51 v key_tuple0[80] (in)
        1    3.89   14.17   18.57  287.09 v input251/Y (BUFx2_ASAP7_75t_R)
        1    0.59    6.54   20.83  307.91 v hold9995/Y (BUFx4_ASAP7_75t_R)
       ...
                     5.32    0.03  334.45 v u_ingress.slot_tuple0[0][80]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                   334.45   data arrival time

                             0.00    0.00   clock clk (rise edge)
                           316.04  316.04   clock network delay (propagated)
                             8.00  324.04   clock uncertainty
                             0.00  324.04   clock reconvergence pessimism
                                   324.04 ^ u_ingress.slot_tuple0[0][80]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                             7.96  332.00   library hold time
                                   332.00   data required time
       ...
                                     2.45   slack (MET)

Worst setup path of ``eco/flat_timing`` at SS, path 3 of 4 (group clk) in ``eco/flat_timing/setup.log``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``g_slice[3].u_port.read_pointer[0]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Endpoint
     - ``u_slice_3/u_request.head_key[29]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 40.76 ps (met)
   * - Clock skew
     - -49.74 ps, capture 424.52 ps less launch 474.26 ps
   * - Largest stages
     - * ``load_slew12393/Y`` (BUFx2_ASAP7_75t_R), 120.77 ps
       * ``_45512_/Y`` (OA332x1_ASAP7_75t_R), 91.00 ps
       * ``g_slice[3].u_port.read_pointer[0]$_DFFE_PP_/QN`` (SDFHx1_ASAP7_75t_R), 90.28 ps
       * ``u_slice_3/input158/Y`` (BUFx3_ASAP7_75t_R), 86.67 ps
       * ``load_slew11419/Y`` (BUFx2_ASAP7_75t_L), 80.07 ps

.. code-block:: text

   Startpoint: g_slice[3].u_port.read_pointer[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_slice_3/u_request.head_key[29]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout     Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------------
                             0.00    0.00   clock clk (rise edge)
                           474.26  474.26   clock network delay (propagated)
                    30.26    0.00  474.26 ^ g_slice[3].u_port.read_pointer[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.30   36.75   90.28  564.55 ^ g_slice[3].u_port.read_pointer[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       ...
        1    1.13   29.93   91.00  764.37 v _45512_/Y (OA332x1_ASAP7_75t_R)
       ...
        1   15.69  129.97  120.77 1011.24 ^ load_slew12393/Y (BUFx2_ASAP7_75t_R)
       ...
                    23.26    0.04 1279.24 ^ u_slice_3/u_request.head_key[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                  1279.24   data arrival time

                           943.00  943.00   clock clk (rise edge)
                           424.52 1367.52   clock network delay (propagated)
                           -28.00 1339.52   clock uncertainty
                            13.27 1352.79   clock reconvergence pessimism
                                  1352.79 ^ u_slice_3/u_request.head_key[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           -32.78 1320.00   library setup time
                                  1320.00   data required time
       ...
                                    40.76   slack (MET)

Worst hold path of ``eco/flat_timing`` at FF, path 1 of 2 (group clk) in ``eco/flat_timing/hold.log``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``key_tuple0[80]`` (input port clocked by clk)
   * - Endpoint
     - ``u_ingress.slot_tuple0[0][80]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 3.21 ps (met)
   * - Clock skew
     - none, the input delay holds the launch clock's arrival as a number (capture 316.06 ps)
   * - Largest stages
     - * input external delay, 262.93 ps
       * ``hold9995/Y`` (BUFx4_ASAP7_75t_R), 20.83 ps
       * ``input251/Y`` (BUFx2_ASAP7_75t_R), 18.57 ps
       * ``hold9996/Y`` (BUFx4_ASAP7_75t_R), 17.25 ps
       * ``_62319_/Y`` (AO32x1_ASAP7_75t_R), 9.25 ps

.. code-block:: text

   Startpoint: key_tuple0[80] (input port clocked by clk)
   Endpoint: u_ingress.slot_tuple0[0][80]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout     Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------------
                             0.00    0.00   clock clk (rise edge)
                             0.00    0.00   clock network delay (propagated)
                           262.93  262.93 v input external delay
        1    4.59   15.04    6.36  269.29 v key_tuple0[80] (in)
        1    3.89   14.17   18.57  287.86 v input251/Y (BUFx2_ASAP7_75t_R)
        1    0.59    6.54   20.83  308.69 v hold9995/Y (BUFx4_ASAP7_75t_R)
       ...
                     5.32    0.03  335.23 v u_ingress.slot_tuple0[0][80]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                   335.23   data arrival time

                             0.00    0.00   clock clk (rise edge)
                           316.06  316.06   clock network delay (propagated)
                             8.00  324.06   clock uncertainty
                             0.00  324.06   clock reconvergence pessimism
                                   324.06 ^ u_ingress.slot_tuple0[0][80]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                             7.96  332.02   library hold time
                                   332.02   data required time
       ...
                                     3.21   slack (MET)
