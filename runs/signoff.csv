name,figure,value
port_tile,bench_cycles,4285
port_tile,bench_head_latency_cycles,6
port_tile,bench_port_flits_per_cycle,1
port_tile,bench_probe_update_cycles,12
port_tile,cell_area_um2,3325.58
port_tile,core_area_um2,5746.62
port_tile,die_area_um2,6089.31
port_tile,excepted_endpoints,0
port_tile,exceptions,4
port_tile,hold_slack_ns,0.004954
port_tile,period_ns,1
port_tile,power_mw,2.78731
port_tile,setup_slack_ns,-0.020961
port_tile,synth_cells,13195
port_tile,timed_endpoints,24618
port_tile,wire_length_um,148715
