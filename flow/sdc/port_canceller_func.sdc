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

# PORT STRAP
# port_id is a strap: the top ties each copy's port_id to its number, and the
# register port takes it at every edge, so that from the first edge on it
# never changes. Its paths into the lane selects and the prediction's adders
# get two cycles, and hold stays at the launch edge. A proof shows that the
# next value of each copy's port register is its number in every state and
# for every input (tests/formal/port_straps.ys, make formal). R45's setup
# misses and near misses of the partition, -0.055 to +0.12 ns in its last
# ECO round's trial, all started at port[1]. This file is read in the
# functional mode only: in shift the register is a scan cell and gets one
# cycle.
set strap [get_cells {port[*]$_DFF_P_}]
if {[llength $strap] != 2} {
  error "PORT STRAP: expected the 2 registers of port, found [llength $strap]"
}
# Two cycles from the strap register, which holds its value (PORT STRAP).
set_multicycle_path -setup 2 -from $strap
# Hold stays at the launch edge, as for a path of one cycle.
set_multicycle_path -hold 1 -from $strap

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]                  ;# pF

# PORT BUDGETS
# Each port meets a spine register of the top under the pin group, clocked
# with the partition's registers. Delays count from their mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# BROADCAST AND CONFIGURATION IN
# Revised from the flat run. The minimum allows for the spine register's
# early clock under the derate and for the clock offset between a copy and
# its bank; the maximum for rst_n, which reaches u_port3 through one slow
# gate of the top.
set broadcast [get_ports {rst_n port_id[*] bc_* cfg_*}]
set_input_delay {*}$outside -max 2.5 $broadcast
set_input_delay {*}$outside -min -0.4 $broadcast

# CLEANED OUT
# Revised from the flat run: init_busy needs 2.35 ns outside u_port0, and
# the bank's register clocks up to 0.3 ns after the copy's mean.
set cleaned [get_ports {clean_valid clean_data[*] init_busy}]
set_output_delay {*}$outside -max 2.7 $cleaned
set_output_delay {*}$outside -min -0.3 $cleaned

# SCAN
# Revised from the flat run. The scan ports are wired to the top's own scan
# ports, so they carry the top's budgets and the spine's buffers and wire.
set_input_delay {*}$outside -max 5.3 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min -0.5 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 5.5 [get_ports scan_out[*]]
set_output_delay {*}$outside -min -0.1 [get_ports scan_out[*]]
