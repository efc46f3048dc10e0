source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables generate_abstract

set stem $::env(ABSTRACT_SOURCE)
set result [find_sdc_file $stem.odb]
set design_stage [lindex $result 0]
set revision [expr {[info exists ::env(LIBERTY_REVISION)] && $::env(LIBERTY_REVISION) ne "" ? $::env(LIBERTY_REVISION) : "0.1.3"}]
set suffix [expr {$revision eq "0.1.3" ? "" : "_lib[string map {. {}} $revision]"}]

# DESIGN
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stem.odb

# One corner a session, so that no view takes another corner's delays.
# Without a corner, the session holds the typical Liberty.
set corner $::env(CORNERS)
set scene [expr {$corner eq "" ? "typ" : $corner}]
set work $::env(OBJECTS_DIR)/timing_view_$scene$suffix
file mkdir $work

# LIBERTY REVISION
# Each standard-cell Liberty names its revision, which must be the one that
# the views are named and labelled for.
set cell_libraries [lsearch -all -inline [expr {$corner eq "" ? $::env(LIB_FILES) : $::env([string toupper $corner]_LIB_FILES)}] *stdcell*]
if {![llength $cell_libraries]} {
  utl::error FLW 951 "No standard-cell Liberty among the $scene libraries."
}
foreach library $cell_libraries {
  set handle [open $library]
  set head [read $handle 4000]
  close $handle
  if {![regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} $head -> found] || $found ne $revision} {
    utl::error FLW 952 "LIBERTY_REVISION is $revision, but $library is revision [expr {[info exists found] ? $found : {unknown}}]."
  }
}

# CLOCKS
# The stage's SDC is not read: OpenSTA keeps a driving cell once set, and
# the model must not carry the driver that the chip adds itself. Only its
# clocks are taken.
set handle [open [lindex $result 1]]
foreach line [split [read $handle] \n] {
  if {[string match "create_clock *" $line]} {
    eval $line
  }
}
close $handle
if {![llength [all_clocks]]} {
  utl::error FLW 943 "No clock in [lindex $result 1]."
}
if {$design_stage >= 4} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A routed view is timed on sign-off's extraction of the corner, which
# scales the capacitance by corner (1.12 at slow, 0.88 at fast). The flow's
# own SPEF is the typical one at every corner.
set spef_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {$design_stage >= 6} {
  if {![info exists ::env(VIEW_SPEF_DIR)]} {
    utl::error FLW 949 "VIEW_SPEF_DIR must name sign-off's extraction of $stem."
  }
  set spef $::env(VIEW_SPEF_DIR)/[dict get $spef_names $scene].spef
  if {![file readable $spef]} {
    utl::error FLW 944 "No sign-off extraction $spef for the $scene view."
  }
  proc read_parasitics {} {
    global spef
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef $spef
    sta::set_path_divider /
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  proc read_parasitics {} {
    estimate_parasitics -placement
  }
}
read_parasitics

# PORT ARCS
# Each input's setup and hold and each output's latest and earliest clock to
# output, by edge, with input and output delays of 0 at the ideal edge.
set arc_script {
proc port_arcs {file} {
  set period [get_property [lindex [all_clocks] 0] period]
  set handle [open $file w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in [clock_ports]} continue
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        set kinds {max setup min hold}
        set ends_of from
      } elseif {$direction eq "output"} {
        set kinds {max clock_to_output_max min clock_to_output_min}
        set ends_of to
      } else {
        continue
      }
      foreach {side kind} $kinds {
        set ends [find_timing_paths -path_delay $side -${edge}_$ends_of $port -group_path_count 1]
        if {![llength $ends]} {
          puts $handle "$name $kind $edge -"
          continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        switch $kind {
          setup { set value [expr {$period - $slack}] }
          hold { set value [expr {-$slack}] }
          default { set value [get_property [lindex [get_property $end points] end] arrival] }
        }
        puts $handle [format "%s %s %s %.6f %s" $name $kind $edge $value \
          [get_full_name [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]]
      }
    }
  }
  close $handle
}

proc pin_slews {file} {
  set handle [open $file w]
  foreach port [all_inputs] {
    set pin [get_pins u_block/[get_full_name $port]]
    puts $handle "[get_full_name $port] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
  }
  close $handle
}

# Each output's slew at the port, by edge
proc output_slews {file} {
  set handle [open $file w]
  foreach port [all_outputs] {
    puts $handle "[get_full_name $port] [get_property $port slew_max_rise] [get_property $port slew_max_fall]"
  }
  close $handle
}

proc clock_ports {} {
  return [lmap source [get_property [lindex [all_clocks] 0] sources] {get_full_name $source}]
}

proc read_arcs {file} {
  set arcs {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {$line ne ""} {
      dict set arcs [lrange $line 0 2] [lindex $line 3]
    }
  }
  close $handle
  return $arcs
}

proc signoff_conditions {} {
  set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
  set_load 0.010 [all_outputs]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  sta::set_analysis_type_cmd on_chip_variation
  set clock [get_name [lindex [all_clocks] 0]]
  foreach port [all_inputs] {
    if {[get_full_name $port] ni [clock_ports]} {
      set_input_delay 0 -clock $clock $port
    }
  }
  set_output_delay 0 -clock $clock [all_outputs]
}
}
eval $arc_script

