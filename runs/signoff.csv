name,figure,value
yreka_sfr,bench_cycles_per_word,8
yreka_sfr,bench_latency_cycles,36
yreka_sfr,bench_window_end_ns,95975
yreka_sfr,bench_window_start_ns,55975
yreka_sfr,cell_area_um2,1.10633e+06
yreka_sfr,core_area_um2,3.98338e+06
yreka_sfr,die_area_um2,7.40711e+06
yreka_sfr,excepted_endpoints,23246
yreka_sfr,exceptions,17
yreka_sfr,hold_slack_ns,0.030459
yreka_sfr,max_delays_ns,10
yreka_sfr,period_ns,10
yreka_sfr,power_mw,113.782
yreka_sfr,setup_slack_ns,0.488629
yreka_sfr,synth_cells,37101
yreka_sfr,timed_endpoints,119292
yreka_sfr,wire_length_um,3.62234e+06
yreka_sfr-quarantine_status,bench_cycles_per_word,8
yreka_sfr-quarantine_status,bench_latency_cycles,36
yreka_sfr-quarantine_status,bench_window_end_ns,95975
yreka_sfr-quarantine_status,bench_window_start_ns,55975
yreka_sfr-quarantine_status,cell_area_um2,1.09934e+06
yreka_sfr-quarantine_status,core_area_um2,3.98338e+06
yreka_sfr-quarantine_status,die_area_um2,7.40711e+06
yreka_sfr-quarantine_status,excepted_endpoints,23212
yreka_sfr-quarantine_status,exceptions,17
yreka_sfr-quarantine_status,hold_slack_ns,0.046222
yreka_sfr-quarantine_status,max_delays_ns,10
yreka_sfr-quarantine_status,period_ns,10
yreka_sfr-quarantine_status,power_mw,113.967
yreka_sfr-quarantine_status,setup_slack_ns,0.822261
yreka_sfr-quarantine_status,synth_cells,35828
yreka_sfr-quarantine_status,timed_endpoints,119151
yreka_sfr-quarantine_status,wire_length_um,3.58736e+06
yreka_sfr-scan_gate,bench_cycles_per_word,8
yreka_sfr-scan_gate,bench_latency_cycles,36
yreka_sfr-scan_gate,bench_window_end_ns,95975
yreka_sfr-scan_gate,bench_window_start_ns,55975
yreka_sfr-scan_gate,cell_area_um2,1.11547e+06
yreka_sfr-scan_gate,core_area_um2,3.98338e+06
yreka_sfr-scan_gate,die_area_um2,7.40711e+06
yreka_sfr-scan_gate,excepted_endpoints,23081
yreka_sfr-scan_gate,exceptions,15
yreka_sfr-scan_gate,hold_slack_ns,0.017209
yreka_sfr-scan_gate,max_delays_ns,10
yreka_sfr-scan_gate,period_ns,10
yreka_sfr-scan_gate,power_mw,113.486
yreka_sfr-scan_gate,setup_slack_ns,0.665962
yreka_sfr-scan_gate,synth_cells,35922
yreka_sfr-scan_gate,timed_endpoints,112041
yreka_sfr-scan_gate,wire_length_um,3.52029e+06
yreka_sfr-spares,bench_cycles_per_word,8
yreka_sfr-spares,bench_latency_cycles,36
yreka_sfr-spares,bench_window_end_ns,95975
yreka_sfr-spares,bench_window_start_ns,55975
yreka_sfr-spares,cell_area_um2,1.09934e+06
yreka_sfr-spares,core_area_um2,3.98338e+06
yreka_sfr-spares,die_area_um2,7.40711e+06
yreka_sfr-spares,excepted_endpoints,23212
yreka_sfr-spares,exceptions,17
yreka_sfr-spares,hold_slack_ns,0.046222
yreka_sfr-spares,max_delays_ns,10
yreka_sfr-spares,period_ns,10
yreka_sfr-spares,power_mw,113.966
yreka_sfr-spares,setup_slack_ns,0.822261
yreka_sfr-spares,synth_cells,35922
yreka_sfr-spares,timed_endpoints,119151
yreka_sfr-spares,wire_length_um,3.58568e+06
yreka_sfr_111mhz,bench_cycles_per_word,8
yreka_sfr_111mhz,bench_latency_cycles,36
yreka_sfr_111mhz,bench_window_end_ns,90895.5
yreka_sfr_111mhz,bench_window_start_ns,54895.5
yreka_sfr_111mhz,cell_area_um2,1.07929e+06
yreka_sfr_111mhz,core_area_um2,3.98338e+06
yreka_sfr_111mhz,die_area_um2,7.40711e+06
yreka_sfr_111mhz,excepted_endpoints,23242
yreka_sfr_111mhz,exceptions,17
yreka_sfr_111mhz,hold_slack_ns,0.050676
yreka_sfr_111mhz,max_delays_ns,9
yreka_sfr_111mhz,period_ns,9
yreka_sfr_111mhz,power_mw,126.529
yreka_sfr_111mhz,setup_slack_ns,0.194762
yreka_sfr_111mhz,synth_cells,36448
yreka_sfr_111mhz,timed_endpoints,118879
yreka_sfr_111mhz,wire_length_um,3.62339e+06
