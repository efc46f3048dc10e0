# Sourced after load.tcl. Writes $out/arrival.tsv, one row per context and
# one for the whole design.

# CLOCK SINKS
# Every flop and every SRAM. Clock gates are not sinks, and the SRAM's Liberty
# has no register group, so its A_CLK pins are added by name.
# The top timed alone reads the partition by its view, whose clock pin is
# no sink: the flat run counts the partition's registers instead.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "port_canceller"} continue
  dict set sinks [get_full_name $pin] [list $pin 0]
}
foreach memory [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] {
  set pin [get_pins -of_objects $memory -filter "lib_pin_name == A_CLK"]
  dict set sinks [get_full_name $pin] [list $pin 1]
}

# ARRIVALS
# The rising edge leaves clk at 0, so its arrival is the insertion delay.
# Late arrivals carry the late derate and early ones the early derate.
set contexts [concat $copies $top_context]
foreach context [concat $contexts all] {
  dict set found $context {sinks 0 memories 0 late_max {} late_min {} early_max {} early_min {} latest - earliest - unreached 0}
}

dict for {name sink} $sinks {
  lassign $sink pin memory
  set context [context_of $name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach group [list $context all] {
    set row [dict get $found $group]
    dict incr row sinks
    if {$memory} { dict incr row memories }
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20 || abs($early) > 1e20} {
      dict incr row unreached
      dict set found $group $row
      continue
    }
    if {[dict get $row late_max] eq "" || $late > [dict get $row late_max]} {
      dict set row late_max $late
      dict set row latest $name
    }
    if {[dict get $row late_min] eq "" || $late < [dict get $row late_min]} { dict set row late_min $late }
    if {[dict get $row early_max] eq "" || $early > [dict get $row early_max]} { dict set row early_max $early }
    if {[dict get $row early_min] eq "" || $early < [dict get $row early_min]} {
      dict set row early_min $early
      dict set row earliest $name
    }
    dict set found $group $row
  }
}

# TABLE ROWS
set file [open $out/arrival.tsv w]
puts $file [join {context sinks memories unreached late_max late_min early_max early_min latest earliest} \t]
foreach context [concat $contexts all] {
  set row [dict get $found $context]
  set fields [list $context [dict get $row sinks] [dict get $row memories] [dict get $row unreached]]
  foreach key {late_max late_min early_max early_min} {
    set value [dict get $row $key]
    lappend fields [expr {$value eq "" ? "-" : [format %.3f $value]}]
  }
  lappend fields [dict get $row latest] [dict get $row earliest]
  puts $file [join $fields \t]
}
close $file
puts "FLAT arrival done, [dict size $sinks] sinks"
