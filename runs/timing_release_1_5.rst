Aged timing and transitions (of release 1.5 (919722e))
======================================================

Cut by scripts/timing_excerpts.py from the reports of ``make timing-reports``, which
flow/common/timing_report.tcl (each level alone, from its routed database) and
scripts/flat_timing.tcl (the top flat, from the routed netlists) wrote at 54ad4b4 on the layouts
(of release 1.5 (919722e)). Rerun the cut rather than edit this file.

Summary
-------

From summary.rpt (scripts/timing_excerpts.py)::

    aged timing and transitions, layouts of release 1.5 (919722e), reports at 54ad4b4

    setup at SS with OCV and aged derates, worst slack ps (failing endpoints)
    mode              prb_channel          prb_top             flat
    func_aged           +22.9 (0)        +13.8 (0)        +22.9 (0)
    shift_aged        +4468.1 (0)       +517.9 (0)       +517.9 (0)

    hold at FF, fresh and with the aged clock derate, worst slack ps (failing endpoints)
    mode              prb_channel          prb_top             flat
    func                 +9.6 (0)        +11.3 (0)         +9.6 (0)
    shift                +9.6 (0)        +11.3 (0)         +9.6 (0)
    func_aged            +7.0 (0)        +10.0 (0)         +6.9 (0)
    shift_aged           +7.2 (0)        +10.0 (0)         +7.2 (0)

    transitions at SS in func_aged, each level alone, pins over the bound
    level         data over 75 ps    worst  clock over 45 ps    worst
    prb_channel       0 of 132607     72.9         2 of 6409     47.5
    prb_top            0 of 93625     74.8         5 of 5321     46.0

    misses: 3
      prb_channel: 2 clock pins over 45 ps, worst 47.5 ps at clkbuf_5_31_0_clk_regs/A
      prb_top: 5 clock pins over 45 ps, worst 46.0 ps at g_stream[0].u_bin_port.g_skid.skid_data[4]$_DFFE_PP_/CLK
      flat: FAIL, 10 failures, see flat/summary.rpt

Worst setup path, prb_channel, func_aged at SS
----------------------------------------------

