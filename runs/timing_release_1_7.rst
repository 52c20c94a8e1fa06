Aged timing and transitions (of release 1.7 (06f60d4))
======================================================

Cut by scripts/timing_excerpts.py from the reports of ``make timing-reports``, which
flow/common/timing_report.tcl (each level alone, from its routed database) and
scripts/flat_timing.tcl (the top flat, from the routed netlists) wrote at f7ef541 on the layouts
(of release 1.7 (06f60d4)). Rerun the cut rather than edit this file.

Summary
-------

From summary.rpt (scripts/timing_excerpts.py)::

    aged timing and transitions, layouts of release 1.7 (06f60d4), reports at f7ef541

    setup at SS with OCV and aged derates, worst slack ps (failing endpoints)
    mode              prb_channel          prb_top             flat
    func_aged           +18.9 (0)        +15.8 (0)         +5.5 (0)
    shift_aged        +4464.5 (0)       +531.9 (0)       +531.9 (0)

    hold at FF, fresh and with the aged clock derate, worst slack ps (failing endpoints)
    mode              prb_channel          prb_top             flat
    func                 +6.3 (0)        +11.0 (0)         +6.3 (0)
    shift                +6.3 (0)        +11.0 (0)         +6.3 (0)
    func_aged            +4.0 (0)        +10.0 (0)         +4.0 (0)
    shift_aged           +4.0 (0)        +10.0 (0)         +4.0 (0)

    transitions at SS in func_aged, each level alone, pins over the bound
    level         data over 75 ps    worst  clock over 45 ps    worst
    prb_channel       0 of 132619     72.9         0 of 6413     43.3
    prb_top            0 of 93567     74.8         0 of 5363     41.3

    misses: 1
      flat: FAIL, 8 failures, see flat/summary.rpt

Worst setup path, prb_channel, func_aged at SS
----------------------------------------------

From prb_channel/func_aged_slow.rpt (flow/common/timing_report.tcl at f7ef541)::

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

