# Sourced after load.tcl. Writes $out/budget.tsv, one row per port group,
# context and bound, and $out/budget_pins.tsv, one row per port.

# MEAN CLOCK ARRIVAL
# Flops only, midway between early and late, as at_mean_arrival counts them.
# The SRAMs are left out there too.
set period [get_property [get_clocks clk] period]
foreach copy $copies {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[context_of [get_full_name $pin]] ne $copy} continue
    if {[get_property [$pin instance] ref_name] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {abs($late) > 1e20 || abs($early) > 1e20} { error "clock pin [get_full_name $pin] has no arrival" }
    set sum [expr {$sum + ($late + $early) / 2}]
    incr count
  }
  if {!$count} { error "no register in $copy" }
  set mean($copy) [expr {$sum / $count}]
}

# A hierarchical pin has no arrival of its own, so each port is read at the
# copy's leaf pins on its net.
proc inside_pins {port copy role} {
  set found {}
  set pins [$port connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_hierarchical] || [context_of [get_full_name $pin]] ne $copy} continue
    if {[$pin is_$role]} { lappend found $pin }
  }
  $pins finish
  return $found
}

proc is_constant {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

# Inputs count from the copy's mean to the latest or earliest arrival at its
# own loads, which include the short wire inside the pin.
proc input_arrival {loads bound} {
  set worst {}
  set where {}
  foreach load $loads {
    foreach edge {rise fall} {
      set time [get_property $load arrival_${bound}_$edge]
      if {![string is double -strict $time] || abs($time) > 1e20} continue
      if {$worst eq "" || ($bound eq "max" ? $time > $worst : $time < $worst)} {
        set worst $time
        set where $load
      }
    }
  }
  return [list $worst $where]
}

# Outputs take the required time r at the copy's last pin on the worst path
# through the port: the figure is period + mean - r for max and mean - r for
# min. The required time holds the clock uncertainty, which the partition's
# own check applies again at the port.
proc output_required {port copy bound} {
  set path_end [lindex [find_timing_paths -through $port -path_delay $bound -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq "" || [$path_end is_unconstrained]} { return {} }
  set slack [get_property $path_end slack]
  set last {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[context_of [get_full_name $pin]] eq $copy} { set last $point }
  }
  if {$last eq ""} { return {} }
  set arrival [get_property $last arrival]
  set required [expr {$bound eq "max" ? $arrival + $slack : $arrival - $slack}]
  return [list $required [get_property $last pin]]
}

# PORT PINS
set pin_file [open $out/budget_pins.tsv w]
puts $pin_file [join {context group port bound figure at state} \t]
set table {}
set failures 0
foreach group $budget_groups {
  lassign $group name direction patterns budget_max budget_min
  foreach copy $copies {
    set ports {}
    foreach pattern $patterns {
      set matched [get_pins -quiet $copy/$pattern]
      if {![llength $matched]} {
        puts "FLAT BUDGET missing $copy/$pattern"
        incr failures
      }
      lappend ports {*}$matched
    }
    # Slack of the whole path, for what a change of budget would cost.
    foreach bound {max min} {
      set slack -
      if {[llength $ports]} {
        set path_end [lindex [find_timing_paths -through $ports -path_delay $bound -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end ne "" && ![$path_end is_unconstrained]} { set slack [format %.3f [get_property $path_end slack]] }
      }
      dict set table $name,$copy,$bound [dict create pins [llength $ports] measured 0 constant 0 unloaded 0 unreached 0 worst {} port - at - slack $slack]
    }

    foreach port $ports {
      set port_name [get_full_name $port]
      set loads [inside_pins $port $copy load]
      set drivers [inside_pins $port $copy driver]
      foreach bound {max min} {
        set row [dict get $table $name,$copy,$bound]
        set state measured
        set figure -
        set at -
        if {$direction eq "input" && ![llength $loads]} {
          set state unloaded
        } elseif {$direction eq "output" && ![llength $drivers]} {
          set state undriven
        } elseif {[is_constant [lindex [concat $loads $drivers] 0]]} {
          set state constant
        } elseif {$direction eq "input"} {
          lassign [input_arrival $loads $bound] arrival at
          if {$arrival eq ""} {
            set state unreached
          } else {
            set figure [expr {$arrival - $mean($copy)}]
          }
        } else {
          lassign [output_required $port $copy $bound] required at
          if {$required eq ""} {
            set state unreached
          } elseif {$bound eq "max"} {
            set figure [expr {$period + $mean($copy) - $required}]
          } else {
            set figure [expr {$mean($copy) - $required}]
          }
        }

        # An input that nothing reads inside is not timed there. Every other
        # port must give a figure.
        switch $state {
          unloaded { dict incr row unloaded }
          constant { dict incr row constant }
          measured { dict incr row measured }
          default {
            dict incr row unreached
            incr failures
            puts "FLAT BUDGET $state $port_name ($bound)"
          }
        }
        if {$state eq "measured"} {
          set worst [dict get $row worst]
          # Max figures are worse when larger. Min figures are worse when smaller.
          if {$worst eq "" || ($bound eq "max" ? $figure > $worst : $figure < $worst)} {
            dict set row worst $figure
            dict set row port $port_name
            dict set row at [get_full_name $at]
          }
        }
        dict set table $name,$copy,$bound $row
        set shown [expr {$figure eq "-" ? "-" : [format %.3f $figure]}]
        puts $pin_file [join [list $copy $name $port_name $bound $shown [expr {$at eq "-" ? "-" : [get_full_name $at]}] $state] \t]
      }
    }
  }
}
close $pin_file

# TABLE ROWS
set file [open $out/budget.tsv w]
puts $file [join {group direction context bound mean pins measured constant unloaded unreached worst budget margin slack port at} \t]
foreach group $budget_groups {
  lassign $group name direction patterns budget_max budget_min
  foreach copy $copies {
    foreach bound {max min} {
      set row [dict get $table $name,$copy,$bound]
      set worst [dict get $row worst]
      set budget [expr {$bound eq "max" ? $budget_max : $budget_min}]
      if {$worst eq ""} {
        set worst -
        set margin -
      } else {
        set margin [format %.3f [expr {$bound eq "max" ? $budget - $worst : $worst - $budget}]]
        set worst [format %.3f $worst]
      }
      set fields [list $name $direction $copy $bound [format %.3f $mean($copy)]]
      foreach key {pins measured constant unloaded unreached} { lappend fields [dict get $row $key] }
      lappend fields $worst $budget $margin [dict get $row slack] [dict get $row port] [dict get $row at]
      puts $file [join $fields \t]
    }
  }
}
close $file
puts "FLAT budget done, $failures ports without a figure"