From prb_channel/func_aged_slow.rpt (flow/common/timing_report.tcl at 54ad4b4)::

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
         2    7.9   34.0   16.4   16.4 ^ clk (in)
         1   10.5   15.8   29.6   46.0 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_L)
         4   27.0   28.4   45.7   91.8 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
         8   22.4   24.8   49.0  140.8 ^ clkbuf_2_2_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        13   18.6   29.2   42.8  183.5 ^ clkbuf_5_20_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        11    7.4   20.5   39.1  222.6 ^ clkbuf_leaf_112_clk_regs/Y (BUFx8_ASAP7_75t_L)
                    20.6    0.8  223.4 ^ u_accumulate.add_select_low[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.8   35.7   72.4  295.8 v u_accumulate.add_select_low[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        13   14.6   27.4   29.9  325.8 v place11731/Y (BUFx6f_ASAP7_75t_SL)
         9   10.7   29.3   42.3  368.0 v place11730/Y (BUFx4f_ASAP7_75t_SL)
         8    8.1   30.1   47.0  415.0 v place11727/Y (BUFx3_ASAP7_75t_L)
         1    0.6   14.5   48.1  463.2 v _50951_/Y (OA22x2_ASAP7_75t_R)
         3    2.7   24.1   27.0  490.2 v _50952_/Y (AND4x1_ASAP7_75t_SL)
         1    0.6   13.2   41.4  531.6 v _50954_/Y (OR2x2_ASAP7_75t_R)
         2    2.4   19.1   33.0  564.6 v _50955_/Y (OA31x2_ASAP7_75t_SL)
         2    1.9   17.1   33.9  598.5 v _50961_/Y (MAJx2_ASAP7_75t_SL)
         2    2.5   19.2   32.3  630.8 v _50962_/Y (MAJx2_ASAP7_75t_SL)
         2    2.9   20.5   36.6  667.5 v _50972_/Y (MAJx2_ASAP7_75t_SL)
         5    4.5   27.2   41.0  708.5 v _50973_/Y (MAJx2_ASAP7_75t_SL)
         1    1.0   11.0   29.9  738.3 v rebuffer19229/Y (BUFx2_ASAP7_75t_L)
         2    2.0   22.4   50.2  788.5 v _51091_/Y (MAJx2_ASAP7_75t_R)
         2    1.6   19.3   49.9  838.4 v _51111_/Y (XOR2x2_ASAP7_75t_R)
         1    0.6   17.8   38.2  876.6 v _51115_/Y (OA211x2_ASAP7_75t_SL)
         1    1.2   12.9   26.6  903.2 v _51116_/Y (OA21x2_ASAP7_75t_SL)
         2    2.8   51.9   34.3  937.5 ^ _51117_/Y (AOI21x1_ASAP7_75t_R)
         4    7.3   45.3   43.1  980.6 ^ _51125_/Y (AO21x2_ASAP7_75t_SL)
         3   13.9   36.7   40.1 1020.7 ^ place7862/Y (BUFx6f_ASAP7_75t_L)
         3    6.4   20.0   38.5 1059.1 ^ place7861/Y (BUFx6f_ASAP7_75t_L)
         1    0.6   13.7   38.9 1098.0 ^ _53020_/Y (OA21x2_ASAP7_75t_R)
                    13.7    0.0 1098.1 ^ u_store.ram_wdata[442]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                1098.1   data arrival time

                          976.6  976.6   clock clk (rise edge)
                            0.0  976.6   clock source latency
         2    7.0   30.9   13.3  989.8 ^ clk (in)
         1   10.0   15.2   25.0 1014.8 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_L)
         4   24.7   26.7   38.6 1053.5 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
         8   24.0   26.0   32.6 1086.0 ^ clkbuf_2_3_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        10   19.7   22.2   43.9 1129.9 ^ clkbuf_5_30_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        10    5.1   16.4   29.9 1159.9 ^ clkbuf_leaf_169_clk_regs/Y (BUFx8_ASAP7_75t_L)
                    16.4    0.2 1160.1 ^ u_store.ram_wdata[442]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1130.1   clock uncertainty
                           14.9 1145.0   clock reconvergence pessimism
                          -24.0 1121.0   library setup time
                                1121.0   data required time
    -------------------------------------------------------------------------
                                1121.0   data required time
                                -1098.1   data arrival time
    -------------------------------------------------------------------------
                                  22.9   slack (MET)

Worst setup path, prb_top, func_aged at SS
------------------------------------------

From prb_top/func_aged_slow.rpt (flow/common/timing_report.tcl at 54ad4b4)::

    Startpoint: bin_valid[0] (input port clocked by clk)
    Endpoint: g_stream[0].u_bin_port.out_data[3]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    2.8   17.1    5.2    5.2 ^ clk (in)
         2   14.5   17.3   29.8   34.9 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   12.4   16.7   44.3   79.2 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   11.4   16.1   40.9  120.1 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   18.2   21.6   41.6  161.7 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1    9.9   15.4   38.1  199.8 ^ clktrunk_east_1/Y (BUFx24_ASAP7_75t_L)
         4   21.8   24.2   39.0  238.8 ^ clktrunk_east_2/Y (BUFx24_ASAP7_75t_L)
         2    1.4   11.4   40.0  278.9 ^ clkbranch_column2/Y (BUFx12_ASAP7_75t_L)
         1    0.6   11.3   26.8  305.6 ^ clkbranch8_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    1.3   12.9   27.8  333.4 ^ clkbranch8_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    2.6   11.9   25.9  359.3 ^ clkbranch8_start/Y (BUFx12_ASAP7_75t_L)
         1    2.5   11.8   26.0  385.3 ^ clkbranch8_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.3   10.6   25.2  410.5 ^ clkbranch8_tile/Y (BUFx12_ASAP7_75t_L)
         4    9.9   20.0   29.4  439.9 ^ clkbuf_0_clkbranch8_tile_net/Y (BUFx12_ASAP7_75t_L)
         9   17.1   27.4   38.4  478.2 ^ clkbuf_2_2__f_clkbranch8_tile_net/Y (BUFx12_ASAP7_75t_L)
        10    7.9   21.1   38.7  516.9 ^ clkbuf_leaf_27_clkbranch8_tile_net/Y (BUFx8_ASAP7_75t_L)
                    21.5    1.6  518.5 ^ g_stream[5].u_point_channel.out_valid$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                          390.0  908.5 v input external delay
         1    0.7   12.9    1.2  909.7 v bin_valid[0] (in)
         1    0.7    8.6   22.0  931.7 v input605/Y (BUFx3_ASAP7_75t_L)
         1    0.8   11.6   29.8  961.5 v hold41950/Y (BUFx2_ASAP7_75t_R)
         1    1.3   13.9   32.6  994.1 v hold41900/Y (BUFx2_ASAP7_75t_R)
         1    1.1   13.3   33.3 1027.4 v hold41855/Y (BUFx2_ASAP7_75t_R)
         2    1.9   17.4   35.6 1063.0 v hold41901/Y (BUFx2_ASAP7_75t_R)
         2    2.6   17.5   30.9 1093.9 v place33902/Y (BUFx2_ASAP7_75t_L)
         2    3.3   24.4   42.2 1136.0 v hold41856/Y (BUFx2_ASAP7_75t_R)
         5    5.3   38.6   24.6 1160.7 ^ _22278_/Y (NAND2x2_ASAP7_75t_SL)
        27   15.5   34.8   28.6 1189.2 ^ place26723/Y (BUFx6f_ASAP7_75t_SL)
         1    0.6   19.1   61.2 1250.4 ^ _22397_/Y (AO22x1_ASAP7_75t_R)
         1    0.7   11.8   30.0 1280.5 ^ hold41709/Y (BUFx2_ASAP7_75t_R)
         1    0.6   16.1   28.5 1308.9 ^ _22399_/Y (AO21x1_ASAP7_75t_R)
         1    0.7   11.8   28.8 1337.7 ^ hold41710/Y (BUFx2_ASAP7_75t_R)
                    11.8    0.1 1337.8 ^ g_stream[0].u_bin_port.out_data[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                1337.8   data arrival time

                          976.6  976.6   clock clk (rise edge)
                            0.0  976.6   clock source latency
         1    2.3   15.5    3.7  980.3 ^ clk (in)
         2   13.6   16.9   25.4 1005.7 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   11.6   16.3   37.5 1043.3 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   10.8   15.8   34.6 1077.9 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   17.0   20.7   35.5 1113.4 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   10.7   15.8   33.1 1146.5 ^ clktrunk_west_1/Y (BUFx24_ASAP7_75t_L)
         4   20.2   23.0   34.4 1181.0 ^ clktrunk_west_2/Y (BUFx24_ASAP7_75t_L)
         4    2.0   11.8   32.7 1213.7 ^ clkbranch_column0/Y (BUFx12_ASAP7_75t_L)
         1    1.0   12.2   24.0 1237.7 ^ clkbranch1_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    8.7   19.1   24.8 1262.5 ^ clkbranch1_start/Y (BUFx12_ASAP7_75t_L)
         1    4.8   14.3   31.2 1293.7 ^ clkbranch1_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    0.9   10.3   23.6 1317.4 ^ clkbranch1_tile/Y (BUFx12_ASAP7_75t_L)
         4    9.3   19.9   24.9 1342.2 ^ clkbuf_0_clkbranch1_tile_net/Y (BUFx12_ASAP7_75t_L)
         4    6.1   15.7   29.6 1371.8 ^ clkbuf_2_2_0_clkbranch1_tile_net/Y (BUFx12_ASAP7_75t_L)
        13   10.4   21.9   28.1 1399.9 ^ clkbuf_4_11__f_clkbranch1_tile_net/Y (BUFx12_ASAP7_75t_L)
                    25.2    4.2 1404.1 ^ g_stream[0].u_bin_port.out_data[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1374.1   clock uncertainty
                            0.0 1374.1   clock reconvergence pessimism
                          -22.5 1351.6   library setup time
                                1351.6   data required time
    -------------------------------------------------------------------------
                                1351.6   data required time
                                -1337.8   data arrival time
    -------------------------------------------------------------------------
                                  13.8   slack (MET)

Worst hold path, prb_channel, func_aged at FF
---------------------------------------------

From prb_channel/func_aged_fast.rpt (flow/common/timing_report.tcl at 54ad4b4)::

    Startpoint: u_input.next_index[10]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_descq.g_entry[1].first[7]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         2    7.7   16.8    8.3    8.3 ^ clk (in)
         1   10.4    7.2   14.0   22.3 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_L)
         4   26.6   15.4   26.6   48.8 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
         8   26.6   15.0   30.3   79.2 ^ clkbuf_2_0_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        10   20.1   16.7   22.6  101.8 ^ clkbuf_5_4_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        11    6.1    9.6   18.5  120.3 ^ clkbuf_leaf_40_clk_regs/Y (BUFx8_ASAP7_75t_L)
                     9.7    0.3  120.6 ^ u_input.next_index[10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.7   21.1   33.1  153.7 v u_input.next_index[10]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         1    0.7    5.5   16.4  170.1 v hold15060/Y (BUFx2_ASAP7_75t_R)
                     5.5    0.1  170.2 v u_descq.g_entry[1].first[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                 170.2   data arrival time

                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         2    8.6   18.4    8.4    8.4 ^ clk (in)
         2    5.4    8.3   19.0   27.5 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
         1    1.8    6.3   18.0   45.5 ^ delaybuf_5_clk/Y (BUFx12_ASAP7_75t_L)
         1    1.8    6.3   15.0   60.5 ^ delaybuf_6_clk/Y (BUFx12_ASAP7_75t_L)
         6   12.2   12.1   17.7   78.1 ^ clkbuf_1_1__f_clk/Y (BUFx12_ASAP7_75t_L)
         4   11.8   14.1   22.0  100.2 ^ clkbuf_leaf_5_clk/Y (BUFx8_ASAP7_75t_L)
         1    1.6   10.8   13.6  113.8 ^ u_descq.g_entry[1].u_span_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
         2    3.6    7.2   16.5  130.2 ^ clkbuf_0_u_descq.g_entry[1].span_clk/Y (BUFx12_ASAP7_75t_L)
        11    8.8   10.3   17.1  147.4 ^ clkbuf_1_0__f_u_descq.g_entry[1].span_clk/Y (BUFx12_ASAP7_75t_L)
                    12.3    2.4  149.8 ^ u_descq.g_entry[1].first[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  157.8   clock uncertainty
                            0.0  157.8   clock reconvergence pessimism
                            5.3  163.1   library hold time
                                 163.1   data required time
    -------------------------------------------------------------------------
                                 163.1   data required time
                                -170.2   data arrival time
    -------------------------------------------------------------------------
                                   7.0   slack (MET)

Worst hold path, prb_top, func_aged at FF
-----------------------------------------

From prb_top/func_aged_fast.rpt (flow/common/timing_report.tcl at 54ad4b4)::

    Startpoint: u_desc_route.dropped[11]$_SDFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_regs.access_wdata[28]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    2.7    8.7    2.3    2.3 ^ clk (in)
         2   14.3    9.0   14.8   17.1 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   12.3    9.8   26.4   43.5 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1    0.6    6.2   22.5   66.0 ^ clkbranch_clktrunk_down_2/Y (BUFx12_ASAP7_75t_L)
         1    0.5    5.9   13.4   79.3 ^ clkbranch6_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    0.6    6.0   13.3   92.7 ^ clkbranch6_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    0.5    5.8   13.3  106.0 ^ clkbranch6_start_delay2/Y (BUFx4_ASAP7_75t_L)
         1    0.6    5.9   13.3  119.2 ^ clkbranch6_start_delay3/Y (BUFx4_ASAP7_75t_L)
         1    0.8    6.2   13.5  132.7 ^ clkbranch6_start_delay4/Y (BUFx4_ASAP7_75t_L)
         1    0.6    6.0   13.5  146.2 ^ clkbranch6_start_delay5/Y (BUFx4_ASAP7_75t_L)
         1    0.5    5.8   13.3  159.4 ^ clkbranch6_start_delay6/Y (BUFx4_ASAP7_75t_L)
         1    0.7    6.0   13.4  172.8 ^ clkbranch6_start_delay7/Y (BUFx4_ASAP7_75t_L)
         1    1.3    6.8   13.9  186.7 ^ clkbranch6_start_delay8/Y (BUFx4_ASAP7_75t_L)
         1    2.8    6.8   13.2  199.9 ^ clkbranch6_start/Y (BUFx12_ASAP7_75t_L)
         1    1.9    6.3   13.5  213.4 ^ clkbranch6_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.2    6.0   13.0  226.4 ^ clkbranch6_tile/Y (BUFx12_ASAP7_75t_L)
         8   14.3   13.5   15.5  241.8 ^ clkbuf_0_clkbranch6_tile_net/Y (BUFx12_ASAP7_75t_L)
         2    2.6    6.9   17.4  259.2 ^ clkbuf_3_5_0_clkbranch6_tile_net/Y (BUFx12_ASAP7_75t_L)
        14   10.5   10.9   15.3  274.5 ^ clkbuf_4_11__f_clkbranch6_tile_net/Y (BUFx12_ASAP7_75t_L)
                    11.0    0.4  275.0 ^ u_desc_route.dropped[11]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.9   17.3   30.7  305.7 v u_desc_route.dropped[11]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
                    17.3    0.1  305.8 v u_regs.access_wdata[28]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                 305.8   data arrival time

                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    3.3    9.5    3.1    3.1 ^ clk (in)
         2   15.2    9.0   17.2   20.2 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   13.1   10.0   31.1   51.4 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1    0.7    6.4   26.6   78.0 ^ clkbranch_clktrunk_down_2/Y (BUFx12_ASAP7_75t_L)
         1    0.7    6.0   15.5   93.5 ^ clkbranch6_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    0.7    6.1   15.5  109.0 ^ clkbranch6_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    0.6    6.0   15.4  124.4 ^ clkbranch6_start_delay2/Y (BUFx4_ASAP7_75t_L)
         1    0.7    6.1   15.4  139.8 ^ clkbranch6_start_delay3/Y (BUFx4_ASAP7_75t_L)
         1    0.9    6.3   15.6  155.4 ^ clkbranch6_start_delay4/Y (BUFx4_ASAP7_75t_L)
         1    0.7    6.1   15.6  171.0 ^ clkbranch6_start_delay5/Y (BUFx4_ASAP7_75t_L)
         1    0.6    6.0   15.4  186.4 ^ clkbranch6_start_delay6/Y (BUFx4_ASAP7_75t_L)
         1    0.8    6.2   15.5  201.9 ^ clkbranch6_start_delay7/Y (BUFx4_ASAP7_75t_L)
         1    1.6    7.1   16.2  218.1 ^ clkbranch6_start_delay8/Y (BUFx4_ASAP7_75t_L)
         1    3.1    6.9   15.3  233.5 ^ clkbranch6_start/Y (BUFx12_ASAP7_75t_L)
         1    2.2    6.5   15.7  249.2 ^ clkbranch6_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.5    6.1   15.0  264.2 ^ clkbranch6_tile/Y (BUFx12_ASAP7_75t_L)
         8   16.5   14.9   18.2  282.5 ^ clkbuf_0_clkbranch6_tile_net/Y (BUFx12_ASAP7_75t_L)
         2    3.3    7.3   20.8  303.3 ^ clkbuf_3_7_0_clkbranch6_tile_net/Y (BUFx12_ASAP7_75t_L)
        15   10.3   11.2   17.5  320.7 ^ clkbuf_4_15__f_clkbranch6_tile_net/Y (BUFx12_ASAP7_75t_L)
                    12.9    2.3  323.1 ^ u_regs.access_wdata[28]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  331.1   clock uncertainty
                          -40.6  290.5   clock reconvergence pessimism
                            5.3  295.8   library hold time
                                 295.8   data required time
    -------------------------------------------------------------------------
                                 295.8   data required time
                                -305.8   data arrival time
    -------------------------------------------------------------------------
                                  10.0   slack (MET)

Flat timing of the top
----------------------

From flat/summary.rpt (scripts/flat_timing.tcl at 54ad4b4)::

    prb_top timed flat, with the netlist of prb_channel in every instance

    run                seconds   setup ps        TNS  fails    hold ps        TNS  fails
    func_slow             151       59.2        0.0      0       15.0        0.0      0
    func_aged_slow        167       22.9        0.0      0        7.2        0.0      0
    shift_slow            124      540.3        0.0      0       30.5        0.0      0
    shift_aged_slow       131      517.9        0.0      0       20.5        0.0      0
    func_fast             152      200.4        0.0      0        9.6        0.0      0
    func_aged_fast        163      180.9        0.0      0        6.9        0.0      0
    shift_fast            138      741.4        0.0      0        9.6        0.0      0
    shift_aged_fast       151      729.7        0.0      0        7.2        0.0      0

    FAIL, 10 failures
      func_aged_slow: clock transition inside u_channel0 47.5 ps, over the limit of 45 ps (u_channel0/clkbuf_5_31_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel1 47.5 ps, over the limit of 45 ps (u_channel1/clkbuf_5_31_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel2 47.5 ps, over the limit of 45 ps (u_channel2/clkbuf_5_31_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel3 47.5 ps, over the limit of 45 ps (u_channel3/clkbuf_5_31_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel4 47.5 ps, over the limit of 45 ps (u_channel4/clkbuf_5_31_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel5 47.5 ps, over the limit of 45 ps (u_channel5/clkbuf_5_31_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel6 47.5 ps, over the limit of 45 ps (u_channel6/clkbuf_5_31_0_clk_regs/A)
      func_aged_slow: clock transition inside u_channel7 47.5 ps, over the limit of 45 ps (u_channel7/clkbuf_5_31_0_clk_regs/A)
      func_aged_slow: clock transition, top's own 46.0 ps, over the limit of 45 ps (g_stream[0].u_bin_port.g_skid.skid_data[4]$_DFFE_PP_/CLK)
      func_aged_slow: clock transition, flat 47.5 ps, over the limit of 45 ps (u_channel4/clkbuf_5_31_0_clk_regs/A)

Flat clock tree, func_aged at SS
--------------------------------

From flat/clock_tree.rpt (scripts/flat_timing.tcl at 54ad4b4)::

    clock tree, prb_top, mode func_aged, corner slow, late arrivals

    item                                         ps          bound status       where
    insertion clk                             560.6      600 limit pass         u_reset.u_core_sync.q$_DFF_PN0_/CLK
    skew clk                                   81.5      100 limit pass         u_reset.u_core_sync.q$_DFF_PN0_/CLK to u_channel3/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion reg_clk                          91.3      600 limit pass         u_regs.held_wdata[18]$_DFFE_PP_/CLK
    skew reg_clk                                7.9      100 limit pass         u_regs.held_wdata[18]$_DFFE_PP_/CLK to u_regs.held_wdata[13]$_DFFE_PP_/CLK
    insertion inside u_channel0               244.5     294 budget pass         u_channel0/u_cfg.g_phase[5].g_word[0].even_tap[0]$_DFF_P_/CLK
    skew inside u_channel0                     52.9      60 budget pass         u_channel0/u_cfg.g_phase[5].g_word[0].even_tap[0]$_DFF_P_/CLK to u_channel0/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel1               244.5     294 budget pass         u_channel1/u_cfg.g_phase[5].g_word[0].even_tap[0]$_DFF_P_/CLK
    skew inside u_channel1                     52.9      60 budget pass         u_channel1/u_cfg.g_phase[5].g_word[0].even_tap[0]$_DFF_P_/CLK to u_channel1/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel2               244.4     294 budget pass         u_channel2/u_cfg.g_phase[5].g_word[0].even_tap[0]$_DFF_P_/CLK
    skew inside u_channel2                     52.9      60 budget pass         u_channel2/u_cfg.g_phase[5].g_word[0].even_tap[0]$_DFF_P_/CLK to u_channel2/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel3               244.4     294 budget pass         u_channel3/u_cfg.g_phase[5].g_word[0].even_tap[0]$_DFF_P_/CLK
    skew inside u_channel3                     52.8      60 budget pass         u_channel3/u_cfg.g_phase[5].g_word[0].even_tap[0]$_DFF_P_/CLK to u_channel3/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel4               244.5     294 budget pass         u_channel4/u_cfg.g_phase[5].g_word[0].even_tap[0]$_DFF_P_/CLK
    skew inside u_channel4                     52.9      60 budget pass         u_channel4/u_cfg.g_phase[5].g_word[0].even_tap[0]$_DFF_P_/CLK to u_channel4/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel5               244.5     294 budget pass         u_channel5/u_cfg.g_phase[5].g_word[0].even_tap[0]$_DFF_P_/CLK
    skew inside u_channel5                     52.9      60 budget pass         u_channel5/u_cfg.g_phase[5].g_word[0].even_tap[0]$_DFF_P_/CLK to u_channel5/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel6               244.4     294 budget pass         u_channel6/u_cfg.g_phase[5].g_word[0].even_tap[0]$_DFF_P_/CLK
    skew inside u_channel6                     52.9      60 budget pass         u_channel6/u_cfg.g_phase[5].g_word[0].even_tap[0]$_DFF_P_/CLK to u_channel6/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel7               244.4     294 budget pass         u_channel7/u_cfg.g_phase[5].g_word[0].even_tap[0]$_DFF_P_/CLK
    skew inside u_channel7                     52.8      60 budget pass         u_channel7/u_cfg.g_phase[5].g_word[0].even_tap[0]$_DFF_P_/CLK to u_channel7/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion to the partition pins           291.7     306 budget pass         u_channel5
    skew between partition pins                 4.1      27 budget pass         u_channel5 to u_channel3
    clock transition inside u_channel0         47.5       45 limit over limit   u_channel0/clkbuf_5_31_0_clk_regs/A
    clock transition inside u_channel1         47.5       45 limit over limit   u_channel1/clkbuf_5_31_0_clk_regs/A
    clock transition inside u_channel2         47.5       45 limit over limit   u_channel2/clkbuf_5_31_0_clk_regs/A
    clock transition inside u_channel3         47.5       45 limit over limit   u_channel3/clkbuf_5_31_0_clk_regs/A
    clock transition inside u_channel4         47.5       45 limit over limit   u_channel4/clkbuf_5_31_0_clk_regs/A
    clock transition inside u_channel5         47.5       45 limit over limit   u_channel5/clkbuf_5_31_0_clk_regs/A
    clock transition inside u_channel6         47.5       45 limit over limit   u_channel6/clkbuf_5_31_0_clk_regs/A
    clock transition inside u_channel7         47.5       45 limit over limit   u_channel7/clkbuf_5_31_0_clk_regs/A
    clock transition, top's own                46.0       45 limit over limit   g_stream[0].u_bin_port.g_skid.skid_data[4]$_DFFE_PP_/CLK
    clock transition, flat                     47.5       45 limit over limit   u_channel4/clkbuf_5_31_0_clk_regs/A

    clk: 38211 sinks, latest u_reset.u_core_sync.q$_DFF_PN0_/CLK, earliest u_channel3/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    reg_clk: 90 sinks, latest u_regs.held_wdata[18]$_DFFE_PP_/CLK, earliest u_regs.held_wdata[13]$_DFFE_PP_/CLK
    top's own clk registers: 3443, latest 560.6 ps at u_reset.u_core_sync.q$_DFF_PN0_/CLK, earliest 499.8 ps at g_stream[6].u_point_channel.g_skid.skid_data[5]$_DFFE_PP_/CLK

Worst flat setup path, func_aged at SS
--------------------------------------

From flat/func_aged_slow_paths.rpt (scripts/flat_timing.tcl at 54ad4b4)::

    Startpoint: u_channel4/u_interpolate.e_coef[22]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_channel4/u_cfg.coef_active[51]$_SDFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                          426.7  426.7   clock network delay (propagated)
                    19.3    0.0  426.7 ^ u_channel4/u_interpolate.e_coef[22]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.1   38.3   63.4  490.1 v u_channel4/u_interpolate.e_coef[22]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                    38.3    0.3  490.5 v u_channel4/u_cfg.coef_active[51]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
                                 490.5   data arrival time

                            0.0    0.0   clock clk (rise edge)
                          510.1  510.1   clock network delay (propagated)
                            8.0  518.1   clock uncertainty
                          -43.3  474.8   clock reconvergence pessimism
                                 474.8 ^ u_channel4/u_cfg.coef_active[51]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                            8.4  483.3   library hold time
                                 483.3   data required time
    -------------------------------------------------------------------------
                                 483.3   data required time
                                -490.5   data arrival time
    -------------------------------------------------------------------------
                                   7.2   slack (MET)

Transitions, prb_channel, at SS
-------------------------------

From prb_channel/func_aged_slow_transitions.rpt (flow/common/timing_report.tcl at 54ad4b4)::

    prb_channel, func_aged at slow, layouts of release 1.5 (919722e), report at 54ad4b4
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
         43.4  clkbuf_2_0_0_clk_regs/A
         42.2  clkbuf_2_1_0_clk_regs/A
         42.2  clkbuf_5_2_0_clk_regs/A
         41.0  clkbuf_5_3_0_clk_regs/A
         41.0  clkbuf_leaf_111_clk_regs/A

Transitions, prb_top, at SS
---------------------------

From prb_top/func_aged_slow_transitions.rpt (flow/common/timing_report.tcl at 54ad4b4)::

    prb_top, func_aged at slow, layouts of release 1.5 (919722e), report at 54ad4b4
    10_final.odb with prb_top.spef, worst of rise and fall
    data pins over 75 ps: 0 of 93625, worst 74.8 ps at _21399_/B
    clock pins over 45 ps: 5 of 5321, worst 46.0 ps at g_stream[0].u_bin_port.g_skid.skid_data[4]$_DFFE_PP_/CLK

    worst data pins
         74.8  _21399_/B
         74.7  _21996_/C
         74.5  wire34504/A
         74.4  u_channel3/bin_last
         74.4  place29552/A
         73.4  place26917/A
         73.2  place30917/A
         73.0  place33318/A
         72.9  _17496_/A1
         71.5  place27682/A

    worst clock pins
         46.0  g_stream[0].u_bin_port.g_skid.skid_data[4]$_DFFE_PP_/CLK
         45.9  g_stream[0].u_bin_port.g_skid.skid_data[2]$_DFFE_PP_/CLK
         45.7  g_stream[0].u_bin_port.g_skid.skid_data[29]$_DFFE_PP_/CLK
         45.5  g_stream[0].u_bin_port.g_skid.skid_data[28]$_DFFE_PP_/CLK
         45.1  g_stream[0].u_bin_port.g_skid.skid_data[22]$_DFFE_PP_/CLK
         44.9  g_stream[0].u_bin_channel.g_skid.skid_data[13]$_DFFE_PP_/CLK
         44.6  g_stream[0].u_bin_port.out_data[22]$_DFFE_PP_/CLK
         43.7  g_stream[0].u_bin_channel.g_skid.skid_data[16]$_DFFE_PP_/CLK
         43.7  g_stream[0].u_bin_channel.g_skid.skid_data[15]$_DFFE_PP_/CLK
         43.5  g_stream[0].u_bin_channel.g_skid.skid_data[14]$_DFFE_PP_/CLK
