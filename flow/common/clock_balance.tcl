# CLOCK BALANCE
# The tree builder balances the branches below the clock gates only coarsely
# against the free registers (0.45 ns apart in the partition), and knows
# nothing of the partitions' own trees at the top. Every branch is therefore
# padded with buffers at its root until its mean arrival meets the latest
# one. A branch is a clock gate, the free registers of one root or group net,
# an SRAM, or a partition with PARTITION_CLOCK_LATENCY added at its pin. SRAMs aim SRAM_CLOCK_LEAD earlier, so that their clock is never
# later than their capture registers'.
set block [ord::get_db_block]
set pad_cell $::env(CLOCK_PAD_BUFFER)

# Where clock nets are held to Metal5 and TopMetal1, they are estimated on
# Metal5 and not at the platform's mean clock wire. CLOCK_WIRE_RC (resistance
# and capacitance per um, in the units of set_wire_rc) replaces that estimate
# where a routed run has measured it. The repair that follows keeps this
# setting.
if {[info exists ::env(CLOCK_WIRE_RC)] && $::env(CLOCK_WIRE_RC) ne ""} {
  lassign $::env(CLOCK_WIRE_RC) wire_r wire_c
  set_wire_rc -clock -resistance $wire_r -capacitance $wire_c
  utl::info FLW 987 "Clock wires estimated at $wire_r per um and $wire_c per um."
} elseif {[info exists ::env(CLOCK_ROUTING_LAYERS)]} {
  set_wire_rc -clock -layer Metal5
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK PORT BUFFER
# The partition's clock pin drove the wire to the tree's root in the middle
# of the partition, 176 fF, which the top saw as the pin's load and which
# took 0.54 ns from a drive of 4 (run R34). A buffer beside the pin now takes
# that wire, so that the pin carries one buffer's input.
if {[info exists ::env(CLOCK_PORT_BUFFER)] && $::env(CLOCK_PORT_BUFFER) ne ""} {
  set port [$block findBTerm $::env(CLOCK_PORT)]
  set port_net [$port getNet]
  set port_box [$port getBBox]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) -net [$port_net getName] -load_pins $loads \
    -location [list [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]] \
    -buffer_name clock_port_buffer -net_name clock_port_buffer_net
  estimate_parasitics -placement
  utl::info FLW 979 "Clock port buffer inserted ahead of [llength $loads] loads."
}

# A partition counts at its pin arrival plus its mean internal latency,
# scaled by PARTITION_CLOCK_DERATE where the latency was timed without the
# late derate that every arrival here carries.
set ::partition_latency 0.0
if {[info exists ::env(PARTITION_MASTER)] && [info exists ::env(PARTITION_CLOCK_LATENCY)]} {
  set derate [expr {[info exists ::env(PARTITION_CLOCK_DERATE)] ? $::env(PARTITION_CLOCK_DERATE) : 1.0}]
  set ::partition_latency [expr {$::env(PARTITION_CLOCK_LATENCY) * $derate}]
  utl::info FLW 973 [format "Partition latency %.3f ns (%.3f ns, derate %.3f)." $::partition_latency $::env(PARTITION_CLOCK_LATENCY) $derate]
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Walks up through the tree's buffers from a register's clock pin to the
# root of its branch: a clock gate's input, or the buffer on a group net.
# With CLOCK_LEAF_BRANCHES set, free registers on one leaf net are a branch
# of their own, so that a pad delays them and nothing else. Registers below
# a gate always belong to the gate's branch, so that no branch lies inside
# another one and is padded twice.
proc branch_root {iterm} {
  set leaves [expr {[info exists ::env(CLOCK_LEAF_BRANCHES)] && $::env(CLOCK_LEAF_BRANCHES)}]
  set first $iterm
  while {1} {
    set net [$iterm getNet]
    if {[string match "clock_group_*" [$net getName]] && ![string match "*_regs" [$net getName]]} {
      return $iterm
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "*slgcp*" $master]} {
      return [$inst findITerm CLK]
    }
    if {![string match "sg13g2_buf*" $master]} {
      break
    }
    set iterm [$inst findITerm A]
  }
  if {$leaves} {
    return "leaf:[[$first getNet] getName]"
  }
  return $iterm
}

