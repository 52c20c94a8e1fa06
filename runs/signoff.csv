name,figure,value
prb_channel,bench_group_cycles,15380
prb_channel,bench_latency_cycles,14
prb_channel,bench_symbol_cycles,1920
prb_channel,cell_area_um2,5345.99
prb_channel,core_area_um2,20614.5
prb_channel,die_area_um2,21177.2
prb_channel,excepted_endpoints,0
prb_channel,exceptions,1
prb_channel,hold_slack_ns,0.005064
prb_channel,period_ns,0.976562
prb_channel,power_mw,59.9722
prb_channel,setup_slack_ns,0.022944
prb_channel,synth_cells,31778
prb_channel,timed_endpoints,37576
prb_channel,wire_length_um,187903
prb_top,bench_group_cycles,15385
prb_top,bench_latency_cycles,19
prb_top,bench_symbol_cycles,1920
prb_top,bench_traffic_from_ns,9507
prb_top,bench_traffic_to_ns,60176
prb_top,cell_area_um2,4168.45
prb_top,core_area_um2,232192
prb_top,die_area_um2,234299
prb_top,excepted_endpoints,816
prb_top,exceptions,11
prb_top,hold_slack_ns,0.005998
prb_top,max_delays_ns,0.976562
prb_top,period_ns,0.976562
prb_top,power_mw,491.369
prb_top,setup_slack_ns,0.010696
prb_top,synth_cells,15041
prb_top,timed_endpoints,32824
prb_top,wire_length_um,397866