# CHIP SESSION
# The model in a netlist of one instance, timed as the chip will time it:
# sign-off's driver, load and derates, and the standard cells of the corner.
proc chip_arcs {model name} {
  global work arc_script cell_libraries
  set clock [lindex [all_clocks] 0]
  set buses {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set port_name [get_full_name $port]
    if {[regexp {^(.+)\[(\d+)\]$} $port_name -> bus bit]} {
      set high [expr {[dict exists $buses $bus] ? max($bit, [lindex [dict get $buses $bus] 1]) : $bit}]
      dict set buses $bus [list $direction $high]
    } else {
      dict set buses $port_name [list $direction -1]
    }
  }
  set lines [list "module chip ([join [dict keys $buses] {, }]);"]
  dict for {bus info} $buses {
    lassign $info direction high
    lappend lines "  $direction [expr {$high < 0 ? {} : "\[$high:0\] "}]$bus;"
  }
  lappend lines "  $::env(DESIGN_NAME) u_block ([join [lmap bus [dict keys $buses] {string cat . $bus ( $bus )}] {, }]);"
  lappend lines endmodule
  set handle [open $work/chip.v w]
  puts $handle [join $lines \n]
  close $handle

  set handle [open $work/chip_$name.tcl w]
  puts $handle $arc_script
  foreach library $cell_libraries {
    puts $handle [list read_liberty $library]
  }
  puts $handle [list read_liberty $model]
  puts $handle [list read_verilog $work/chip.v]
  puts $handle "link_design chip"
  puts $handle "create_clock -name [get_name $clock] -period [get_property $clock period] \[get_ports {[clock_ports]}\]"
  puts $handle "set_propagated_clock \[all_clocks\]"
  puts $handle "signoff_conditions"
  puts $handle [list port_arcs $work/chip_$name.arcs]
  puts $handle [list pin_slews $work/chip_$name.slews]
  puts $handle [list output_slews $work/chip_$name.output_slews]
  close $handle
  set binary [file join [file dirname [info nameofexecutable]] sta]
  if {![file executable $binary]} {
    set binary [auto_execok sta]
  }
  exec {*}$binary -no_init -no_splash -exit -threads 1 $work/chip_$name.tcl > $work/chip_$name.log 2>@1
  return [read_arcs $work/chip_$name.arcs]
}

# FIRST MODEL
# The first model gives each input pin's capacitance, and the chip session
# gives the slew that sign-off's driver sets up on it. The internal arcs are
# then taken from that slew and not from an ideal edge.
write_timing_model -library_name $::env(DESIGN_NAME) $work/first.lib
chip_arcs $work/first.lib first
set handle [open $work/chip_first.slews]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 3} {
    lassign $line name rise fall
    set_input_transition -rise $rise [get_ports $name]
    set_input_transition -fall $fall [get_ports $name]
  }
}
close $handle
write_timing_model -library_name $::env(DESIGN_NAME) $work/second.lib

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
set mean_arrival [expr {$sum / $count}]

# OWN TIMING
# The level itself with sign-off's driver, load and derates. The driver
# stays from here on, so this comes after the models are written.
signoff_conditions
read_parasitics
port_arcs $work/own.arcs
output_slews $work/own.output_slews
set own [read_arcs $work/own.arcs]
set chip [chip_arcs $work/second.lib second]

# CORRECTIONS
# OpenSTA derates a check arc only with -cell_check, so each setup and hold
# value takes the level's own OCV timing less what the chip adds outside the
# pin (its driver into the pin's capacitance). A delay arc is derated by the
# chip, so its table is shifted by the difference before derating.
set shifts {}
set counts {checks 0 delays 0}
dict for {key value} $own {
  lassign $key name kind edge
  if {![dict exists $chip $key]} {
    utl::error FLW 945 "No arc $key in the chip session of the $scene view."
  }
  set seen [dict get $chip $key]
  if {($value eq "-") != ($seen eq "-")} {
    utl::error FLW 946 "Arc $key is $value in the level's own timing and $seen through the $scene view."
  }
  if {$value eq "-"} continue
  switch $kind {
    setup - hold {
      dict set shifts $name $kind $edge [expr {$value - $seen}]
      dict incr counts checks
    }
    clock_to_output_max {
      dict set shifts $name max $edge [expr {($value - $seen) / 1.05}]
      dict incr counts delays
    }
    clock_to_output_min {
      dict set shifts $name min $edge [expr {($value - $seen) / 0.95}]
    }
  }
}