proc full_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# INPUT CAPTURE REGISTERS
# The revised input budgets let data arrive 0.4 ns before the mean clock, and
# the hold repair of run R37 put 1,186 delay cells into the port band, whose
# global route then overflowed. Registers that capture an input, through
# buffers and at most one gate, aim PORT_INPUT_LEAD earlier than the rest,
# which sign-off's port register skew allows, and need that much less delay.
proc capture_registers {net gates found} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      dict set found [$inst getName] 1
      continue
    }
    set buffer [string match "sg13g2_buf*" [$master getName]]
    if {!$buffer && $gates == 0} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [capture_registers [$output getNet] [expr {$buffer ? $gates : $gates - 1}] $found]
      }
    }
  }
  return $found
}

set ::input_lead 0.0
set ::input_registers {}
if {[info exists ::env(PORT_INPUT_LEAD)]} {
  set ::input_lead $::env(PORT_INPUT_LEAD)
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    if {[regexp {^(clk|scan_)} [$bterm getName]]} continue
    set ::input_registers [capture_registers [$bterm getNet] 1 $::input_registers]
  }
  utl::info FLW 977 "Input capture registers aimed $::input_lead ns early: [dict size $::input_registers]."
}

proc measure_branches {} {
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    if {![info exists ::env(PARTITION_MASTER)] || [[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} continue
    set iterm [$inst findITerm clk]
    set arrival [pin_arrival [full_name $iterm]]
    if {$arrival < -1e9} {
      utl::warn FLW 983 "No clock arrival at [full_name $iterm]."
      continue
    }
    dict set branches [full_name $iterm] [list [list $iterm] [expr {$arrival + $::partition_latency}] 1]
  }
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match "*slgcp*" [$master getName]]} continue
    if {[info exists ::env(PARTITION_MASTER)] && [$master getName] eq $::env(PARTITION_MASTER)} continue
    set arrival [pin_arrival [get_full_name $pin]]
    if {$arrival < -1e9} continue
    if {[dict exists $::input_registers [$inst getName]]} {
      set arrival [expr {$arrival + $::input_lead}]
    }
    if {[$master isBlock]} {
      dict set branches [full_name $iterm] [list [list $iterm] [expr {$arrival + $::env(SRAM_CLOCK_LEAD)}] 1]
    } else {
      set root [branch_root $iterm]
      if {[string match "leaf:*" $root]} {
        set key $root
        set root [list $iterm]
      } else {
        set key [full_name $root]
        set root [list $root]
      }
      if {[dict exists $branches $key]} {
        lassign [dict get $branches $key] pins sum count
        dict set branches $key [list [lsort -unique [concat $pins $root]] [expr {$sum + $arrival}] [expr {$count + 1}]]
      } else {
        dict set branches $key [list $root $arrival 1]
      }
    }
  }
  set result {}
  dict for {key value} $branches {
    lassign $value root sum count
    set mean [expr {$sum / $count}]
    if {$mean < -1e9} {
      utl::warn FLW 984 "No clock arrival on the branch at $key."
      continue
    }
    dict set result $key [list $root $mean]
  }
  return $result
}

