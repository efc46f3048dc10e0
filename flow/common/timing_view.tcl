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

  # FULL OBSTRUCTIONS
  # Each obstruction is widened to the whole die, so that the abstract does
  # not follow a run's routing. The box of the shapes ended 1 to 11 um inside
  # the die and moved by up to 1.5 um between runs R08 and R10, which would
  # have opened strips inside the partition to the top's router.
  set die [[ord::get_db_block] getDieArea]
  set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
  set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  set handle [open $lef_file]
  set text [read $handle]
  close $handle
  set first [string first "\n  OBS\n" $text]
  if {$first < 0 || $first != [string last "\n  OBS\n" $text]} {
    utl::error FLW 940 "Expected one OBS section in $lef_file."
  }
  set last [string first "\n  END\n" $text $first]
  set section [string range $text $first $last]
  set rects [regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $section "RECT  $box ;" section]
  if {$rects == 0} {
    utl::error FLW 941 "No obstruction to widen in $lef_file."
  }
  set handle [open $lef_file w]
  puts -nonewline $handle "[string range $text 0 [expr {$first - 1}]]$section[string range $text [expr {$last + 1}] end]"
  close $handle
  utl::info FLW 942 "Obstructions widened to the die: $rects."

  # PIN ANTENNAS
  # The Tcl binding can't return a cell pin's antenna areas, so the ports
  # are measured in OpenROAD's Python session, on the same database.
  exec [info nameofexecutable] -python -no_init -no_splash -threads 1 $::env(COMMON_DIR)/pin_antennas.py write \
    --odb $::env(RESULTS_DIR)/$stem.odb --lef $lef_file >@ stdout 2>@ stderr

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
