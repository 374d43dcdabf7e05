name,figure,value
marimba_htll,bench_ack_latency_cycles,9
marimba_htll,bench_cycles,7682
marimba_htll,bench_idle_end_ns,6368.6
marimba_htll,bench_idle_start_ns,4548.6
marimba_htll,bench_line_rate_pct,100
marimba_htll,bench_load_end_ns,3067.2
marimba_htll,bench_load_start_ns,337.2
marimba_htll,cell_area_um2,12580.6
marimba_htll,core_area_um2,32822.3
marimba_htll,die_area_um2,33625.7
marimba_htll,excepted_endpoints,364
marimba_htll,exceptions,15
marimba_htll,hold_slack_ns,0.010458
marimba_htll,max_delays_ns,0.909
marimba_htll,period_ns,0.909
marimba_htll,power_mw,118.063
marimba_htll,setup_slack_ns,0.005357
marimba_htll,synth_cells,91417
marimba_htll,timed_endpoints,47521
marimba_htll,wire_length_um,643188
