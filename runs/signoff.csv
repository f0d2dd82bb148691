name,figure,value
cluster,bench_cycles,46029
cluster,bench_latency_cycles,17
cluster,bench_macs_per_kcycle,32109
cluster,bench_steady_from_ns,20643
cluster,bench_steady_to_ns,49335
cluster,bench_warmup_cycles,1118
cluster,cell_area_um2,5170.08
cluster,core_area_um2,166870
cluster,die_area_um2,169000
cluster,excepted_endpoints,320
cluster,exceptions,10
cluster,hold_slack_ns,0.007694
cluster,max_delays_ns,1.111
cluster,period_ns,1.111
cluster,power_mw,226.891
cluster,setup_slack_ns,0.021921
cluster,synth_cells,12774
cluster,timed_endpoints,25922
cluster,wire_length_um,949191
partition,bench_cycles,29084
partition,bench_latency_cycles,13
partition,bench_macs_per_kcycle,4014
partition,bench_steady_from_ns,9690
partition,bench_steady_to_ns,24038
partition,bench_warmup_cycles,1114
partition,cell_area_um2,4272.13
partition,core_area_um2,11738.6
partition,die_area_um2,11977.2
partition,excepted_endpoints,0
partition,exceptions,4
partition,hold_slack_ns,0.012796
partition,period_ns,1.111
partition,power_mw,25.6491
partition,setup_slack_ns,0.070572
partition,synth_cells,28300
partition,timed_endpoints,16700
partition,wire_length_um,160573
