name,figure,value
ces,bench_cycles,15564
ces,bench_egress_pct,100
ces,bench_event_pct,100
ces,bench_framer_rx_pct,100
ces,bench_framer_tx_pct,100
ces,bench_ingress_pct,100
ces,cell_area_um2,2.09289e+06
ces,core_area_um2,5.4268e+06
ces,die_area_um2,5.53356e+06
ces,excepted_endpoints,33006
ces,exceptions,8
ces,hold_slack_ns,-0.101905
ces,max_delays_ns,8.5
ces,period_ns,8.5
ces,power_mw,89.6596
ces,setup_slack_ns,-1.12084
ces,synth_cells,62660
ces,timed_endpoints,102042
ces,wire_length_um,1.01682e+07
