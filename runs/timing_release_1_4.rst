Aged timing and transitions (built at c38f164 (release 1.4))
============================================================

Cut by scripts/timing_excerpts.py from the reports of ``make timing-reports``, which
flow/common/timing_report.tcl (each level alone, from its routed database) and
scripts/flat_timing.tcl (the top flat, from the routed netlists) wrote at c38f164 on the layouts
(built at c38f164 (release 1.4)). Rerun the cut rather than edit this file.

Summary
-------

From summary.rpt (scripts/timing_excerpts.py)::

    aged timing and transitions, layouts built at c38f164 (release 1.4), reports at c38f164

    setup at SS with OCV and aged derates, worst slack ps (failing endpoints)
    mode              prb_channel          prb_top             flat
    func_aged            +0.9 (0)        +13.5 (0)        +18.6 (0)
    shift_aged        +4419.9 (0)       +516.2 (0)       +516.2 (0)

    hold at FF, fresh and with the aged clock derate, worst slack ps (failing endpoints)
    mode              prb_channel          prb_top             flat
    func                +10.9 (0)        +10.8 (0)        +10.8 (0)
    shift               +13.4 (0)        +10.8 (0)        +10.8 (0)
    func_aged            +6.0 (0)        +10.0 (0)         +5.9 (0)
    shift_aged          +11.1 (0)        +10.0 (0)        +10.0 (0)

    transitions at SS in func_aged, each level alone, pins over the bound
    level         data over 75 ps    worst  clock over 45 ps    worst
    prb_channel       0 of 130525     71.1         9 of 6317     61.6
    prb_top            0 of 92287     74.9         0 of 5272     43.1

    misses: 2
      prb_channel: 9 clock pins over 45 ps, worst 61.6 ps at clkbuf_2_2_0_clk_regs/A
      flat: FAIL, 9 failures, see flat/summary.rpt

Worst setup path, prb_channel, func_aged at SS
----------------------------------------------

From prb_channel/func_aged_slow.rpt (flow/common/timing_report.tcl at c38f164)::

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

