Aged timing and transitions (built at 5ad58b1 (runs/top_flat_margins.rst))
==========================================================================

Cut by scripts/timing_excerpts.py from the reports of ``make timing-reports``, which
flow/common/timing_report.tcl (each level alone, from its routed database) and
scripts/flat_timing.tcl (the top flat, from the routed netlists) wrote at 5ad58b1 on the layouts
(built at 5ad58b1 (runs/top_flat_margins.rst)). Rerun the cut rather than edit this file.

Summary
-------

From summary.rpt (scripts/timing_excerpts.py)::

    aged timing and transitions, layouts built at 5ad58b1 (runs/top_flat_margins.rst), reports at 5ad58b1

    setup at SS with OCV and aged derates, worst slack ps (failing endpoints)
    mode              prb_channel          prb_top             flat
    func_aged            +0.9 (0)         +2.3 (0)         +6.6 (0)
    shift_aged        +4419.9 (0)       +508.8 (0)       +508.8 (0)

    hold at FF, fresh and with the aged clock derate, worst slack ps (failing endpoints)
    mode              prb_channel          prb_top             flat
    func                +10.9 (0)        +11.1 (0)        +10.9 (0)
    shift               +13.4 (0)        +11.1 (0)        +11.1 (0)
    func_aged            +6.0 (0)         +9.5 (0)         +5.9 (0)
    shift_aged          +11.1 (0)         +9.5 (0)         +9.5 (0)

    transitions at SS in func_aged, each level alone, pins over the bound
    level         data over 75 ps    worst  clock over 45 ps    worst
    prb_channel       0 of 130525     71.1         9 of 6317     61.6
    prb_top            0 of 92333     74.0         5 of 5272     54.5

    misses: 3
      prb_channel: 9 clock pins over 45 ps, worst 61.6 ps at clkbuf_2_2_0_clk_regs/A
      prb_top: 5 clock pins over 45 ps, worst 54.5 ps at clkbuf_leaf_3_clkbranch5_tile_net/A
      flat: FAIL, 10 failures, see flat/summary.rpt

Worst setup path, prb_channel, func_aged at SS
----------------------------------------------

From prb_channel/func_aged_slow.rpt (flow/common/timing_report.tcl at 5ad58b1)::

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

