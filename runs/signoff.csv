name,figure,value
rx_port,bench_cycles,4278
rx_port,bench_drain_pct,109.05
rx_port,bench_idle_latency_cycles,14
rx_port,bench_port_rate_pct,100
rx_port,cell_area_um2,23282.1
rx_port,core_area_um2,52542.7
rx_port,die_area_um2,53541.7
rx_port,excepted_endpoints,62694
rx_port,exceptions,7
rx_port,hold_slack_ns,0.003873
rx_port,multicycles,15
rx_port,period_ns,1
rx_port,power_mw,103.109
rx_port,setup_slack_ns,0.003336
rx_port,synth_cells,117100
rx_port,timed_endpoints,232737
rx_port,wire_length_um,1.3296e+06
