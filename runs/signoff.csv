name,figure,value
port_canceller,bench_latency_cycles,15
port_canceller,bench_tone_cycles,48
port_canceller,cell_area_um2,644912
port_canceller,core_area_um2,2.31842e+06
port_canceller,die_area_um2,2.3824e+06
port_canceller,excepted_endpoints,0
port_canceller,exceptions,2
port_canceller,hold_slack_ns,0.093978
port_canceller,period_ns,8.7
port_canceller,power_mw,19.014
port_canceller,setup_slack_ns,-0.450329
port_canceller,synth_cells,47259
port_canceller,timed_endpoints,13654
port_canceller,wire_length_um,2.82806e+06
straiten_nc,bench_latency_cycles,15
straiten_nc,bench_tone_cycles,48
straiten_nc,cell_area_um2,494094
straiten_nc,core_area_um2,1.12826e+07
straiten_nc,die_area_um2,1.14561e+07
straiten_nc,excepted_endpoints,0
straiten_nc,exceptions,2
straiten_nc,hold_slack_ns,0.080656
straiten_nc,period_ns,8.7
straiten_nc,power_mw,90.9219
straiten_nc,setup_slack_ns,0.234842
straiten_nc,synth_cells,19113
straiten_nc,timed_endpoints,18598
straiten_nc,wire_length_um,3.54261e+06
