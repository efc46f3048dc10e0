name,figure,value
port_canceller,bench_latency_cycles,15
port_canceller,bench_tone_cycles,48
port_canceller,cell_area_um2,644589
port_canceller,core_area_um2,2.31842e+06
port_canceller,die_area_um2,2.3824e+06
port_canceller,excepted_endpoints,572
port_canceller,exceptions,4
port_canceller,hold_slack_ns,0.098843
port_canceller,multicycles,3
port_canceller,period_ns,8.7
port_canceller,power_mw,18.9755
port_canceller,setup_slack_ns,0.140321
port_canceller,synth_cells,47259
port_canceller,timed_endpoints,13654
port_canceller,wire_length_um,2.8484e+06
straiten_nc,bench_latency_cycles,15
straiten_nc,bench_tone_cycles,48
straiten_nc,cell_area_um2,496313
straiten_nc,core_area_um2,1.12826e+07
straiten_nc,die_area_um2,1.14561e+07
straiten_nc,excepted_endpoints,0
straiten_nc,exceptions,2
straiten_nc,hold_slack_ns,0.104099
straiten_nc,period_ns,8.7
straiten_nc,power_mw,90.6968
straiten_nc,setup_slack_ns,0.393207
straiten_nc,synth_cells,19113
straiten_nc,timed_endpoints,18596
straiten_nc,wire_length_um,3.54109e+06
