name,figure,value
fmi,bench_read_cycles_per_line,2
fmi,bench_snoop_miss_latency_cycles,4
fmi,bench_write_cycles_per_line,2
fmi,cell_area_um2,9307.58
fmi,core_area_um2,28332.3
fmi,die_area_um2,29068.8
fmi,excepted_endpoints,248
fmi,exceptions,10
fmi,hold_slack_ns,0.003348
fmi,max_delays_ns,1.111
fmi,period_ns,1.111
fmi,power_mw,58.7052
fmi,setup_slack_ns,0.040064
fmi,synth_cells,56386
fmi,timed_endpoints,59070
fmi,wire_length_um,618965
fmi_eco,bench_read_cycles_per_line,2
fmi_eco,bench_snoop_miss_latency_cycles,4
fmi_eco,bench_write_cycles_per_line,2
fmi_eco,cell_area_um2,9314.01
fmi_eco,core_area_um2,28332.3
fmi_eco,die_area_um2,29068.8
fmi_eco,excepted_endpoints,248
fmi_eco,exceptions,10
fmi_eco,hold_slack_ns,0.003222
fmi_eco,max_delays_ns,1.111
fmi_eco,period_ns,1.111
fmi_eco,power_mw,59.3498
fmi_eco,setup_slack_ns,0.006581
fmi_eco,synth_cells,56386
fmi_eco,timed_endpoints,59070
fmi_eco,wire_length_um,619238