From prb_top/func_aged_slow.rpt (flow/common/timing_report.tcl at f7ef541)::

    Startpoint: res_ready (input port clocked by clk)
    Endpoint: u_pack.u_port.out_data[113]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    2.8   17.2    5.2    5.2 ^ clk (in)
         2   15.3   17.6   29.8   35.0 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   13.3   17.1   45.9   80.9 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   11.3   16.1   42.2  123.0 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   18.3   21.7   41.4  164.5 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1    8.8   15.1   38.6  203.0 ^ clktrunk_east_1/Y (BUFx24_ASAP7_75t_L)
         4   22.7   24.8   38.1  241.1 ^ clktrunk_east_2/Y (BUFx24_ASAP7_75t_L)
         2    1.5   11.5   38.4  279.5 ^ clkbranch_column3/Y (BUFx12_ASAP7_75t_L)
         1    0.9   12.0   27.2  306.7 ^ clkbranch11_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    1.3   12.9   28.0  334.8 ^ clkbranch11_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    7.8   17.8   28.5  363.3 ^ clkbranch11_start/Y (BUFx12_ASAP7_75t_L)
         1    1.9   11.3   31.7  395.0 ^ clkbranch11_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.2   10.5   24.8  419.8 ^ clkbranch11_tile/Y (BUFx12_ASAP7_75t_L)
         4    9.4   19.4   29.1  448.9 ^ clkbuf_0_clkbranch11_tile_net/Y (BUFx12_ASAP7_75t_L)
        12   15.9   26.7   37.1  486.0 ^ clkbuf_2_0__f_clkbranch11_tile_net/Y (BUFx12_ASAP7_75t_L)
        10    5.7   17.5   37.0  523.0 ^ clkbuf_leaf_33_clkbranch11_tile_net/Y (BUFx8_ASAP7_75t_L)
                    17.6    0.4  523.4 ^ g_stream[7].u_point_channel.g_skid.skid_data[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          440.0  963.4 v input external delay
         1    1.3   14.0    2.2  965.6 v res_ready (in)
         1    2.8    9.7   18.7  984.3 v input682/Y (BUFx6f_ASAP7_75t_SL)
         1    4.4   12.3   19.2 1003.4 v wire44340/Y (BUFx6f_ASAP7_75t_SL)
         1   11.4   25.0   27.4 1030.9 v wire44363/Y (BUFx6f_ASAP7_75t_L)
         3    4.0   33.3   33.9 1064.7 ^ _20503_/Y (NOR2x2_ASAP7_75t_SL)
         1    0.6    9.7   22.1 1086.8 ^ rebuffer44296/Y (BUFx2_ASAP7_75t_SL)
         2    1.8   13.9   20.1 1107.0 ^ rebuffer41439/Y (BUFx2_ASAP7_75t_SL)
         3    4.1   38.2   19.3 1126.3 v _20516_/Y (AOI21x1_ASAP7_75t_SL)
         2    2.5   14.7   39.4 1165.6 v place26352/Y (BUFx5_ASAP7_75t_L)
        24   21.3   45.2   38.0 1203.6 v place26351/Y (BUFx5_ASAP7_75t_SL)
         9    8.7   21.4   43.4 1247.1 v place26350/Y (BUFx6f_ASAP7_75t_SL)
        22   11.7   22.7   33.6 1280.6 v load_slew42777/Y (BUFx6f_ASAP7_75t_SL)
         1    1.4   20.3   50.0 1330.7 v _21023_/Y (OA211x2_ASAP7_75t_SL)
         1    0.9   23.8   15.2 1345.8 ^ _21024_/Y (AOI21x1_ASAP7_75t_SL)
                    23.8    0.1 1345.9 ^ u_pack.u_port.out_data[113]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                1345.9   data arrival time

                          976.6  976.6   clock clk (rise edge)
                            0.0  976.6   clock source latency
         1    2.3   15.5    3.8  980.3 ^ clk (in)
         2   14.4   17.2   25.5 1005.8 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   12.5   16.7   39.0 1044.8 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1   10.7   15.8   35.8 1080.5 ^ clktrunk_down_2/Y (BUFx24_ASAP7_75t_L)
         2   17.2   20.8   35.3 1115.9 ^ clktrunk_down_3/Y (BUFx24_ASAP7_75t_L)
         1    8.3   14.8   32.9 1148.7 ^ clktrunk_east_1/Y (BUFx24_ASAP7_75t_L)
         4   21.0   23.5   32.5 1181.2 ^ clktrunk_east_2/Y (BUFx24_ASAP7_75t_L)
         2    1.2   11.1   32.3 1213.5 ^ clkbranch_column3/Y (BUFx12_ASAP7_75t_L)
         1    0.8   11.6   23.4 1236.9 ^ clkbranch11_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    1.0   12.2   23.9 1260.7 ^ clkbranch11_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    7.5   17.4   24.5 1285.2 ^ clkbranch11_start/Y (BUFx12_ASAP7_75t_L)
         1    1.6   11.0   27.2 1312.5 ^ clkbranch11_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    0.9   10.3   21.3 1333.8 ^ clkbranch11_tile/Y (BUFx12_ASAP7_75t_L)
         4    8.3   18.0   24.7 1358.5 ^ clkbuf_0_clkbranch11_tile_net/Y (BUFx12_ASAP7_75t_L)
        11   11.7   21.6   29.9 1388.4 ^ clkbuf_2_3__f_clkbranch11_tile_net/Y (BUFx12_ASAP7_75t_L)
         9    4.1   15.1   29.5 1417.9 ^ clkbuf_leaf_11_clkbranch11_tile_net/Y (BUFx8_ASAP7_75t_L)
                    15.1    0.2 1418.1 ^ u_pack.u_port.out_data[113]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1388.1   clock uncertainty
                            0.0 1388.1   clock reconvergence pessimism
                          -26.4 1361.7   library setup time
                                1361.7   data required time
    -------------------------------------------------------------------------
                                1361.7   data required time
                                -1345.9   data arrival time
    -------------------------------------------------------------------------
                                  15.8   slack (MET)

Worst hold path, prb_channel, func_aged at FF
---------------------------------------------

From prb_channel/func_aged_fast.rpt (flow/common/timing_report.tcl at f7ef541)::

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

From prb_top/func_aged_fast.rpt (flow/common/timing_report.tcl at f7ef541)::

    Startpoint: u_regs.request_wdata[21]$_SDFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_regs.request_wdata[24]$_SDFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    2.7    8.7    2.3    2.3 ^ clk (in)
         2   15.1    9.0   14.8   17.1 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   13.2   10.0   27.5   44.6 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1    0.8    6.4   23.4   68.0 ^ clkbranch_clktrunk_down_2/Y (BUFx12_ASAP7_75t_L)
         1    0.6    6.0   13.5   81.5 ^ clkbranch6_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    0.6    6.0   13.4   94.8 ^ clkbranch6_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    0.8    6.2   13.5  108.3 ^ clkbranch6_start_delay2/Y (BUFx4_ASAP7_75t_L)
         1    0.8    6.2   13.6  121.9 ^ clkbranch6_start_delay3/Y (BUFx4_ASAP7_75t_L)
         1    0.8    6.2   13.6  135.5 ^ clkbranch6_start_delay4/Y (BUFx4_ASAP7_75t_L)
         1    0.7    6.1   13.5  149.0 ^ clkbranch6_start_delay5/Y (BUFx4_ASAP7_75t_L)
         1    0.6    5.9   13.4  162.5 ^ clkbranch6_start_delay6/Y (BUFx4_ASAP7_75t_L)
         1    0.8    6.2   13.5  176.0 ^ clkbranch6_start_delay7/Y (BUFx4_ASAP7_75t_L)
         1    0.9    6.3   13.7  189.6 ^ clkbranch6_start_delay8/Y (BUFx4_ASAP7_75t_L)
         1    1.3    6.8   14.0  203.6 ^ clkbranch6_start_delay9/Y (BUFx4_ASAP7_75t_L)
         1    2.7    6.7   13.1  216.8 ^ clkbranch6_start/Y (BUFx12_ASAP7_75t_L)
         1    2.0    6.4   13.5  230.2 ^ clkbranch6_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.5    6.1   13.1  243.3 ^ clkbranch6_tile/Y (BUFx12_ASAP7_75t_L)
         8   14.0   13.2   15.7  259.0 ^ clkbuf_0_clkbranch6_tile_net/Y (BUFx12_ASAP7_75t_L)
         2    2.7    6.8   16.7  275.7 ^ clkbuf_3_2_0_clkbranch6_tile_net/Y (BUFx12_ASAP7_75t_L)
         8    5.0    7.8   13.8  289.4 ^ clkbuf_4_5__f_clkbranch6_tile_net/Y (BUFx12_ASAP7_75t_L)
                     8.0    0.5  290.0 ^ u_regs.request_wdata[21]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.6   15.8   29.2  319.2 v u_regs.request_wdata[21]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
                    15.8    0.2  319.4 v u_regs.request_wdata[24]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
                                 319.4   data arrival time

                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         1    3.3    9.5    3.1    3.1 ^ clk (in)
         2   16.0    9.1   17.2   20.3 ^ clktrunk_port/Y (BUFx24_ASAP7_75t_L)
         2   14.0   10.2   32.4   52.6 ^ clktrunk_down_1/Y (BUFx24_ASAP7_75t_L)
         1    0.9    6.6   27.6   80.3 ^ clkbranch_clktrunk_down_2/Y (BUFx12_ASAP7_75t_L)
         1    0.7    6.1   15.6   95.9 ^ clkbranch6_start_delay0/Y (BUFx4_ASAP7_75t_L)
         1    0.7    6.1   15.5  111.4 ^ clkbranch6_start_delay1/Y (BUFx4_ASAP7_75t_L)
         1    0.9    6.3   15.6  127.0 ^ clkbranch6_start_delay2/Y (BUFx4_ASAP7_75t_L)
         1    0.9    6.3   15.7  142.7 ^ clkbranch6_start_delay3/Y (BUFx4_ASAP7_75t_L)
         1    0.9    6.4   15.8  158.6 ^ clkbranch6_start_delay4/Y (BUFx4_ASAP7_75t_L)
         1    0.9    6.3   15.7  174.3 ^ clkbranch6_start_delay5/Y (BUFx4_ASAP7_75t_L)
         1    0.7    6.1   15.6  189.8 ^ clkbranch6_start_delay6/Y (BUFx4_ASAP7_75t_L)
         1    0.9    6.4   15.6  205.5 ^ clkbranch6_start_delay7/Y (BUFx4_ASAP7_75t_L)
         1    1.0    6.4   15.8  221.3 ^ clkbranch6_start_delay8/Y (BUFx4_ASAP7_75t_L)
         1    1.6    7.1   16.4  237.7 ^ clkbranch6_start_delay9/Y (BUFx4_ASAP7_75t_L)
         1    3.0    6.9   15.2  252.9 ^ clkbranch6_start/Y (BUFx12_ASAP7_75t_L)
         1    2.3    6.5   15.7  268.6 ^ clkbranch6_wire_1/Y (BUFx12_ASAP7_75t_L)
         1    1.8    6.3   15.2  283.8 ^ clkbranch6_tile/Y (BUFx12_ASAP7_75t_L)
         8   16.3   14.7   18.6  302.3 ^ clkbuf_0_clkbranch6_tile_net/Y (BUFx12_ASAP7_75t_L)
         2    3.3    7.2   20.0  322.3 ^ clkbuf_3_0_0_clkbranch6_tile_net/Y (BUFx12_ASAP7_75t_L)
        10    7.5    9.2   16.8  339.1 ^ clkbuf_4_1__f_clkbranch6_tile_net/Y (BUFx12_ASAP7_75t_L)
                     9.5    0.9  340.0 ^ u_regs.request_wdata[24]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  348.0   clock uncertainty
                          -43.3  304.7   clock reconvergence pessimism
                            4.7  309.3   library hold time
                                 309.3   data required time
    -------------------------------------------------------------------------
                                 309.3   data required time
                                -319.4   data arrival time
    -------------------------------------------------------------------------
                                  10.0   slack (MET)

Flat timing of the top
----------------------

From flat/summary.rpt (scripts/flat_timing.tcl at f7ef541)::

    prb_top timed flat, with the netlist of prb_channel in every instance

    run                seconds   setup ps        TNS  fails    hold ps        TNS  fails
    func_slow             223       45.4        0.0      0       14.9        0.0      0
    func_aged_slow        220        5.5        0.0      0        7.1        0.0      0
    shift_slow            191      553.9        0.0      0       32.9        0.0      0
    shift_aged_slow       184      531.9        0.0      0       18.7        0.0      0
    func_fast             186      209.4        0.0      0        6.3        0.0      0
    func_aged_fast        172      189.7        0.0      0        4.0        0.0      0
    shift_fast            153      752.1        0.0      0        6.3        0.0      0
    shift_aged_fast       204      740.6        0.0      0        4.0        0.0      0

    FAIL, 8 failures
      func_aged_slow: skew inside u_channel0 62.3 ps, over the budget of 60 ps (u_channel0/bin_data_q[11]$_DFF_P_/CLK to u_channel0/u_store.ram_wdata[450]$_DFFE_PP_/CLK)
      func_aged_slow: skew inside u_channel1 62.3 ps, over the budget of 60 ps (u_channel1/bin_data_q[11]$_DFF_P_/CLK to u_channel1/u_store.ram_wdata[450]$_DFFE_PP_/CLK)
      func_aged_slow: skew inside u_channel2 62.3 ps, over the budget of 60 ps (u_channel2/bin_data_q[11]$_DFF_P_/CLK to u_channel2/u_store.ram_wdata[450]$_DFFE_PP_/CLK)
      func_aged_slow: skew inside u_channel3 62.3 ps, over the budget of 60 ps (u_channel3/bin_data_q[11]$_DFF_P_/CLK to u_channel3/u_store.ram_wdata[450]$_DFFE_PP_/CLK)
      func_aged_slow: skew inside u_channel4 62.3 ps, over the budget of 60 ps (u_channel4/bin_data_q[11]$_DFF_P_/CLK to u_channel4/u_store.ram_wdata[450]$_DFFE_PP_/CLK)
      func_aged_slow: skew inside u_channel5 62.3 ps, over the budget of 60 ps (u_channel5/bin_data_q[11]$_DFF_P_/CLK to u_channel5/u_store.ram_wdata[450]$_DFFE_PP_/CLK)
      func_aged_slow: skew inside u_channel6 62.3 ps, over the budget of 60 ps (u_channel6/bin_data_q[11]$_DFF_P_/CLK to u_channel6/u_store.ram_wdata[450]$_DFFE_PP_/CLK)
      func_aged_slow: skew inside u_channel7 62.3 ps, over the budget of 60 ps (u_channel7/bin_data_q[11]$_DFF_P_/CLK to u_channel7/u_store.ram_wdata[450]$_DFFE_PP_/CLK)

Flat clock tree, func_aged at SS
--------------------------------

From flat/clock_tree.rpt (scripts/flat_timing.tcl at f7ef541)::

    clock tree, prb_top, mode func_aged, corner slow, late arrivals

    item                                         ps          bound status       where
    insertion clk                             568.0      600 limit pass         u_regs.hold_rdata[1]$_SDFFE_PN0P_/CLK
    skew clk                                   89.6      100 limit pass         u_regs.hold_rdata[1]$_SDFFE_PN0P_/CLK to u_channel3/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion reg_clk                          89.5      600 limit pass         u_regs.u_acknowledge_sync.meta$_DFF_P_/CLK
    skew reg_clk                                6.5      100 limit pass         u_regs.u_acknowledge_sync.meta$_DFF_P_/CLK to u_regs.port_rdata[16]$_SDFFE_PN0P_/CLK
    insertion inside u_channel0               250.3     294 budget pass         u_channel0/bin_data_q[11]$_DFF_P_/CLK
    skew inside u_channel0                     62.3      60 budget over budget  u_channel0/bin_data_q[11]$_DFF_P_/CLK to u_channel0/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel1               250.3     294 budget pass         u_channel1/bin_data_q[11]$_DFF_P_/CLK
    skew inside u_channel1                     62.3      60 budget over budget  u_channel1/bin_data_q[11]$_DFF_P_/CLK to u_channel1/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel2               250.2     294 budget pass         u_channel2/bin_data_q[11]$_DFF_P_/CLK
    skew inside u_channel2                     62.3      60 budget over budget  u_channel2/bin_data_q[11]$_DFF_P_/CLK to u_channel2/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel3               250.2     294 budget pass         u_channel3/bin_data_q[11]$_DFF_P_/CLK
    skew inside u_channel3                     62.3      60 budget over budget  u_channel3/bin_data_q[11]$_DFF_P_/CLK to u_channel3/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel4               250.3     294 budget pass         u_channel4/bin_data_q[11]$_DFF_P_/CLK
    skew inside u_channel4                     62.3      60 budget over budget  u_channel4/bin_data_q[11]$_DFF_P_/CLK to u_channel4/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel5               250.3     294 budget pass         u_channel5/bin_data_q[11]$_DFF_P_/CLK
    skew inside u_channel5                     62.3      60 budget over budget  u_channel5/bin_data_q[11]$_DFF_P_/CLK to u_channel5/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel6               250.2     294 budget pass         u_channel6/bin_data_q[11]$_DFF_P_/CLK
    skew inside u_channel6                     62.3      60 budget over budget  u_channel6/bin_data_q[11]$_DFF_P_/CLK to u_channel6/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion inside u_channel7               250.2     294 budget pass         u_channel7/bin_data_q[11]$_DFF_P_/CLK
    skew inside u_channel7                     62.3      60 budget over budget  u_channel7/bin_data_q[11]$_DFF_P_/CLK to u_channel7/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    insertion to the partition pins           295.7     306 budget pass         u_channel5
    skew between partition pins                 5.2      27 budget pass         u_channel5 to u_channel3
    clock transition inside u_channel0         43.3       45 limit pass         u_channel0/clkbuf_2_0_0_clk_regs/A
    clock transition inside u_channel1         43.3       45 limit pass         u_channel1/clkbuf_2_0_0_clk_regs/A
    clock transition inside u_channel2         43.3       45 limit pass         u_channel2/clkbuf_2_0_0_clk_regs/A
    clock transition inside u_channel3         43.3       45 limit pass         u_channel3/clkbuf_2_0_0_clk_regs/A
    clock transition inside u_channel4         43.3       45 limit pass         u_channel4/clkbuf_2_0_0_clk_regs/A
    clock transition inside u_channel5         43.3       45 limit pass         u_channel5/clkbuf_2_0_0_clk_regs/A
    clock transition inside u_channel6         43.3       45 limit pass         u_channel6/clkbuf_2_0_0_clk_regs/A
    clock transition inside u_channel7         43.3       45 limit pass         u_channel7/clkbuf_2_0_0_clk_regs/A
    clock transition, top's own                41.3       45 limit pass         u_reset.u_core_sync.meta$_DFF_PN0_/CLK
    clock transition, flat                     43.3       45 limit pass         u_channel4/clkbuf_2_0_0_clk_regs/A

    clk: 38211 sinks, latest u_regs.hold_rdata[1]$_SDFFE_PN0P_/CLK, earliest u_channel3/u_store.ram_wdata[450]$_DFFE_PP_/CLK
    reg_clk: 90 sinks, latest u_regs.u_acknowledge_sync.meta$_DFF_P_/CLK, earliest u_regs.port_rdata[16]$_SDFFE_PN0P_/CLK
    top's own clk registers: 3443, latest 568.0 ps at u_regs.hold_rdata[1]$_SDFFE_PN0P_/CLK, earliest 501.1 ps at g_stream[0].u_bin_port.out_valid$_SDFFE_PN0P_/CLK

Worst flat setup path, func_aged at SS
--------------------------------------

From flat/func_aged_slow_paths.rpt (scripts/flat_timing.tcl at f7ef541)::

    Startpoint: g_stream[4].u_point_channel.g_skid.skid_data[22]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[98] (output port clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                          525.2  525.2   clock network delay (propagated)
                    18.5    0.0  525.2 ^ g_stream[4].u_point_channel.g_skid.skid_data[22]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.9   35.9   72.0  597.2 v g_stream[4].u_point_channel.g_skid.skid_data[22]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         2    1.8   15.1   34.3  631.5 v load_slew37593/Y (BUFx2_ASAP7_75t_L)
         1    1.0   10.6   25.7  657.2 v wire37592/Y (BUFx2_ASAP7_75t_L)
         1    0.9    8.9   21.6  678.8 v wire37591/Y (BUFx3_ASAP7_75t_L)
         1    2.7   15.8   23.0  701.7 v wire37590/Y (BUFx2_ASAP7_75t_SL)
         1    8.2   29.2   27.3  729.0 v wire38780/Y (BUFx3_ASAP7_75t_SL)
         1    2.2   13.3   34.2  763.2 v wire38779/Y (BUFx3_ASAP7_75t_SL)
         1    2.3   14.5   24.0  787.3 v wire37589/Y (BUFx2_ASAP7_75t_SL)
         1    2.7   16.3   25.3  812.5 v wire37588/Y (BUFx2_ASAP7_75t_SL)
         1    2.4   15.1   25.4  837.9 v wire37587/Y (BUFx2_ASAP7_75t_SL)
         1    2.4   16.6   29.8  867.7 v wire37586/Y (BUFx2_ASAP7_75t_L)
         1    2.6   17.8   31.1  898.8 v wire37585/Y (BUFx2_ASAP7_75t_L)
         1    2.2   15.8   30.3  929.1 v wire37584/Y (BUFx2_ASAP7_75t_L)
         1    2.6   17.7   30.6  959.8 v wire37583/Y (BUFx2_ASAP7_75t_L)
         1    2.3   16.4   30.6  990.4 v wire37582/Y (BUFx2_ASAP7_75t_L)
         1    2.0   15.3   29.4 1019.8 v wire37581/Y (BUFx2_ASAP7_75t_L)
         1    2.7   18.0   30.6 1050.3 v wire37580/Y (BUFx2_ASAP7_75t_L)
         1    2.3   16.5   30.8 1081.2 v wire37579/Y (BUFx2_ASAP7_75t_L)
         1    2.4   16.9   30.4 1111.5 v wire37578/Y (BUFx2_ASAP7_75t_L)
         1    2.3   16.3   30.2 1141.7 v wire37577/Y (BUFx2_ASAP7_75t_L)
         1    1.9   14.5   28.9 1170.6 v wire37576/Y (BUFx2_ASAP7_75t_L)
         1    2.3   16.2   29.2 1199.8 v wire37575/Y (BUFx2_ASAP7_75t_L)
         1    1.5   12.7   27.9 1227.7 v wire37574/Y (BUFx2_ASAP7_75t_L)
         1    5.1   27.7   35.5 1263.2 v _25942_/Y (BUFx2_ASAP7_75t_L)
                    27.7    0.5 1263.7 v scan_out[98] (out)
                                1263.7   data arrival time

                          976.6  976.6   clock clk (rise edge)
                          512.6 1489.2   clock network delay (propagated)
                          -30.0 1459.2   clock uncertainty
                            0.0 1459.2   clock reconvergence pessimism
                                1459.2 ^ u_channel1/u_input.acc_index[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -190.0 1269.2   output external delay
                                1269.2   data required time
    -------------------------------------------------------------------------
                                1269.2   data required time
                                -1263.7   data arrival time
    -------------------------------------------------------------------------
                                   5.5   slack (MET)

Transitions, prb_channel, at SS
-------------------------------

From prb_channel/func_aged_slow_transitions.rpt (flow/common/timing_report.tcl at f7ef541)::

    prb_channel, func_aged at slow, layouts of release 1.7 (06f60d4), report at f7ef541
    10_final.odb with prb_channel.spef, worst of rise and fall
    data pins over 75 ps: 0 of 132619, worst 72.9 ps at _51831_/B1
    clock pins over 45 ps: 0 of 6413, worst 43.3 ps at clkbuf_2_0_0_clk_regs/A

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
         43.3  clkbuf_2_0_0_clk_regs/A
         42.8  clkload29/A
         42.0  clkbuf_2_1_0_clk_regs/A
         40.9  clkbuf_sram_u_store_u_sram_a1_u_ram/Y
         40.7  clkbuf_leaf_111_clk_regs/A
         40.7  clkbuf_leaf_110_clk_regs/A
         40.2  clkbuf_2_2_0_clk_regs/A
         40.1  clkbuf_leaf_78_clk_regs/A
         39.7  clkbuf_sram_u_store_u_sram_b0_u_ram/Y
         38.0  clkbuf_5_19_0_clk_regs/A

Transitions, prb_top, at SS
---------------------------

From prb_top/func_aged_slow_transitions.rpt (flow/common/timing_report.tcl at f7ef541)::

    prb_top, func_aged at slow, layouts of release 1.7 (06f60d4), report at f7ef541
    10_final.odb with prb_top.spef, worst of rise and fall
    data pins over 75 ps: 0 of 93567, worst 74.8 ps at place30936/A
    clock pins over 45 ps: 0 of 5363, worst 41.3 ps at u_reset.u_core_sync.meta$_DFF_PN0_/CLK

    worst data pins
         74.8  place30936/A
         74.3  place33319/A
         72.5  wire34401/A
         72.2  wire34348/A
         72.2  place31036/A
         72.1  place27973/A
         71.7  u_channel3/bin_data[14]
         71.3  place26196/A
         71.0  place27997/A
         70.5  u_channel3/bin_data[13]

    worst clock pins
         41.3  u_reset.u_core_sync.meta$_DFF_PN0_/CLK
         40.3  clkbuf_leaf_31_clkbranch9_tile_net/A
         40.3  clkbuf_leaf_30_clkbranch9_tile_net/A
         40.2  clkbuf_leaf_29_clkbranch9_tile_net/A
         40.2  clkbuf_leaf_28_clkbranch9_tile_net/A
         40.0  clkbuf_leaf_36_clkbranch9_tile_net/A
         40.0  clkbuf_leaf_37_clkbranch9_tile_net/A
         40.0  clkbuf_leaf_32_clkbranch9_tile_net/A
         39.9  clkbuf_leaf_44_clkbranch9_tile_net/A
         39.9  clkbuf_leaf_35_clkbranch9_tile_net/A