# A partition's clock pin is padded with PARTITION_PAD_BUFFER, since the
# pin's load is far above that of a register, and the registers of a leaf
# net with CLOCK_LEAF_PAD_BUFFER.
proc pad_branch {iterms stages {net_prefix ""}} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    incr x $px
    incr y $py
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set cell [expr {[llength $iterms] > 1 ? $::env(CLOCK_LEAF_PAD_BUFFER) : $::pad_cell}]
  if {[info exists ::env(PARTITION_MASTER)] && [[[lindex $iterms 0] getInst] getMaster] eq [[ord::get_db] findMaster $::env(PARTITION_MASTER)]} {
    set cell $::env(PARTITION_PAD_BUFFER)
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name "clock_pad_$::pad_count"
    set net_name [expr {$net_prefix eq "" ? "${name}_net" : "${net_prefix}_pad_$::pad_count"}]
    incr ::pad_count
    insert_buffer -buffer_cell $cell -net [[[lindex $iterms 0] getNet] getName] -load_pins [lmap iterm $iterms {full_name $iterm}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $net_name
  }
}

# WITHOUT THE BUILDER'S DELAY BUFFERS
# The tree builder balances its register tree against the SRAMs and gates
# with chains of delay buffers, which delayed the SRAM clocks by up to 11
# buffers and put every register near 3.3 ns (run R07). The pads below do that
# balance at each branch's root, so the builder's delay buffers are removed.
# Only a buffer that is the single load of its driver goes, one at a time,
# so that no driver gains loads past the fanout limit of 8. Removing them all
# at once left four clock buffers with 16 loads (run R08).
proc lone_delay_buffer {block} {
  foreach inst [$block getInsts] {
    if {![string match "delaybuf_*" [$inst getName]]} continue
    set input [$inst findITerm A]
    set loads 0
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 1} {
      return [$inst getName]
    }
  }
  return ""
}

set removed 0
while {[set name [lone_delay_buffer $block]] ne ""} {
  remove_buffers $name
  incr removed
}
utl::info FLW 985 "Delay buffers of the tree builder removed: $removed."

# WIDE CLOCK BUFFERS
# The tree builder left two root buffers of the top's gated lanes driving 16
# buffers each, against the fanout limit of 8 (run R11). The loads of a clock
# net past CTS_CLUSTER_SIZE are split by position into groups of that size,
# each behind a buffer of its own.
set limit $::env(CTS_CLUSTER_SIZE)
set split_cell [expr {[info exists ::env(CLOCK_SPLIT_BUFFER)] ? $::env(CLOCK_SPLIT_BUFFER) : "sg13g2_buf_8"}]
set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] > $limit} {
    lappend wide [list [$net getName] [lsort -integer -index 0 $loads]]
  }
}
set split_count 0
foreach entry $wide {
  lassign $entry net_name loads
  for {set first 0} {$first < [llength $loads]} {incr first $limit} {
    set group [lrange $loads $first [expr {$first + $limit - 1}]]
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    set name "clock_split_$split_count"
    incr split_count
    insert_buffer -buffer_cell $split_cell -net $net_name \
      -load_pins [lmap load $group {full_name [lindex $load 2]}] \
      -location [list [ord::dbu_to_microns [expr {$x / [llength $group]}]] [ord::dbu_to_microns [expr {$y / [llength $group]}]]] \
      -buffer_name $name -net_name "${name}_net"
  }
}
utl::info FLW 988 "Clock nets over $limit loads: [llength $wide], split behind $split_count buffers."

