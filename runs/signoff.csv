name,figure,value
katabatic_qrd,bench_cycles_per_subcarrier,102.8
katabatic_qrd,bench_idle_end_ns,3201.5
katabatic_qrd,bench_idle_start_ns,201.5
katabatic_qrd,bench_latency_cycles,528
katabatic_qrd,bench_sustained_end_ns,41831.5
katabatic_qrd,bench_sustained_start_ns,658.5
katabatic_qrd,cell_area_um2,8965.43
katabatic_qrd,core_area_um2,31345
katabatic_qrd,die_area_um2,31429
katabatic_qrd,excepted_endpoints,334
katabatic_qrd,exceptions,8
katabatic_qrd,hold_slack_ns,0.013346
katabatic_qrd,max_delays_ns,1
katabatic_qrd,period_ns,1
katabatic_qrd,power_mw,70.9411
katabatic_qrd,setup_slack_ns,0.011911
katabatic_qrd,synth_cells,56847
katabatic_qrd,timed_endpoints,32794
katabatic_qrd,wire_length_um,834230
