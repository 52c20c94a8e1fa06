Aged timing and transitions (built at e0cde50)
==============================================

Cut by scripts/timing_excerpts.py from the reports of ``make timing-reports``, which
flow/common/timing_report.tcl (each level alone, from its routed database) and
scripts/flat_timing.tcl (the top flat, from the routed netlists) wrote at e0cde50 on the layouts
(built at e0cde50). Rerun the cut rather than edit this file.

Summary
-------

From summary.rpt (scripts/timing_excerpts.py)::

    aged timing and transitions, layouts built at e0cde50, reports at e0cde50

    setup at SS with OCV and aged derates, worst slack ps (failing endpoints)
    mode              prb_channel          prb_top             flat
    func_aged            +0.9 (0)        +10.4 (0)         +1.4 (0)
    shift_aged        +4419.9 (0)       +515.4 (0)       +515.4 (0)

    hold at FF, fresh and with the aged clock derate, worst slack ps (failing endpoints)
    mode              prb_channel          prb_top             flat
    func                +10.9 (0)        +10.5 (0)        +10.5 (0)
    shift               +13.4 (0)        +10.5 (0)        +10.5 (0)
    func_aged            +6.0 (0)         +9.5 (0)         +5.9 (0)
    shift_aged          +11.1 (0)         +9.5 (0)         +9.5 (0)

    transitions at SS in func_aged, each level alone, pins over the bound
    level         data over 75 ps    worst  clock over 45 ps    worst
    prb_channel       0 of 130525     71.1         9 of 6317     61.6
    prb_top            0 of 92309     74.5         9 of 5272     49.4

    misses: 3
      prb_channel: 9 clock pins over 45 ps, worst 61.6 ps at clkbuf_2_2_0_clk_regs/A
      prb_top: 9 clock pins over 45 ps, worst 49.4 ps at clkbuf_leaf_55_clkbranch10_tile_net/A
      flat: FAIL, 10 failures, see flat/summary.rpt

Worst setup path, prb_channel, func_aged at SS
----------------------------------------------

From prb_channel/func_aged_slow.rpt (flow/common/timing_report.tcl at e0cde50)::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_result.skid_valid$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         2    7.8   33.3   16.0   16.0 ^ clk (in)
         1    9.6   15.1   29.3   45.3 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_L)
         4   30.6   30.0   43.4   88.6 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
         8   27.9   29.8   62.7  151.3 ^ clkbuf_2_2_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        14   18.8   29.3   45.3  196.7 ^ clkbuf_5_20_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        10    6.7   19.1   37.3  234.0 ^ clkbuf_leaf_104_clk_regs/Y (BUFx8_ASAP7_75t_L)
                    19.1    0.4  234.4 ^ u_store.ram_wdata[226]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          390.0  624.4 v input external delay
         1    0.6   12.8    1.0  625.4 v rst_n (in)
         2    1.6   13.0   26.2  651.6 v input104/Y (BUFx2_ASAP7_75t_L)
         1    0.9   12.3   32.2  683.8 v hold19538/Y (BUFx2_ASAP7_75t_R)
         4    5.2   21.7   29.5  713.3 v place12277/Y (BUFx3_ASAP7_75t_L)
         1    0.5   10.5   34.4  747.7 v hold14842/Y (BUFx2_ASAP7_75t_R)
         1    0.6   10.7   29.8  777.5 v hold19173/Y (BUFx2_ASAP7_75t_R)
         1    0.6   10.7   29.9  807.3 v hold19168/Y (BUFx2_ASAP7_75t_R)
         1    0.6   10.6   29.8  837.2 v hold19174/Y (BUFx2_ASAP7_75t_R)
         1    0.7   11.0   30.1  867.3 v hold14832/Y (BUFx2_ASAP7_75t_R)
         7    4.7   31.8   43.5  910.8 v hold19169/Y (BUFx2_ASAP7_75t_R)
         3    7.5   29.6   38.7  949.5 v place12247/Y (BUFx3_ASAP7_75t_L)
        17   13.1   33.1   47.2  996.7 v place12246/Y (BUFx5_ASAP7_75t_L)
        11   11.8   32.1   46.0 1042.7 v place12244/Y (BUFx5_ASAP7_75t_L)
         1    0.6   11.8   41.3 1084.0 v _32665_/Y (AND3x1_ASAP7_75t_R)
         1    0.7   11.2   30.7 1114.7 v hold14785/Y (BUFx2_ASAP7_75t_R)
                    11.2    0.1 1114.8 v u_result.skid_valid$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                1114.8   data arrival time

                          976.6  976.6   clock clk (rise edge)
                            0.0  976.6   clock source latency
         2    6.8   30.2   12.9  989.5 ^ clk (in)
         1    9.0   14.4   24.7 1014.1 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_L)
         4   28.4   28.3   36.7 1050.8 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
         8   19.2   22.9   44.7 1095.5 ^ clkbuf_2_1_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        15   17.9   24.4   33.4 1128.9 ^ clkbuf_5_10_0_clk_regs/Y (BUFx16f_ASAP7_75t_L)
        11    5.5   17.3   34.5 1163.4 ^ clkbuf_leaf_242_clk_regs/Y (BUFx8_ASAP7_75t_L)
                    17.3    0.3 1163.7 ^ u_result.skid_valid$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1133.7   clock uncertainty
                            0.0 1133.7   clock reconvergence pessimism
                          -18.0 1115.6   library setup time
                                1115.6   data required time
    -------------------------------------------------------------------------
                                1115.6   data required time
                                -1114.8   data arrival time
    -------------------------------------------------------------------------
                                   0.9   slack (MET)

