# Sourced after load.tcl. Writes $out/slack.tsv, one row per context.

proc worst_path {pin side} {
  set path_end [lindex [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} { return [list - -] }
  return [list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# ENDPOINT SLACKS
set contexts [concat $copies $top_context]
foreach context $contexts {
  dict set found $context {endpoints 0 setup_wns {} setup_tns 0.0 setup_pin {} hold_wns {} hold_tns 0.0 hold_pin {}}
}

foreach pin [sta::endpoints] {
  set context [context_of [get_full_name $pin]]
  set row [dict get $found $context]
  set timed 0
  foreach {side property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    set timed 1
    if {$slack < 0} { dict set row ${side}_tns [expr {[dict get $row ${side}_tns] + $slack}] }
    set worst [dict get $row ${side}_wns]
    if {$worst eq "" || $slack < $worst} {
      dict set row ${side}_wns $slack
      dict set row ${side}_pin $pin
    }
  }
  if {$timed} { dict incr row endpoints }
  dict set found $context $row
}

# UNCONSTRAINED ENDPOINTS
set setup_report [sta::redirect_string_begin; check_setup -verbose; sta::redirect_string_end]
set file [open $out/check_setup.txt w]
puts -nonewline $file $setup_report
close $file
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_report -> unconstrained
set setup_lines [llength [regexp -all -inline -line {^\S.*$} $setup_report]]

# TABLE ROWS
set file [open $out/slack.tsv w]
puts $file [join {context endpoints setup_wns setup_tns hold_wns hold_tns setup_start setup_end hold_start hold_end} \t]
foreach context $contexts {
  set row [dict get $found $context]
  set fields [list $context [dict get $row endpoints]]
  foreach side {setup hold} {
    set worst [dict get $row ${side}_wns]
    lappend fields [expr {$worst eq "" ? "-" : [format %.3f $worst]}] [format %.3f [dict get $row ${side}_tns]]
  }
  foreach {side path_delay} {setup max hold min} {
    set pin [dict get $row ${side}_pin]
    lappend fields {*}[expr {$pin eq "" ? {- -} : [worst_path $pin $path_delay]}]
  }
  puts $file [join $fields \t]
}
close $file

set file [open $out/checks.tsv w]
puts $file "unconstrained_endpoints\t$unconstrained"
puts $file "check_setup_lines\t$setup_lines"
close $file
puts "FLAT slack done, $unconstrained unconstrained endpoints"
