# CLOCK GATE COPIES
# A gate whose registers spread over the partition had a tree of its own
# below it, up to six buffers deep over 870 um, and every other branch was
# padded to its depth (run R34: 2.35 to 3.42 ns inside the partition). Each
# gate is therefore copied once for every group of at most CLOCK_GATE_GROUP
# registers, and the copy is placed among them. The groups come from
# splitting the registers' box at the median of its longer side. The tree
# builder then reaches every copy as a sink of the one tree, at the depth of
# the free registers and SRAMs. The top's gates are copied the same way.
set block [ord::get_db_block]
set group_size $::env(CLOCK_GATE_GROUP)
set group_span [ord::microns_to_dbu $::env(CLOCK_GATE_SPAN)]

# A group is also split while its box is wider or taller than
# CLOCK_GATE_SPAN: groups of the capture gate spanned two SRAMs' pin rows,
# and their far registers needed a buffer of their own (0.4 ns later).
proc split_groups {sinks size span} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $size && max($width, $height) <= $span)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  # Over a group's size, the cut falls on a whole number of groups, so that
  # the groups come out full: cut at the median, 535 copies averaged 5.6
  # registers (run R40), and each copy and its buffer took 45 um2.
  set count [llength $sorted]
  if {$count > $size} {
    set half [expr {$size * ((($count + $size - 1) / $size) / 2)}]
  } else {
    set half [expr {$count / 2}]
  }
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_groups [lrange $sorted $half end] $size $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match "*slgcp*" [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  if {[llength $sinks] == 0} continue

  # The first group stays on the gate, which moves among its registers.
  set groups [split_groups $sinks $group_size $group_span]
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 0]
      incr y [lindex $sink 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set name "[$gate getName]_copy_$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block "${name}_gclk"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
    incr copies
  }
}
utl::info FLW 990 "Clock gates copied: [llength $gates] gates, $copies copies of at most $group_size registers each."

# GATE BUFFERS
# The gate's own output is too weak for eight registers within the clock
# slew limit at typical, so each gate drives one CLOCK_GATE_BUFFER placed
# beside it, which drives the group. The tree builder then needs to build
# only the root's tree, with every gate among its sinks.
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_GATE_BUFFER)]
set buffers 0
foreach inst [$block getInsts] {
  if {![string match "*slgcp*" [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set buffer [odb::dbInst_create $block $buffer_master "[$inst getName]_buffer"]
  set buffer_net [odb::dbNet_create $block "[$inst getName]_buffer_gclk"]
  $buffer_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $buffer_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffers
}
utl::info FLW 989 "Clock gate buffers: $buffers."

# ENABLE FANOUT
# Each enable now drives every copy of its gate.
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
