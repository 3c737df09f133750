name,figure,value
zpr_group,bench_cycles_per_pair,513
zpr_group,bench_read_latency_cycles,8
zpr_group,cell_area_um2,4230.5
zpr_group,core_area_um2,11430.7
zpr_group,die_area_um2,11925.3
zpr_group,excepted_endpoints,0
zpr_group,exceptions,2
zpr_group,hold_slack_ns,0.012902
zpr_group,period_ns,1.111
zpr_group,power_mw,34.7802
zpr_group,setup_slack_ns,0.045241
zpr_group,synth_cells,24364
zpr_group,timed_endpoints,20158
zpr_group,wire_length_um,141068