# FAR SINKS
# The tree builder hangs some registers on a buffer far from the rest of its
# cluster: one normaliser register sat 596 um from its leaf buffer, and four
# such register clock pins saw 497 ps of slew at typical against 150 ps
# (run R08). A register or SRAM whose clock pin lies further than
# CLOCK_LEAF_REACH from its driver gets a buffer of its own beside it, ahead
# of the balance, which then counts its delay.
set reach [ord::microns_to_dbu [expr {[info exists ::env(CLOCK_LEAF_REACH)] ? $::env(CLOCK_LEAF_REACH) : 250}]]
set leaf_cell [expr {[info exists ::env(CLOCK_LEAF_BUFFER)] ? $::env(CLOCK_LEAF_BUFFER) : "sg13g2_buf_4"}]
set far {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found dx dy
  if {!$found} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && [$master getName] ne $::env(SRAM_MASTER)} continue
    lassign [$iterm getAvgXY] found x y
    if {$found && abs($x - $dx) + abs($y - $dy) > $reach} {
      lappend far [list $iterm $x $y]
    }
  }
}
set leaf_count 0
foreach entry $far {
  lassign $entry iterm x y
  set name "clock_leaf_$leaf_count"
  incr leaf_count
  insert_buffer -buffer_cell $leaf_cell -net [[$iterm getNet] getName] -load_pins [list [full_name $iterm]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name "${name}_net"
}
utl::info FLW 986 "Far clock sinks given a buffer of their own: $leaf_count."

# PAD TO THE LATEST BRANCH
set ::pad_count 0
set ::pad_cell $pad_cell
set step $::env(CLOCK_PAD_DELAY)
# Branches within CLOCK_BALANCE_TOLERANCE of the latest are left as they
# are, and the pad count is rounded down, because the first pad on a clock
# gate also slows the gate by its weaker slew (run R36's trial).
set tolerance [expr {[info exists ::env(CLOCK_BALANCE_TOLERANCE)] ? $::env(CLOCK_BALANCE_TOLERANCE) : 0.0}]
# GROUP PADS
# At the top every branch of a group net waits for the partitions' internal
# latency, about 2.5 ns, which took 17 pads on each of 611 gated branches
# (run R36's trial). Four fifths of the delay that all branches of a group
# share is padded once on the group net, and the rounds below pad the rest.
proc group_net {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    if {[string match "clock_group_*" [$net getName]]} { return $net }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set iterm $input
  }
}

estimate_parasitics -placement
set branches [measure_branches]
set latest -1e9
dict for {key value} $branches {
  set latest [expr {max($latest, [lindex $value 1])}]
}
set shared {}
dict for {key value} $branches {
  lassign $value root arrival
  set group [group_net [lindex $root 0]]
  if {$group eq ""} continue
  set deficit [expr {$latest - $tolerance - $arrival}]
  set name [$group getName]
  if {![dict exists $shared $name] || $deficit < [dict get $shared $name]} {
    dict set shared $name $deficit
  }
}
set added 0
dict for {name deficit} $shared {
  set stages [expr {int(floor(0.8 * $deficit / $step))}]
  if {$stages < 1} continue
  set loads {}
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  # The padded nets keep the group's name, so that a branch below them
  # still ends at its group.
  pad_branch $loads $stages $name
  incr added $stages
}
utl::info FLW 978 "Group nets padded: [dict size $shared], $added pad buffers."

# A pad that drives a leaf's registers or a gate takes more than
# CLOCK_PAD_DELAY, so a round adds at most two pads to a branch and measures
# again, for up to six rounds.
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set branches [measure_branches]
  set latest -1e9
  set earliest 1e9
  dict for {key value} $branches {
    set latest [expr {max($latest, [lindex $value 1])}]
    set earliest [expr {min($earliest, [lindex $value 1])}]
  }
  utl::info FLW 980 [format "Round %d: %d branches, mean arrivals %.3f to %.3f ns." $round [dict size $branches] $earliest $latest]
  set added 0
  dict for {key value} $branches {
    lassign $value root arrival
    set stages [expr {min(2, int(floor(($latest - $tolerance - $arrival) / $step)))}]
    if {$stages > 0} {
      pad_branch $root $stages
      incr added $stages
    }
  }
  utl::info FLW 981 "Round $round: $added pad buffers."
}
set branches [measure_branches]
set latest -1e9
set earliest 1e9
dict for {key value} $branches {
  set latest [expr {max($latest, [lindex $value 1])}]
  set earliest [expr {min($earliest, [lindex $value 1])}]
}
utl::info FLW 982 [format "Balanced: mean arrivals %.3f to %.3f ns, %d pad buffers." $earliest $latest $::pad_count]
detailed_placement
