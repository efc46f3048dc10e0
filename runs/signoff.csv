name,figure,value
port_canceller,bench_latency_cycles,15
port_canceller,bench_tone_cycles,48
port_canceller,cell_area_um2,637401
port_canceller,core_area_um2,2.31842e+06
port_canceller,die_area_um2,2.3824e+06
port_canceller,excepted_endpoints,0
port_canceller,exceptions,2
port_canceller,hold_slack_ns,-0.168441
port_canceller,period_ns,8.7
port_canceller,power_mw,15.2195
port_canceller,setup_slack_ns,-1.7343
port_canceller,synth_cells,47259
port_canceller,timed_endpoints,12772
port_canceller,wire_length_um,2.60105e+06
