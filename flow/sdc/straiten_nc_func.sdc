set clk_period 8.70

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
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Scan shift is off in this mode.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow leaves scan_en free so that the shift paths get hold repair too.
  # scan_en changes only between shift and capture, with the clock at 40 ns,
  # so its paths get four functional cycles (34.8 ns). The bench asserts that
  # scan_en holds for at least four cycles after every change. Sign-off reads
  # this file without SCAN_EN_FREE and never sees this exception.
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]                  ;# pF

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RESET
set_input_delay {*}$outside -max 3.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# EQUALIZER LINK
set equalizer [get_ports {eq_valid eq_type eq_symbol eq_tone[*] eq_data[*]}]
set_input_delay {*}$outside -max 3.5 $equalizer
set_input_delay {*}$outside -min 0.0 $equalizer
set_output_delay {*}$outside -max 4.3 [get_ports eq_ready]
set_output_delay {*}$outside -min 0.0 [get_ports eq_ready]

# OUTPUT LINK
set output_link [get_ports {out_valid out_type out_symbol out_tone[*] out_data[*]}]
set_output_delay {*}$outside -max 4.3 $output_link
set_output_delay {*}$outside -min 0.0 $output_link
set_input_delay {*}$outside -max 3.5 [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]

# SCAN
set_input_delay {*}$outside -max 3.5 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4.3 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]
