set clk_period 40.0

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]                  ;# pF

# PORT BUDGETS
# The top passes its scan ports straight to the partition, so each budget is
# the top's share of the shift period plus 2 ns for the wire across the spine.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# BROADCAST AND CONFIGURATION IN
# The minimum budgets are those of func, revised from the flat run, because
# hold does not depend on the period.
set broadcast [get_ports {rst_n port_id[*] bc_* cfg_*}]
set_input_delay {*}$outside -max 18.0 $broadcast
set_input_delay {*}$outside -min -0.4 $broadcast

# CLEANED OUT
set cleaned [get_ports {clean_valid clean_data[*] init_busy}]
set_output_delay {*}$outside -max 22.0 $cleaned
set_output_delay {*}$outside -min -0.3 $cleaned

# SCAN
set_input_delay {*}$outside -max 18.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min -0.5 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 22.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min -0.1 [get_ports scan_out[*]]