From prb_top/func_aged_slow.rpt (flow/common/timing_report.tcl at c38f164)::

    Startpoint: res_ready (input port clocked by clk)
    Endpoint: u_pack.u_port.out_data[53]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    2.8   17.1    5.2    5.2 ^ clk (in)
         2   15.4   17.7   29.8   34.9 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   14.8   17.6   46.1   81.0 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   11.5   16.4   44.2  125.2 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   17.4   21.0   41.4  166.6 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   10.9   15.9   38.2  204.8 ^ clktrunk_west_1/Y (BUFx24_ASAP7_75t_L)
         4   20.6   23.4   39.9  244.7 ^ clktrunk_west_2/Y (BUFx24_ASAP7_75t_L)
         2    1.3   11.2   38.2  283.0 ^ clkbranch_column1/Y (BUFx12_ASAP7_75t_L)
         1    0.7   11.5   26.8  309.8 ^ clkbranch5_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    1.3   13.0   27.8  337.6 ^ clkbranch5_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    6.9   16.6   28.2  365.7 ^ clkbranch5_start/Y (BUFx12_ASAP7_75t_L)
         1    2.4   11.7   30.6  396.4 ^ clkbranch5_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.3   10.6   25.1  421.5 ^ clkbranch5_tile/Y (BUFx12_ASAP7_75t_L)
         2    6.2   15.8   27.3  448.8 ^ clkbuf_0_clkbranch5_tile_net/Y (BUFx12_ASAP7_75t_L)
        14   22.4   34.7   38.1  486.9 ^ clkbuf_1_1__f_clkbranch5_tile_net/Y (BUFx12_ASAP7_75t_L)
        10    6.2   18.8   42.0  528.9 ^ clkbuf_leaf_9_clkbranch5_tile_net/Y (BUFx8_ASAP7_75t_L)
                    18.9    0.9  529.8 ^ u_desc_route.route_data[48]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          440.0  969.8 v input external delay
         1    0.7   13.0    1.2  971.0 v res_ready (in)
         1    2.9   13.2   21.7  992.6 v input683/Y (BUFx3_ASAP7_75t_SL)
         1    6.8   14.5   32.8 1025.5 v place35208/Y (BUFx24_ASAP7_75t_L)
         2    5.5   36.0   27.2 1052.7 ^ _19855_/Y (NOR2x2_ASAP7_75t_SL)
         3    2.4   23.7   21.6 1074.3 v _19864_/Y (NOR2x2_ASAP7_75t_SL)
         1    1.9    9.3   24.9 1099.2 v rebuffer45741/Y (BUFx6f_ASAP7_75t_L)
         1    4.2   17.3   22.5 1121.8 v wire36300/Y (BUFx3_ASAP7_75t_SL)
         9   12.1   21.9   36.1 1157.9 v place28301/Y (BUFx10_ASAP7_75t_L)
        13   10.7   17.8   37.3 1195.2 v place28300/Y (BUFx24_ASAP7_75t_SL)
        47   32.2   28.4   28.6 1223.7 v wire45826/Y (BUFx16f_ASAP7_75t_SL)
         1    0.9   20.2   71.1 1294.8 v _20586_/Y (OR3x1_ASAP7_75t_R)
         1    2.0   22.6   42.7 1337.5 v _20587_/Y (OA211x2_ASAP7_75t_SL)
         1    0.6   24.7   14.5 1352.0 ^ _20588_/Y (AOI21x1_ASAP7_75t_SL)
                    24.7    0.0 1352.1 ^ u_pack.u_port.out_data[53]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                1352.1   data arrival time

                          976.6  976.6   clock clk (rise edge)
                            0.0  976.6   clock source latency
         1    2.2   15.5    3.7  980.3 ^ clk (in)
         2   14.5   17.3   25.5 1005.8 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   13.9   17.2   39.1 1044.9 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   11.0   16.1   37.6 1082.5 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   16.2   20.1   35.3 1117.8 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   10.9   16.0   32.7 1150.4 ^ clktrunk_east_1/Y (BUFx24_ASAP7_75t_L)
         4   20.6   23.2   34.2 1184.6 ^ clktrunk_east_2/Y (BUFx24_ASAP7_75t_L)
         2    1.1   10.9   32.2 1216.8 ^ clkbranch_column3/Y (BUFx12_ASAP7_75t_L)
         1    0.6   11.3   23.1 1240.0 ^ clkbranch10_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    1.0   12.2   23.7 1263.7 ^ clkbranch10_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    1.4   10.7   21.6 1285.3 ^ clkbranch10_start/Y (BUFx12_ASAP7_75t_L)
         1    1.0   10.3   21.1 1306.5 ^ clkbranch10_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.3   10.7   21.1 1327.6 ^ clkbranch10_tile/Y (BUFx12_ASAP7_75t_L)
         4    9.8   19.8   25.8 1353.3 ^ clkbuf_0_clkbranch10_tile_net/Y (BUFx12_ASAP7_75t_L)
        16   18.7   30.6   32.9 1386.2 ^ clkbuf_2_1__f_clkbranch10_tile_net/Y (BUFx12_ASAP7_75t_L)
        11    5.4   17.4   35.3 1421.6 ^ clkbuf_leaf_8_clkbranch10_tile_net/Y (BUFx8_ASAP7_75t_L)
                    17.4    0.2 1421.7 ^ u_pack.u_port.out_data[53]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1391.7   clock uncertainty
                            0.0 1391.7   clock reconvergence pessimism
                          -26.2 1365.5   library setup time
                                1365.5   data required time
    -------------------------------------------------------------------------
                                1365.5   data required time
                                -1352.1   data arrival time
    -------------------------------------------------------------------------
                                  13.5   slack (MET)

Worst hold path, prb_channel, func_aged at FF
---------------------------------------------

From prb_channel/func_aged_fast.rpt (flow/common/timing_report.tcl at c38f164)::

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

