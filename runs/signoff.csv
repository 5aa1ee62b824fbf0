name,figure,value
btb,bench_capacity_entries,16384
btb,bench_cycles,20000
btb,bench_lookup_latency_cycles,5
btb,bench_lookups_per_kcycle,1000
btb,cell_area_um2,6700.18
btb,core_area_um2,53867.2
btb,die_area_um2,55931.2
btb,excepted_endpoints,220
btb,exceptions,8
btb,hold_slack_ns,0.012941
btb,max_delays_ns,1.111
btb,period_ns,1.111
btb,power_mw,70.8891
btb,setup_slack_ns,0.112185
btb,synth_cells,34482
btb,timed_endpoints,39716
btb,wire_length_um,539445
