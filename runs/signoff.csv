name,figure,value
prb_channel,bench_group_cycles,15380
prb_channel,bench_latency_cycles,14
prb_channel,bench_symbol_cycles,1920
prb_channel,cell_area_um2,5278.02
prb_channel,core_area_um2,20614.5
prb_channel,die_area_um2,21177.2
prb_channel,excepted_endpoints,0
prb_channel,exceptions,1
prb_channel,hold_slack_ns,0.005756
prb_channel,period_ns,0.976562
prb_channel,power_mw,59.7692
prb_channel,setup_slack_ns,0.000865
prb_channel,synth_cells,30922
prb_channel,timed_endpoints,36936
prb_channel,wire_length_um,189351
