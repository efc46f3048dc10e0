source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables generate_abstract

set stem $::env(ABSTRACT_SOURCE)
set result [find_sdc_file $stem.odb]
set design_stage [lindex $result 0]
load_design $stem.odb [file tail [lindex $result 1]]

if {$design_stage >= 6 && [file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
if {$design_stage >= 4} {
  set_propagated_clock [all_clocks]
}

# The model takes in the source latency and the input drivers, which the
# top supplies itself. With the SDC's driving cell left in, every arc from
# the clock pin carried that cell's delay once more.
set_clock_latency -source 0 [all_clocks]
set_drive 0 [all_inputs]

# One corner a session, so that no view takes another corner's delays.
# Without a corner, the session holds the typical Liberty.
set corner $::env(CORNERS)
if {$corner eq ""} {
  write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_typ.lib
} else {
  write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

  # The mean clock arrival at the registers and SRAMs, from the clock pin,
  # for the top's clock balance.
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < -1e9} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  set file [open $::env(RESULTS_DIR)/clock_latency.mk w]
  puts $file "# Written by flow/common/timing_view.tcl from $stem at the slow corner."
  puts $file [format "PARTITION_CLOCK_LATENCY = %.3f" [expr {$sum / $count}]]
  close $file
}
