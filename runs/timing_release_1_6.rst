Aged timing and transitions (of release 1.6 (ba298f0))
======================================================

Cut by scripts/timing_excerpts.py from the reports of ``make timing-reports``, which
flow/common/timing_report.tcl (each level alone, from its routed database) and
scripts/flat_timing.tcl (the top flat, from the routed netlists) wrote at ba298f0 on the layouts
(of release 1.6 (ba298f0)). Rerun the cut rather than edit this file.

Summary
-------

From summary.rpt (scripts/timing_excerpts.py)::

    aged timing and transitions, layouts of release 1.6 (ba298f0), reports at ba298f0

    setup at SS with OCV and aged derates, worst slack ps (failing endpoints)
    mode              prb_channel          prb_top             flat
    func_aged           +22.9 (0)        +13.7 (0)        +12.9 (0)
    shift_aged        +4467.8 (0)       +548.8 (0)       +548.8 (0)

    hold at FF, fresh and with the aged clock derate, worst slack ps (failing endpoints)
    mode              prb_channel          prb_top             flat
    func                 +9.5 (0)        +10.8 (0)         +9.5 (0)
    shift                +9.5 (0)        +10.8 (0)         +9.5 (0)
    func_aged            +7.1 (0)        +10.0 (0)         +7.1 (0)
    shift_aged           +7.1 (0)        +10.0 (0)         +7.1 (0)

    transitions at SS in func_aged, each level alone, pins over the bound
    level         data over 75 ps    worst  clock over 45 ps    worst
    prb_channel       0 of 132607     72.9         2 of 6409     47.5
    prb_top            0 of 93763     74.5         0 of 5327     43.8

    misses: 2
      prb_channel: 2 clock pins over 45 ps, worst 47.5 ps at clkbuf_5_31_0_clk_regs/A
      flat: FAIL, 9 failures, see flat/summary.rpt

Worst setup path, prb_channel, func_aged at SS
----------------------------------------------

