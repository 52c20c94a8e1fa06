Aged timing and transitions (partition f9fcd73, top be8a970)
============================================================

Cut by scripts/timing_excerpts.py from the reports of ``make timing-reports``, which
flow/common/timing_report.tcl (each level alone, from its routed database) and
scripts/flat_timing.tcl (the top flat, from the routed netlists) wrote at b8be3e6 on the layouts
of partition f9fcd73, top be8a970. Rerun the cut rather than edit this file.

Summary
-------

From summary.rpt (scripts/timing_excerpts.py)::

    aged timing and transitions, layouts partition f9fcd73, top be8a970, reports at b8be3e6

    setup at SS with OCV and aged derates, worst slack ps (failing endpoints)
    mode              prb_channel          prb_top             flat
    func_aged           +14.8 (0)        +22.9 (0)       -29.8 (93)
    shift_aged        +4448.5 (0)       +463.9 (0)       +463.9 (0)

    hold at FF, fresh and with the aged clock derate, worst slack ps (failing endpoints)
    mode              prb_channel          prb_top             flat
    func                 +5.9 (0)         +4.3 (0)         +4.3 (0)
    shift                +7.9 (0)         +4.3 (0)         +4.3 (0)
    func_aged            +1.5 (0)         -1.7 (1)         -4.0 (8)
    shift_aged           +5.4 (0)         -1.7 (1)         -4.0 (8)

    transitions at SS in func_aged, each level alone, pins over the bound
    level         data over 75 ps    worst  clock over 45 ps    worst
    prb_channel      23 of 125608     83.8        61 of 6269     92.5
    prb_top          121 of 93812    252.1        17 of 5272     55.1

    misses: 7
      prb_top hold in func_aged: -1.7 ps
      prb_top hold in shift_aged: -1.7 ps
      prb_channel: 23 data pins over 75 ps, worst 83.8 ps at _40847_/A
      prb_channel: 61 clock pins over 45 ps, worst 92.5 ps at clkbuf_sram_u_store_u_sram_b0_u_ram/A
      prb_top: 121 data pins over 75 ps, worst 252.1 ps at res_data[147]
      prb_top: 17 clock pins over 45 ps, worst 55.1 ps at clkbuf_leaf_170_clk/A
      flat: FAIL, 13 failures, see flat/summary.rpt

Worst setup path, prb_channel, func_aged at SS
----------------------------------------------

