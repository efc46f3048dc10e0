name,figure,value
port_canceller,bench_latency_cycles,15
port_canceller,bench_tone_cycles,48
port_canceller,cell_area_um2,645008
port_canceller,core_area_um2,2.31842e+06
port_canceller,die_area_um2,2.3824e+06
port_canceller,excepted_endpoints,0
port_canceller,exceptions,2
port_canceller,hold_slack_ns,0.01599
port_canceller,period_ns,8.7
port_canceller,power_mw,15.2429
port_canceller,setup_slack_ns,0.13002
port_canceller,synth_cells,47259
port_canceller,timed_endpoints,12772
port_canceller,wire_length_um,2.58533e+06
straiten_nc,bench_latency_cycles,15
straiten_nc,bench_tone_cycles,48
straiten_nc,cell_area_um2,519301
straiten_nc,core_area_um2,1.12826e+07
straiten_nc,die_area_um2,1.14561e+07
straiten_nc,excepted_endpoints,0
straiten_nc,exceptions,2
straiten_nc,hold_slack_ns,0.100392
straiten_nc,period_ns,8.7
straiten_nc,power_mw,70.9809
straiten_nc,setup_slack_ns,0.238829
straiten_nc,synth_cells,19113
straiten_nc,timed_endpoints,17724
straiten_nc,wire_length_um,3.54662e+06
