name,figure,value
katabatic_qrd,bench_cycles_per_subcarrier,102.8
katabatic_qrd,bench_idle_end_ns,3201.5
katabatic_qrd,bench_idle_start_ns,201.5
katabatic_qrd,bench_latency_cycles,528
katabatic_qrd,bench_sustained_end_ns,41831.5
katabatic_qrd,bench_sustained_start_ns,658.5
katabatic_qrd,cell_area_um2,8955.5
katabatic_qrd,core_area_um2,31345
katabatic_qrd,die_area_um2,31429
katabatic_qrd,excepted_endpoints,336
katabatic_qrd,exceptions,7
katabatic_qrd,hold_slack_ns,0.010429
katabatic_qrd,max_delays_ns,1
katabatic_qrd,period_ns,1
katabatic_qrd,power_mw,71.138
katabatic_qrd,setup_slack_ns,0.01969
katabatic_qrd,synth_cells,55943
katabatic_qrd,timed_endpoints,39604
katabatic_qrd,wire_length_um,887475
katabatic_qrd_1g2,bench_cycles_per_subcarrier,102.8
katabatic_qrd_1g2,bench_idle_end_ns,2687.6
katabatic_qrd_1g2,bench_idle_start_ns,185.6
katabatic_qrd_1g2,bench_latency_cycles,528
katabatic_qrd_1g2,bench_sustained_end_ns,34900.8
katabatic_qrd_1g2,bench_sustained_start_ns,562.5
katabatic_qrd_1g2,cell_area_um2,9337.45
katabatic_qrd_1g2,core_area_um2,31345
katabatic_qrd_1g2,die_area_um2,31429
katabatic_qrd_1g2,excepted_endpoints,336
katabatic_qrd_1g2,exceptions,7
katabatic_qrd_1g2,hold_slack_ns,0.012718
katabatic_qrd_1g2,max_delays_ns,0.833
katabatic_qrd_1g2,period_ns,0.833
katabatic_qrd_1g2,power_mw,85.7861
katabatic_qrd_1g2,setup_slack_ns,0.014928
katabatic_qrd_1g2,synth_cells,61997
katabatic_qrd_1g2,timed_endpoints,39604
katabatic_qrd_1g2,wire_length_um,809266
katabatic_qrd_4c,bench_cycles_per_subcarrier,74.4
katabatic_qrd_4c,bench_idle_end_ns,3201.5
katabatic_qrd_4c,bench_idle_start_ns,201.5
katabatic_qrd_4c,bench_latency_cycles,528
katabatic_qrd_4c,bench_sustained_end_ns,30486.5
katabatic_qrd_4c,bench_sustained_start_ns,658.5
katabatic_qrd_4c,cell_area_um2,12263.3
katabatic_qrd_4c,core_area_um2,36951.2
katabatic_qrd_4c,die_area_um2,37042.3
katabatic_qrd_4c,excepted_endpoints,336
katabatic_qrd_4c,exceptions,7
katabatic_qrd_4c,hold_slack_ns,0.010218
katabatic_qrd_4c,max_delays_ns,1
katabatic_qrd_4c,period_ns,1
katabatic_qrd_4c,power_mw,76.9927
katabatic_qrd_4c,setup_slack_ns,0.017453
katabatic_qrd_4c,synth_cells,76740
katabatic_qrd_4c,timed_endpoints,51050
katabatic_qrd_4c,wire_length_um,1.24593e+06
