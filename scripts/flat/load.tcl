# Sourced by the session files that scripts/flat/flat_timing.py writes

proc need_file {path} {
  if {![file readable $path]} { error "missing input $path" }
}

# An object inside a copy has the copy's name before its first divider.
proc context_of {name} {
  set head [lindex [split $name /] 0]
  if {[string first / $name] > 0 && $head in $::copies} { return $head }
  return $::top_context
}

# LIBRARIES
foreach library $liberty {
  need_file $library
  read_liberty $library
}

# NETLISTS
# A level timed alone has no partition netlist, and the top then reads the
# partition by its views.
need_file $top_netlist
read_verilog $top_netlist
if {$partition_netlist ne ""} {
  need_file $partition_netlist
  read_verilog $partition_netlist
}
link_design $design

# A copy left unlinked would be a black box with no paths inside.
foreach copy $copies {
  set instance [get_cells -quiet $copy]
  if {$instance eq ""} { error "no instance $copy in the top netlist" }
  if {[get_property $instance ref_name] ne "port_canceller" || [$instance is_leaf]} {
    error "$copy is not linked to the partition netlist"
  }
}

# PARASITICS
# The partition was extracted once, so its SPEF is read into every copy.
proc read_parasitics {spef path} {
  need_file $spef
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  sta::set_path_divider /
  puts "FLAT read_spef [expr {$path eq "" ? "top" : $path}] $spef"
}

# A placed run leaves the SPEF names empty.
if {$top_spef ne ""} {
  read_parasitics $top_spef ""
  foreach copy $spef_copies {
    read_parasitics $partition_spef $copy
  }
} else {
  puts "FLAT WARNING timing is without parasitics (placed development run)"
}

# CONSTRAINTS
# The SDC takes its port budgets from the propagated tree once it is built.
# SCAN_EN_FREE is the flow's, and sign-off reads the SDC without it.
set ::clock_tree_built 1
if {[info exists ::env(SCAN_EN_FREE)]} { unset ::env(SCAN_EN_FREE) }
need_file $sdc
source $sdc
set_propagated_clock [all_clocks]

# PORT STRAPS
# The partition's functional constraints give the paths from its port
# register two cycles (port_canceller_func.sdc, PORT STRAP), since the top
# ties each copy's port_id to its number. The same exception holds inside
# every copy here.
if {$mode eq "func"} {
  foreach copy $copies {
    set strap [get_cells "$copy/port\[*\]\$_DFF_P_"]
    if {[llength $strap] != 2} {
      error "PORT STRAP: expected the 2 registers of port in $copy, found [llength $strap]"
    }
    set_multicycle_path -setup 2 -from $strap
    set_multicycle_path -hold 1 -from $strap
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ANNOTATION
proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} { incr count }
  }
  $pins finish
  return $count
}

if {$top_spef ne ""} {
  set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
  set file [open $out/annotation.txt w]
  puts $file $annotation
  close $file

  # A driver whose net has no load (an unused SRAM output) needs no parasitics.
  # A name that can't be found again counts as unannotated.
  set unannotated 0
  set unloaded 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} { set driver [sta::find_pin $name] }
    if {$driver eq "NULL" || $driver eq ""} {
      incr unannotated
      continue
    }
    if {[load_count $driver]} { incr unannotated } else { incr unloaded }
  }
  set reported 0
  foreach {line count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated} $annotation] {
    incr reported $count
  }
  incr unannotated [expr {max(0, $reported - $unannotated - $unloaded)}]
  puts "FLAT unannotated_drivers $unannotated (and $unloaded without load)"
}
