name,figure,value
port_canceller,bench_latency_cycles,15
port_canceller,bench_tone_cycles,48
port_canceller,cell_area_um2,648566
port_canceller,core_area_um2,2.31842e+06
port_canceller,die_area_um2,2.3824e+06
port_canceller,excepted_endpoints,0
port_canceller,exceptions,2
port_canceller,hold_slack_ns,-0.060374
port_canceller,period_ns,8.7
port_canceller,power_mw,15.9272
port_canceller,setup_slack_ns,-1.00041
port_canceller,synth_cells,47324
port_canceller,timed_endpoints,12772
port_canceller,wire_length_um,2.85907e+06
