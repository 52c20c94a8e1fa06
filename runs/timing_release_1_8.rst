Aged timing and transitions (of release 1.8 (e185a5b))
======================================================

Cut by scripts/timing_excerpts.py from the reports of ``make timing-reports``, which
flow/common/timing_report.tcl (each level alone, from its routed database) and
scripts/flat_timing.tcl (the top flat, from the routed netlists) wrote at e185a5b on the layouts
(of release 1.8 (e185a5b)). Rerun the cut rather than edit this file.

Summary
-------

From summary.rpt (scripts/timing_excerpts.py)::

    aged timing and transitions, layouts of release 1.8 (e185a5b), reports at e185a5b

    setup at SS with OCV and aged derates, worst slack ps (failing endpoints)
    mode              prb_channel          prb_top             flat
    func_aged           +18.9 (0)        +18.4 (0)        +18.9 (0)
    shift_aged        +4467.7 (0)       +459.5 (0)       +459.5 (0)

    hold at FF, fresh and with the aged clock derate, worst slack ps (failing endpoints)
    mode              prb_channel          prb_top             flat
    func                 +6.3 (0)        +11.0 (0)         +6.3 (0)
    shift                +6.3 (0)        +11.0 (0)         +6.3 (0)
    func_aged            +4.0 (0)        +10.0 (0)         +4.0 (0)
    shift_aged           +4.0 (0)        +10.0 (0)         +4.0 (0)

    transitions at SS in func_aged, each level alone, pins over the bound
    level         data over 75 ps    worst  clock over 45 ps    worst
    prb_channel       0 of 132621     72.9         0 of 6411     44.2
    prb_top            0 of 93227     74.7         0 of 5313     45.0

    misses: 0

Worst setup path, prb_channel, func_aged at SS
----------------------------------------------

From prb_channel/func_aged_slow.rpt (flow/common/timing_report.tcl at e185a5b)::

    Startpoint: u_accumulate.add_select_low[0]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_store.ram_wdata[506]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         2    7.8   33.7   16.2   16.2 ^ clk (in)
         1   10.5   15.7   29.5   45.8 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_L)
         4   26.9   28.3   45.7   91.4 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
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
         1    0.6   13.2   41.4  531.2 v _50954_/Y (OR2x2_ASAP7_75t_R)
         2    2.4   19.1   33.0  564.2 v _50955_/Y (OA31x2_ASAP7_75t_SL)
         2    1.9   17.1   33.9  598.1 v _50961_/Y (MAJx2_ASAP7_75t_SL)
         2    2.5   19.2   32.3  630.5 v _50962_/Y (MAJx2_ASAP7_75t_SL)
         2    2.9   20.5   36.6  667.1 v _50972_/Y (MAJx2_ASAP7_75t_SL)
         5    4.5   27.2   41.0  708.1 v _50973_/Y (MAJx2_ASAP7_75t_SL)
         1    1.0   11.0   29.9  738.0 v rebuffer19229/Y (BUFx2_ASAP7_75t_L)
         2    2.0   22.4   50.2  788.2 v _51091_/Y (MAJx2_ASAP7_75t_R)
         2    1.6   19.3   49.9  838.1 v _51111_/Y (XOR2x2_ASAP7_75t_R)
         1    0.6   17.8   38.2  876.2 v _51115_/Y (OA211x2_ASAP7_75t_SL)
         1    1.2   12.9   26.6  902.8 v _51116_/Y (OA21x2_ASAP7_75t_SL)
         2    2.8   51.9   34.3  937.1 ^ _51117_/Y (AOI21x1_ASAP7_75t_R)
         4    7.3   45.3   43.1  980.2 ^ _51125_/Y (AO21x2_ASAP7_75t_SL)
         3   13.9   36.7   40.1 1020.3 ^ place7862/Y (BUFx6f_ASAP7_75t_L)
         3    6.4   20.0   38.5 1058.7 ^ place7861/Y (BUFx6f_ASAP7_75t_L)
         1    0.6   13.5   34.5 1093.3 ^ _52879_/Y (OA21x2_ASAP7_75t_R)
                    13.5    0.0 1093.3 ^ u_store.ram_wdata[506]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                1093.3   data arrival time

                          976.6  976.6   clock clk (rise edge)
                            0.0  976.6   clock source latency
         2    6.9   30.6   13.1  989.7 ^ clk (in)
         1    9.9   15.1   24.9 1014.6 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_L)
         4   24.6   26.6   38.6 1053.2 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
         7   16.1   20.3   32.2 1085.4 ^ clkbuf_2_3_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
         7   13.4   23.9   30.1 1115.5 ^ clkbuf_5_29_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        12    6.4   18.7   35.1 1150.6 ^ clkbuf_leaf_161_clk_regs/Y (BUFx8_ASAP7_75t_L)
                    18.7    0.2 1150.8 ^ u_store.ram_wdata[506]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1120.8   clock uncertainty
                           14.8 1135.6   clock reconvergence pessimism
                          -23.4 1112.2   library setup time
                                1112.2   data required time
    -------------------------------------------------------------------------
                                1112.2   data required time
                                -1093.3   data arrival time
    -------------------------------------------------------------------------
                                  18.9   slack (MET)

