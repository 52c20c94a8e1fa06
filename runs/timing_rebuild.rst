Aged timing and transitions (built at 8f836bd (partition) and 29f50a9 (top))
============================================================================

Cut by scripts/timing_excerpts.py from the reports of ``make timing-reports``, which
flow/common/timing_report.tcl (each level alone, from its routed database) and
scripts/flat_timing.tcl (the top flat, from the routed netlists) wrote at 67d018c on the layouts
(built at 8f836bd (partition) and 29f50a9 (top)). Rerun the cut rather than edit this file.

Summary
-------

From summary.rpt (scripts/timing_excerpts.py)::

    aged timing and transitions, layouts built at 8f836bd (partition) and 29f50a9 (top), reports at 67d018c

    setup at SS with OCV and aged derates, worst slack ps (failing endpoints)
    mode              prb_channel          prb_top             flat
    func_aged            +0.9 (0)        +10.7 (0)         -6.4 (3)
    shift_aged        +4419.9 (0)       +469.9 (0)       +469.9 (0)

    hold at FF, fresh and with the aged clock derate, worst slack ps (failing endpoints)
    mode              prb_channel          prb_top             flat
    func                +10.9 (0)        +10.9 (0)        +10.8 (0)
    shift               +13.4 (0)        +10.9 (0)        +10.9 (0)
    func_aged            +6.0 (0)        +10.0 (0)         +5.9 (0)
    shift_aged          +11.1 (0)        +10.0 (0)        +10.0 (0)

    transitions at SS in func_aged, each level alone, pins over the bound
    level         data over 75 ps    worst  clock over 45 ps    worst
    prb_channel       0 of 130525     71.1         9 of 6317     61.6
    prb_top            0 of 91179     74.6         0 of 5232     42.8

    misses: 2
      prb_channel: 9 clock pins over 45 ps, worst 61.6 ps at clkbuf_2_2_0_clk_regs/A
      flat: FAIL, 12 failures, see flat/summary.rpt

Worst setup path, prb_channel, func_aged at SS
----------------------------------------------

From prb_channel/func_aged_slow.rpt (flow/common/timing_report.tcl at 67d018c)::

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

