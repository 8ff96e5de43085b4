Worst paths of release 1.2
==========================

Generated file: ``make worst-paths`` (``scripts/worst_paths.py``) wrote it in the release run's build (the clone of ``c5947eb``); the reports that it reads are those of the four sign-off runs and of flat timing of both revisions, under ``build/``.
The changed top's sign-off was run a second time after the record was renewed (``runs/release_1.2.rst``); it times the same layout with the same commands.

Input pins are not listed in these reports, so the delay of a cell stage includes the wire into the cell.
The clock skew is the capture clock network delay less the launch one, and the excerpts leave out the clock trees.

Worst setup path of ``flc_slice`` at SS, path 1 of 5 (group clk) in ``signoff/flc_slice/timing/func/SS/setup.rpt``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``req_key[78]`` (input port clocked by clk)
   * - Endpoint
     - ``u_request.head_key[78]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 107.0 ps (met)
   * - Clock skew
     - -50.6 ps, capture 232.7 ps less launch 283.3 ps
   * - Largest stages
     - * input external delay, 566.0 ps
       * ``remap2626/Y`` (AO21x1_ASAP7_75t_R), 72.1 ps
       * ``input212/Y`` (BUFx3_ASAP7_75t_R), 43.6 ps
       * ``remap2730/Y`` (AO22x1_ASAP7_75t_R), 39.1 ps
       * ``req_key[78]`` (in), 3.9 ps

.. code-block:: text

   Startpoint: req_key[78] (input port clocked by clk)
   Endpoint: u_request.head_key[78]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
       ...
                       0.0330    0.0016    0.2833 ^ u_insert.word[317]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.5660    0.8493 ^ input external delay
        1    0.9927    0.0135    0.0039    0.8532 ^ req_key[78] (in)
        1   13.9806    0.0821    0.0436    0.8968 ^ input212/Y (BUFx3_ASAP7_75t_R)
        2    1.0530    0.0242    0.0721    0.9689 ^ remap2626/Y (AO21x1_ASAP7_75t_R)
        1    0.7236    0.0215    0.0391    1.0080 ^ remap2730/Y (AO22x1_ASAP7_75t_R)
                       0.0215    0.0001    1.0081 ^ u_request.head_key[78]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           1.0081   data arrival time

                                 0.9430    0.9430   clock clk (rise edge)
       ...
                       0.0279    0.0010    1.1757 ^ u_request.head_key[78]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0280    1.1477   clock uncertainty
                                 0.0000    1.1477   clock reconvergence pessimism
                                -0.0326    1.1151   library setup time
                                           1.1151   data required time
       ...
                                           0.1070   slack (MET)

Worst hold path of ``flc_slice`` at FF, path 1 of 5 (group clk) in ``signoff/flc_slice/timing/func/FF/hold.rpt``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``req_key[50]`` (input port clocked by clk)
   * - Endpoint
     - ``u_request.skid_key[50]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 2.4 ps (met)
   * - Clock skew
     - 23.2 ps, capture 153.3 ps less launch 130.1 ps
   * - Largest stages
     - * ``_19768_/Y`` (AO32x1_ASAP7_75t_R), 25.1 ps
       * ``input182/Y`` (BUFx3_ASAP7_75t_R), 14.3 ps
       * ``req_key[50]`` (in), 1.2 ps
       * ``u_request.skid_key[50]$_DFFE_PP_/D`` (SDFHx1_ASAP7_75t_R), 0.1 ps

.. code-block:: text

   Startpoint: req_key[50] (input port clocked by clk)
   Endpoint: u_request.skid_key[50]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
       ...
                       0.0187    0.0026    0.1301 ^ u_lookup.read_key[96]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0000    0.1301 v input external delay
        1    0.7583    0.0052    0.0012    0.1313 v req_key[50] (in)
        1    7.1443    0.0175    0.0143    0.1456 v input182/Y (BUFx3_ASAP7_75t_R)
        2    1.2292    0.0098    0.0251    0.1707 v _19768_/Y (AO32x1_ASAP7_75t_R)
                       0.0098    0.0001    0.1707 v u_request.skid_key[50]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           0.1707   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0202    0.0029    0.1533 ^ u_request.skid_key[50]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.1613   clock uncertainty
                                 0.0000    0.1613   clock reconvergence pessimism
                                 0.0070    0.1684   library hold time
                                           0.1684   data required time
       ...
                                           0.0024   slack (MET)

