name,figure,value
katabatic_qrd,bench_cycles_per_subcarrier,102.8
katabatic_qrd,bench_idle_end_ns,3201.5
katabatic_qrd,bench_idle_start_ns,201.5
katabatic_qrd,bench_latency_cycles,528
katabatic_qrd,bench_sustained_end_ns,41831.5
katabatic_qrd,bench_sustained_start_ns,658.5
katabatic_qrd,cell_area_um2,9062.07
katabatic_qrd,core_area_um2,31345
katabatic_qrd,die_area_um2,31429
katabatic_qrd,excepted_endpoints,336
katabatic_qrd,exceptions,8
katabatic_qrd,hold_slack_ns,0.010095
katabatic_qrd,max_delays_ns,1
katabatic_qrd,period_ns,1
katabatic_qrd,power_mw,71.1115
katabatic_qrd,setup_slack_ns,0.020198
katabatic_qrd,synth_cells,55943
katabatic_qrd,timed_endpoints,32474
katabatic_qrd,wire_length_um,883756
