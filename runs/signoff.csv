name,figure,value
zpr,bench_cycles_per_pair,513
zpr,bench_rate_cycles_per_pair,576
zpr,bench_rate_descriptor_delay_cycles,1400
zpr,bench_rate_pixels_dropped,0
zpr,bench_rate_result_latency_cycles,19534
zpr,bench_read_latency_cycles,8
zpr,cell_area_um2,5918.55
zpr,core_area_um2,15497.6
zpr,die_area_um2,115498
zpr,excepted_endpoints,4604
zpr,exceptions,10
zpr,hold_slack_ns,0.00713
zpr,logic_power_mw,6.37518
zpr,max_delays_ns,7.111
zpr,period_ns,1.111
zpr,power_mw,262.374
zpr,setup_slack_ns,0.061703
zpr,synth_cells,27759
zpr,timed_endpoints,38716
zpr,wire_length_um,472325
zpr_group,bench_cycles_per_pair,513
zpr_group,bench_read_latency_cycles,8
zpr_group,cell_area_um2,3915.28
zpr_group,core_area_um2,11162.9
zpr_group,die_area_um2,11651.5
zpr_group,excepted_endpoints,0
zpr_group,exceptions,2
zpr_group,hold_slack_ns,0.00794
zpr_group,logic_power_mw,9.78801
zpr_group,period_ns,1.111
zpr_group,power_mw,31.9999
zpr_group,setup_slack_ns,0.022406
zpr_group,synth_cells,22651
zpr_group,timed_endpoints,20202
zpr_group,wire_length_um,142030