From prb_channel/func_aged_slow.rpt (flow/common/timing_report.tcl at ba298f0)::

    Startpoint: u_accumulate.add_select_low[0]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_store.ram_wdata[442]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         2    7.8   33.7   16.2   16.2 ^ clk (in)
         1   10.5   15.7   29.5   45.8 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_L)
         4   26.9   28.3   45.7   91.5 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
         8   22.4   24.8   49.0  140.4 ^ clkbuf_2_2_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        13   18.6   29.2   42.8  183.2 ^ clkbuf_5_20_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        11    7.4   20.5   39.1  222.3 ^ clkbuf_leaf_112_clk_regs/Y (BUFx8_ASAP7_75t_L)
                    20.6    0.8  223.1 ^ u_accumulate.add_select_low[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.8   35.7   72.4  295.5 v u_accumulate.add_select_low[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        13   14.6   27.4   29.9  325.4 v place11731/Y (BUFx6f_ASAP7_75t_SL)
         9   10.7   29.3   42.3  367.7 v place11730/Y (BUFx4f_ASAP7_75t_SL)
         8    8.1   30.1   47.0  414.7 v place11727/Y (BUFx3_ASAP7_75t_L)
         1    0.6   14.5   48.1  462.8 v _50951_/Y (OA22x2_ASAP7_75t_R)
         3    2.7   24.1   27.0  489.8 v _50952_/Y (AND4x1_ASAP7_75t_SL)
         1    0.6   13.2   41.4  531.3 v _50954_/Y (OR2x2_ASAP7_75t_R)
         2    2.4   19.1   33.0  564.3 v _50955_/Y (OA31x2_ASAP7_75t_SL)
         2    1.9   17.1   33.9  598.2 v _50961_/Y (MAJx2_ASAP7_75t_SL)
         2    2.5   19.2   32.3  630.5 v _50962_/Y (MAJx2_ASAP7_75t_SL)
         2    2.9   20.5   36.6  667.1 v _50972_/Y (MAJx2_ASAP7_75t_SL)
         5    4.5   27.2   41.0  708.1 v _50973_/Y (MAJx2_ASAP7_75t_SL)
         1    1.0   11.0   29.9  738.0 v rebuffer19229/Y (BUFx2_ASAP7_75t_L)
         2    2.0   22.4   50.2  788.2 v _51091_/Y (MAJx2_ASAP7_75t_R)
         2    1.6   19.3   49.9  838.1 v _51111_/Y (XOR2x2_ASAP7_75t_R)
         1    0.6   17.8   38.2  876.3 v _51115_/Y (OA211x2_ASAP7_75t_SL)
         1    1.2   12.9   26.6  902.9 v _51116_/Y (OA21x2_ASAP7_75t_SL)
         2    2.8   51.9   34.3  937.1 ^ _51117_/Y (AOI21x1_ASAP7_75t_R)
         4    7.3   45.3   43.1  980.2 ^ _51125_/Y (AO21x2_ASAP7_75t_SL)
         3   13.9   36.7   40.1 1020.3 ^ place7862/Y (BUFx6f_ASAP7_75t_L)
         3    6.4   20.0   38.5 1058.8 ^ place7861/Y (BUFx6f_ASAP7_75t_L)
         1    0.6   13.7   38.9 1097.7 ^ _53020_/Y (OA21x2_ASAP7_75t_R)
                    13.7    0.0 1097.7 ^ u_store.ram_wdata[442]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                1097.7   data arrival time

                          976.6  976.6   clock clk (rise edge)
                            0.0  976.6   clock source latency
         2    6.9   30.6   13.1  989.7 ^ clk (in)
         1    9.9   15.1   24.9 1014.6 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_L)
         4   24.6   26.6   38.6 1053.2 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
         8   24.0   26.0   32.5 1085.7 ^ clkbuf_2_3_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        10   19.7   22.2   43.9 1129.6 ^ clkbuf_5_30_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        10    5.1   16.4   29.9 1159.6 ^ clkbuf_leaf_169_clk_regs/Y (BUFx8_ASAP7_75t_L)
                    16.4    0.2 1159.8 ^ u_store.ram_wdata[442]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1129.8   clock uncertainty
                           14.8 1144.6   clock reconvergence pessimism
                          -24.0 1120.7   library setup time
                                1120.7   data required time
    -------------------------------------------------------------------------
                                1120.7   data required time
                                -1097.7   data arrival time
    -------------------------------------------------------------------------
                                  22.9   slack (MET)

Worst setup path, prb_top, func_aged at SS
------------------------------------------

From prb_top/func_aged_slow.rpt (flow/common/timing_report.tcl at ba298f0)::

    Startpoint: bin_valid[0] (input port clocked by clk)
    Endpoint: g_stream[0].u_bin_port.out_data[5]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    2.8   17.1    5.2    5.2 ^ clk (in)
         2   15.8   18.2   29.9   35.1 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   12.6   16.8   46.0   81.0 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   11.7   16.2   41.2  122.2 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   18.1   21.5   41.9  164.1 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   12.5   16.5   38.0  202.2 ^ clktrunk_east_1/Y (BUFx24_ASAP7_75t_L)
         4   24.6   26.2   42.9  245.1 ^ clktrunk_east_2/Y (BUFx24_ASAP7_75t_L)
         2    1.3   11.3   38.5  283.6 ^ clkbranch_column3/Y (BUFx12_ASAP7_75t_L)
         1    0.6   11.2   26.6  310.2 ^ clkbranch10_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    1.2   12.8   27.7  337.8 ^ clkbranch10_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    1.7   11.1   25.3  363.1 ^ clkbranch10_start/Y (BUFx12_ASAP7_75t_L)
         1    1.5   10.8   24.8  388.0 ^ clkbranch10_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.7   11.0   24.8  412.8 ^ clkbranch10_tile/Y (BUFx12_ASAP7_75t_L)
         4    9.9   20.1   29.7  442.5 ^ clkbuf_0_clkbranch10_tile_net/Y (BUFx12_ASAP7_75t_L)
        14   22.5   34.6   40.2  482.8 ^ clkbuf_2_3__f_clkbranch10_tile_net/Y (BUFx12_ASAP7_75t_L)
        10    6.5   19.1   42.2  525.0 ^ clkbuf_leaf_26_clkbranch10_tile_net/Y (BUFx8_ASAP7_75t_L)
                    19.1    0.4  525.4 ^ u_regs.g_channel[3].data[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          390.0  915.4 v input external delay
         1    0.7   12.9    1.2  916.5 v bin_valid[0] (in)
         1    0.8    8.7   22.1  938.6 v input605/Y (BUFx3_ASAP7_75t_L)
         1    0.7   11.2   29.5  968.2 v hold41942/Y (BUFx2_ASAP7_75t_R)
         1    1.3   14.4   32.8 1000.9 v hold41907/Y (BUFx2_ASAP7_75t_R)
         1    1.0   12.5   32.9 1033.9 v hold41883/Y (BUFx2_ASAP7_75t_R)
         2    1.6   16.0   34.4 1068.3 v hold41908/Y (BUFx2_ASAP7_75t_R)
         2    2.6   17.5   30.5 1098.8 v place33914/Y (BUFx2_ASAP7_75t_L)
         2    3.2   24.0   42.0 1140.7 v hold41884/Y (BUFx2_ASAP7_75t_R)
         5    6.1   42.7   26.3 1167.0 ^ _22278_/Y (NAND2x2_ASAP7_75t_SL)
        27   15.2   25.0   32.2 1199.2 ^ place26731/Y (BUFx12f_ASAP7_75t_L)
         1    0.5   17.4   49.6 1248.9 ^ _22389_/Y (AO22x1_ASAP7_75t_R)
         1    0.7   11.4   29.1 1278.0 ^ hold41817/Y (BUFx2_ASAP7_75t_R)
         1    0.6   16.7   28.7 1306.6 ^ _22391_/Y (AO21x1_ASAP7_75t_R)
         1    0.9   12.6   29.5 1336.1 ^ hold41818/Y (BUFx2_ASAP7_75t_R)
                    12.6    0.1 1336.3 ^ g_stream[0].u_bin_port.out_data[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                1336.3   data arrival time

                          976.6  976.6   clock clk (rise edge)
                            0.0  976.6   clock source latency
         1    2.3   15.5    3.7  980.3 ^ clk (in)
         2   14.9   17.8   25.6 1005.9 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   11.8   16.5   39.0 1044.9 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   11.2   15.9   34.9 1079.8 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   16.9   20.6   35.8 1115.6 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   10.6   15.7   33.0 1148.6 ^ clktrunk_west_1/Y (BUFx24_ASAP7_75t_L)
         4   20.3   23.1   34.8 1183.5 ^ clktrunk_west_2/Y (BUFx24_ASAP7_75t_L)
         4    2.1   11.9   33.1 1216.6 ^ clkbranch_column0/Y (BUFx12_ASAP7_75t_L)
         1    1.0   12.2   24.1 1240.7 ^ clkbranch1_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    8.4   18.7   24.7 1265.4 ^ clkbranch1_start/Y (BUFx12_ASAP7_75t_L)
         1    4.0   13.4   30.5 1295.9 ^ clkbranch1_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    0.9   10.3   23.0 1319.0 ^ clkbranch1_tile/Y (BUFx12_ASAP7_75t_L)
         4    9.5   20.1   25.0 1343.9 ^ clkbuf_0_clkbranch1_tile_net/Y (BUFx12_ASAP7_75t_L)
         4    6.2   15.9   29.9 1373.8 ^ clkbuf_2_2_0_clkbranch1_tile_net/Y (BUFx12_ASAP7_75t_L)
        10    7.7   17.3   27.6 1401.4 ^ clkbuf_4_9__f_clkbranch1_tile_net/Y (BUFx12_ASAP7_75t_L)
                    18.2    1.9 1403.3 ^ g_stream[0].u_bin_port.out_data[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1373.3   clock uncertainty
                            0.0 1373.3   clock reconvergence pessimism
                          -23.4 1349.9   library setup time
                                1349.9   data required time
    -------------------------------------------------------------------------
                                1349.9   data required time
                                -1336.3   data arrival time
    -------------------------------------------------------------------------
                                  13.7   slack (MET)

Worst hold path, prb_channel, func_aged at FF
---------------------------------------------

From prb_channel/func_aged_fast.rpt (flow/common/timing_report.tcl at ba298f0)::

    Startpoint: u_interpolate.g_total[0].lane_products[80]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_interpolate.g_total[0].lane_products[72]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         2    7.6   16.7    8.2    8.2 ^ clk (in)
         1   10.4    7.2   14.0   22.2 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_L)
         4   26.5   15.4   26.5   48.7 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
         8   21.1   13.6   29.2   77.9 ^ clkbuf_2_1_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        14   18.3   15.9   20.8   98.7 ^ clkbuf_5_15_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
         7    8.0   11.2   19.8  118.6 ^ clkbuf_leaf_223_clk_regs/Y (BUFx8_ASAP7_75t_L)
                    11.7    1.2  119.8 ^ u_interpolate.g_total[0].lane_products[80]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.9   17.5   30.8  150.6 v u_interpolate.g_total[0].lane_products[80]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                    17.5    0.3  151.0 v u_interpolate.g_total[0].lane_products[72]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                 151.0   data arrival time

                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         2    8.5   18.2   10.0   10.0 ^ clk (in)
         1   10.9    7.3   16.4   26.4 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_L)
         4   28.7   16.2   31.3   57.7 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
         8   29.2   15.7   23.1   80.8 ^ clkbuf_2_3_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
         8   17.3   15.8   32.2  113.0 ^ clkbuf_5_27_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
         7    7.6   11.0   25.9  138.9 ^ clkbuf_leaf_180_clk_regs/Y (BUFx8_ASAP7_75t_L)
                    11.2    1.0  139.9 ^ u_interpolate.g_total[0].lane_products[72]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  147.9   clock uncertainty
                           -9.0  138.9   clock reconvergence pessimism
                            5.0  143.9   library hold time
                                 143.9   data required time
    -------------------------------------------------------------------------
                                 143.9   data required time
                                -151.0   data arrival time
    -------------------------------------------------------------------------
                                   7.1   slack (MET)

Worst hold path, prb_top, func_aged at FF
-----------------------------------------

From prb_top/func_aged_fast.rpt (flow/common/timing_report.tcl at ba298f0)::

    Startpoint: g_stream[6].g_bin_spine[0].u_bin_spine.out_valid$_SDFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_stream[6].g_bin_spine[0].u_bin_spine.out_data[24]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    2.7    8.7    2.3    2.3 ^ clk (in)
         2   15.6    9.2   14.8   17.1 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   12.5   10.0   27.6   44.7 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   11.6    9.5   24.2   68.9 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   17.8   12.3   24.3   93.2 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   11.1    9.3   22.2  115.3 ^ clktrunk_west_1/Y (BUFx24_ASAP7_75t_L)
         4   21.7   13.6   23.2  138.6 ^ clktrunk_west_2/Y (BUFx24_ASAP7_75t_L)
         2    1.1    6.6   22.5  161.1 ^ clkbranch_column1/Y (BUFx12_ASAP7_75t_L)
         1    0.6    5.9   13.5  174.6 ^ clkbranch4_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    1.2    6.7   13.8  188.4 ^ clkbranch4_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    3.9    7.3   13.4  201.8 ^ clkbranch4_start/Y (BUFx12_ASAP7_75t_L)
         1    2.6    6.7   14.2  216.0 ^ clkbranch4_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.2    6.0   13.2  229.2 ^ clkbranch4_tile/Y (BUFx12_ASAP7_75t_L)
         4   10.1   11.2   14.6  243.8 ^ clkbuf_0_clkbranch4_tile_net/Y (BUFx12_ASAP7_75t_L)
        10   19.4   16.3   19.4  263.3 ^ clkbuf_2_0__f_clkbranch4_tile_net/Y (BUFx12_ASAP7_75t_L)
         9    8.1   11.3   20.0  283.2 ^ clkbuf_leaf_45_clkbranch4_tile_net/Y (BUFx8_ASAP7_75t_L)
                    11.5    0.7  283.9 ^ g_stream[6].g_bin_spine[0].u_bin_spine.out_valid$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
         2    2.4   19.9   32.2  316.1 v g_stream[6].g_bin_spine[0].u_bin_spine.out_valid$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
                    20.0    0.6  316.7 v g_stream[6].g_bin_spine[0].u_bin_spine.out_data[24]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                 316.7   data arrival time

                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    3.3    9.5    3.1    3.1 ^ clk (in)
         2   16.5    9.2   17.2   20.3 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   13.3   10.2   32.4   52.7 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   12.2    9.6   28.6   81.3 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   19.0   12.7   28.4  109.7 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   11.7    9.4   25.9  135.6 ^ clktrunk_west_1/Y (BUFx24_ASAP7_75t_L)
         4   23.4   14.2   27.1  162.8 ^ clktrunk_west_2/Y (BUFx24_ASAP7_75t_L)
         2    1.4    6.8   26.7  189.4 ^ clkbranch_column1/Y (BUFx12_ASAP7_75t_L)
         1    0.7    6.1   15.7  205.1 ^ clkbranch4_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    1.5    7.0   16.1  221.2 ^ clkbranch4_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    4.2    7.4   15.6  236.8 ^ clkbranch4_start/Y (BUFx12_ASAP7_75t_L)
         1    2.9    6.8   16.5  253.3 ^ clkbranch4_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.5    6.1   15.4  268.7 ^ clkbranch4_tile/Y (BUFx12_ASAP7_75t_L)
         4   11.3   11.7   17.1  285.8 ^ clkbuf_0_clkbranch4_tile_net/Y (BUFx12_ASAP7_75t_L)
        17   25.8   20.2   23.3  309.1 ^ clkbuf_2_2__f_clkbranch4_tile_net/Y (BUFx12_ASAP7_75t_L)
        11    8.0   11.3   26.3  335.4 ^ clkbuf_leaf_44_clkbranch4_tile_net/Y (BUFx8_ASAP7_75t_L)
                    11.3    0.3  335.7 ^ g_stream[6].g_bin_spine[0].u_bin_spine.out_data[24]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  343.7   clock uncertainty
                          -41.9  301.7   clock reconvergence pessimism
                            5.0  306.7   library hold time
                                 306.7   data required time
    -------------------------------------------------------------------------
                                 306.7   data required time
                                -316.7   data arrival time
    -------------------------------------------------------------------------
                                  10.0   slack (MET)

Flat timing of the top
----------------------

From flat/summary.rpt (scripts/flat_timing.tcl at ba298f0)::

    prb_top timed flat, with the netlist of prb_channel in every instance

    run                seconds   setup ps        TNS  fails    hold ps        TNS  fails
    func_slow             127       52.0        0.0      0       14.9        0.0      0
    func_aged_slow        197       12.9        0.0      0        7.2        0.0      0
    shift_slow            191      570.0        0.0      0       30.4        0.0      0
    shift_aged_slow       167      548.8        0.0      0       22.5        0.0      0
    func_fast             181      203.6        0.0      0        9.5        0.0      0
    func_aged_fast        183      184.8        0.0      0        7.1        0.0      0
    shift_fast            188      746.3        0.0      0        9.5        0.0      0
    shift_aged_fast       179      735.6        0.0      0        7.1        0.0      0

    FAIL, 9 failures
      func_aged_slow: clock transition inside u_channel0 47.5 ps, over the limit of 45 ps (u_channel0/clkbuf_5_31_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel1 47.5 ps, over the limit of 45 ps (u_channel1/clkbuf_5_31_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel2 47.5 ps, over the limit of 45 ps (u_channel2/clkbuf_5_31_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel3 47.5 ps, over the limit of 45 ps (u_channel3/clkbuf_5_31_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel4 47.5 ps, over the limit of 45 ps (u_channel4/clkbuf_5_31_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel5 47.5 ps, over the limit of 45 ps (u_channel5/clkbuf_5_31_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel6 47.5 ps, over the limit of 45 ps (u_channel6/clkbuf_5_31_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel7 47.5 ps, over the limit of 45 ps (u_channel7/clkbuf_5_31_0_clk_regs/A)
      func_aged_slow: clock transition, flat 47.5 ps, over the limit of 45 ps (u_channel1/clkbuf_5_31_0_clk_regs/A)

Flat clock tree, func_aged at SS
--------------------------------

From flat/clock_tree.rpt (scripts/flat_timing.tcl at ba298f0)::

    clock tree, prb_top, mode func_aged, corner slow, late arrivals

    item                                         ps          bound status       where
    insertion clk                             563.7      600 limit pass         u_regs.access_wdata[26]$_DFFE_PP_/CLK
    skew clk                                   78.8      100 limit pass         u_regs.access_wdata[26]$_DFFE_PP_/CLK to u_channel0/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion reg_clk                          92.3      600 limit pass         u_regs.u_acknowledge_sync.meta$_DFF_P_/CLK
    skew reg_clk                                7.3      100 limit pass         u_regs.u_acknowledge_sync.meta$_DFF_P_/CLK to u_regs.port_rdata[26]$_SDFFE_PN0P_/CLK
    insertion inside u_channel0               243.8     294 budget pass         u_channel0/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK
    skew inside u_channel0                     52.4      60 budget pass         u_channel0/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK to u_channel0/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel1               243.9     294 budget pass         u_channel1/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK
    skew inside u_channel1                     52.4      60 budget pass         u_channel1/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK to u_channel1/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel2               243.9     294 budget pass         u_channel2/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK
    skew inside u_channel2                     52.4      60 budget pass         u_channel2/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK to u_channel2/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel3               243.8     294 budget pass         u_channel3/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK
    skew inside u_channel3                     52.4      60 budget pass         u_channel3/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK to u_channel3/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel4               243.8     294 budget pass         u_channel4/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK
    skew inside u_channel4                     52.4      60 budget pass         u_channel4/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK to u_channel4/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel5               243.9     294 budget pass         u_channel5/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK
    skew inside u_channel5                     52.4      60 budget pass         u_channel5/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK to u_channel5/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel6               243.9     294 budget pass         u_channel6/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK
    skew inside u_channel6                     52.4      60 budget pass         u_channel6/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK to u_channel6/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel7               243.8     294 budget pass         u_channel7/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK
    skew inside u_channel7                     52.4      60 budget pass         u_channel7/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK to u_channel7/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion to the partition pins           300.2     306 budget pass         u_channel6
    skew between partition pins                 6.7      27 budget pass         u_channel6 to u_channel0
    clock transition inside u_channel0         47.5       45 limit over limit   u_channel0/clkbuf_5_31_0_clk_regs/A
    clock transition inside u_channel1         47.5       45 limit over limit   u_channel1/clkbuf_5_31_0_clk_regs/A
    clock transition inside u_channel2         47.5       45 limit over limit   u_channel2/clkbuf_5_31_0_clk_regs/A
    clock transition inside u_channel3         47.5       45 limit over limit   u_channel3/clkbuf_5_31_0_clk_regs/A
    clock transition inside u_channel4         47.5       45 limit over limit   u_channel4/clkbuf_5_31_0_clk_regs/A
    clock transition inside u_channel5         47.5       45 limit over limit   u_channel5/clkbuf_5_31_0_clk_regs/A
    clock transition inside u_channel6         47.5       45 limit over limit   u_channel6/clkbuf_5_31_0_clk_regs/A
    clock transition inside u_channel7         47.5       45 limit over limit   u_channel7/clkbuf_5_31_0_clk_regs/A
    clock transition, top's own                43.8       45 limit pass         clkbuf_leaf_24_clkbranch4_tile_net/A
    clock transition, flat                     47.5       45 limit over limit   u_channel1/clkbuf_5_31_0_clk_regs/A

    clk: 38211 sinks, latest u_regs.access_wdata[26]$_DFFE_PP_/CLK, earliest u_channel0/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    reg_clk: 90 sinks, latest u_regs.u_acknowledge_sync.meta$_DFF_P_/CLK, earliest u_regs.port_rdata[26]$_SDFFE_PN0P_/CLK
    top's own clk registers: 3443, latest 563.7 ps at u_regs.access_wdata[26]$_DFFE_PP_/CLK, earliest 501.4 ps at g_stream[0].u_bin_channel.out_data[15]$_DFFE_PP_/CLK

Worst flat setup path, func_aged at SS
--------------------------------------

From flat/func_aged_slow_paths.rpt (scripts/flat_timing.tcl at ba298f0)::

    Startpoint: u_channel5/u_interpolate.e_coef[22]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_channel5/u_cfg.coef_active[51]$_SDFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                          429.4  429.4   clock network delay (propagated)
                    19.3    0.0  429.4 ^ u_channel5/u_interpolate.e_coef[22]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.1   38.3   63.4  492.8 v u_channel5/u_interpolate.e_coef[22]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                    38.3    0.3  493.1 v u_channel5/u_cfg.coef_active[51]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
                                 493.1   data arrival time

                            0.0    0.0   clock clk (rise edge)
                          513.2  513.2   clock network delay (propagated)
                            8.0  521.2   clock uncertainty
                          -43.6  477.5   clock reconvergence pessimism
                                 477.5 ^ u_channel5/u_cfg.coef_active[51]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                            8.4  485.9   library hold time
                                 485.9   data required time
    -------------------------------------------------------------------------
                                 485.9   data required time
                                -493.1   data arrival time
    -------------------------------------------------------------------------
                                   7.2   slack (MET)

Transitions, prb_channel, at SS
-------------------------------

From prb_channel/func_aged_slow_transitions.rpt (flow/common/timing_report.tcl at ba298f0)::

    prb_channel, func_aged at slow, layouts of release 1.6 (ba298f0), report at ba298f0
    10_final.odb with prb_channel.spef, worst of rise and fall
    data pins over 75 ps: 0 of 132607, worst 72.9 ps at _51831_/B1
    clock pins over 45 ps: 2 of 6409, worst 47.5 ps at clkbuf_5_31_0_clk_regs/A

    worst data pins
         72.9  _51831_/B1
         72.8  _52324_/B1
         67.3  place10137/Y
         66.6  place7653/A
         65.3  _52766_/C
         64.0  _44031_/A
         63.9  _43842_/A
         63.7  _51537_/A2
         63.7  _51535_/Y
         63.7  _52019_/B

    worst clock pins
         47.5  clkbuf_5_31_0_clk_regs/A
         45.6  clkbuf_5_30_0_clk_regs/A
         44.2  clkbuf_5_0_0_clk_regs/A
         43.5  clkbuf_5_1_0_clk_regs/A
         43.5  clkload29/A
         43.3  clkbuf_2_0_0_clk_regs/A
         42.2  clkbuf_5_2_0_clk_regs/A
         42.0  clkbuf_2_1_0_clk_regs/A
         41.0  clkbuf_5_3_0_clk_regs/A
         41.0  clkbuf_leaf_111_clk_regs/A

Transitions, prb_top, at SS
---------------------------

From prb_top/func_aged_slow_transitions.rpt (flow/common/timing_report.tcl at ba298f0)::

    prb_top, func_aged at slow, layouts of release 1.6 (ba298f0), report at ba298f0
    10_final.odb with prb_top.spef, worst of rise and fall
    data pins over 75 ps: 0 of 93763, worst 74.5 ps at wire34768/A
    clock pins over 45 ps: 0 of 5327, worst 43.8 ps at clkbuf_leaf_24_clkbranch4_tile_net/A

    worst data pins
         74.5  wire34768/A
         74.2  _20784_/C
         74.2  _20778_/C
         74.1  _20794_/C
         74.1  _20787_/C
         74.1  _16488_/A
         74.0  _20797_/C
         74.0  _20781_/C
         73.9  _20791_/C
         73.8  place27642/A

    worst clock pins
         43.8  clkbuf_leaf_24_clkbranch4_tile_net/A
         43.7  clkbuf_leaf_21_clkbranch4_tile_net/A
         43.6  clkbuf_leaf_20_clkbranch4_tile_net/A
         43.5  clkbuf_leaf_19_clkbranch4_tile_net/A
         43.2  clkbuf_leaf_18_clkbranch4_tile_net/A
         42.6  clkbuf_leaf_17_clkbranch4_tile_net/A
         42.3  clkbuf_leaf_33_clkbranch5_tile_net/A
         42.3  clkbuf_leaf_22_clkbranch5_tile_net/A
         42.2  clkbuf_leaf_15_clkbranch4_tile_net/A
         42.2  clkbuf_leaf_34_clkbranch5_tile_net/A