From prb_top/func_aged_fast.rpt (flow/common/timing_report.tcl at c38f164)::

    Startpoint: u_desc_route.space_count[1][7]$_SDFF_PN1_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_desc_route.u_port.g_skid.skid_data[12]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    2.7    8.7    2.3    2.3 ^ clk (in)
         2   15.2    9.0   14.8   17.1 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         1    0.6    6.6   25.9   42.9 ^ clkbranch_clktrunk_down_1/Y (BUFx12_ASAP7_75t_L)
         1    0.5    5.8   13.5   56.4 ^ clkbranch7_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    0.5    5.8   13.2   69.6 ^ clkbranch7_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    0.7    6.1   13.4   83.0 ^ clkbranch7_start_delay2/Y (BUFx4_ASAP7_75t_L)
         1    0.6    6.0   13.4   96.4 ^ clkbranch7_start_delay3/Y (BUFx4_ASAP7_75t_L)
         1    0.8    6.2   13.5  109.9 ^ clkbranch7_start_delay4/Y (BUFx4_ASAP7_75t_L)
         1    0.7    6.0   13.5  123.4 ^ clkbranch7_start_delay5/Y (BUFx4_ASAP7_75t_L)
         1    0.7    6.1   13.5  136.9 ^ clkbranch7_start_delay6/Y (BUFx4_ASAP7_75t_L)
         1    0.6    6.0   13.5  150.4 ^ clkbranch7_start_delay7/Y (BUFx4_ASAP7_75t_L)
         1    0.5    5.8   13.3  163.7 ^ clkbranch7_start_delay8/Y (BUFx4_ASAP7_75t_L)
         1    0.6    6.0   13.3  177.0 ^ clkbranch7_start_delay9/Y (BUFx4_ASAP7_75t_L)
         1    0.6    6.0   13.4  190.4 ^ clkbranch7_start_delay10/Y (BUFx4_ASAP7_75t_L)
         1    1.2    6.7   13.8  204.2 ^ clkbranch7_start_delay11/Y (BUFx4_ASAP7_75t_L)
         1    3.9    7.3   13.4  217.6 ^ clkbranch7_start/Y (BUFx12_ASAP7_75t_L)
         1    1.7    6.2   14.0  231.6 ^ clkbranch7_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.2    6.0   12.9  244.4 ^ clkbranch7_tile/Y (BUFx12_ASAP7_75t_L)
         8   14.7   13.8   15.4  259.9 ^ clkbuf_0_clkbranch7_tile_net/Y (BUFx12_ASAP7_75t_L)
        14   11.3   11.7   19.4  279.2 ^ clkbuf_3_1_0_clkbranch7_tile_net/Y (BUFx12_ASAP7_75t_L)
                    14.6    2.9  282.1 ^ u_desc_route.space_count[1][7]$_SDFF_PN1_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.4   15.0   30.0  312.1 v u_desc_route.space_count[1][7]$_SDFF_PN1_/QN (SDFHx1_ASAP7_75t_L)
                    15.0    0.1  312.2 v u_desc_route.u_port.g_skid.skid_data[12]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                 312.2   data arrival time

                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    3.3    9.5    3.1    3.1 ^ clk (in)
         2   16.0    9.1   17.2   20.2 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         1    0.7    6.8   30.5   50.7 ^ clkbranch_clktrunk_down_1/Y (BUFx12_ASAP7_75t_L)
         1    0.6    6.0   15.6   66.3 ^ clkbranch7_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    0.6    6.0   15.3   81.7 ^ clkbranch7_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    0.8    6.2   15.5   97.2 ^ clkbranch7_start_delay2/Y (BUFx4_ASAP7_75t_L)
         1    0.8    6.2   15.6  112.7 ^ clkbranch7_start_delay3/Y (BUFx4_ASAP7_75t_L)
         1    0.9    6.3   15.7  128.4 ^ clkbranch7_start_delay4/Y (BUFx4_ASAP7_75t_L)
         1    0.8    6.2   15.7  144.1 ^ clkbranch7_start_delay5/Y (BUFx4_ASAP7_75t_L)
         1    0.9    6.3   15.7  159.7 ^ clkbranch7_start_delay6/Y (BUFx4_ASAP7_75t_L)
         1    0.8    6.2   15.6  175.4 ^ clkbranch7_start_delay7/Y (BUFx4_ASAP7_75t_L)
         1    0.6    6.0   15.4  190.8 ^ clkbranch7_start_delay8/Y (BUFx4_ASAP7_75t_L)
         1    0.8    6.2   15.5  206.3 ^ clkbranch7_start_delay9/Y (BUFx4_ASAP7_75t_L)
         1    0.7    6.1   15.5  221.8 ^ clkbranch7_start_delay10/Y (BUFx4_ASAP7_75t_L)
         1    1.5    7.0   16.1  237.9 ^ clkbranch7_start_delay11/Y (BUFx4_ASAP7_75t_L)
         1    4.2    7.4   15.5  253.4 ^ clkbranch7_start/Y (BUFx12_ASAP7_75t_L)
         1    2.0    6.4   16.3  269.7 ^ clkbranch7_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.5    6.1   14.9  284.6 ^ clkbranch7_tile/Y (BUFx12_ASAP7_75t_L)
         8   17.0   15.3   18.1  302.8 ^ clkbuf_0_clkbranch7_tile_net/Y (BUFx12_ASAP7_75t_L)
        18   14.1   13.6   22.8  325.6 ^ clkbuf_3_3_0_clkbranch7_tile_net/Y (BUFx12_ASAP7_75t_L)
                    19.5    4.8  330.4 ^ u_desc_route.u_port.g_skid.skid_data[12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  338.4   clock uncertainty
                          -42.9  295.5   clock reconvergence pessimism
                            6.6  302.1   library hold time
                                 302.1   data required time
    -------------------------------------------------------------------------
                                 302.1   data required time
                                -312.2   data arrival time
    -------------------------------------------------------------------------
                                  10.0   slack (MET)

Flat timing of the top
----------------------

From flat/summary.rpt (scripts/flat_timing.tcl at c38f164)::

    prb_top timed flat, with the netlist of prb_channel in every instance

    run                seconds   setup ps        TNS  fails    hold ps        TNS  fails
    func_slow             106       62.0        0.0      0       18.0        0.0      0
    func_aged_slow        119       18.6        0.0      0        9.4        0.0      0
    shift_slow             98      538.8        0.0      0       26.6        0.0      0
    shift_aged_slow        98      516.2        0.0      0        9.4        0.0      0
    func_fast             109      209.7        0.0      0       10.8        0.0      0
    func_aged_fast        112      190.1        0.0      0        5.9        0.0      0
    shift_fast             99      724.8        0.0      0       10.8        0.0      0
    shift_aged_fast       103      713.2        0.0      0       10.0        0.0      0

    FAIL, 9 failures
      func_aged_slow: clock transition inside u_channel0 61.6 ps, over the limit of 45 ps (u_channel0/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel1 61.6 ps, over the limit of 45 ps (u_channel1/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel2 61.6 ps, over the limit of 45 ps (u_channel2/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel3 61.6 ps, over the limit of 45 ps (u_channel3/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel4 61.6 ps, over the limit of 45 ps (u_channel4/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel5 61.6 ps, over the limit of 45 ps (u_channel5/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel6 61.6 ps, over the limit of 45 ps (u_channel6/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel7 61.6 ps, over the limit of 45 ps (u_channel7/clkbuf_2_2_0_clk_regs/A)
      func_aged_slow: clock transition, flat 61.6 ps, over the limit of 45 ps (u_channel6/clkbuf_2_2_0_clk_regs/A)

Flat clock tree, func_aged at SS
--------------------------------

From flat/clock_tree.rpt (scripts/flat_timing.tcl at c38f164)::

    clock tree, prb_top, mode func_aged, corner slow, late arrivals

    item                                         ps          bound status       where
    insertion clk                             552.7      600 limit pass         u_regs.access_wdata[20]$_DFFE_PP_/CLK
    skew clk                                   69.3      100 limit pass         u_regs.access_wdata[20]$_DFFE_PP_/CLK to u_channel0/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion reg_clk                          91.0      600 limit pass         u_regs.held_wdata[8]$_DFFE_PP_/CLK
    skew reg_clk                               10.7      100 limit pass         u_regs.held_wdata[8]$_DFFE_PP_/CLK to u_regs.port_rdata[7]$_SDFFE_PN0P_/CLK
    insertion inside u_channel0               245.4     294 budget pass         u_channel0/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel0                     55.1      60 budget pass         u_channel0/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel0/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel1               245.5     294 budget pass         u_channel1/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel1                     55.1      60 budget pass         u_channel1/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel1/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel2               245.6     294 budget pass         u_channel2/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel2                     55.1      60 budget pass         u_channel2/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel2/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel3               245.5     294 budget pass         u_channel3/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel3                     55.1      60 budget pass         u_channel3/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel3/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel4               245.6     294 budget pass         u_channel4/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel4                     55.1      60 budget pass         u_channel4/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel4/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel5               245.5     294 budget pass         u_channel5/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel5                     55.1      60 budget pass         u_channel5/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel5/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel6               245.6     294 budget pass         u_channel6/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel6                     55.1      60 budget pass         u_channel6/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel6/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion inside u_channel7               245.5     294 budget pass         u_channel7/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK
    skew inside u_channel7                     55.1      60 budget pass         u_channel7/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK to u_channel7/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    insertion to the partition pins           295.0     306 budget pass         u_channel6
    skew between partition pins                 1.9      27 budget pass         u_channel6 to u_channel0
    clock transition inside u_channel0         61.6       45 limit over limit   u_channel0/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel1         61.6       45 limit over limit   u_channel1/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel2         61.6       45 limit over limit   u_channel2/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel3         61.6       45 limit over limit   u_channel3/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel4         61.6       45 limit over limit   u_channel4/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel5         61.6       45 limit over limit   u_channel5/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel6         61.6       45 limit over limit   u_channel6/clkbuf_2_2_0_clk_regs/A
    clock transition inside u_channel7         61.6       45 limit over limit   u_channel7/clkbuf_2_2_0_clk_regs/A
    clock transition, top's own                43.1       45 limit pass         clkbuf_leaf_55_clkbranch10_tile_net/A
    clock transition, flat                     61.6       45 limit over limit   u_channel6/clkbuf_2_2_0_clk_regs/A

    clk: 37527 sinks, latest u_regs.access_wdata[20]$_DFFE_PP_/CLK, earliest u_channel0/u_store.ram_wdata[323]$_DFFE_PP_/CLK
    reg_clk: 89 sinks, latest u_regs.held_wdata[8]$_DFFE_PP_/CLK, earliest u_regs.port_rdata[7]$_SDFFE_PN0P_/CLK
    top's own clk registers: 3399, latest 552.7 ps at u_regs.access_wdata[20]$_DFFE_PP_/CLK, earliest 514.3 ps at g_stream[0].u_bin_port.out_data[27]$_DFFE_PP_/CLK

Worst flat setup path, func_aged at SS
--------------------------------------

From flat/func_aged_slow_paths.rpt (scripts/flat_timing.tcl at c38f164)::

    Startpoint: u_channel4/u_cfg.span_count[8]$_SDFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_channel4/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                          427.5  427.5   clock network delay (propagated)
                    18.2    0.0  427.5 ^ u_channel4/u_cfg.span_count[8]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
         3    1.9   36.5   61.9  489.3 v u_channel4/u_cfg.span_count[8]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
         1    0.6   11.0   34.2  523.5 v u_channel4/hold14692/Y (BUFx2_ASAP7_75t_R)
                    11.0    0.0  523.6 v u_channel4/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                 523.6   data arrival time

                            0.0    0.0   clock clk (rise edge)
                          538.9  538.9   clock network delay (propagated)
                            8.0  546.9   clock uncertainty
                          -43.6  503.3   clock reconvergence pessimism
                                 503.3 ^ u_channel4/u_cfg.g_phase[3].g_word[0].g_odd.odd_tap[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                           10.9  514.1   library hold time
                                 514.1   data required time
    -------------------------------------------------------------------------
                                 514.1   data required time
                                -523.6   data arrival time
    -------------------------------------------------------------------------
                                   9.4   slack (MET)

Transitions, prb_channel, at SS
-------------------------------

From prb_channel/func_aged_slow_transitions.rpt (flow/common/timing_report.tcl at c38f164)::

    prb_channel, func_aged at slow, layouts built at c38f164 (release 1.4), report at c38f164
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

From prb_top/func_aged_slow_transitions.rpt (flow/common/timing_report.tcl at c38f164)::

    prb_top, func_aged at slow, layouts built at c38f164 (release 1.4), report at c38f164
    10_final.odb with prb_top.spef, worst of rise and fall
    data pins over 75 ps: 0 of 92287, worst 74.9 ps at place28748/A
    clock pins over 45 ps: 0 of 5272, worst 43.1 ps at clkbuf_leaf_55_clkbranch10_tile_net/A

    worst data pins
         74.9  place28748/A
         74.5  u_channel1/bin_data[9]
         74.1  wire36103/A
         74.1  _20751_/B
         74.1  _14051_/A
         74.1  _21348_/C
         74.0  place32829/A
         73.6  _16811_/B
         73.2  place30045/A
         73.0  place32722/A

    worst clock pins
         43.1  clkbuf_leaf_55_clkbranch10_tile_net/A
         43.0  clkbuf_leaf_54_clkbranch10_tile_net/A
         42.8  clkbuf_leaf_53_clkbranch10_tile_net/A
         42.6  clkbuf_leaf_1_clkbranch10_tile_net/A
         42.6  clkbuf_leaf_52_clkbranch10_tile_net/A
         42.6  clkbuf_leaf_0_clkbranch10_tile_net/A
         41.9  clkbuf_leaf_51_clkbranch10_tile_net/A
         41.5  clkbuf_leaf_50_clkbranch10_tile_net/A
         41.4  clkbuf_leaf_3_clkbranch5_tile_net/A
         41.2  clkbuf_leaf_25_clkbranch5_tile_net/A