Worst setup path of ``flc_slice_eco`` at SS, path 1 of 5 (group clk) in ``signoff/flc_slice_eco/timing/func/SS/setup.rpt``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``spare_ports_SDFHx1_0`` (rising edge-triggered flip-flop clocked by clk)
   * - Endpoint
     - ``u_insert.write_way[0]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 27.2 ps (met)
   * - Clock skew
     - -93.1 ps, capture 237.9 ps less launch 331.0 ps
   * - Largest stages
     - * ``spare_ports_SDFHx1_0/QN`` (SDFHx1_ASAP7_75t_R), 146.2 ps
       * ``spare_insert_0_XOR2x1_2/Y`` (XOR2x1_ASAP7_75t_R), 132.1 ps
       * ``_23555_/Y`` (OR4x1_ASAP7_75t_R), 96.9 ps
       * ``spare_insert_0_OR3x1_0/Y`` (OR3x1_ASAP7_75t_R), 78.4 ps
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
                       0.0357    0.0013    0.3310 ^ spare_ports_SDFHx1_0/CLK (SDFHx1_ASAP7_75t_R)
        2    9.3601    0.1263    0.1462    0.4772 v spare_ports_SDFHx1_0/QN (SDFHx1_ASAP7_75t_R)
       10   34.4019    0.0803    0.0743    0.5514 v spare_spine_BUFx6f_0/Y (BUFx6f_ASAP7_75t_R)
        1    0.6025    0.0463    0.1321    0.6835 v spare_insert_0_XOR2x1_2/Y (XOR2x1_ASAP7_75t_R)
        6    4.7159    0.0614    0.0784    0.7620 v spare_insert_0_OR3x1_0/Y (OR3x1_ASAP7_75t_R)
        3    4.9846    0.0684    0.0969    0.8588 v _23555_/Y (OR4x1_ASAP7_75t_R)
       ...
                       0.0267    0.0001    1.1093 ^ u_insert.write_way[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           1.1093   data arrival time

                                 0.9430    0.9430   clock clk (rise edge)
       ...
                       0.0324    0.0008    1.1809 ^ u_insert.write_way[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0280    1.1529   clock uncertainty
                                 0.0154    1.1682   clock reconvergence pessimism
                                -0.0318    1.1365   library setup time
                                           1.1365   data required time
       ...
                                           0.0272   slack (MET)

Worst hold path of ``flc_slice_eco`` at FF, path 1 of 5 (group clk) in ``signoff/flc_slice_eco/timing/func/FF/hold.rpt``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``req_key[50]`` (input port clocked by clk)
   * - Endpoint
     - ``u_request.skid_key[50]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 3.0 ps (met)
   * - Clock skew
     - 22.5 ps, capture 153.3 ps less launch 130.8 ps
   * - Largest stages
     - * ``_19768_/Y`` (AO32x1_ASAP7_75t_R), 25.1 ps
       * ``input182/Y`` (BUFx3_ASAP7_75t_R), 14.3 ps
       * ``req_key[50]`` (in), 1.2 ps
       * ``u_request.skid_key[50]$_DFFE_PP_/D`` (SDFHx1_ASAP7_75t_R), 0.1 ps

.. code-block:: text

   Startpoint: req_key[50] (input port clocked by clk)
   Endpoint: u_request.skid_key[50]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
       ...
                       0.0180    0.0016    0.1308 ^ u_stash.entry[260]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0000    0.1308 v input external delay
        1    0.7583    0.0052    0.0012    0.1319 v req_key[50] (in)
        1    7.1443    0.0175    0.0143    0.1462 v input182/Y (BUFx3_ASAP7_75t_R)
        2    1.2292    0.0098    0.0251    0.1713 v _19768_/Y (AO32x1_ASAP7_75t_R)
                       0.0098    0.0001    0.1714 v u_request.skid_key[50]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           0.1714   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0202    0.0029    0.1533 ^ u_request.skid_key[50]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.1613   clock uncertainty
                                 0.0000    0.1613   clock reconvergence pessimism
                                 0.0070    0.1684   library hold time
                                           0.1684   data required time
       ...
                                           0.0030   slack (MET)

Worst setup path of ``flc_top`` at SS, path 6 of 15 (group clk) in ``signoff/flc_top/timing/func/SS/setup.rpt``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``key_tuple1[74]`` (input port clocked by clk)
   * - Endpoint
     - ``u_ingress.slot_need_one[1][5]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 16.7 ps (met)
   * - Clock skew
     - -74.9 ps, capture 490.2 ps less launch 565.1 ps
   * - Largest stages
     - * input external delay, 380.0 ps
       * ``hold10085/Y`` (BUFx4_ASAP7_75t_R), 47.6 ps
       * ``_69872_/SN`` (FAx1_ASAP7_75t_SL), 45.0 ps
       * ``input325/Y`` (BUFx2_ASAP7_75t_L), 41.0 ps
       * ``hold10086/Y`` (BUFx4_ASAP7_75t_R), 40.6 ps

.. code-block:: text

   Startpoint: key_tuple1[74] (input port clocked by clk)
   Endpoint: u_ingress.slot_need_one[1][5]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
       ...
                       0.0303    0.0016    0.5651 ^ u_rob.class_q[46][10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.3800    0.9451 v input external delay
        1    5.0460    0.0333    0.0162    0.9613 v key_tuple1[74] (in)
        1    0.5473    0.0149    0.0476    1.0089 v hold10085/Y (BUFx4_ASAP7_75t_R)
       ...
        1    0.5684    0.0432    0.0450    1.1355 v _69872_/SN (FAx1_ASAP7_75t_SL)
       ...
                       0.0428    0.0000    1.3502 ^ u_ingress.slot_need_one[1][5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           1.3502   data arrival time

                                 0.9430    0.9430   clock clk (rise edge)
       ...
                       0.0196    0.0005    1.4332 ^ u_ingress.slot_need_one[1][5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0280    1.4052   clock uncertainty
                                 0.0000    1.4052   clock reconvergence pessimism
                                -0.0383    1.3669   library setup time
                                           1.3669   data required time
       ...
                                           0.0167   slack (MET)

Worst hold path of ``flc_top`` at FF, path 1 of 10 (group clk) in ``signoff/flc_top/timing/func/FF/hold.rpt``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``u_slice_3`` (rising edge-triggered flip-flop clocked by clk)
   * - Endpoint
     - ``g_slice[3].u_port.miss_key[13]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 2.0 ps (met)
   * - Clock skew
     - 225.4 ps, capture 368.4 ps less launch 143.0 ps
   * - Largest stages
     - * ``u_slice_3/rsp_key[13]`` (flc_slice), 193.0 ps
       * ``_48130_/Y`` (AO32x1_ASAP7_75t_R), 37.8 ps

.. code-block:: text

   Startpoint: u_slice_3 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_slice[3].u_port.miss_key[13]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
       ...
                       0.0126    0.0016    0.1430 ^ u_slice_3/clk (flc_slice)
        1   15.5600    0.0523    0.1930    0.3360 v u_slice_3/rsp_key[13] (flc_slice)
        1    0.6303    0.0071    0.0378    0.3737 v _48130_/Y (AO32x1_ASAP7_75t_R)
                       0.0071    0.0000    0.3738 v g_slice[3].u_port.miss_key[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           0.3738   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0175    0.0021    0.3684 ^ g_slice[3].u_port.miss_key[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.3764   clock uncertainty
                                -0.0107    0.3657   clock reconvergence pessimism
                                 0.0060    0.3717   library hold time
                                           0.3717   data required time
       ...
                                           0.0020   slack (MET)

Worst setup path of ``flc_top_eco`` at SS, path 6 of 15 (group clk) in ``signoff/flc_top_eco/timing/func/SS/setup.rpt``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``key_tuple1[74]`` (input port clocked by clk)
   * - Endpoint
     - ``u_ingress.slot_need_one[1][5]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 17.2 ps (met)
   * - Clock skew
     - -74.4 ps, capture 490.2 ps less launch 564.6 ps
   * - Largest stages
     - * input external delay, 380.0 ps
       * ``hold10085/Y`` (BUFx4_ASAP7_75t_R), 47.6 ps
       * ``_69872_/SN`` (FAx1_ASAP7_75t_SL), 45.0 ps
       * ``input325/Y`` (BUFx2_ASAP7_75t_L), 41.0 ps
       * ``hold10086/Y`` (BUFx4_ASAP7_75t_R), 40.6 ps

.. code-block:: text

   Startpoint: key_tuple1[74] (input port clocked by clk)
   Endpoint: u_ingress.slot_need_one[1][5]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
       ...
                       0.0335    0.0006    0.5646 ^ u_counters.snapshot[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.3800    0.9446 v input external delay
        1    5.0460    0.0333    0.0162    0.9608 v key_tuple1[74] (in)
        1    0.5473    0.0149    0.0476    1.0084 v hold10085/Y (BUFx4_ASAP7_75t_R)
       ...
        1    0.5684    0.0432    0.0450    1.1350 v _69872_/SN (FAx1_ASAP7_75t_SL)
       ...
                       0.0428    0.0000    1.3497 ^ u_ingress.slot_need_one[1][5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           1.3497   data arrival time

                                 0.9430    0.9430   clock clk (rise edge)
       ...
                       0.0196    0.0005    1.4332 ^ u_ingress.slot_need_one[1][5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0280    1.4052   clock uncertainty
                                 0.0000    1.4052   clock reconvergence pessimism
                                -0.0383    1.3669   library setup time
                                           1.3669   data required time
       ...
                                           0.0172   slack (MET)

Worst hold path of ``flc_top_eco`` at FF, path 1 of 10 (group clk) in ``signoff/flc_top_eco/timing/func/FF/hold.rpt``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``u_slice_3`` (rising edge-triggered flip-flop clocked by clk)
   * - Endpoint
     - ``g_slice[3].u_port.miss_key[13]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 2.0 ps (met)
   * - Clock skew
     - 225.5 ps, capture 368.5 ps less launch 143.0 ps
   * - Largest stages
     - * ``u_slice_3/rsp_key[13]`` (flc_slice), 193.0 ps
       * ``_48130_/Y`` (AO32x1_ASAP7_75t_R), 37.8 ps

.. code-block:: text

   Startpoint: u_slice_3 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_slice[3].u_port.miss_key[13]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
       ...
                       0.0126    0.0016    0.1430 ^ u_slice_3/clk (flc_slice)
        1   15.5624    0.0523    0.1930    0.3360 v u_slice_3/rsp_key[13] (flc_slice)
        1    0.6303    0.0071    0.0378    0.3738 v _48130_/Y (AO32x1_ASAP7_75t_R)
                       0.0071    0.0000    0.3738 v g_slice[3].u_port.miss_key[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           0.3738   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0175    0.0022    0.3685 ^ g_slice[3].u_port.miss_key[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.3765   clock uncertainty
                                -0.0107    0.3658   clock reconvergence pessimism
                                 0.0060    0.3718   library hold time
                                           0.3718   data required time
       ...
                                           0.0020   slack (MET)

Worst setup path of ``flat_timing`` at SS, path 3 of 4 (group clk) in ``flat_timing/setup.log``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``key_tuple1[74]`` (input port clocked by clk)
   * - Endpoint
     - ``u_ingress.slot_need_one[1][5]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 26.55 ps (met)
   * - Clock skew
     - none, the input delay holds the launch clock's arrival as a number (capture 490.10 ps)
   * - Largest stages
     - * input external delay, 935.21 ps
       * ``hold10085/Y`` (BUFx4_ASAP7_75t_R), 47.78 ps
       * ``_69872_/SN`` (FAx1_ASAP7_75t_SL), 45.02 ps
       * ``input325/Y`` (BUFx2_ASAP7_75t_L), 41.00 ps
       * ``hold10086/Y`` (BUFx4_ASAP7_75t_R), 40.57 ps

.. code-block:: text

   Startpoint: key_tuple1[74] (input port clocked by clk)
   Endpoint: u_ingress.slot_need_one[1][5]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout     Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------------
                             0.00    0.00   clock clk (rise edge)
                             0.00    0.00   clock network delay (propagated)
                           935.21  935.21 v input external delay
        1    5.05   33.30   16.00  951.21 v key_tuple1[74] (in)
        1    0.55   14.93   47.78  998.99 v hold10085/Y (BUFx4_ASAP7_75t_R)
       ...
        1    0.57   43.16   45.02 1125.58 v _69872_/SN (FAx1_ASAP7_75t_SL)
       ...
                    42.79    0.04 1340.28 ^ u_ingress.slot_need_one[1][5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                  1340.28   data arrival time

                           943.00  943.00   clock clk (rise edge)
                           490.10 1433.10   clock network delay (propagated)
                           -28.00 1405.10   clock uncertainty
                             0.00 1405.10   clock reconvergence pessimism
                                  1405.10 ^ u_ingress.slot_need_one[1][5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           -38.27 1366.83   library setup time
                                  1366.83   data required time
       ...
                                    26.55   slack (MET)

Worst hold path of ``flat_timing`` at FF, path 1 of 2 (group clk) in ``flat_timing/hold.log``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``u_slice_2/u_response.rsp_key[0]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Endpoint
     - ``g_slice[2].u_port.miss_key[0]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 1.18 ps (met)
   * - Clock skew
     - 99.25 ps, capture 365.78 ps less launch 266.53 ps
   * - Largest stages
     - * ``u_slice_2/u_response.rsp_key[0]$_DFFE_PP_/QN`` (SDFHx1_ASAP7_75t_SL), 33.50 ps
       * ``hold9962/Y`` (BUFx4_ASAP7_75t_R), 16.51 ps
       * ``hold9961/Y`` (BUFx4_ASAP7_75t_R), 16.07 ps
       * ``u_slice_2/output278/Y`` (BUFx2_ASAP7_75t_R), 15.41 ps
       * ``_48312_/Y`` (AO32x1_ASAP7_75t_R), 15.02 ps

.. code-block:: text

   Startpoint: u_slice_2/u_response.rsp_key[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_slice[2].u_port.miss_key[0]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout     Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------------
                             0.00    0.00   clock clk (rise edge)
                           266.53  266.53   clock network delay (propagated)
                    14.53    0.00  266.53 ^ u_slice_2/u_response.rsp_key[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
        3    3.96   26.74   33.50  300.03 ^ u_slice_2/u_response.rsp_key[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
       ...
        1    0.57    6.49   16.07  353.87 v hold9961/Y (BUFx4_ASAP7_75t_R)
        1    0.58    6.50   16.51  370.38 v hold9962/Y (BUFx4_ASAP7_75t_R)
                     6.50    0.03  370.42 v g_slice[2].u_port.miss_key[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                   370.42   data arrival time

                             0.00    0.00   clock clk (rise edge)
                           365.78  365.78   clock network delay (propagated)
                             8.00  373.78   clock uncertainty
                           -10.70  363.08   clock reconvergence pessimism
                                   363.08 ^ g_slice[2].u_port.miss_key[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                             6.15  369.23   library hold time
                                   369.23   data required time
       ...
                                     1.18   slack (MET)

Worst setup path of ``eco/flat_timing`` at SS, path 3 of 4 (group clk) in ``eco/flat_timing/setup.log``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``key_tuple1[74]`` (input port clocked by clk)
   * - Endpoint
     - ``u_ingress.slot_need_one[1][5]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 25.65 ps (met)
   * - Clock skew
     - none, the input delay holds the launch clock's arrival as a number (capture 490.11 ps)
   * - Largest stages
     - * input external delay, 936.11 ps
       * ``hold10085/Y`` (BUFx4_ASAP7_75t_R), 47.78 ps
       * ``_69872_/SN`` (FAx1_ASAP7_75t_SL), 45.02 ps
       * ``input325/Y`` (BUFx2_ASAP7_75t_L), 41.00 ps
       * ``hold10086/Y`` (BUFx4_ASAP7_75t_R), 40.57 ps

.. code-block:: text

   Startpoint: key_tuple1[74] (input port clocked by clk)
   Endpoint: u_ingress.slot_need_one[1][5]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout     Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------------
                             0.00    0.00   clock clk (rise edge)
                             0.00    0.00   clock network delay (propagated)
                           936.11  936.11 v input external delay
        1    5.05   33.30   16.00  952.11 v key_tuple1[74] (in)
        1    0.55   14.93   47.78  999.90 v hold10085/Y (BUFx4_ASAP7_75t_R)
       ...
        1    0.57   43.16   45.02 1126.48 v _69872_/SN (FAx1_ASAP7_75t_SL)
       ...
                    42.79    0.04 1341.19 ^ u_ingress.slot_need_one[1][5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                  1341.19   data arrival time

                           943.00  943.00   clock clk (rise edge)
                           490.11 1433.11   clock network delay (propagated)
                           -28.00 1405.11   clock uncertainty
                             0.00 1405.11   clock reconvergence pessimism
                                  1405.11 ^ u_ingress.slot_need_one[1][5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           -38.27 1366.83   library setup time
                                  1366.83   data required time
       ...
                                    25.65   slack (MET)

Worst hold path of ``eco/flat_timing`` at FF, path 1 of 2 (group clk) in ``eco/flat_timing/hold.log``:

.. list-table::
   :widths: 22 78

   * - Startpoint
     - ``u_slice_2/u_response.rsp_key[0]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Endpoint
     - ``g_slice[2].u_port.miss_key[0]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk)
   * - Slack
     - 1.12 ps (met)
   * - Clock skew
     - 99.29 ps, capture 365.85 ps less launch 266.56 ps
   * - Largest stages
     - * ``u_slice_2/u_response.rsp_key[0]$_DFFE_PP_/QN`` (SDFHx1_ASAP7_75t_SL), 33.50 ps
       * ``hold9962/Y`` (BUFx4_ASAP7_75t_R), 16.51 ps
       * ``hold9961/Y`` (BUFx4_ASAP7_75t_R), 16.07 ps
       * ``u_slice_2/output278/Y`` (BUFx2_ASAP7_75t_R), 15.41 ps
       * ``_48312_/Y`` (AO32x1_ASAP7_75t_R), 15.02 ps

.. code-block:: text

   Startpoint: u_slice_2/u_response.rsp_key[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_slice[2].u_port.miss_key[0]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
       ...
   Fanout     Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------------
                             0.00    0.00   clock clk (rise edge)
                           266.56  266.56   clock network delay (propagated)
                    14.53    0.00  266.56 ^ u_slice_2/u_response.rsp_key[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
        3    3.96   26.74   33.50  300.06 ^ u_slice_2/u_response.rsp_key[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
       ...
        1    0.57    6.49   16.07  353.90 v hold9961/Y (BUFx4_ASAP7_75t_R)
        1    0.58    6.50   16.51  370.41 v hold9962/Y (BUFx4_ASAP7_75t_R)
                     6.50    0.03  370.45 v g_slice[2].u_port.miss_key[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                   370.45   data arrival time

                             0.00    0.00   clock clk (rise edge)
                           365.85  365.85   clock network delay (propagated)
                             8.00  373.85   clock uncertainty
                           -10.70  363.14   clock reconvergence pessimism
                                   363.14 ^ g_slice[2].u_port.miss_key[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                             6.18  369.33   library hold time
                                   369.33   data required time
       ...
                                     1.12   slack (MET)
