name,figure,value
fxrx,bench_latency_cycles,9
fxrx,bench_latency_spread_cycles,0
fxrx,bench_payload_bits_per_cycle,1599.04
fxrx,bench_traffic_end_ns,30000.2
fxrx,bench_traffic_start_ns,18179.2
fxrx,cell_area_um2,7661.98
fxrx,core_area_um2,122022
fxrx,die_area_um2,125095
fxrx,excepted_endpoints,8578
fxrx,exceptions,14
fxrx,hold_slack_ns,0.009734
fxrx,max_delays_ns,5.8889
fxrx,period_ns,0.8889
fxrx,power_mw,179.254
fxrx,setup_slack_ns,0
fxrx,synth_cells,19901
fxrx,timed_endpoints,33901
fxrx,wire_length_um,1.61841e+06
fxrx_eco,bench_latency_cycles,9
fxrx_eco,bench_latency_spread_cycles,0
fxrx_eco,bench_payload_bits_per_cycle,1599.04
fxrx_eco,bench_traffic_end_ns,30000.2
fxrx_eco,bench_traffic_start_ns,18179.2
fxrx_eco,cell_area_um2,7885.71
fxrx_eco,core_area_um2,121989
fxrx_eco,die_area_um2,125063
fxrx_eco,excepted_endpoints,8578
fxrx_eco,exceptions,14
fxrx_eco,hold_slack_ns,0.009105
fxrx_eco,max_delays_ns,5.8889
fxrx_eco,period_ns,0.8889
fxrx_eco,power_mw,179.196
fxrx_eco,setup_slack_ns,0
fxrx_eco,synth_cells,19899
fxrx_eco,timed_endpoints,33901
fxrx_eco,wire_length_um,1.63614e+06
fxrx_intf,bench_latency_cycles,9
fxrx_intf,bench_latency_spread_cycles,0
fxrx_intf,bench_payload_bits_per_cycle,1599.04
fxrx_intf,bench_traffic_end_ns,30000.2
fxrx_intf,bench_traffic_start_ns,18179.2
fxrx_intf,cell_area_um2,4350.03
fxrx_intf,core_area_um2,7328.02
fxrx_intf,die_area_um2,7726.23
fxrx_intf,excepted_endpoints,402
fxrx_intf,exceptions,5
fxrx_intf,hold_slack_ns,0.001506
fxrx_intf,multicycles,1
fxrx_intf,period_ns,0.8889
fxrx_intf,power_mw,20.9084
fxrx_intf,setup_slack_ns,0.037376
fxrx_intf,synth_cells,22788
fxrx_intf,timed_endpoints,21968
fxrx_intf,wire_length_um,205940
fxrx_intf_eco,bench_latency_cycles,9
fxrx_intf_eco,bench_latency_spread_cycles,0
fxrx_intf_eco,bench_payload_bits_per_cycle,1599.04
fxrx_intf_eco,bench_traffic_end_ns,30000.2
fxrx_intf_eco,bench_traffic_start_ns,18179.2
fxrx_intf_eco,cell_area_um2,4303.3
fxrx_intf_eco,core_area_um2,7321.55
fxrx_intf_eco,die_area_um2,7719.53
fxrx_intf_eco,excepted_endpoints,402
fxrx_intf_eco,exceptions,5
fxrx_intf_eco,hold_slack_ns,0.002794
fxrx_intf_eco,multicycles,1
fxrx_intf_eco,period_ns,0.8889
fxrx_intf_eco,power_mw,20.5295
fxrx_intf_eco,setup_slack_ns,0.035985
fxrx_intf_eco,synth_cells,22546
fxrx_intf_eco,timed_endpoints,21960
fxrx_intf_eco,wire_length_um,202023