From prb_channel/func_aged_slow.rpt (flow/common/timing_report.tcl at b8be3e6)::

    Startpoint: u_accumulate.add_select_high[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_store.ram_wdata[481]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         2   12.1   47.8   26.1   26.1 ^ clk (in)
         1    1.2   12.8   37.3   63.4 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
         4   14.4   25.4   31.9   95.2 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
         8   20.2   32.8   42.2  137.4 ^ clkbuf_2_2_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        13   21.7   34.4   47.9  185.3 ^ clkbuf_5_17_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
         9    7.2   20.2   43.3  228.6 ^ clkbuf_leaf_64_clk_regs/Y (BUFx8_ASAP7_75t_L)
                    20.2    0.5  229.1 ^ u_accumulate.add_select_high[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         1    1.2   28.4   68.0  297.0 ^ u_accumulate.add_select_high[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         5    5.0   16.4   26.5  323.6 ^ rebuffer13189/Y (BUFx6f_ASAP7_75t_L)
        14   14.3   37.0   37.1  360.7 ^ place11835/Y (BUFx5_ASAP7_75t_SL)
         8    8.5   29.0   46.2  406.8 ^ place11834/Y (BUFx5_ASAP7_75t_L)
         1    0.7   14.3   43.2  450.0 ^ _44795_/Y (OA22x2_ASAP7_75t_R)
         2    2.0   28.7   36.7  486.7 ^ _44797_/Y (AND4x1_ASAP7_75t_SL)
         2    1.2   17.3   63.9  550.6 v _44857_/Y (XNOR2x2_ASAP7_75t_R)
         2    1.1   12.2   24.7  575.2 v _44859_/Y (OR2x2_ASAP7_75t_SL)
         1    0.6   19.9   59.9  635.1 v _44860_/Y (OA211x2_ASAP7_75t_R)
         3    2.0   27.8   47.0  682.1 v _44861_/Y (AO21x1_ASAP7_75t_R)
         1    0.4   15.5   36.1  718.3 v _44891_/Y (OR4x1_ASAP7_75t_SL)
         3    2.4   23.7   42.5  760.7 v _44894_/Y (OA211x2_ASAP7_75t_SL)
         3    2.5   18.6   33.1  793.9 v _44895_/Y (AO22x2_ASAP7_75t_SL)
         2    1.2   13.3   26.0  819.9 v _44896_/Y (OR2x2_ASAP7_75t_SL)
         3    3.0   27.3   25.5  845.3 v _44926_/Y (AND3x1_ASAP7_75t_SL)
         8    5.5   14.8   29.5  874.9 v place8028/Y (BUFx6f_ASAP7_75t_L)
         1    0.6   13.4   40.1  915.0 v _45123_/Y (OR2x2_ASAP7_75t_R)
         2    1.3   20.7   38.0  953.0 v _45124_/Y (AO21x1_ASAP7_75t_R)
         1    1.7   17.7   24.1  977.1 v _45125_/Y (AND3x1_ASAP7_75t_SL)
         2    3.9   47.8   28.1 1005.1 ^ _45126_/Y (AOI21x1_ASAP7_75t_SL)
         3   12.1   16.3   39.5 1044.6 ^ place7796/Y (BUFx24_ASAP7_75t_L)
         3   13.0   41.6   52.2 1096.8 ^ place7794/Y (BUFx5_ASAP7_75t_L)
         1    0.6   12.5   29.0 1125.8 ^ _46356_/Y (AO21x1_ASAP7_75t_SL)
                    12.5    0.0 1125.9 ^ u_store.ram_wdata[481]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                1125.9   data arrival time

                          976.6  976.6   clock clk (rise edge)
                            0.0  976.6   clock source latency
         2   11.5   45.8   22.6  999.1 ^ clk (in)
         1    0.9   12.3   31.8 1031.0 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
         4   13.2   23.9   27.2 1058.2 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
         8   21.0   35.0   35.1 1093.3 ^ clkbuf_2_3_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        10   15.8   28.1   46.6 1139.9 ^ clkbuf_5_29_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        10    5.5   17.6   40.3 1180.2 ^ clkbuf_leaf_171_clk_regs/Y (BUFx8_ASAP7_75t_L)
                    17.7    0.4 1180.5 ^ u_store.ram_wdata[481]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1150.5   clock uncertainty
                           13.6 1164.2   clock reconvergence pessimism
                          -23.5 1140.7   library setup time
                                1140.7   data required time
    -------------------------------------------------------------------------
                                1140.7   data required time
                                -1125.9   data arrival time
    -------------------------------------------------------------------------
                                  14.8   slack (MET)

Worst setup path, prb_top, func_aged at SS
------------------------------------------

From prb_top/func_aged_slow.rpt (flow/common/timing_report.tcl at b8be3e6)::

    Startpoint: res_ready (input port clocked by clk)
    Endpoint: u_pack.u_port.out_data[154]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         2    8.2   33.4   15.3   15.3 ^ clk (in)
         1    5.0   15.2   21.8   37.1 ^ wire41229/Y (BUFx6f_ASAP7_75t_SL)
         1    5.0   18.2   23.8   60.9 ^ wire41228/Y (BUFx4f_ASAP7_75t_SL)
         1    6.0   16.1   22.4   83.4 ^ wire41227/Y (BUFx6f_ASAP7_75t_SL)
         2    6.9   16.9   32.1  115.5 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
         1    9.2   20.4   33.2  148.7 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
         1    7.0   17.2   37.0  185.7 ^ clkbuf_1_0_1_clk/Y (BUFx12_ASAP7_75t_L)
         2    7.6   18.0   34.4  220.1 ^ clkbuf_1_0_2_clk/Y (BUFx12_ASAP7_75t_L)
         2    5.0   14.4   33.5  253.6 ^ clkbuf_2_0_0_clk/Y (BUFx12_ASAP7_75t_L)
         1    6.8   16.4   30.4  284.0 ^ clkbuf_3_1_0_clk/Y (BUFx12_ASAP7_75t_L)
         3    8.2   18.5   33.3  317.3 ^ clkbuf_3_1_1_clk/Y (BUFx12_ASAP7_75t_L)
         1   12.6   23.7   35.3  352.5 ^ clkbuf_5_6_0_clk/Y (BUFx12_ASAP7_75t_L)
        12   19.0   25.7   31.3  383.9 ^ wire41262/Y (BUFx12f_ASAP7_75t_SL)
        10   15.5   21.7   27.3  411.2 ^ load_slew41261/Y (BUFx12f_ASAP7_75t_SL)
        11    7.4   20.1   36.3  447.5 ^ clkbuf_leaf_357_clk/Y (BUFx8_ASAP7_75t_L)
                    20.2    0.7  448.2 ^ g_stream[3].u_bin_port.g_skid.skid_data[28]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          440.0  888.2 v input external delay
         1    1.0   13.5    1.8  889.9 v res_ready (in)
         1    2.9   13.3   21.9  911.8 v input670/Y (BUFx3_ASAP7_75t_SL)
         1   10.3   14.9   33.0  944.8 v place36372/Y (BUFx24_ASAP7_75t_L)
         2    2.7   25.6   28.6  973.4 ^ _19857_/Y (NOR2x2_ASAP7_75t_SL)
         1    2.1   17.8   30.0 1003.4 ^ rebuffer47521/Y (BUFx2_ASAP7_75t_L)
         3    4.1   28.8   16.3 1019.7 v _19866_/Y (NOR2x2_ASAP7_75t_SL)
        23   30.8   52.0   34.2 1053.9 v place29269/Y (BUFx6f_ASAP7_75t_L)
         1    0.8   22.4  131.4 1185.4 v _20228_/Y (OR3x2_ASAP7_75t_R)
         1    1.5   28.0   41.9 1227.3 v _20230_/Y (OA211x2_ASAP7_75t_SL)
         1    0.7   23.6   15.6 1242.8 ^ _20231_/Y (AOI21x1_ASAP7_75t_SL)
                    23.6    0.1 1242.9 ^ u_pack.u_port.out_data[154]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                1242.9   data arrival time

                          976.6  976.6   clock clk (rise edge)
                            0.0  976.6   clock source latency
         2    7.4   30.8   12.6  989.2 ^ clk (in)
         1    4.7   14.7   18.5 1007.7 ^ wire41229/Y (BUFx6f_ASAP7_75t_SL)
         1    4.7   17.5   20.3 1028.0 ^ wire41228/Y (BUFx4f_ASAP7_75t_SL)
         1    5.7   15.5   19.2 1047.2 ^ wire41227/Y (BUFx6f_ASAP7_75t_SL)
         2    6.4   16.1   27.5 1074.7 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
         1    5.4   14.8   27.4 1102.1 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
         1    5.8   15.2   27.1 1129.2 ^ clkbuf_1_1_1_clk/Y (BUFx12_ASAP7_75t_L)
         2    7.7   18.1   28.3 1157.4 ^ clkbuf_1_1_2_clk/Y (BUFx12_ASAP7_75t_L)
         2    4.6   13.9   29.0 1186.4 ^ clkbuf_2_2_0_clk/Y (BUFx12_ASAP7_75t_L)
         1    6.4   16.0   26.0 1212.5 ^ clkbuf_3_4_0_clk/Y (BUFx12_ASAP7_75t_L)
         1    3.2   12.5   26.5 1238.9 ^ clkbuf_3_4_1_clk/Y (BUFx12_ASAP7_75t_L)
         4   10.9   25.2   19.7 1258.6 ^ wire41267/Y (BUFx6f_ASAP7_75t_SL)
         7    8.2   18.8   34.3 1293.0 ^ clkbuf_5_16_0_clk/Y (BUFx12_ASAP7_75t_L)
        10    5.1   16.3   28.7 1321.6 ^ clkbuf_leaf_201_clk/Y (BUFx8_ASAP7_75t_L)
                    16.3    0.2 1321.9 ^ u_pack.u_port.out_data[154]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1291.9   clock uncertainty
                            0.0 1291.9   clock reconvergence pessimism
                          -26.1 1265.8   library setup time
                                1265.8   data required time
    -------------------------------------------------------------------------
                                1265.8   data required time
                                -1242.9   data arrival time
    -------------------------------------------------------------------------
                                  22.9   slack (MET)

Worst hold path, prb_channel, func_aged at FF
---------------------------------------------

From prb_channel/func_aged_fast.rpt (flow/common/timing_report.tcl at b8be3e6)::

    Startpoint: u_cfg.span_count[8]$_SDFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_cfg.g_phase[7].g_word[0].g_odd.odd_tap[3]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         2   12.0   22.9   14.3   14.3 ^ clk (in)
         1    1.2    7.3   18.5   32.8 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
         4   14.1   13.5   15.3   48.1 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
         8   21.9   18.8   21.7   69.7 ^ clkbuf_2_0_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        22   25.8   20.4   30.3  100.1 ^ clkbuf_5_2_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        10    6.7   10.4   22.1  122.2 ^ clkbuf_leaf_269_clk_regs/Y (BUFx8_ASAP7_75t_L)
                    10.6    0.7  122.9 ^ u_cfg.span_count[8]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.6   20.7   32.9  155.8 v u_cfg.span_count[8]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
                    20.7    0.1  155.9 v u_cfg.g_phase[7].g_word[0].g_odd.odd_tap[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                 155.9   data arrival time

                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         2   12.6   23.8   13.1   13.1 ^ clk (in)
         2    4.1    8.4   21.2   34.2 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
         3    6.3    8.6   17.3   51.5 ^ clkbuf_1_0__f_clk/Y (BUFx12_ASAP7_75t_L)
         2    3.0    6.8   15.9   67.4 ^ delaybuf_3_clk/Y (BUFx12_ASAP7_75t_L)
         4   14.3   16.4   19.7   87.1 ^ clkbuf_leaf_11_clk/Y (BUFx8_ASAP7_75t_L)
         1    1.6   11.2   15.8  102.9 ^ u_cfg.g_phase[7].g_word[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
         2    4.1    7.4   16.7  119.6 ^ clkbuf_0_u_cfg.g_phase[7].g_word[0].gated_clk/Y (BUFx12_ASAP7_75t_L)
        13   13.5   13.1   18.1  137.8 ^ clkbuf_1_0__f_u_cfg.g_phase[7].g_word[0].gated_clk/Y (BUFx12_ASAP7_75t_L)
                    15.3    2.9  140.6 ^ u_cfg.g_phase[7].g_word[0].g_odd.odd_tap[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  148.6   clock uncertainty
                            0.0  148.6   clock reconvergence pessimism
                            5.7  154.4   library hold time
                                 154.4   data required time
    -------------------------------------------------------------------------
                                 154.4   data required time
                                -155.9   data arrival time
    -------------------------------------------------------------------------
                                   1.5   slack (MET)

Worst hold path, prb_top, func_aged at FF
-----------------------------------------

From prb_top/func_aged_fast.rpt (flow/common/timing_report.tcl at b8be3e6)::

    Startpoint: g_stream[7].u_bin_channel.g_skid.skid_data[3]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_regs.g_channel[5].data[20]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         2    8.1   16.7    7.4    7.4 ^ clk (in)
         1    4.9    8.1   10.4   17.8 ^ wire41229/Y (BUFx6f_ASAP7_75t_SL)
         1    5.0    9.8   12.5   30.3 ^ wire41228/Y (BUFx4f_ASAP7_75t_SL)
         1    6.0    8.7   11.8   42.1 ^ wire41227/Y (BUFx6f_ASAP7_75t_SL)
         2    6.8    8.9   16.9   59.0 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
         1    5.7    8.1   17.1   76.1 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
         1    6.0    8.2   16.8   93.0 ^ clkbuf_1_1_1_clk/Y (BUFx12_ASAP7_75t_L)
         2    8.2    9.9   17.4  110.4 ^ clkbuf_1_1_2_clk/Y (BUFx12_ASAP7_75t_L)
         2    9.3   10.9   18.7  129.1 ^ clkbuf_2_3_0_clk/Y (BUFx12_ASAP7_75t_L)
         1    6.7    8.9   18.4  147.5 ^ clkbuf_3_6_0_clk/Y (BUFx12_ASAP7_75t_L)
         4    8.4   10.2   18.1  165.6 ^ clkbuf_3_6_1_clk/Y (BUFx12_ASAP7_75t_L)
        10   18.0   16.2   18.3  183.9 ^ clkbuf_5_24_0_clk/Y (BUFx12_ASAP7_75t_L)
        10    6.1    9.8   24.5  208.4 ^ clkbuf_leaf_309_clk/Y (BUFx8_ASAP7_75t_L)
                     9.9    0.4  208.8 ^ g_stream[7].u_bin_channel.g_skid.skid_data[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.2   13.8   28.3  237.1 v g_stream[7].u_bin_channel.g_skid.skid_data[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         2    2.2    8.5   13.8  251.0 v wire39750/Y (BUFx2_ASAP7_75t_L)
         1    2.3    8.5   12.8  263.8 v wire39749/Y (BUFx2_ASAP7_75t_L)
         1    2.0    6.5   11.6  275.4 v wire39748/Y (BUFx3_ASAP7_75t_L)
                     6.7    0.5  276.0 v u_regs.g_channel[5].data[20]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                 276.0   data arrival time

                            0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock source latency
         2    8.9   17.9    8.8    8.8 ^ clk (in)
         1    5.1    8.3   12.1   21.0 ^ wire41229/Y (BUFx6f_ASAP7_75t_SL)
         1    5.2   10.1   14.5   35.5 ^ wire41228/Y (BUFx4f_ASAP7_75t_SL)
         1    6.3    9.0   13.7   49.2 ^ wire41227/Y (BUFx6f_ASAP7_75t_SL)
         2    7.4    9.4   19.7   68.9 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
         1    9.4   10.6   20.3   89.2 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
         1    7.2    9.1   23.6  112.8 ^ clkbuf_1_0_1_clk/Y (BUFx12_ASAP7_75t_L)
         2    8.1    9.9   21.5  134.3 ^ clkbuf_1_0_2_clk/Y (BUFx12_ASAP7_75t_L)
         2   11.3   12.0   21.8  156.1 ^ clkbuf_2_1_0_clk/Y (BUFx12_ASAP7_75t_L)
         1    8.4   10.0   22.7  178.7 ^ clkbuf_3_3_0_clk/Y (BUFx12_ASAP7_75t_L)
         4   13.9   13.5   24.3  203.0 ^ clkbuf_3_3_1_clk/Y (BUFx12_ASAP7_75t_L)
         2   15.1   13.5   22.2  225.2 ^ clkbuf_5_13_0_clk/Y (BUFx12_ASAP7_75t_L)
         7   14.7   11.6   20.1  245.3 ^ wire41254/Y (BUFx12f_ASAP7_75t_SL)
        12    8.1   11.5   27.9  273.2 ^ clkbuf_leaf_307_clk/Y (BUFx8_ASAP7_75t_L)
                    11.8    1.1  274.3 ^ u_regs.g_channel[5].data[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  282.3   clock uncertainty
                           -9.9  272.4   clock reconvergence pessimism
                            5.2  277.6   library hold time
                                 277.6   data required time
    -------------------------------------------------------------------------
                                 277.6   data required time
                                -276.0   data arrival time
    -------------------------------------------------------------------------
                                  -1.7   slack (VIOLATED)

Flat timing of the top
----------------------

From flat/summary.rpt (scripts/flat_timing.tcl at b8be3e6)::

    prb_top timed flat, with the netlist of prb_channel in every instance

    run                seconds   setup ps        TNS  fails    hold ps        TNS  fails
    func_slow             165        0.9        0.0      0       15.1        0.0      0
    func_aged_slow        182      -29.8    -1241.2     93        7.4        0.0      0
    shift_slow            139      489.0        0.0      0       29.1        0.0      0
    shift_aged_slow       150      463.9        0.0      0       18.8        0.0      0
    func_fast             167      173.6        0.0      0        4.3        0.0      0
    func_aged_fast        204      155.6        0.0      0       -4.0      -14.0      8
    shift_fast            165      678.4        0.0      0        4.3        0.0      0
    shift_aged_fast       183      664.5        0.0      0       -4.0      -14.0      8

    FAIL, 13 failures
      func_aged_slow: setup slack -29.8 ps in func_aged at slow, 93 failing endpoints
      func_aged_slow: skew clk 158.9 ps, over the limit of 100 ps (u_channel2/u_store.u_sram_b2.u_ram/clk to u_desc_route.g_channel[6].u_channel.out_data[12]$_DFFE_PP_/CLK)
      func_aged_slow: skew inside u_channel0 66.1 ps, over the budget of 60 ps (u_channel0/u_store.u_sram_b2.u_ram/clk to u_channel0/u_accumulate.read_data[38]$_DFFE_PP_/CLK)
      func_aged_slow: skew inside u_channel1 66.1 ps, over the budget of 60 ps (u_channel1/u_store.u_sram_b2.u_ram/clk to u_channel1/u_accumulate.read_data[38]$_DFFE_PP_/CLK)
      func_aged_slow: skew inside u_channel2 66.1 ps, over the budget of 60 ps (u_channel2/u_store.u_sram_b2.u_ram/clk to u_channel2/u_accumulate.read_data[38]$_DFFE_PP_/CLK)
      func_aged_slow: skew inside u_channel3 66.1 ps, over the budget of 60 ps (u_channel3/u_store.u_sram_b2.u_ram/clk to u_channel3/u_accumulate.read_data[38]$_DFFE_PP_/CLK)
      func_aged_slow: skew inside u_channel4 66.1 ps, over the budget of 60 ps (u_channel4/u_store.u_sram_b2.u_ram/clk to u_channel4/u_accumulate.read_data[38]$_DFFE_PP_/CLK)
      func_aged_slow: skew inside u_channel5 66.1 ps, over the budget of 60 ps (u_channel5/u_store.u_sram_b2.u_ram/clk to u_channel5/u_accumulate.read_data[38]$_DFFE_PP_/CLK)
      func_aged_slow: skew inside u_channel6 66.1 ps, over the budget of 60 ps (u_channel6/u_store.u_sram_b2.u_ram/clk to u_channel6/u_accumulate.read_data[38]$_DFFE_PP_/CLK)
      func_aged_slow: skew inside u_channel7 66.1 ps, over the budget of 60 ps (u_channel7/u_store.u_sram_b2.u_ram/clk to u_channel7/u_accumulate.read_data[38]$_DFFE_PP_/CLK)
      func_aged_slow: insertion to the partition pins 293.5 ps, over the budget of 251 ps (u_channel2)
      func_aged_fast: hold slack -4.0 ps in func_aged at fast, 8 failing endpoints
      shift_aged_fast: hold slack -4.0 ps in shift_aged at fast, 8 failing endpoints

Flat clock tree, func_aged at SS
--------------------------------

From flat/clock_tree.rpt (scripts/flat_timing.tcl at b8be3e6)::

    clock tree, prb_top, mode func_aged, corner slow, late arrivals

    item                                         ps          bound status       where
    insertion clk                             555.6      600 limit pass         u_channel2/u_store.u_sram_b2.u_ram/clk
    skew clk                                  158.9      100 limit over limit   u_channel2/u_store.u_sram_b2.u_ram/clk to u_desc_route.g_channel[6].u_channel.out_data[12]$_DFFE_PP_/CLK
    insertion reg_clk                         101.2      600 limit pass         u_regs.u_acknowledge_sync.meta$_DFF_P_/CLK
    skew reg_clk                                6.3      100 limit pass         u_regs.u_acknowledge_sync.meta$_DFF_P_/CLK to u_regs.port_rdata[2]$_SDFFE_PN0P_/CLK
    insertion inside u_channel0               261.0     294 budget pass         u_channel0/u_store.u_sram_b2.u_ram/clk
    skew inside u_channel0                     66.1      60 budget over budget  u_channel0/u_store.u_sram_b2.u_ram/clk to u_channel0/u_accumulate.read_data[38]$_DFFE_PP_/CLK
    insertion inside u_channel1               261.0     294 budget pass         u_channel1/u_store.u_sram_b2.u_ram/clk
    skew inside u_channel1                     66.1      60 budget over budget  u_channel1/u_store.u_sram_b2.u_ram/clk to u_channel1/u_accumulate.read_data[38]$_DFFE_PP_/CLK
    insertion inside u_channel2               262.1     294 budget pass         u_channel2/u_store.u_sram_b2.u_ram/clk
    skew inside u_channel2                     66.1      60 budget over budget  u_channel2/u_store.u_sram_b2.u_ram/clk to u_channel2/u_accumulate.read_data[38]$_DFFE_PP_/CLK
    insertion inside u_channel3               261.0     294 budget pass         u_channel3/u_store.u_sram_b2.u_ram/clk
    skew inside u_channel3                     66.1      60 budget over budget  u_channel3/u_store.u_sram_b2.u_ram/clk to u_channel3/u_accumulate.read_data[38]$_DFFE_PP_/CLK
    insertion inside u_channel4               261.0     294 budget pass         u_channel4/u_store.u_sram_b2.u_ram/clk
    skew inside u_channel4                     66.1      60 budget over budget  u_channel4/u_store.u_sram_b2.u_ram/clk to u_channel4/u_accumulate.read_data[38]$_DFFE_PP_/CLK
    insertion inside u_channel5               261.0     294 budget pass         u_channel5/u_store.u_sram_b2.u_ram/clk
    skew inside u_channel5                     66.1      60 budget over budget  u_channel5/u_store.u_sram_b2.u_ram/clk to u_channel5/u_accumulate.read_data[38]$_DFFE_PP_/CLK
    insertion inside u_channel6               261.5     294 budget pass         u_channel6/u_store.u_sram_b2.u_ram/clk
    skew inside u_channel6                     66.1      60 budget over budget  u_channel6/u_store.u_sram_b2.u_ram/clk to u_channel6/u_accumulate.read_data[38]$_DFFE_PP_/CLK
    insertion inside u_channel7               261.0     294 budget pass         u_channel7/u_store.u_sram_b2.u_ram/clk
    skew inside u_channel7                     66.1      60 budget over budget  u_channel7/u_store.u_sram_b2.u_ram/clk to u_channel7/u_accumulate.read_data[38]$_DFFE_PP_/CLK
    insertion to the partition pins           293.5     251 budget over budget  u_channel2
    skew between partition pins                10.7      27 budget pass         u_channel2 to u_channel0

    clk: 37511 sinks, latest u_channel2/u_store.u_sram_b2.u_ram/clk, earliest u_desc_route.g_channel[6].u_channel.out_data[12]$_DFFE_PP_/CLK
    reg_clk: 89 sinks, latest u_regs.u_acknowledge_sync.meta$_DFF_P_/CLK, earliest u_regs.port_rdata[2]$_SDFFE_PN0P_/CLK
    top's own clk registers: 3399, latest 546.5 ps at u_pack.u_port.g_skid.skid_data[117]$_DFFE_PP_/CLK, earliest 396.7 ps at u_desc_route.g_channel[6].u_channel.out_data[12]$_DFFE_PP_/CLK

Worst flat setup path, func_aged at SS
--------------------------------------

From flat/func_aged_slow_paths.rpt (scripts/flat_timing.tcl at b8be3e6)::

    Startpoint: res_ready (input port clocked by clk)
    Endpoint: u_pack.u_port.out_data[154]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk (rise edge)
                          500.9  500.9   clock network delay (propagated)
                          440.0  940.9 v input external delay
         1    1.0   13.5    1.8  942.6 v res_ready (in)
         1    2.9   13.3   21.9  964.6 v input670/Y (BUFx3_ASAP7_75t_SL)
         1   10.3   14.9   33.0  997.5 v place36372/Y (BUFx24_ASAP7_75t_L)
         2    2.7   25.6   28.6 1026.1 ^ _19857_/Y (NOR2x2_ASAP7_75t_SL)
         1    2.1   17.8   30.0 1056.1 ^ rebuffer47521/Y (BUFx2_ASAP7_75t_L)
         3    4.1   28.8   16.3 1072.4 v _19866_/Y (NOR2x2_ASAP7_75t_SL)
        23   30.8   52.0   34.2 1106.6 v place29269/Y (BUFx6f_ASAP7_75t_L)
         1    0.8   22.4  131.4 1238.1 v _20228_/Y (OR3x2_ASAP7_75t_R)
         1    1.5   28.0   41.9 1280.0 v _20230_/Y (OA211x2_ASAP7_75t_SL)
         1    0.7   23.6   15.6 1295.5 ^ _20231_/Y (AOI21x1_ASAP7_75t_SL)
                    23.6    0.1 1295.6 ^ u_pack.u_port.out_data[154]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                1295.6   data arrival time

                          976.6  976.6   clock clk (rise edge)
                          345.3 1321.9   clock network delay (propagated)
                          -30.0 1291.9   clock uncertainty
                            0.0 1291.9   clock reconvergence pessimism
                                1291.9 ^ u_pack.u_port.out_data[154]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -26.1 1265.8   library setup time
                                1265.8   data required time
    -------------------------------------------------------------------------
                                1265.8   data required time
                                -1295.6   data arrival time
    -------------------------------------------------------------------------
                                 -29.8   slack (VIOLATED)

Transitions, prb_channel, at SS
-------------------------------

From prb_channel/func_aged_slow_transitions.rpt (flow/common/timing_report.tcl at b8be3e6)::

    prb_channel, func_aged at slow, layouts partition f9fcd73, top be8a970, report at b8be3e6
    10_final.odb with prb_channel.spef, worst of rise and fall
    data pins over 75 ps: 23 of 125608, worst 83.8 ps at _40847_/A
    clock pins over 45 ps: 61 of 6269, worst 92.5 ps at clkbuf_sram_u_store_u_sram_b0_u_ram/A

    worst data pins
         83.8  _40847_/A
         83.8  _40843_/A
         83.8  _40841_/A
         83.7  _40845_/A
         83.7  _40707_/A1
         83.7  _40681_/A1
         83.7  _40786_/A1
         83.6  _40655_/A1
         83.5  _40623_/A1
         82.7  _40597_/A1

    worst clock pins
         92.5  clkbuf_sram_u_store_u_sram_b0_u_ram/A
         92.5  clkbuf_leaf_146_clk_regs/A
         92.1  clkbuf_sram_u_store_u_sram_b2_u_ram/A
         92.1  clkbuf_leaf_147_clk_regs/A
         91.8  clkbuf_leaf_145_clk_regs/A
         90.5  clkbuf_leaf_148_clk_regs/A
         89.7  clkbuf_leaf_153_clk_regs/A
         89.1  clkbuf_leaf_162_clk_regs/A
         89.1  clkbuf_leaf_149_clk_regs/A
         88.1  clkbuf_leaf_150_clk_regs/A

Transitions, prb_top, at SS
---------------------------

From prb_top/func_aged_slow_transitions.rpt (flow/common/timing_report.tcl at b8be3e6)::

    prb_top, func_aged at slow, layouts partition f9fcd73, top be8a970, report at b8be3e6
    10_final.odb with prb_top.spef, worst of rise and fall
    data pins over 75 ps: 121 of 93812, worst 252.1 ps at res_data[147]
    clock pins over 45 ps: 17 of 5272, worst 55.1 ps at clkbuf_leaf_170_clk/A

    worst data pins
        252.1  res_data[147]
        172.2  _20274_/C
        172.2  _20233_/C
        172.2  _20277_/C
        172.2  _20254_/B
        172.2  _20265_/C
        172.2  _20271_/C
        172.2  _20239_/C
        171.8  _20268_/B
        171.4  _20230_/C

    worst clock pins
         55.1  clkbuf_leaf_170_clk/A
         55.0  clkbuf_leaf_167_clk/A
         54.8  clkbuf_leaf_164_clk/A
         54.4  clkbuf_leaf_166_clk/A
         54.0  clkbuf_leaf_165_clk/A
         53.7  clktrunk_column3_1/A
         53.2  wire41252/A
         53.1  clkbuf_leaf_161_clk/A
         52.6  clkbuf_leaf_162_clk/A
         52.2  clkbuf_leaf_163_clk/A