From prb_top/func_aged_slow.rpt (flow/common/timing_report.tcl at 5ad58b1)::

    Startpoint: res_ready (input port clocked by clk)
    Endpoint: u_pack.u_port.out_data[124]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    2.8   17.2    5.2    5.2 ^ clk (in)
         2   14.1   17.0   29.7   34.9 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   12.5   16.6   43.9   78.8 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   11.3   16.0   41.1  119.8 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   17.4   21.0   41.1  160.9 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   10.6   15.7   37.9  198.8 ^ clktrunk_east_1/Y (BUFx24_ASAP7_75t_L)
         4   23.1   25.1   40.3  239.1 ^ clktrunk_east_2/Y (BUFx24_ASAP7_75t_L)
         2    1.5   11.5   39.8  278.9 ^ clkbranch_column2/Y (BUFx12_ASAP7_75t_L)
         1    0.8   11.8   27.1  306.0 ^ clkbranch8_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    1.4   13.1   28.1  334.1 ^ clkbranch8_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    4.0   13.2   26.8  360.9 ^ clkbranch8_start/Y (BUFx12_ASAP7_75t_L)
         1    2.0   11.4   26.8  387.7 ^ clkbranch8_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.3   10.6   24.8  412.5 ^ clkbranch8_tile/Y (BUFx12_ASAP7_75t_L)
         4   10.4   20.8   29.7  442.2 ^ clkbuf_0_clkbranch8_tile_net/Y (BUFx12_ASAP7_75t_L)
        14   20.9   33.3   39.7  482.0 ^ clkbuf_2_1__f_clkbranch8_tile_net/Y (BUFx12_ASAP7_75t_L)
        10    6.0   18.4   41.9  523.8 ^ clkbuf_leaf_16_clkbranch8_tile_net/Y (BUFx8_ASAP7_75t_L)
                    18.5    0.5  524.3 ^ g_stream[3].u_bin_channel.out_data[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          440.0  964.3 v input external delay
         1    0.7   13.0    1.2  965.5 v res_ready (in)
         1    0.8    8.4   18.3  983.8 v input683/Y (BUFx3_ASAP7_75t_SL)
         1    2.7   21.2   36.2 1020.1 v hold45920/Y (BUFx2_ASAP7_75t_R)
         1    6.8   15.5   29.5 1049.6 v place35208/Y (BUFx24_ASAP7_75t_SL)
         2    5.5   36.1   27.4 1077.0 ^ _19855_/Y (NOR2x2_ASAP7_75t_SL)
         3    2.5   23.8   21.8 1098.8 v _19864_/Y (NOR2x2_ASAP7_75t_SL)
         1    1.5   12.1   24.5 1123.3 v rebuffer45750/Y (BUFx2_ASAP7_75t_SL)
         1    3.9   18.4   27.5 1150.7 v wire36301/Y (BUFx3_ASAP7_75t_L)
         4    5.2   14.5   28.1 1178.8 v place28296/Y (BUFx6f_ASAP7_75t_L)
         3    4.9   18.8   36.0 1214.9 v place28295/Y (BUFx5_ASAP7_75t_L)
         8    7.4   17.4   30.1 1244.9 v place28292/Y (BUFx6f_ASAP7_75t_L)
         1    1.2   24.0   56.4 1301.3 v _20331_/Y (OR3x1_ASAP7_75t_R)
         1    2.1   22.7   44.2 1345.5 v _20333_/Y (OA211x2_ASAP7_75t_SL)
         1    0.8   25.8   15.8 1361.3 ^ _20334_/Y (AOI21x1_ASAP7_75t_SL)
                    25.8    0.1 1361.4 ^ u_pack.u_port.out_data[124]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                1361.4   data arrival time

                          976.6  976.6   clock clk (rise edge)
                            0.0  976.6   clock source latency
         1    2.3   15.5    3.8  980.3 ^ clk (in)
         2   13.3   16.6   25.4 1005.7 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   11.6   16.3   37.2 1042.9 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   10.7   15.7   34.8 1077.7 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   16.3   20.2   35.0 1112.7 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   10.1   15.4   32.3 1145.0 ^ clktrunk_east_1/Y (BUFx24_ASAP7_75t_L)
         4   21.3   23.8   34.4 1179.3 ^ clktrunk_east_2/Y (BUFx24_ASAP7_75t_L)
         2    1.1   11.0   32.1 1211.4 ^ clkbranch_column3/Y (BUFx12_ASAP7_75t_L)
         1    0.6   11.2   23.1 1234.5 ^ clkbranch11_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    1.1   12.4   23.9 1258.4 ^ clkbranch11_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    7.9   18.0   24.7 1283.1 ^ clkbranch11_start/Y (BUFx12_ASAP7_75t_L)
         1    1.5   11.0   28.0 1311.1 ^ clkbranch11_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.0   10.3   21.3 1332.4 ^ clkbranch11_tile/Y (BUFx12_ASAP7_75t_L)
         4   11.1   21.2   26.1 1358.5 ^ clkbuf_0_clkbranch11_tile_net/Y (BUFx12_ASAP7_75t_L)
        11   11.2   21.5   31.1 1389.6 ^ clkbuf_2_3__f_clkbranch11_tile_net/Y (BUFx12_ASAP7_75t_L)
         8    5.3   17.0   30.1 1419.7 ^ clkbuf_leaf_13_clkbranch11_tile_net/Y (BUFx8_ASAP7_75t_L)
                    17.1    0.5 1420.3 ^ u_pack.u_port.out_data[124]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1390.3   clock uncertainty
                            0.0 1390.3   clock reconvergence pessimism
                          -26.6 1363.7   library setup time
                                1363.7   data required time
    -------------------------------------------------------------------------
                                1363.7   data required time
                                -1361.4   data arrival time
    -------------------------------------------------------------------------
                                   2.3   slack (MET)

Worst hold path, prb_channel, func_aged at FF
---------------------------------------------

From prb_channel/func_aged_fast.rpt (flow/common/timing_report.tcl at 5ad58b1)::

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

From prb_top/func_aged_fast.rpt (flow/common/timing_report.tcl at 5ad58b1)::

    Startpoint: g_stream[1].u_bin_port.g_skid.skid_valid$_SDFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_stream[1].u_bin_channel.out_data[2]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    2.7    8.7    2.3    2.3 ^ clk (in)
         2   14.0    9.0   14.7   17.1 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   12.3    9.8   26.1   43.2 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   11.2    9.5   24.1   67.3 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   17.2   12.0   23.7   91.1 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   11.3    9.3   21.8  112.9 ^ clktrunk_west_1/Y (BUFx24_ASAP7_75t_L)
         4   20.3   13.0   23.0  135.9 ^ clktrunk_west_2/Y (BUFx24_ASAP7_75t_L)
         4    2.3    7.0   21.8  157.8 ^ clkbranch_column0/Y (BUFx12_ASAP7_75t_L)
         1    0.5    5.9   13.8  171.5 ^ clkbranch1_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    1.2    6.7   13.8  185.3 ^ clkbranch1_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    5.4    8.0   13.7  199.0 ^ clkbranch1_start/Y (BUFx12_ASAP7_75t_L)
         1    1.7    6.2   15.6  214.6 ^ clkbranch1_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.2    5.9   12.9  227.5 ^ clkbranch1_tile/Y (BUFx12_ASAP7_75t_L)
         4   11.2   11.7   14.8  242.3 ^ clkbuf_0_clkbranch1_tile_net/Y (BUFx12_ASAP7_75t_L)
         8   12.5   12.2   18.3  260.5 ^ clkbuf_2_3_0_clkbranch1_tile_net/Y (BUFx12_ASAP7_75t_L)
        10    5.8    9.3   19.4  279.9 ^ clkbuf_leaf_15_clkbranch1_tile_net/Y (BUFx8_ASAP7_75t_L)
                     9.4    0.5  280.4 ^ g_stream[1].u_bin_port.g_skid.skid_valid$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.0   18.0   30.9  311.2 v g_stream[1].u_bin_port.g_skid.skid_valid$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
         1    1.1    6.3   16.2  327.4 v hold43806/Y (BUFx2_ASAP7_75t_R)
                     6.3    0.1  327.6 v g_stream[1].u_bin_channel.out_data[2]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                 327.6   data arrival time

                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    3.3    9.5    3.1    3.1 ^ clk (in)
         2   14.8    9.0   17.1   20.2 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   13.2   10.0   30.8   51.0 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   11.7    9.6   28.5   79.5 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   18.4   12.4   27.8  107.3 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   11.8    9.4   25.6  132.9 ^ clktrunk_west_1/Y (BUFx24_ASAP7_75t_L)
         4   22.0   13.7   26.9  159.8 ^ clktrunk_west_2/Y (BUFx24_ASAP7_75t_L)
         4    2.8    7.4   26.0  185.8 ^ clkbranch_column0/Y (BUFx12_ASAP7_75t_L)
         1    0.7    6.1   16.0  201.8 ^ clkbranch3_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    1.5    7.0   16.1  217.9 ^ clkbranch3_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    4.3    7.5   15.6  233.5 ^ clkbranch3_start/Y (BUFx12_ASAP7_75t_L)
         1    2.1    6.4   16.6  250.1 ^ clkbranch3_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.5    6.1   15.0  265.1 ^ clkbranch3_tile/Y (BUFx12_ASAP7_75t_L)
         8   20.1   17.4   18.7  283.8 ^ clkbuf_0_clkbranch3_tile_net/Y (BUFx12_ASAP7_75t_L)
        10   14.8   14.1   25.5  309.3 ^ clkbuf_3_2_0_clkbranch3_tile_net/Y (BUFx12_ASAP7_75t_L)
         8    8.7   11.6   22.9  332.2 ^ clkbuf_leaf_5_clkbranch3_tile_net/Y (BUFx8_ASAP7_75t_L)
                    11.8    0.7  332.9 ^ g_stream[1].u_bin_channel.out_data[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  340.9   clock uncertainty
                          -28.1  312.8   clock reconvergence pessimism
                            5.2  318.0   library hold time
                                 318.0   data required time
    -------------------------------------------------------------------------
                                 318.0   data required time
                                -327.6   data arrival time
    -------------------------------------------------------------------------
                                   9.5   slack (MET)

Flat timing of the top
----------------------

From flat/summary.rpt (scripts/flat_timing.tcl at 5ad58b1)::

    prb_top timed flat, with the netlist of prb_channel in every instance

    run                seconds   setup ps        TNS  fails    hold ps        TNS  fails
    func_slow              96       53.5        0.0      0       18.0        0.0      0
    func_aged_slow        112        6.6        0.0      0        9.5        0.0      0
    shift_slow             91      531.7        0.0      0       33.0        0.0      0
    shift_aged_slow        92      508.8        0.0      0       17.6        0.0      0
    func_fast             101      195.1        0.0      0       10.9        0.0      0
    func_aged_fast        104      176.1        0.0      0        5.9        0.0      0
    shift_fast             95      721.2        0.0      0       11.1        0.0      0
    shift_aged_fast        96      709.4        0.0      0        9.5        0.0      0

    FAIL, 10 failures
      func_aged_slow: clock transition inside u_channel0 61.6 ps, over the limit of 45 ps (u_channel0/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel1 61.6 ps, over the limit of 45 ps (u_channel1/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel2 61.6 ps, over the limit of 45 ps (u_channel2/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel3 61.6 ps, over the limit of 45 ps (u_channel3/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel4 61.6 ps, over the limit of 45 ps (u_channel4/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel5 61.6 ps, over the limit of 45 ps (u_channel5/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel6 61.6 ps, over the limit of 45 ps (u_channel6/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel7 61.6 ps, over the limit of 45 ps (u_channel7/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition, top's own 54.5 ps, over the limit of 45 ps (clkbuf_leaf_3_clkbranch5_tile_net/A)
      func_aged_slow: clock transition, flat 61.6 ps, over the limit of 45 ps (u_channel2/clkbuf_2_2_0_clk_regs/A)

Flat clock tree, func_aged at SS
--------------------------------

From flat/clock_tree.rpt (scripts/flat_timing.tcl at 5ad58b1)::

    clock tree, prb_top, mode func_aged, corner slow, late arrivals

    item                                         ps          bound status       where
    insertion clk                             550.4      600 limit pass         u_desc_route.u_port.g_skid.skid_data[22]$_DFFE_PP_/CLK
    skew clk                                   71.9      100 limit pass         u_desc_route.u_port.g_skid.skid_data[22]$_DFFE_PP_/CLK to u_channel4/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion reg_clk                          91.6      600 limit pass         u_regs.held_wdata[8]$_DFFE_PP_/CLK
    skew reg_clk                               11.2      100 limit pass         u_regs.held_wdata[8]$_DFFE_PP_/CLK to u_regs.port_rdata[7]$_SDFFE_PN0P_/CLK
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
    insertion inside u_channel5               245.5     294 budget pass         u_channel5/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel5                     55.1      60 budget pass         u_channel5/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel5/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel6               245.6     294 budget pass         u_channel6/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel6                     55.1      60 budget pass         u_channel6/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel6/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel7               245.5     294 budget pass         u_channel7/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel7                     55.1      60 budget pass         u_channel7/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel7/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion to the partition pins           290.1     306 budget pass         u_channel2
    skew between partition pins                 2.0      27 budget pass         u_channel2 to u_channel4
    clock transition inside u_channel0         61.6       45 limit over limit   u_channel0/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel1         61.6       45 limit over limit   u_channel1/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel2         61.6       45 limit over limit   u_channel2/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel3         61.6       45 limit over limit   u_channel3/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel4         61.6       45 limit over limit   u_channel4/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel5         61.6       45 limit over limit   u_channel5/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel6         61.6       45 limit over limit   u_channel6/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel7         61.6       45 limit over limit   u_channel7/clkbuf_2_2_0_clk_regs/A
    clock transition, top's own                54.5       45 limit over limit   clkbuf_leaf_3_clkbranch5_tile_net/A
    clock transition, flat                     61.6       45 limit over limit   u_channel2/clkbuf_2_2_0_clk_regs/A

    clk: 37527 sinks, latest u_desc_route.u_port.g_skid.skid_data[22]$_DFFE_PP_/CLK, earliest u_channel4/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    reg_clk: 89 sinks, latest u_regs.held_wdata[8]$_DFFE_PP_/CLK, earliest u_regs.port_rdata[7]$_SDFFE_PN0P_/CLK
    top's own clk registers: 3399, latest 550.4 ps at u_desc_route.u_port.g_skid.skid_data[22]$_DFFE_PP_/CLK, earliest 496.1 ps at u_desc_route.channel_up[5]$_SDFF_PN0_/CLK

Worst flat setup path, func_aged at SS
--------------------------------------

From flat/func_aged_slow_paths.rpt (scripts/flat_timing.tcl at 5ad58b1)::

    Startpoint: scan_in[24] (input port clocked by clk)
    Endpoint: u_channel2/bin_data_q[13]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                          509.0  509.0   clock network delay (propagated)
                          190.0  699.0 v input external delay
         1    1.3   13.9    2.1  701.1 v scan_in[24] (in)
         1    4.9   14.1   23.4  724.5 v input702/Y (BUFx6f_ASAP7_75t_L)
         1    1.6   11.1   31.6  756.1 v place34730/Y (BUFx3_ASAP7_75t_L)
         1    1.2    9.7   22.7  778.8 v place34729/Y (BUFx3_ASAP7_75t_L)
         1    3.7   16.7   30.3  809.1 v place34728/Y (BUFx5_ASAP7_75t_L)
         1    2.1   10.8   27.8  836.9 v wire45720/Y (BUFx4f_ASAP7_75t_L)
         1    1.2    9.1   19.3  856.2 v wire45824/Y (BUFx3_ASAP7_75t_SL)
         1    3.8   15.0   24.0  880.2 v wire45864/Y (BUFx4f_ASAP7_75t_L)
         1    6.5   22.1   31.4  911.5 v wire45863/Y (BUFx4f_ASAP7_75t_L)
         1    6.4   21.9   37.3  948.8 v wire45862/Y (BUFx4f_ASAP7_75t_L)
         1    1.8   12.0   33.7  982.4 v place34725/Y (BUFx3_ASAP7_75t_L)
         1    6.4   25.3   31.3 1013.7 v wire42401/Y (BUFx3_ASAP7_75t_L)
         1    6.4   23.8   32.1 1045.8 v wire42400/Y (BUFx3_ASAP7_75t_SL)
         1    1.0   12.8   41.5 1087.3 v u_channel2/hold19400/Y (BUFx2_ASAP7_75t_R)
         1    1.0   12.7   32.3 1119.5 v u_channel2/hold18467/Y (BUFx2_ASAP7_75t_R)
         1    1.1   12.9   32.4 1152.0 v u_channel2/hold19401/Y (BUFx2_ASAP7_75t_R)
         1    1.9   17.5   35.5 1187.5 v u_channel2/hold17262/Y (BUFx2_ASAP7_75t_R)
         1    0.9   12.2   34.2 1221.6 v u_channel2/hold19402/Y (BUFx2_ASAP7_75t_R)
         1    1.0   12.5   31.9 1253.6 v u_channel2/hold18468/Y (BUFx2_ASAP7_75t_R)
         1    1.0   12.8   32.2 1285.8 v u_channel2/hold13022/Y (BUFx2_ASAP7_75t_R)
         1    1.1   12.9   32.5 1318.3 v u_channel2/hold18469/Y (BUFx2_ASAP7_75t_R)
         1    1.9   17.3   35.2 1353.5 v u_channel2/hold17263/Y (BUFx2_ASAP7_75t_R)
                    17.4    0.6 1354.1 v u_channel2/bin_data_q[13]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                1354.1   data arrival time

                          976.6  976.6   clock clk (rise edge)
                          429.8 1406.3   clock network delay (propagated)
                          -30.0 1376.3   clock uncertainty
                            0.0 1376.3   clock reconvergence pessimism
                                1376.3 ^ u_channel2/bin_data_q[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          -15.6 1360.7   library setup time
                                1360.7   data required time
    -------------------------------------------------------------------------
                                1360.7   data required time
                                -1354.1   data arrival time
    -------------------------------------------------------------------------
                                   6.6   slack (MET)

Transitions, prb_channel, at SS
-------------------------------

From prb_channel/func_aged_slow_transitions.rpt (flow/common/timing_report.tcl at 5ad58b1)::

    prb_channel, func_aged at slow, layouts built at 5ad58b1 (runs/top_flat_margins.rst), report at 5ad58b1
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

From prb_top/func_aged_slow_transitions.rpt (flow/common/timing_report.tcl at 5ad58b1)::

    prb_top, func_aged at slow, layouts built at 5ad58b1 (runs/top_flat_margins.rst), report at 5ad58b1
    10_final.odb with prb_top.spef, worst of rise and fall
    data pins over 75 ps: 0 of 92333, worst 74.0 ps at place32829/A
    clock pins over 45 ps: 5 of 5272, worst 54.5 ps at clkbuf_leaf_3_clkbranch5_tile_net/A

    worst data pins
         74.0  place32829/A
         74.0  _20751_/B
         73.9  _21348_/C
         73.8  wire35789/A
         73.6  _16811_/B
         73.2  u_channel1/bin_data[9]
         73.1  wire35828/A
         72.5  wire35786/A
         72.5  place33081/A
         72.4  place31143/A

    worst clock pins
         54.5  clkbuf_leaf_3_clkbranch5_tile_net/A
         54.3  u_desc_route.channel_up[5]$_SDFF_PN0_/CLK
         53.3  clkbuf_leaf_25_clkbranch5_tile_net/A
         52.7  clkbuf_leaf_24_clkbranch5_tile_net/A
         51.9  clkbuf_leaf_23_clkbranch5_tile_net/A
         43.0  clkbuf_leaf_55_clkbranch10_tile_net/A
         42.9  clkbuf_leaf_54_clkbranch10_tile_net/A
         42.7  clkbuf_leaf_53_clkbranch10_tile_net/A
         42.5  clkbuf_leaf_24_clkbranch4_tile_net/A
         42.5  clkbuf_leaf_1_clkbranch10_tile_net/A
