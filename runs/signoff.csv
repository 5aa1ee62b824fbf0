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
btb_1ghz,bench_capacity_entries,16384
btb_1ghz,bench_cycles,20000
btb_1ghz,bench_lookup_latency_cycles,5
btb_1ghz,bench_lookups_per_kcycle,1000
btb_1ghz,cell_area_um2,6704.03
btb_1ghz,core_area_um2,53867.2
btb_1ghz,die_area_um2,55931.2
btb_1ghz,excepted_endpoints,224
btb_1ghz,exceptions,8
btb_1ghz,hold_slack_ns,0.012941
btb_1ghz,max_delays_ns,1
btb_1ghz,period_ns,1
btb_1ghz,power_mw,78.6755
btb_1ghz,setup_slack_ns,0.056647
btb_1ghz,synth_cells,34511
btb_1ghz,timed_endpoints,39732
btb_1ghz,wire_length_um,539965
btb_eco1,bench_capacity_entries,16384
btb_eco1,bench_cycles,20000
btb_eco1,bench_lookup_latency_cycles,5
btb_eco1,bench_lookups_per_kcycle,1000
btb_eco1,cell_area_um2,6704.03
btb_eco1,core_area_um2,53867.2
btb_eco1,die_area_um2,55931.2
btb_eco1,excepted_endpoints,224
btb_eco1,exceptions,8
btb_eco1,hold_slack_ns,0.012941
btb_eco1,max_delays_ns,1.111
btb_eco1,period_ns,1.111
btb_eco1,power_mw,70.8932
btb_eco1,setup_slack_ns,0.112211
btb_eco1,synth_cells,34511
btb_eco1,timed_endpoints,39732
btb_eco1,wire_length_um,539957
btb_eco2,bench_capacity_entries,16384
btb_eco2,bench_cycles,20000
btb_eco2,bench_lookup_latency_cycles,5
btb_eco2,bench_lookups_per_kcycle,1000
btb_eco2,cell_area_um2,6704.12
btb_eco2,core_area_um2,53867.2
btb_eco2,die_area_um2,55931.2
btb_eco2,excepted_endpoints,224
btb_eco2,exceptions,8
btb_eco2,hold_slack_ns,0.012941
btb_eco2,max_delays_ns,1
btb_eco2,period_ns,1
btb_eco2,power_mw,78.6754
btb_eco2,setup_slack_ns,0.056695
btb_eco2,synth_cells,34538
btb_eco2,timed_endpoints,39732
btb_eco2,wire_length_um,539996
btb_eco3,bench_capacity_entries,16384
btb_eco3,bench_cycles,20000
btb_eco3,bench_lookup_latency_cycles,5
btb_eco3,bench_lookups_per_kcycle,1000
btb_eco3,cell_area_um2,6804.72
btb_eco3,core_area_um2,53867.2
btb_eco3,die_area_um2,55931.2
btb_eco3,excepted_endpoints,224
btb_eco3,exceptions,8
btb_eco3,hold_slack_ns,0.012941
btb_eco3,max_delays_ns,1
btb_eco3,period_ns,1
btb_eco3,power_mw,78.6767
btb_eco3,setup_slack_ns,0.056485
btb_eco3,synth_cells,34496
btb_eco3,timed_endpoints,39732
btb_eco3,wire_length_um,540477
btb_spares,bench_capacity_entries,16384
btb_spares,bench_cycles,20000
btb_spares,bench_lookup_latency_cycles,5
btb_spares,bench_lookups_per_kcycle,1000
btb_spares,cell_area_um2,6804.72
btb_spares,core_area_um2,53867.2
btb_spares,die_area_um2,55931.2
btb_spares,excepted_endpoints,224
btb_spares,exceptions,8
btb_spares,hold_slack_ns,0.012941
btb_spares,max_delays_ns,1
btb_spares,period_ns,1
btb_spares,power_mw,78.6768
btb_spares,setup_slack_ns,0.056559
btb_spares,synth_cells,34538
btb_spares,timed_endpoints,39732
btb_spares,wire_length_um,540481