From prb_top/func_aged_slow.rpt (flow/common/timing_report.tcl at 67d018c)::

    Startpoint: scan_in[23] (input port clocked by clk)
    Endpoint: u_channel1 (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    2.8   17.2    5.2    5.2 ^ clk (in)
         2   15.5   17.9   29.8   35.0 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   12.5   16.8   46.0   81.0 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   12.6   16.7   41.2  122.2 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   17.4   21.1   42.6  164.9 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   11.9   16.3   38.5  203.4 ^ clktrunk_east_1/Y (BUFx24_ASAP7_75t_L)
         4   21.6   24.1   41.7  245.1 ^ clktrunk_east_2/Y (BUFx24_ASAP7_75t_L)
         2    1.3   11.3   39.1  284.2 ^ clkbranch_column2/Y (BUFx12_ASAP7_75t_L)
         1    0.6   11.3   26.7  310.9 ^ clkbranch8_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    1.3   13.0   27.8  338.7 ^ clkbranch8_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    3.7   12.9   26.6  365.4 ^ clkbranch8_start/Y (BUFx12_ASAP7_75t_L)
         1    1.9   11.2   26.5  391.9 ^ clkbranch8_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.2   10.5   24.7  416.6 ^ clkbranch8_tile/Y (BUFx12_ASAP7_75t_L)
         4   11.1   21.3   30.0  446.6 ^ clkbuf_0_clkbranch8_tile_net/Y (BUFx12_ASAP7_75t_L)
        13   20.5   33.0   39.5  486.1 ^ clkbuf_2_0__f_clkbranch8_tile_net/Y (BUFx12_ASAP7_75t_L)
         7    6.2   18.6   42.9  529.0 ^ clkbuf_leaf_4_clkbranch8_tile_net/Y (BUFx8_ASAP7_75t_L)
                    18.6    0.2  529.2 ^ g_stream[4].u_point_channel.out_valid$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                          190.0  719.2 v input external delay
         1    1.0   13.4    1.6  720.8 v scan_in[23] (in)
         1    8.2   22.7   33.7  754.5 v input701/Y (BUFx8_ASAP7_75t_L)
         1    7.5   19.5   36.6  791.1 v wire42902/Y (BUFx6f_ASAP7_75t_L)
         1    2.5   14.4   40.1  831.2 v place34707/Y (BUFx3_ASAP7_75t_L)
         1    5.8   25.2   39.9  871.1 v place34706/Y (BUFx4_ASAP7_75t_L)
         1    7.9   26.8   36.6  907.7 v wire36285/Y (BUFx4f_ASAP7_75t_L)
         1   11.3   35.1   42.8  950.5 v wire36284/Y (BUFx4f_ASAP7_75t_L)
         1    1.4   12.4   46.8  997.3 v place34705/Y (BUFx3_ASAP7_75t_L)
         1    5.6   23.0   30.2 1027.5 v wire45008/Y (BUFx3_ASAP7_75t_L)
         1    5.1   20.7   29.1 1056.5 v wire45007/Y (BUFx3_ASAP7_75t_SL)
         1    1.8   11.9   31.3 1087.8 v place34704/Y (BUFx3_ASAP7_75t_L)
         1    1.4   10.3   23.4 1111.3 v place34703/Y (BUFx3_ASAP7_75t_L)
         1    3.4   16.2   26.3 1137.5 v place34702/Y (BUFx3_ASAP7_75t_L)
                    16.5    1.3 1138.9 v u_channel1/scan_in[11] (prb_channel)
                                1138.9   data arrival time

                          976.6  976.6   clock clk (rise edge)
                            0.0  976.6   clock source latency
         1    2.3   15.5    3.8  980.3 ^ clk (in)
         2   14.7   17.4   25.5 1005.8 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   11.6   16.4   39.0 1044.9 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   12.0   16.4   34.9 1079.8 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   16.2   20.2   36.4 1116.2 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1    9.8   15.3   32.3 1148.5 ^ clktrunk_west_1/Y (BUFx24_ASAP7_75t_L)
         4   20.0   23.0   33.9 1182.4 ^ clktrunk_west_2/Y (BUFx24_ASAP7_75t_L)
         2   19.3   22.9   37.0 1219.3 ^ clktrunk_column1_1/Y (BUFx24_ASAP7_75t_L)
                    24.8    3.2 1222.6 ^ u_channel1/clk (prb_channel)
                          -30.0 1192.6   clock uncertainty
                            0.0 1192.6   clock reconvergence pessimism
                          -43.0 1149.6   library setup time
                                1149.6   data required time
    -------------------------------------------------------------------------
                                1149.6   data required time
                                -1138.9   data arrival time
    -------------------------------------------------------------------------
                                  10.7   slack (MET)

Worst hold path, prb_channel, func_aged at FF
---------------------------------------------

From prb_channel/func_aged_fast.rpt (flow/common/timing_report.tcl at 67d018c)::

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

From prb_top/func_aged_fast.rpt (flow/common/timing_report.tcl at 67d018c)::

    Startpoint: g_stream[1].u_bin_channel.g_skid.skid_data[4]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_stream[1].u_bin_channel.g_skid.skid_data[15]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    2.7    8.7    2.3    2.3 ^ clk (in)
         2   15.4    9.1   14.8   17.1 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   12.3   10.0   27.6   44.7 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   12.5    9.6   24.2   68.9 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   17.2   12.0   24.8   93.7 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   10.3    9.1   21.6  115.3 ^ clktrunk_west_1/Y (BUFx24_ASAP7_75t_L)
         4   21.4   13.8   22.4  137.7 ^ clktrunk_west_2/Y (BUFx24_ASAP7_75t_L)
         4    2.2    7.0   22.2  160.0 ^ clkbranch_column0/Y (BUFx12_ASAP7_75t_L)
         1    0.5    5.9   13.8  173.7 ^ clkbranch1_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    1.2    6.7   13.8  187.5 ^ clkbranch1_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    5.4    7.9   13.7  201.2 ^ clkbranch1_start/Y (BUFx12_ASAP7_75t_L)
         1    1.5    6.1   15.4  216.7 ^ clkbranch1_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.2    6.0   12.8  229.5 ^ clkbranch1_tile/Y (BUFx12_ASAP7_75t_L)
         4   11.4   11.7   14.8  244.3 ^ clkbuf_0_clkbranch1_tile_net/Y (BUFx12_ASAP7_75t_L)
         9   13.0   12.6   18.7  263.0 ^ clkbuf_2_3_0_clkbranch1_tile_net/Y (BUFx12_ASAP7_75t_L)
         8    5.4    9.0   18.4  281.4 ^ clkbuf_leaf_10_clkbranch1_tile_net/Y (BUFx8_ASAP7_75t_L)
                     9.0    0.2  281.6 ^ g_stream[1].u_bin_channel.g_skid.skid_data[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.5   20.4   32.3  313.9 v g_stream[1].u_bin_channel.g_skid.skid_data[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         1    0.7    5.5   16.4  330.3 v hold43325/Y (BUFx2_ASAP7_75t_R)
                     5.5    0.0  330.3 v g_stream[1].u_bin_channel.g_skid.skid_data[15]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                 330.3   data arrival time

                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    3.3    9.5    3.1    3.1 ^ clk (in)
         2   16.2    9.1   17.2   20.3 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   13.2   10.2   32.5   52.8 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   13.1    9.8   28.5   81.3 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   18.3   12.5   29.0  110.3 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   10.8    9.3   25.3  135.6 ^ clktrunk_west_1/Y (BUFx24_ASAP7_75t_L)
         4   23.1   14.4   26.3  161.9 ^ clktrunk_west_2/Y (BUFx24_ASAP7_75t_L)
         4    2.7    7.4   26.4  188.4 ^ clkbranch_column0/Y (BUFx12_ASAP7_75t_L)
         1    0.7    6.1   16.0  204.4 ^ clkbranch3_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    1.5    7.0   16.1  220.5 ^ clkbranch3_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    4.5    7.5   15.6  236.1 ^ clkbranch3_start/Y (BUFx12_ASAP7_75t_L)
         1    2.1    6.4   16.8  252.9 ^ clkbranch3_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.5    6.1   15.0  267.8 ^ clkbranch3_tile/Y (BUFx12_ASAP7_75t_L)
         8   20.3   17.5   18.7  286.5 ^ clkbuf_0_clkbranch3_tile_net/Y (BUFx12_ASAP7_75t_L)
        10   16.3   14.8   25.5  312.0 ^ clkbuf_3_2_0_clkbranch3_tile_net/Y (BUFx12_ASAP7_75t_L)
        10    7.0   10.2   23.5  335.5 ^ clkbuf_leaf_6_clkbranch3_tile_net/Y (BUFx8_ASAP7_75t_L)
                    10.3    0.3  335.8 ^ g_stream[1].u_bin_channel.g_skid.skid_data[15]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  343.8   clock uncertainty
                          -28.4  315.4   clock reconvergence pessimism
                            4.9  320.4   library hold time
                                 320.4   data required time
    -------------------------------------------------------------------------
                                 320.4   data required time
                                -330.3   data arrival time
    -------------------------------------------------------------------------
                                  10.0   slack (MET)

Flat timing of the top
----------------------

From flat/summary.rpt (scripts/flat_timing.tcl at 67d018c)::

    prb_top timed flat, with the netlist of prb_channel in every instance

    run                seconds   setup ps        TNS  fails    hold ps        TNS  fails
    func_slow             175       41.7        0.0      0        9.1        0.0      0
    func_aged_slow        211       -6.4      -10.5      3       -9.8      -19.0      4
    shift_slow            148      495.0        0.0      0        4.2        0.0      0
    shift_aged_slow       145      469.9        0.0      0      -14.9      -43.0      5
    func_fast             312      211.0        0.0      0       10.8        0.0      0
    func_aged_fast        240      193.0        0.0      0        5.9        0.0      0
    shift_fast            182      699.7        0.0      0       10.9        0.0      0
    shift_aged_fast       167      686.7        0.0      0       10.0        0.0      0

    FAIL, 12 failures
      func_aged_slow: setup slack -6.4 ps in func_aged at slow, 3 failing endpoints
      func_aged_slow: hold slack -9.8 ps in func_aged at slow, 4 failing endpoints
      func_aged_slow: clock transition inside u_channel0 61.6 ps, over the limit of 45 ps (u_channel0/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel1 61.6 ps, over the limit of 45 ps (u_channel1/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel2 61.6 ps, over the limit of 45 ps (u_channel2/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel3 61.6 ps, over the limit of 45 ps (u_channel3/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel4 61.6 ps, over the limit of 45 ps (u_channel4/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel5 61.6 ps, over the limit of 45 ps (u_channel5/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel6 61.6 ps, over the limit of 45 ps (u_channel6/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel7 61.6 ps, over the limit of 45 ps (u_channel7/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition, flat 61.6 ps, over the limit of 45 ps (u_channel6/clkbuf_2_2_0_clk_regs/A)
      shift_aged_slow: hold slack -14.9 ps in shift_aged at slow, 5 failing endpoints

Flat clock tree, func_aged at SS
--------------------------------

From flat/clock_tree.rpt (scripts/flat_timing.tcl at 67d018c)::

    clock tree, prb_top, mode func_aged, corner slow, late arrivals

    item                                         ps          bound status       where
    insertion clk                             562.0      600 limit pass         u_regs.hold_rdata[25]$_SDFFE_PN0P_/CLK
    skew clk                                   79.9      100 limit pass         u_regs.hold_rdata[25]$_SDFFE_PN0P_/CLK to u_channel0/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion reg_clk                          93.4      600 limit pass         u_regs.held_wdata[7]$_DFFE_PP_/CLK
    skew reg_clk                                8.2      100 limit pass         u_regs.held_wdata[7]$_DFFE_PP_/CLK to u_regs.port_rdata[30]$_SDFFE_PN0P_/CLK
    insertion inside u_channel0               245.5     294 budget pass         u_channel0/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel0                     55.1      60 budget pass         u_channel0/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel0/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel1               245.5     294 budget pass         u_channel1/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel1                     55.1      60 budget pass         u_channel1/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel1/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel2               245.6     294 budget pass         u_channel2/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel2                     55.1      60 budget pass         u_channel2/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel2/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel3               245.6     294 budget pass         u_channel3/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel3                     55.1      60 budget pass         u_channel3/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel3/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel4               245.5     294 budget pass         u_channel4/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel4                     55.1      60 budget pass         u_channel4/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel4/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel5               245.5     294 budget pass         u_channel5/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel5                     55.1      60 budget pass         u_channel5/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel5/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel6               245.7     294 budget pass         u_channel6/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel6                     55.1      60 budget pass         u_channel6/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel6/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel7               245.6     294 budget pass         u_channel7/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel7                     55.1      60 budget pass         u_channel7/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel7/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion to the partition pins           295.6     306 budget pass         u_channel6
    skew between partition pins                 4.0      27 budget pass         u_channel6 to u_channel0
    clock transition inside u_channel0         61.6       45 limit over limit   u_channel0/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel1         61.6       45 limit over limit   u_channel1/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel2         61.6       45 limit over limit   u_channel2/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel3         61.6       45 limit over limit   u_channel3/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel4         61.6       45 limit over limit   u_channel4/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel5         61.6       45 limit over limit   u_channel5/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel6         61.6       45 limit over limit   u_channel6/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel7         61.6       45 limit over limit   u_channel7/clkbuf_2_2_0_clk_regs/A
    clock transition, top's own                42.8       45 limit pass         clkbuf_leaf_51_clkbranch10_tile_net/A
    clock transition, flat                     61.6       45 limit over limit   u_channel6/clkbuf_2_2_0_clk_regs/A

    clk: 37527 sinks, latest u_regs.hold_rdata[25]$_SDFFE_PN0P_/CLK, earliest u_channel0/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    reg_clk: 89 sinks, latest u_regs.held_wdata[7]$_DFFE_PP_/CLK, earliest u_regs.port_rdata[30]$_SDFFE_PN0P_/CLK
    top's own clk registers: 3399, latest 562.0 ps at u_regs.hold_rdata[25]$_SDFFE_PN0P_/CLK, earliest 511.8 ps at g_stream[0].u_bin_port.out_data[26]$_DFFE_PP_/CLK

Worst flat setup path, func_aged at SS
--------------------------------------

From flat/func_aged_slow_paths.rpt (scripts/flat_timing.tcl at 67d018c)::

    Startpoint: desc_data[60] (input port clocked by clk)
    Endpoint: u_desc_route.u_port.g_skid.skid_data[19]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                          432.0  432.0   clock network delay (propagated)
                            0.0  432.0 v input external delay
         1    0.5   12.6    0.8  432.8 v desc_data[60] (in)
         1    2.4   13.4   21.4  454.3 v input632/Y (BUFx3_ASAP7_75t_L)
         1    7.2   18.5   21.4  475.7 v place35222/Y (BUFx6f_ASAP7_75t_L)
         4    7.2   18.8   31.6  507.3 v wire45222/Y (BUFx6f_ASAP7_75t_L)
         2    2.7   28.1   28.0  535.3 ^ _19155_/Y (NAND2x2_ASAP7_75t_R)
         1    0.6   13.6   13.9  549.2 v _19244_/Y (OAI21x1_ASAP7_75t_R)
                    13.6    0.0  549.2 v u_desc_route.u_port.g_skid.skid_data[19]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                 549.2   data arrival time

                            0.0    0.0   clock clk (rise edge)
                          546.1  546.1   clock network delay (propagated)
                            8.0  554.1   clock uncertainty
                            0.0  554.1   clock reconvergence pessimism
                                 554.1 ^ u_desc_route.u_port.g_skid.skid_data[19]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            4.9  559.1   library hold time
                                 559.1   data required time
    -------------------------------------------------------------------------
                                 559.1   data required time
                                -549.2   data arrival time
    -------------------------------------------------------------------------
                                  -9.8   slack (VIOLATED)

Transitions, prb_channel, at SS
-------------------------------

From prb_channel/func_aged_slow_transitions.rpt (flow/common/timing_report.tcl at 67d018c)::

    prb_channel, func_aged at slow, layouts built at 8f836bd (partition) and 29f50a9 (top), report at 67d018c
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

From prb_top/func_aged_slow_transitions.rpt (flow/common/timing_report.tcl at 67d018c)::

    prb_top, func_aged at slow, layouts built at 8f836bd (partition) and 29f50a9 (top), report at 67d018c
    10_final.odb with prb_top.spef, worst of rise and fall
    data pins over 75 ps: 0 of 91179, worst 74.6 ps at _19684_/B2
    clock pins over 45 ps: 0 of 5232, worst 42.8 ps at clkbuf_leaf_51_clkbranch10_tile_net/A

    worst data pins
         74.6  _19684_/B2
         74.5  _19499_/A
         74.2  _15825_/A
         74.0  place34565/A
         73.9  _16604_/A
         73.8  place32902/A
         73.8  place33040/A
         72.7  _15845_/A
         72.6  _20642_/B
         72.6  _21277_/C

    worst clock pins
         42.8  clkbuf_leaf_51_clkbranch10_tile_net/A
         42.7  clkbuf_leaf_0_clkbranch10_tile_net/A
         42.6  clkbuf_leaf_1_clkbranch10_tile_net/A
         42.5  clkbuf_leaf_2_clkbranch10_tile_net/A
         42.5  clkbuf_leaf_4_clkbranch10_tile_net/A
         42.0  clkbuf_leaf_45_clkbranch10_tile_net/A
         42.0  clkbuf_leaf_25_clkbranch10_tile_net/A
         42.0  clkbuf_leaf_26_clkbranch10_tile_net/A
         41.9  clkbuf_leaf_49_clkbranch10_tile_net/A
         41.9  clkbuf_leaf_50_clkbranch10_tile_net/A