Worst setup path, prb_top, func_aged at SS
------------------------------------------

From prb_top/func_aged_slow.rpt (flow/common/timing_report.tcl at e185a5b)::

    Startpoint: bin_valid[2] (input port clocked by clk)
    Endpoint: g_stream[2].u_bin_port.out_data[24]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    2.8   17.1    5.1    5.1 ^ clk (in)
         2   15.1   17.6   29.8   34.9 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   12.5   16.8   45.4   80.3 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   12.0   16.4   41.1  121.4 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   18.3   21.7   42.2  163.6 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   11.9   16.4   39.2  202.7 ^ clktrunk_west_1/Y (BUFx24_ASAP7_75t_L)
         4   22.1   24.5   41.1  243.8 ^ clktrunk_west_2/Y (BUFx24_ASAP7_75t_L)
         4    2.6   12.5   39.6  283.4 ^ clkbranch_column0/Y (BUFx12_ASAP7_75t_L)
         1    1.3   12.9   28.4  311.8 ^ clkbranch1_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    5.4   14.8   27.4  339.1 ^ clkbranch1_start/Y (BUFx12_ASAP7_75t_L)
         1    6.5   16.3   31.2  370.3 ^ clkbranch1_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    2.9   12.2   30.3  400.5 ^ clkbranch1_wire_2/Y (BUFx12_ASAP7_75t_L)
         1    1.3   10.6   25.5  426.0 ^ clkbranch1_tile/Y (BUFx12_ASAP7_75t_L)
         8   15.6   26.5   32.2  458.2 ^ clkbuf_0_clkbranch1_tile_net/Y (BUFx12_ASAP7_75t_L)
         2    5.9   15.7   35.1  493.3 ^ clkbuf_3_2_0_clkbranch1_tile_net/Y (BUFx12_ASAP7_75t_L)
         7    4.9   14.0   30.7  524.0 ^ clkbuf_4_5__f_clkbranch1_tile_net/Y (BUFx12_ASAP7_75t_L)
                    14.0    0.3  524.3 ^ g_stream[0].u_bin_channel.out_data[27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          390.0  914.3 v input external delay
         1    0.7   12.9    1.2  915.5 v bin_valid[2] (in)
         1    1.4   10.4   23.4  938.8 v input607/Y (BUFx3_ASAP7_75t_L)
         1    1.9   17.3   34.4  973.2 v hold42208/Y (BUFx2_ASAP7_75t_R)
         1    1.6   10.8   25.6  998.8 v place33887/Y (BUFx3_ASAP7_75t_L)
         1    1.4   14.8   33.1 1031.9 v hold42209/Y (BUFx2_ASAP7_75t_R)
         1    4.3   20.0   28.8 1060.7 v wire41269/Y (BUFx3_ASAP7_75t_L)
         1    4.5   18.1   28.8 1089.5 v wire41268/Y (BUFx3_ASAP7_75t_SL)
         4   10.8   32.0   40.4 1129.9 v place33886/Y (BUFx5_ASAP7_75t_L)
         3    2.0   12.1   35.5 1165.4 v _23715_/Y (AND2x4_ASAP7_75t_SL)
         4    2.8   17.0   26.2 1191.7 v _23787_/Y (AND2x2_ASAP7_75t_SL)
         2    1.6   13.1   28.1 1219.8 v place26327/Y (BUFx2_ASAP7_75t_L)
         7    4.5   25.8   33.8 1253.6 v wire42765/Y (BUFx2_ASAP7_75t_L)
         7    4.0   21.6   30.9 1284.5 v load_slew42764/Y (BUFx2_ASAP7_75t_SL)
         1    0.8   18.2   48.6 1333.1 v _23811_/Y (AO22x1_ASAP7_75t_R)
         1    0.8   13.2   22.7 1355.8 v _23813_/Y (AO21x1_ASAP7_75t_SL)
                    13.2    0.1 1355.9 v g_stream[2].u_bin_port.out_data[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                1355.9   data arrival time

                          976.6  976.6   clock clk (rise edge)
                            0.0  976.6   clock source latency
         1    2.2   15.5    3.7  980.3 ^ clk (in)
         2   14.3   17.2   25.5 1005.8 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   11.7   16.4   38.5 1044.3 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   11.4   16.1   34.8 1079.1 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   17.2   20.9   36.0 1115.1 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   11.3   16.1   33.4 1148.5 ^ clktrunk_west_1/Y (BUFx24_ASAP7_75t_L)
         4   20.4   23.2   35.1 1183.6 ^ clktrunk_west_2/Y (BUFx24_ASAP7_75t_L)
         4    2.0   11.9   33.1 1216.6 ^ clkbranch_column0/Y (BUFx12_ASAP7_75t_L)
         1    0.6   11.3   23.5 1240.2 ^ clkbranch3_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    1.0   12.3   23.8 1264.0 ^ clkbranch3_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    3.3   12.5   22.7 1286.7 ^ clkbranch3_start/Y (BUFx12_ASAP7_75t_L)
         1    1.6   10.9   22.7 1309.4 ^ clkbranch3_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.2   10.5   21.4 1330.8 ^ clkbranch3_tile/Y (BUFx12_ASAP7_75t_L)
         8   14.8   25.5   27.9 1358.7 ^ clkbuf_0_clkbranch3_tile_net/Y (BUFx12_ASAP7_75t_L)
        11   12.4   22.4   33.5 1392.2 ^ clkbuf_3_6_0_clkbranch3_tile_net/Y (BUFx12_ASAP7_75t_L)
        11    5.8   17.4   30.4 1422.6 ^ clkbuf_leaf_32_clkbranch3_tile_net/Y (BUFx8_ASAP7_75t_L)
                    17.4    0.2 1422.7 ^ g_stream[2].u_bin_port.out_data[24]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1392.7   clock uncertainty
                            0.0 1392.7   clock reconvergence pessimism
                          -18.4 1374.3   library setup time
                                1374.3   data required time
    -------------------------------------------------------------------------
                                1374.3   data required time
                                -1355.9   data arrival time
    -------------------------------------------------------------------------
                                  18.4   slack (MET)

Worst hold path, prb_channel, func_aged at FF
---------------------------------------------

From prb_channel/func_aged_fast.rpt (flow/common/timing_report.tcl at e185a5b)::

    Startpoint: u_store.ram_wdata[367]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_store.u_sram_b1.u_ram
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
         7   18.0   12.8   19.9   68.6 ^ clkbuf_2_3_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
         7   15.5   13.7   17.4   86.0 ^ clkbuf_5_29_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        10    6.8   10.2   22.7  108.7 ^ clkbuf_leaf_159_clk_regs/Y (BUFx8_ASAP7_75t_L)
                    10.2    0.3  109.0 ^ u_store.ram_wdata[367]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.4   15.1   30.9  139.9 ^ u_store.ram_wdata[367]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         1    0.5    5.1   13.7  153.6 ^ hold17650/Y (BUFx2_ASAP7_75t_R)
         1    0.5    4.8   10.8  164.4 ^ hold13170/Y (BUFx2_ASAP7_75t_R)
         1    1.2    6.7   11.7  176.0 ^ hold17651/Y (BUFx2_ASAP7_75t_R)
         2    1.2    4.8    4.4  180.4 v _36645_/Y (INVx2_ASAP7_75t_R)
         1    0.8    5.3   11.8  192.2 v hold17652/Y (BUFx2_ASAP7_75t_R)
         1    5.4   17.6   17.8  210.0 v hold13171/Y (BUFx2_ASAP7_75t_R)
                    13.3    0.7  210.7 v u_store.u_sram_b1.u_ram/wd_in[47] (fakeram_256x64)
                                 210.7   data arrival time

                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         2    8.5   18.2   10.0   10.0 ^ clk (in)
         1   10.9    7.3   16.4   26.4 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_L)
         4   28.7   16.2   31.3   57.6 ^ clkbuf_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
         7   20.3   13.8   23.5   81.1 ^ clkbuf_2_3_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
         2   10.2    9.0   23.3  104.4 ^ clkrep_clkbuf_2_3_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
        10   24.7   13.4   24.2  128.6 ^ clkbuf_5_30_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
         1   25.7   20.3   28.5  157.1 ^ clkbuf_sram_u_store_u_sram_b1_u_ram/Y (BUFx12_ASAP7_75t_L)
                    17.3    4.1  161.2 ^ u_store.u_sram_b1.u_ram/clk (fakeram_256x64)
                            8.0  169.2   clock uncertainty
                          -12.5  156.7   clock reconvergence pessimism
                           50.0  206.7   library hold time
                                 206.7   data required time
    -------------------------------------------------------------------------
                                 206.7   data required time
                                -210.7   data arrival time
    -------------------------------------------------------------------------
                                   4.0   slack (MET)

Worst hold path, prb_top, func_aged at FF
-----------------------------------------

From prb_top/func_aged_fast.rpt (flow/common/timing_report.tcl at e185a5b)::

    Startpoint: g_stream[1].g_point_spine[0].u_point_spine.out_data[30]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_stream[1].g_point_spine[0].u_point_spine.out_data[5]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    2.7    8.7    2.3    2.3 ^ clk (in)
         2   15.0    9.0   14.8   17.1 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   12.4   10.0   27.2   44.2 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   11.8    9.5   24.1   68.3 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   18.1   12.3   24.4   92.8 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   10.6    9.3   22.3  115.1 ^ clktrunk_east_1/Y (BUFx24_ASAP7_75t_L)
         4   22.8   14.1   22.4  137.5 ^ clktrunk_east_2/Y (BUFx24_ASAP7_75t_L)
         2    1.4    6.7   23.3  160.8 ^ clkbranch_column2/Y (BUFx12_ASAP7_75t_L)
         1    1.5    7.0   14.3  175.1 ^ clkbranch9_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    7.7    9.2   14.1  189.1 ^ clkbranch9_start/Y (BUFx12_ASAP7_75t_L)
         1    1.5    6.3   17.8  206.9 ^ clkbranch9_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.3    6.0   12.9  219.8 ^ clkbranch9_tile/Y (BUFx12_ASAP7_75t_L)
         4   11.0   11.6   14.8  234.6 ^ clkbuf_0_clkbranch9_tile_net/Y (BUFx12_ASAP7_75t_L)
         9   22.1   18.3   20.0  254.6 ^ clkbuf_2_0__f_clkbranch9_tile_net/Y (BUFx12_ASAP7_75t_L)
         9    6.2    9.7   19.8  274.4 ^ clkbuf_leaf_13_clkbranch9_tile_net/Y (BUFx8_ASAP7_75t_L)
                     9.7    0.1  274.6 ^ g_stream[1].g_point_spine[0].u_point_spine.out_data[30]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2    2.6   20.9   32.8  307.4 v g_stream[1].g_point_spine[0].u_point_spine.out_data[30]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                    20.9    0.4  307.8 v g_stream[1].g_point_spine[0].u_point_spine.out_data[5]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                 307.8   data arrival time

                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    3.3    9.5    3.1    3.1 ^ clk (in)
         2   15.8    9.1   17.2   20.2 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   13.2   10.2   32.0   52.2 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   12.4    9.6   28.4   80.7 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   19.2   12.8   28.6  109.3 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1   11.2    9.5   26.0  135.3 ^ clktrunk_east_1/Y (BUFx24_ASAP7_75t_L)
         4   24.5   14.8   26.2  161.6 ^ clktrunk_east_2/Y (BUFx24_ASAP7_75t_L)
         2    1.6    7.0   27.6  189.1 ^ clkbranch_column2/Y (BUFx12_ASAP7_75t_L)
         1    1.7    7.3   16.7  205.8 ^ clkbranch9_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    8.0    9.3   16.3  222.2 ^ clkbranch9_start/Y (BUFx12_ASAP7_75t_L)
         1    1.8    6.5   20.7  242.8 ^ clkbranch9_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.5    6.1   15.0  257.8 ^ clkbranch9_tile/Y (BUFx12_ASAP7_75t_L)
         4   12.2   12.1   17.3  275.2 ^ clkbuf_0_clkbranch9_tile_net/Y (BUFx12_ASAP7_75t_L)
        12   25.1   19.6   23.4  298.6 ^ clkbuf_2_1__f_clkbranch9_tile_net/Y (BUFx12_ASAP7_75t_L)
        10    7.5   10.9   26.2  324.8 ^ clkbuf_leaf_12_clkbranch9_tile_net/Y (BUFx8_ASAP7_75t_L)
                    11.0    0.6  325.4 ^ g_stream[1].g_point_spine[0].u_point_spine.out_data[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  333.4   clock uncertainty
                          -40.5  292.9   clock reconvergence pessimism
                            4.9  297.8   library hold time
                                 297.8   data required time
    -------------------------------------------------------------------------
                                 297.8   data required time
                                -307.8   data arrival time
    -------------------------------------------------------------------------
                                  10.0   slack (MET)

Flat timing of the top
----------------------

From flat/summary.rpt (scripts/flat_timing.tcl at e185a5b)::

    prb_top timed flat, with the netlist of prb_channel in every instance

    run                seconds   setup ps        TNS  fails    hold ps        TNS  fails
    func_slow             201       57.2        0.0      0       14.9        0.0      0
    func_aged_slow        235       18.9        0.0      0        7.1        0.0      0
    shift_slow            167      485.5        0.0      0       32.5        0.0      0
    shift_aged_slow       154      459.5        0.0      0       15.6        0.0      0
    func_fast             192      206.6        0.0      0        6.3        0.0      0
    func_aged_fast        196      186.5        0.0      0        4.0        0.0      0
    shift_fast            180      697.1        0.0      0        6.3        0.0      0
    shift_aged_fast       191      683.5        0.0      0        4.0        0.0      0

    PASS

Flat clock tree, func_aged at SS
--------------------------------

From flat/clock_tree.rpt (scripts/flat_timing.tcl at e185a5b)::

    clock tree, prb_top, mode func_aged, corner slow, late arrivals

    item                                         ps          bound status       where
    insertion clk                             565.1      600 limit pass         u_reset.u_core_sync.q$_DFF_PN0_/CLK
    skew clk                                   85.1      100 limit pass         u_reset.u_core_sync.q$_DFF_PN0_/CLK to u_channel3/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion reg_clk                          88.7      600 limit pass         u_regs.u_acknowledge_sync.meta$_DFF_P_/CLK
    skew reg_clk                                6.5      100 limit pass         u_regs.u_acknowledge_sync.meta$_DFF_P_/CLK to u_regs.port_rdata[27]$_SDFFE_PN0P_/CLK
    insertion inside u_channel0               243.8     294 budget pass         u_channel0/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK
    skew inside u_channel0                     55.9      60 budget pass         u_channel0/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK to u_channel0/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel1               243.9     294 budget pass         u_channel1/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK
    skew inside u_channel1                     55.9      60 budget pass         u_channel1/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK to u_channel1/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel2               243.8     294 budget pass         u_channel2/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK
    skew inside u_channel2                     55.9      60 budget pass         u_channel2/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK to u_channel2/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel3               243.8     294 budget pass         u_channel3/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK
    skew inside u_channel3                     55.9      60 budget pass         u_channel3/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK to u_channel3/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel4               243.9     294 budget pass         u_channel4/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK
    skew inside u_channel4                     55.9      60 budget pass         u_channel4/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK to u_channel4/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel5               243.9     294 budget pass         u_channel5/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK
    skew inside u_channel5                     55.9      60 budget pass         u_channel5/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK to u_channel5/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel6               243.8     294 budget pass         u_channel6/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK
    skew inside u_channel6                     55.9      60 budget pass         u_channel6/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK to u_channel6/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel7               243.8     294 budget pass         u_channel7/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK
    skew inside u_channel7                     55.9      60 budget pass         u_channel7/u_descq.g_entry[2].g_record[1].power[11]$_DFF_P_/CLK to u_channel7/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion to the partition pins           295.1     306 budget pass         u_channel5
    skew between partition pins                 3.0      27 budget pass         u_channel5 to u_channel3
    clock transition inside u_channel0         44.2       45 limit pass         u_channel0/clkbuf_5_0_0_clk_regs/A
    clock transition inside u_channel1         44.2       45 limit pass         u_channel1/clkbuf_5_0_0_clk_regs/A
    clock transition inside u_channel2         44.2       45 limit pass         u_channel2/clkbuf_5_0_0_clk_regs/A
    clock transition inside u_channel3         44.2       45 limit pass         u_channel3/clkbuf_5_0_0_clk_regs/A
    clock transition inside u_channel4         44.2       45 limit pass         u_channel4/clkbuf_5_0_0_clk_regs/A
    clock transition inside u_channel5         44.2       45 limit pass         u_channel5/clkbuf_5_0_0_clk_regs/A
    clock transition inside u_channel6         44.2       45 limit pass         u_channel6/clkbuf_5_0_0_clk_regs/A
    clock transition inside u_channel7         44.2       45 limit pass         u_channel7/clkbuf_5_0_0_clk_regs/A
    clock transition, top's own                45.0       45 limit pass         u_reset.u_core_sync.q$_DFF_PN0_/CLK
    clock transition, flat                     45.0       45 limit pass         u_reset.u_core_sync.q$_DFF_PN0_/CLK

    clk: 38211 sinks, latest u_reset.u_core_sync.q$_DFF_PN0_/CLK, earliest u_channel3/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    reg_clk: 90 sinks, latest u_regs.u_acknowledge_sync.meta$_DFF_P_/CLK, earliest u_regs.port_rdata[27]$_SDFFE_PN0P_/CLK
    top's own clk registers: 3443, latest 565.1 ps at u_reset.u_core_sync.q$_DFF_PN0_/CLK, earliest 503.9 ps at g_stream[7].g_bin_spine[0].u_bin_spine.out_data[14]$_DFFE_PP_/CLK

Worst flat setup path, func_aged at SS
--------------------------------------

From flat/func_aged_slow_paths.rpt (scripts/flat_timing.tcl at e185a5b)::

    Startpoint: u_channel4/u_interpolate.e_coef[22]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_channel4/u_cfg.coef_active[51]$_SDFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                          429.3  429.3   clock network delay (propagated)
                    19.3    0.0  429.3 ^ u_channel4/u_interpolate.e_coef[22]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.1   38.3   63.4  492.7 v u_channel4/u_interpolate.e_coef[22]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                    38.3    0.3  493.1 v u_channel4/u_cfg.coef_active[51]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
                                 493.1   data arrival time

                            0.0    0.0   clock clk (rise edge)
                          513.2  513.2   clock network delay (propagated)
                            8.0  521.2   clock uncertainty
                          -43.7  477.5   clock reconvergence pessimism
                                 477.5 ^ u_channel4/u_cfg.coef_active[51]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                            8.4  485.9   library hold time
                                 485.9   data required time
    -------------------------------------------------------------------------
                                 485.9   data required time
                                -493.1   data arrival time
    -------------------------------------------------------------------------
                                   7.1   slack (MET)

Transitions, prb_channel, at SS
-------------------------------

From prb_channel/func_aged_slow_transitions.rpt (flow/common/timing_report.tcl at e185a5b)::

    prb_channel, func_aged at slow, layouts of release 1.8 (e185a5b), report at e185a5b
    10_final.odb with prb_channel.spef, worst of rise and fall
    data pins over 75 ps: 0 of 132621, worst 72.9 ps at _51831_/B1
    clock pins over 45 ps: 0 of 6411, worst 44.2 ps at clkbuf_5_0_0_clk_regs/A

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
         44.2  clkbuf_5_0_0_clk_regs/A
         43.5  clkbuf_5_1_0_clk_regs/A
         43.3  clkbuf_2_0_0_clk_regs/A
         42.8  clkload29/A
         42.2  clkbuf_5_2_0_clk_regs/A
         42.0  clkbuf_2_1_0_clk_regs/A
         41.0  clkbuf_5_3_0_clk_regs/A
         40.9  clkbuf_sram_u_store_u_sram_a1_u_ram/Y
         40.7  clkbuf_leaf_111_clk_regs/A
         40.7  clkbuf_leaf_110_clk_regs/A

Transitions, prb_top, at SS
---------------------------

From prb_top/func_aged_slow_transitions.rpt (flow/common/timing_report.tcl at e185a5b)::

    prb_top, func_aged at slow, layouts of release 1.8 (e185a5b), report at e185a5b
    10_final.odb with prb_top.spef, worst of rise and fall
    data pins over 75 ps: 0 of 93227, worst 74.7 ps at _17492_/A1
    clock pins over 45 ps: 0 of 5313, worst 45.0 ps at u_reset.u_core_sync.q$_DFF_PN0_/CLK

    worst data pins
         74.7  _17492_/A1
         74.5  place27532/A
         73.4  _17180_/A
         73.0  u_channel3/bin_data[1]
         72.3  wire34389/A
         71.9  _20884_/B
         71.9  _21662_/C
         71.6  place33806/Y
         71.3  _17514_/A1
         71.1  place26967/A

    worst clock pins
         45.0  u_reset.u_core_sync.q$_DFF_PN0_/CLK
         44.9  u_reset.u_core_sync.meta$_DFF_PN0_/CLK
         43.4  u_reset.u_reg_core_sync.meta$_DFF_PN0_/CLK
         43.0  u_reset.u_reg_core_sync.q$_DFF_PN0_/CLK
         40.9  clkbuf_leaf_30_clkbranch5_tile_net/A
         40.8  clkbuf_leaf_23_clkbranch5_tile_net/A
         40.7  clkbuf_leaf_21_clkbranch5_tile_net/A
         40.7  clkbuf_leaf_29_clkbranch5_tile_net/A
         40.6  clkbuf_leaf_22_clkbranch5_tile_net/A
         40.5  clkbuf_leaf_28_clkbranch5_tile_net/A
