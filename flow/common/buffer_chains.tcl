# BUFFER CHAINS
# Setup repair can string single-load buffers in series on a side path and
# then fail on it: 35 of them took 4 ns of the worst path to product_low[39]
# in an earlier ECO round, and 33 took 3.8 ns of the path to
# product_low[7] after the clock tree of trial fl1. Every chain of four or
# more whose buffers stand on average less than 40 um apart goes. Repeaters
# along a long wire stand further apart and stay: a second ECO round that
# removed the first round's 97 repeaters as chains read 0.22 ns worse at
# sign-off than the first (runs R14 and R15). Clock nets are left alone.
proc chain_step {names} {
  set block [ord::get_db_block]
  set total 0
  set previous ""
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    if {$previous ne ""} {
      lassign $previous px py
      incr total [expr {abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  return [ord::dbu_to_microns [expr {$total / ([llength $names] - 1)}]]
}

proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  set fed {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [sta::find_pin "[$inst getName]/X"]
    if {$pin eq "NULL" || [get_property $pin is_clock]} continue
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} continue
    set next [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$next getMaster] getName]]} {
      dict set chained [$inst getName] [$next getName]
      dict set fed [$next getName] 1
    }
  }
  set removed {}
  set chains 0
  dict for {head next} $chained {
    if {[dict exists $fed $head]} continue
    set chain [list $head]
    while {[dict exists $chained [lindex $chain end]]} { lappend chain [dict get $chained [lindex $chain end]] }
    if {[llength $chain] >= 4 && [chain_step $chain] < 40} {
      lappend removed {*}$chain
      incr chains
    }
  }
  utl::info FLW 986 "Removing [llength $removed] chained buffers in $chains chains."
  # remove_buffers with no argument strips every buffer, the clock tree too.
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  return [llength $removed]
}
