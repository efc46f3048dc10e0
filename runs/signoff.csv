name,figure,value
port_canceller,bench_latency_cycles,16
port_canceller,bench_tone_cycles,48
port_canceller,cell_area_um2,642826
port_canceller,core_area_um2,2.31842e+06
port_canceller,die_area_um2,2.3824e+06
port_canceller,excepted_endpoints,578
port_canceller,exceptions,4
port_canceller,hold_slack_ns,0.014623
port_canceller,multicycles,3
port_canceller,period_ns,8.7
port_canceller,power_mw,18.7624
port_canceller,setup_slack_ns,0.27781
port_canceller,synth_cells,46618
port_canceller,timed_endpoints,13834
port_canceller,wire_length_um,2.8929e+06
straiten_nc,bench_latency_cycles,16
straiten_nc,bench_tone_cycles,48
straiten_nc,cell_area_um2,521368
straiten_nc,core_area_um2,1.12826e+07
straiten_nc,die_area_um2,1.14561e+07
straiten_nc,excepted_endpoints,0
straiten_nc,exceptions,2
straiten_nc,hold_slack_ns,0.110839
straiten_nc,period_ns,8.7
straiten_nc,power_mw,90.0962
straiten_nc,setup_slack_ns,0.349595
straiten_nc,synth_cells,22008
straiten_nc,timed_endpoints,18610
straiten_nc,wire_length_um,3.64739e+06