# One table serves both arrivals. Its shift is the latest arrival's where
# that leaves the earliest pessimistic, and else midway between the two.
dict for {name sides} $shifts {
  if {![dict exists $sides max]} continue
  foreach edge {rise fall} {
    set latest [dict get $sides max $edge]
    set earliest [dict get $sides min $edge]
    dict set shifts $name delay $edge [expr {$latest <= $earliest ? $latest : ($latest + $earliest) / 2}]
  }
}

# OUTPUT SLEWS
# The model lumps an output's port wire into its load, so it misses the
# slew that the wire's resistance adds: run R55's top model gave eq_ready,
# whose last buffer drives 62 fF of wire to the pin, a fall slew of 43.4 ps
# at fast where the top's own timing read 51.8 ps. Each output's transition
# tables are shifted by the difference at sign-off's load, as the delay
# tables are.
proc read_slews {file} {
  set slews {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 3} {
      lassign $line name rise fall
      dict set slews $name [list $rise $fall]
    }
  }
  close $handle
  return $slews
}
set own_slews [read_slews $work/own.output_slews]
set chip_slews [read_slews $work/chip_second.output_slews]
set slew_shifts {}
dict for {name values} $own_slews {
  if {![dict exists $chip_slews $name]} {
    utl::error FLW 939 "No output slew of $name in the chip session of the $scene view."
  }
  foreach edge {rise fall} own_slew $values chip_slew [dict get $chip_slews $name] {
    if {![string is double -strict $own_slew] || ![string is double -strict $chip_slew]} {
      utl::error FLW 939 "Output slew of $name ($edge) unread: $own_slew on the level, $chip_slew through the $scene view."
    }
    dict set slew_shifts $name $edge [expr {$own_slew - $chip_slew}]
  }
}

# FINAL MODEL
# A transition table (floor 0) is kept at 0 or above.
proc shift_values {line offset {floor ""}} {
  if {![regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    return $line
  }
  return "$head[join [lmap number [split $numbers ,] {
    set value [expr {$number + $offset}]
    if {$floor ne ""} { set value [expr {max($floor, $value)}] }
    format %.5f $value
  }] ,]$tail"
}

proc write_group {output group pin} {
  global shifts slew_shifts
  set type ""
  foreach line $group {
    regexp {timing_type\s*:\s*(\w+)} $line -> type
  }
  switch $type {
    setup_rising - hold_rising {
      set kind [string map {_rising {}} $type]
      set table ""
      foreach line $group {
        regexp {^\s*(rise|fall)_constraint} $line -> table
        if {[string match "*values(*" $line]} {
          if {![dict exists $shifts $pin $kind $table]} {
            utl::error FLW 947 "No own $kind arc for $pin ($table)."
          }
          set line [shift_values $line [dict get $shifts $pin $kind $table]]
        }
        puts $output $line
      }
    }
    rising_edge {
      set table ""
      set transition ""
      foreach line $group {
        if {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
          set table $edge
          set transition ""
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line -> edge]} {
          set table ""
          set transition $edge
        }
        if {$table ne "" && [string match "*values(*" $line]} {
          set line [shift_values $line [dict get $shifts $pin delay $table]]
        }
        if {$transition ne "" && [string match "*values(*" $line]} {
          if {![dict exists $slew_shifts $pin $transition]} {
            utl::error FLW 939 "No own output slew of $pin ($transition)."
          }
          set line [shift_values $line [dict get $slew_shifts $pin $transition] 0.0]
        }
        puts $output $line
      }
    }
    min_clock_tree_path - max_clock_tree_path {
      puts $output [join $group \n]
    }
    default {
      utl::error FLW 950 "Unexpected arc $type of $pin in the model."
    }
  }
}

set lib_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$scene$suffix.lib
set spef_note [expr {$design_stage >= 6 ? "sign-off's extraction [file tail $spef]" : "estimated parasitics"}]
set input [open $work/second.lib]
set output [open $lib_file w]
set pin ""
set depth 0
set group {}
foreach line [split [string trimright [read $input] \n] \n] {
  if {[regexp {^\s*comment\s*:} $line]} {
    set line "  comment : \"Standard-cell Liberty $revision; $stem, $spef_note; written by flow/common/timing_view.tcl\";"
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {!$depth && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set depth 1
    set group [list $line]
    continue
  }
  if {$depth} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {!$depth} {
      write_group $output $group $pin
    }
    continue
  }
  puts $output $line
}
close $input
close $output
utl::info FLW 948 "[file tail $lib_file]: [dict get $counts checks] check and [dict get $counts delays] delay arcs held to the level's own timing at $scene."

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

  set file [open $::env(RESULTS_DIR)/clock_latency$suffix.mk w]
  puts $file "# Written by flow/common/timing_view.tcl from $stem at the slow corner."
  puts $file [format "PARTITION_CLOCK_LATENCY = %.3f" $mean_arrival]
  close $file
}