Worst setup path, prb_top, func_aged at SS
------------------------------------------

From prb_top/func_aged_slow.rpt (flow/common/timing_report.tcl at e0cde50)::

    Startpoint: bin_valid[5] (input port clocked by clk)
    Endpoint: g_stream[5].u_bin_port.g_skid.skid_data[1]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    2.8   17.2    5.2    5.2 ^ clk (in)
         2   14.1   17.0   29.7   34.9 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   12.5   16.6   43.8   78.8 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   11.3   16.0   41.1  119.8 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   17.3   21.0   41.1  160.9 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   11.2   16.0   38.2  199.1 ^ clktrunk_west_1/Y (BUFx24_ASAP7_75t_L)
         4   20.8   23.5   40.3  239.4 ^ clktrunk_west_2/Y (BUFx24_ASAP7_75t_L)
         4    2.5   12.3   38.1  277.5 ^ clkbranch_column0/Y (BUFx12_ASAP7_75t_L)
         1    0.6   11.3   27.1  304.6 ^ clkbranch3_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    1.3   12.9   27.7  332.3 ^ clkbranch3_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    4.1   13.3   26.7  359.1 ^ clkbranch3_start/Y (BUFx12_ASAP7_75t_L)
         1    1.9   11.2   26.9  386.0 ^ clkbranch3_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.3   10.7   24.8  410.8 ^ clkbranch3_tile/Y (BUFx12_ASAP7_75t_L)
         8   18.3   29.7   33.5  444.3 ^ clkbuf_0_clkbranch3_tile_net/Y (BUFx12_ASAP7_75t_L)
        10   14.0   25.1   41.5  485.8 ^ clkbuf_3_6_0_clkbranch3_tile_net/Y (BUFx12_ASAP7_75t_L)
        11    7.3   19.8   38.6  524.4 ^ clkbuf_leaf_30_clkbranch3_tile_net/Y (BUFx8_ASAP7_75t_L)
                    19.8    0.2  524.6 ^ u_regs.g_channel[0].data[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          390.0  914.6 v input external delay
         1    0.6   12.7    1.0  915.6 v bin_valid[5] (in)
         1    1.3   11.7   25.3  940.9 v input610/Y (BUFx2_ASAP7_75t_L)
         1    1.4   14.5   33.3  974.2 v hold43600/Y (BUFx2_ASAP7_75t_R)
         1    2.1   18.5   36.6 1010.8 v hold43423/Y (BUFx2_ASAP7_75t_R)
         1    8.5   27.1   37.6 1048.4 v place35302/Y (BUFx5_ASAP7_75t_L)
         3    8.1   24.1   47.1 1095.5 v hold43424/Y (BUFx6f_ASAP7_75t_R)
         7    6.0   28.7   39.1 1134.6 v _19266_/Y (AND2x2_ASAP7_75t_SL)
        10    9.2   21.6   43.5 1178.1 v place28344/Y (BUFx8_ASAP7_75t_L)
        12   12.9   20.1   37.8 1215.9 v load_slew45767/Y (BUFx12f_ASAP7_75t_R)
        15   13.5   22.1   37.8 1253.7 v load_slew45766/Y (BUFx12f_ASAP7_75t_R)
        15   12.4   28.7   42.7 1296.3 v place28342/Y (BUFx5_ASAP7_75t_SL)
         1    0.9   24.6   26.2 1322.6 ^ _19327_/Y (NOR2x1_ASAP7_75t_R)
         1    0.8   18.3   29.7 1352.3 ^ _19328_/Y (AO21x1_ASAP7_75t_R)
                    18.3    0.1 1352.4 ^ g_stream[5].u_bin_port.g_skid.skid_data[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                1352.4   data arrival time

                          976.6  976.6   clock clk (rise edge)
                            0.0  976.6   clock source latency
         1    2.3   15.5    3.8  980.3 ^ clk (in)
         2   13.2   16.6   25.4 1005.7 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   11.6   16.2   37.1 1042.9 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   10.7   15.7   34.8 1077.7 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   16.2   20.1   35.0 1112.7 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   10.6   15.7   32.5 1145.2 ^ clktrunk_west_1/Y (BUFx24_ASAP7_75t_L)
         4   19.1   22.1   34.4 1179.6 ^ clktrunk_west_2/Y (BUFx24_ASAP7_75t_L)
         4    1.9   11.7   31.8 1211.4 ^ clkbranch_column0/Y (BUFx12_ASAP7_75t_L)
         1    0.5   10.9   23.2 1234.6 ^ clkbranch3_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    1.0   12.1   23.6 1258.2 ^ clkbranch3_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    3.8   13.0   22.9 1281.2 ^ clkbranch3_start/Y (BUFx12_ASAP7_75t_L)
         1    1.6   10.9   23.1 1304.2 ^ clkbranch3_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.0   10.4   21.3 1325.5 ^ clkbranch3_tile/Y (BUFx12_ASAP7_75t_L)
         8   15.9   26.8   28.2 1353.8 ^ clkbuf_0_clkbranch3_tile_net/Y (BUFx12_ASAP7_75t_L)
        10   10.3   21.0   33.4 1387.2 ^ clkbuf_3_0_0_clkbranch3_tile_net/Y (BUFx12_ASAP7_75t_L)
        10    5.4   17.0   29.7 1416.9 ^ clkbuf_leaf_63_clkbranch3_tile_net/Y (BUFx8_ASAP7_75t_L)
                    17.0    0.4 1417.3 ^ g_stream[5].u_bin_port.g_skid.skid_data[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1387.3   clock uncertainty
                            0.0 1387.3   clock reconvergence pessimism
                          -24.5 1362.7   library setup time
                                1362.7   data required time
    -------------------------------------------------------------------------
                                1362.7   data required time
                                -1352.4   data arrival time
    -------------------------------------------------------------------------
                                  10.4   slack (MET)

Worst hold path, prb_channel, func_aged at FF
---------------------------------------------

From prb_channel/func_aged_fast.rpt (flow/common/timing_report.tcl at e0cde50)::

    Startpoint: u_cfg.span_count[8]$_SDFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         2    7.5   16.5    8.0    8.0 ^ clk (in)
         1    9.5    7.1   13.9   21.9 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_L)
         4   30.2   14.4   24.9   46.8 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
         8   24.7   14.3   32.5   79.4 ^ clkbuf_2_0_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        21   24.9   16.7   26.0  105.4 ^ clkbuf_5_2_0_clk_regs/Y (BUFx16f_ASAP7_75t_L)
        11    7.1   10.4   21.2  126.7 ^ clkbuf_leaf_317_clk_regs/Y (BUFx8_ASAP7_75t_L)
                    10.5    0.4  127.1 ^ u_cfg.span_count[8]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.3   19.5   32.0  159.1 v u_cfg.span_count[8]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
         1    0.7    5.4   16.1  175.2 v hold14692/Y (BUFx2_ASAP7_75t_R)
                     5.4    0.0  175.3 v u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                 175.3   data arrival time

                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         2    8.4   18.1    8.3    8.3 ^ clk (in)
         2    5.7    8.4   19.0   27.3 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
         1    1.7    6.3   17.8   45.1 ^ delaybuf_4_clk/Y (BUFx12_ASAP7_75t_L)
         1    1.7    6.2   14.9   60.0 ^ delaybuf_5_clk/Y (BUFx12_ASAP7_75t_L)
         7   12.6   12.4   17.7   77.7 ^ clkbuf_1_0__f_clk/Y (BUFx12_ASAP7_75t_L)
         4   10.1   12.9   22.0   99.7 ^ clkbuf_leaf_9_clk/Y (BUFx8_ASAP7_75t_L)
         1    1.7   11.8   13.4  113.1 ^ u_cfg.g_phase[3].g_word[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
         2    5.1    8.0   17.2  130.3 ^ clkbuf_0_u_cfg.g_phase[3].g_word[0].gated_clk/Y (BUFx12_ASAP7_75t_L)
        13   13.9   12.8   18.9  149.2 ^ clkbuf_1_0__f_u_cfg.g_phase[3].g_word[0].gated_clk/Y (BUFx12_ASAP7_75t_L)
                    19.8    5.2  154.5 ^ u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  162.5   clock uncertainty
                            0.0  162.5   clock reconvergence pessimism
                            6.8  169.3   library hold time
                                 169.3   data required time
    -------------------------------------------------------------------------
                                 169.3   data required time
                                -175.3   data arrival time
    -------------------------------------------------------------------------
                                   6.0   slack (MET)

Worst hold path, prb_top, func_aged at FF
-----------------------------------------

From prb_top/func_aged_fast.rpt (flow/common/timing_report.tcl at e0cde50)::

    Startpoint: u_pack.u_port.out_data[83]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_pack.u_port.out_data[82]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    2.7    8.7    2.3    2.3 ^ clk (in)
         2   13.9    9.0   14.7   17.1 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   12.3    9.8   26.1   43.2 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   11.2    9.5   24.1   67.3 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   17.1   12.0   23.7   91.1 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   10.8    9.2   21.5  112.6 ^ clktrunk_east_1/Y (BUFx24_ASAP7_75t_L)
         4   22.7   14.1   22.9  135.5 ^ clktrunk_east_2/Y (BUFx24_ASAP7_75t_L)
         2    1.3    6.6   22.3  157.8 ^ clkbranch_column3/Y (BUFx12_ASAP7_75t_L)
         1    0.7    6.1   13.6  171.4 ^ clkbranch11_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    1.3    6.8   13.9  185.3 ^ clkbranch11_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    8.1    9.5   14.1  199.4 ^ clkbranch11_start/Y (BUFx12_ASAP7_75t_L)
         1    1.8    6.4   18.3  217.7 ^ clkbranch11_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.2    6.0   13.0  230.6 ^ clkbranch11_tile/Y (BUFx12_ASAP7_75t_L)
         4   12.0   12.0   15.1  245.7 ^ clkbuf_0_clkbranch11_tile_net/Y (BUFx12_ASAP7_75t_L)
         9   15.8   14.3   18.9  264.6 ^ clkbuf_2_2__f_clkbranch11_tile_net/Y (BUFx12_ASAP7_75t_L)
         5    4.6    8.4   17.7  282.3 ^ clkbuf_leaf_0_clkbranch11_tile_net/Y (BUFx8_ASAP7_75t_L)
                     8.5    0.4  282.6 ^ u_pack.u_port.out_data[83]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.2   13.9   28.1  310.8 v u_pack.u_port.out_data[83]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         2    3.0   10.2   14.7  325.5 v wire37576/Y (BUFx2_ASAP7_75t_L)
                    10.3    0.6  326.1 v u_pack.u_port.out_data[82]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                 326.1   data arrival time

                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    3.3    9.5    3.1    3.1 ^ clk (in)
         2   14.8    9.0   17.1   20.2 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   13.2   10.0   30.8   51.0 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   11.7    9.6   28.5   79.5 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   18.3   12.4   27.8  107.3 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   11.3    9.3   25.3  132.6 ^ clktrunk_east_1/Y (BUFx24_ASAP7_75t_L)
         4   24.4   14.7   26.8  159.4 ^ clktrunk_east_2/Y (BUFx24_ASAP7_75t_L)
         2    1.6    6.9   26.5  185.8 ^ clkbranch_column3/Y (BUFx12_ASAP7_75t_L)
         1    0.8    6.2   15.8  201.7 ^ clkbranch10_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    1.5    7.0   16.2  217.9 ^ clkbranch10_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    1.9    6.3   14.9  232.8 ^ clkbranch10_start/Y (BUFx12_ASAP7_75t_L)
         1    1.5    6.1   14.9  247.7 ^ clkbranch10_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.6    6.2   14.7  262.4 ^ clkbranch10_tile/Y (BUFx12_ASAP7_75t_L)
         4   12.1   12.1   17.4  279.7 ^ clkbuf_0_clkbranch10_tile_net/Y (BUFx12_ASAP7_75t_L)
        12   26.7   20.4   24.5  304.2 ^ clkbuf_2_3__f_clkbranch10_tile_net/Y (BUFx12_ASAP7_75t_L)
        10    7.6   11.1   26.5  330.8 ^ clkbuf_leaf_24_clkbranch10_tile_net/Y (BUFx8_ASAP7_75t_L)
                    11.3    0.8  331.6 ^ u_pack.u_port.out_data[82]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  339.6   clock uncertainty
                          -28.0  311.5   clock reconvergence pessimism
                            5.1  316.6   library hold time
                                 316.6   data required time
    -------------------------------------------------------------------------
                                 316.6   data required time
                                -326.1   data arrival time
    -------------------------------------------------------------------------
                                   9.5   slack (MET)

Flat timing of the top
----------------------

From flat/summary.rpt (scripts/flat_timing.tcl at e0cde50)::

    prb_top timed flat, with the netlist of prb_channel in every instance

    run                seconds   setup ps        TNS  fails    hold ps        TNS  fails
    func_slow             115       50.1        0.0      0       18.0        0.0      0
    func_aged_slow        168        1.4        0.0      0        9.5        0.0      0
    shift_slow            119      538.1        0.0      0       27.7        0.0      0
    shift_aged_slow       120      515.4        0.0      0       10.3        0.0      0
    func_fast             165      207.5        0.0      0       10.5        0.0      0
    func_aged_fast        175      188.3        0.0      0        5.9        0.0      0
    shift_fast            168      724.6        0.0      0       10.5        0.0      0
    shift_aged_fast       169      712.9        0.0      0        9.5        0.0      0

    FAIL, 10 failures
      func_aged_slow: clock transition inside u_channel0 61.6 ps, over the limit of 45 ps (u_channel0/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel1 61.6 ps, over the limit of 45 ps (u_channel1/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel2 61.6 ps, over the limit of 45 ps (u_channel2/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel3 61.6 ps, over the limit of 45 ps (u_channel3/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel4 61.6 ps, over the limit of 45 ps (u_channel4/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel5 61.6 ps, over the limit of 45 ps (u_channel5/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel6 61.6 ps, over the limit of 45 ps (u_channel6/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel7 61.6 ps, over the limit of 45 ps (u_channel7/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition, top's own 49.4 ps, over the limit of 45 ps (clkbuf_leaf_55_clkbranch10_tile_net/A)
      func_aged_slow: clock transition, flat 61.6 ps, over the limit of 45 ps (u_channel2/clkbuf_2_2_0_clk_regs/A)

Flat clock tree, func_aged at SS
--------------------------------

From flat/clock_tree.rpt (scripts/flat_timing.tcl at e0cde50)::

    clock tree, prb_top, mode func_aged, corner slow, late arrivals

    item                                         ps          bound status       where
    insertion clk                             550.0      600 limit pass         u_desc_route.u_port.g_skid.skid_data[22]$_DFFE_PP_/CLK
    skew clk                                   71.7      100 limit pass         u_desc_route.u_port.g_skid.skid_data[22]$_DFFE_PP_/CLK to u_channel4/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion reg_clk                          91.3      600 limit pass         u_regs.held_wdata[8]$_DFFE_PP_/CLK
    skew reg_clk                               10.8      100 limit pass         u_regs.held_wdata[8]$_DFFE_PP_/CLK to u_regs.port_rdata[7]$_SDFFE_PN0P_/CLK
    insertion inside u_channel0               245.4     294 budget pass         u_channel0/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel0                     55.1      60 budget pass         u_channel0/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel0/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel1               245.5     294 budget pass         u_channel1/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel1                     55.1      60 budget pass         u_channel1/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel1/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel2               245.6     294 budget pass         u_channel2/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel2                     55.1      60 budget pass         u_channel2/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel2/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel3               245.5     294 budget pass         u_channel3/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel3                     55.1      60 budget pass         u_channel3/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel3/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel4               245.4     294 budget pass         u_channel4/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel4                     55.1      60 budget pass         u_channel4/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel4/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel5               245.6     294 budget pass         u_channel5/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel5                     55.1      60 budget pass         u_channel5/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel5/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel6               245.6     294 budget pass         u_channel6/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel6                     55.1      60 budget pass         u_channel6/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel6/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel7               245.6     294 budget pass         u_channel7/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel7                     55.1      60 budget pass         u_channel7/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel7/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion to the partition pins           289.8     306 budget pass         u_channel2
    skew between partition pins                 1.9      27 budget pass         u_channel2 to u_channel4
    clock transition inside u_channel0         61.6       45 limit over limit   u_channel0/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel1         61.6       45 limit over limit   u_channel1/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel2         61.6       45 limit over limit   u_channel2/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel3         61.6       45 limit over limit   u_channel3/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel4         61.6       45 limit over limit   u_channel4/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel5         61.6       45 limit over limit   u_channel5/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel6         61.6       45 limit over limit   u_channel6/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel7         61.6       45 limit over limit   u_channel7/clkbuf_2_2_0_clk_regs/A
    clock transition, top's own                49.4       45 limit over limit   clkbuf_leaf_55_clkbranch10_tile_net/A
    clock transition, flat                     61.6       45 limit over limit   u_channel2/clkbuf_2_2_0_clk_regs/A

    clk: 37527 sinks, latest u_desc_route.u_port.g_skid.skid_data[22]$_DFFE_PP_/CLK, earliest u_channel4/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    reg_clk: 89 sinks, latest u_regs.held_wdata[8]$_DFFE_PP_/CLK, earliest u_regs.port_rdata[7]$_SDFFE_PN0P_/CLK
    top's own clk registers: 3399, latest 550.0 ps at u_desc_route.u_port.g_skid.skid_data[22]$_DFFE_PP_/CLK, earliest 509.3 ps at g_stream[0].u_bin_port.g_skid.skid_data[27]$_DFFE_PP_/CLK

Worst flat setup path, func_aged at SS
--------------------------------------

From flat/func_aged_slow_paths.rpt (scripts/flat_timing.tcl at e0cde50)::

    Startpoint: scan_in[54] (input port clocked by clk)
    Endpoint: u_channel4/u_result.group_left$_SDFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                          509.3  509.3   clock network delay (propagated)
                          190.0  699.3 v input external delay
         1    0.8   13.0    1.3  700.6 v scan_in[54] (in)
         1    7.7   26.0   33.6  734.2 v input735/Y (BUFx5_ASAP7_75t_L)
         1    7.2   25.3   39.5  773.7 v wire38391/Y (BUFx4f_ASAP7_75t_L)
         1    6.7   23.9   39.7  813.4 v wire38390/Y (BUFx4f_ASAP7_75t_L)
         1    7.4   25.6   39.1  852.5 v wire38389/Y (BUFx4f_ASAP7_75t_L)
         1    3.8   16.1   38.7  891.2 v wire38388/Y (BUFx4f_ASAP7_75t_L)
         1    1.7   10.7   22.9  914.1 v wire42574/Y (BUFx3_ASAP7_75t_SL)
         1    7.8   31.8   29.7  943.8 v wire45663/Y (BUFx3_ASAP7_75t_L)
         1    5.7   21.8   39.1  982.9 v wire45662/Y (BUFx3_ASAP7_75t_SL)
         1    3.8   18.3   32.6 1015.4 v wire42573/Y (BUFx3_ASAP7_75t_L)
         1    2.7   14.3   29.8 1045.2 v place34572/Y (BUFx3_ASAP7_75t_L)
         1    3.2   15.5   28.1 1073.3 v place34571/Y (BUFx3_ASAP7_75t_L)
         1    0.6   10.8   33.0 1106.3 v u_channel4/hold19301/Y (BUFx2_ASAP7_75t_R)
         1    0.7   11.0   30.1 1136.4 v u_channel4/hold18428/Y (BUFx2_ASAP7_75t_R)
         1    0.6   10.7   30.0 1166.4 v u_channel4/hold19302/Y (BUFx2_ASAP7_75t_R)
         1    0.8   11.6   30.6 1197.0 v u_channel4/hold17270/Y (BUFx2_ASAP7_75t_R)
         1    0.7   11.0   30.6 1227.5 v u_channel4/hold19303/Y (BUFx2_ASAP7_75t_R)
         1    0.8   11.7   30.8 1258.3 v u_channel4/hold18429/Y (BUFx2_ASAP7_75t_R)
         1    0.8   11.6   31.0 1289.4 v u_channel4/hold13019/Y (BUFx2_ASAP7_75t_R)
         1    0.7   11.2   30.7 1320.0 v u_channel4/hold18430/Y (BUFx2_ASAP7_75t_R)
         1    1.0   12.4   31.4 1351.4 v u_channel4/hold17271/Y (BUFx2_ASAP7_75t_R)
                    12.4    0.1 1351.5 v u_channel4/u_result.group_left$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
                                1351.5   data arrival time

                          976.6  976.6   clock clk (rise edge)
                          421.7 1398.3   clock network delay (propagated)
                          -30.0 1368.3   clock uncertainty
                            0.0 1368.3   clock reconvergence pessimism
                                1368.3 ^ u_channel4/u_result.group_left$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                          -15.4 1353.0   library setup time
                                1353.0   data required time
    -------------------------------------------------------------------------
                                1353.0   data required time
                                -1351.5   data arrival time
    -------------------------------------------------------------------------
                                   1.4   slack (MET)

Transitions, prb_channel, at SS
-------------------------------

From prb_channel/func_aged_slow_transitions.rpt (flow/common/timing_report.tcl at e0cde50)::

    prb_channel, func_aged at slow, layouts built at e0cde50, report at e0cde50
    10_final.odb with prb_channel.spef, worst of rise and fall
    data pins over 75 ps: 0 of 130525, worst 71.1 ps at _48853_/B1
    clock pins over 45 ps: 9 of 6317, worst 61.6 ps at clkbuf_2_2_0_clk_regs/A

    worst data pins
         71.1  _48853_/B1
         71.1  _48297_/B1
         70.0  _42164_/A
         69.7  _33550_/A1
         69.7  place11459/A
         69.5  place7584/A
         69.5  place8599/A
         69.5  place7585/A
         69.5  _47106_/B
         69.0  _48509_/Y

    worst clock pins
         61.6  clkbuf_2_2_0_clk_regs/A
         51.1  clkbuf_5_31_0_clk_regs/A
         49.9  clkbuf_5_19_0_clk_regs/A
         49.5  clkbuf_5_18_0_clk_regs/A
         49.1  clkbuf_2_0_0_clk_regs/A
         48.7  clkbuf_5_16_0_clk_regs/A
         48.5  clkbuf_5_30_0_clk_regs/A
         47.5  clkbuf_2_1_0_clk_regs/A
         46.6  clkbuf_5_17_0_clk_regs/A
         42.6  clkbuf_5_0_0_clk_regs/A

Transitions, prb_top, at SS
---------------------------

From prb_top/func_aged_slow_transitions.rpt (flow/common/timing_report.tcl at e0cde50)::

    prb_top, func_aged at slow, layouts built at e0cde50, report at e0cde50
    10_final.odb with prb_top.spef, worst of rise and fall
    data pins over 75 ps: 0 of 92309, worst 74.5 ps at place28748/A
    clock pins over 45 ps: 9 of 5272, worst 49.4 ps at clkbuf_leaf_55_clkbranch10_tile_net/A

    worst data pins
         74.5  place28748/A
         74.2  u_channel1/bin_data[9]
         74.2  wire36103/A
         74.0  place32829/A
         73.9  _20751_/B
         73.8  _21348_/C
         73.8  wire35789/A
         73.7  _14051_/A
         73.6  _16811_/B
         73.6  _23431_/B2

    worst clock pins
         49.4  clkbuf_leaf_55_clkbranch10_tile_net/A
         49.2  clkbuf_leaf_54_clkbranch10_tile_net/A
         49.0  clkbuf_leaf_53_clkbranch10_tile_net/A
         48.9  clkbuf_leaf_1_clkbranch10_tile_net/A
         48.9  clkbuf_leaf_0_clkbranch10_tile_net/A
         48.8  clkbuf_leaf_52_clkbranch10_tile_net/A
         47.9  clkbuf_leaf_51_clkbranch10_tile_net/A
         47.3  clkbuf_leaf_50_clkbranch10_tile_net/A
         45.4  clkbuf_leaf_49_clkbranch10_tile_net/A
         42.9  clkbuf_leaf_42_clkbranch10_tile_net/A
