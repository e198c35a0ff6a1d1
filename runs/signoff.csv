name,figure,value
ces,bench_cycles,15564
ces,bench_egress_pct,100
ces,bench_event_pct,100
ces,bench_framer_rx_pct,100
ces,bench_framer_tx_pct,100
ces,bench_ingress_pct,100
ces,cell_area_um2,1.97843e+06
ces,core_area_um2,5.4268e+06
ces,die_area_um2,5.53356e+06
ces,excepted_endpoints,33018
ces,exceptions,8
ces,hold_slack_ns,0.048098
ces,max_delays_ns,8.5
ces,period_ns,8.5
ces,power_mw,84.1959
ces,setup_slack_ns,-1.27427
ces,synth_cells,62660
ces,timed_endpoints,103224
ces,wire_length_um,9.75279e+06
