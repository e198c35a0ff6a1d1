name,figure,value
ces,bench_cycles,18756
ces,bench_egress_pct,100
ces,bench_event_pct,100
ces,bench_framer_rx_pct,100
ces,bench_framer_tx_pct,100
ces,bench_ingress_pct,100
ces,cell_area_um2,1.88506e+06
ces,core_area_um2,5.4268e+06
ces,die_area_um2,5.53356e+06
ces,excepted_endpoints,33750
ces,exceptions,8
ces,hold_slack_ns,0.062563
ces,max_delays_ns,8.5
ces,period_ns,8.5
ces,power_mw,55.8365
ces,setup_slack_ns,0.061871
ces,synth_cells,62345
ces,timed_endpoints,105476
ces,wire_length_um,9.85885e+06
ces_eco,bench_cycles,18756
ces_eco,bench_egress_pct,100
ces_eco,bench_event_pct,100
ces_eco,bench_framer_rx_pct,100
ces_eco,bench_framer_tx_pct,100
ces_eco,bench_ingress_pct,100
ces_eco,cell_area_um2,1.89213e+06
ces_eco,core_area_um2,5.4268e+06
ces_eco,die_area_um2,5.53356e+06
ces_eco,excepted_endpoints,33752
ces_eco,exceptions,8
ces_eco,hold_slack_ns,0.052099
ces_eco,max_delays_ns,8.5
ces_eco,period_ns,8.5
ces_eco,power_mw,55.9056
ces_eco,setup_slack_ns,0.201955
ces_eco,synth_cells,62326
ces_eco,timed_endpoints,105482
ces_eco,wire_length_um,1.00195e+07
