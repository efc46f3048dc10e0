# PARTITION CLOCK PINS AND TOP GROUPS (the top's clock step in its timing ECO)
# Sourced by flow/common/eco_timing.tcl in the top's clock rounds, with
# sign-off's extraction of the routed layout loaded at the slow corner.
#
# The trunk was balanced on the placement estimate. Routed and extracted by
# sign-off, it reached the two west partitions' clock pins 0.15 to 0.17 ns
# after the two east ones (run R41: u_port0 2.575, u_port1 2.545, u_port2
# 2.424, u_port3 2.407 ns), which took 0.17 ns of the flat skew. The top's
# own groups hang from the same leaves and came early with them: in run R49
# the east groups' registers stood 0.25 and 0.30 ns before the east
# partitions' mean once only the partition pins had been padded, and group 3
# held the earliest sink of the whole design. Every branch of the leaves is
# therefore brought to the latest partition: each partition at its pin
# arrival plus its derated mean internal latency, and each top group at the
# mean arrival of its registers. A branch over half a pad early gets as many
# PARTITION_PAD_BUFFER pads as bring it nearest to the target, each counted
# at PARTITION_PIN_PAD_DELAY, between its trunk leaf and the partition pin
# or the group's first delay buffer.
set pin_pad_delay $::env(PARTITION_PIN_PAD_DELAY)
set pin_pad_master [[ord::get_db] findMaster $::env(PARTITION_PAD_BUFFER)]
if {$pin_pad_master eq "NULL"} {
  utl::error FLW 960 "No master $::env(PARTITION_PAD_BUFFER) for the partition clock pin pads."
}
set partition_latency [expr {$::env(PARTITION_CLOCK_LATENCY) * $::env(PARTITION_CLOCK_DERATE)}]

# PARTITIONS
set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} continue
  set iterm [$inst findITerm $::env(PARTITION_CLOCK_PIN)]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 961 "Partition [$inst getName] has no clock net on $::env(PARTITION_CLOCK_PIN)."
  }
  set arrival [get_property [sta::find_pin "[$inst getName]/$::env(PARTITION_CLOCK_PIN)"] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 962 "No clock arrival at [$inst getName]/$::env(PARTITION_CLOCK_PIN)."
  }
  dict set branches "[$inst getName]/$::env(PARTITION_CLOCK_PIN)" [list $iterm [expr {$arrival + $partition_latency}]]
}
if {[dict size $branches] == 0} {
  utl::error FLW 963 "No partition $::env(PARTITION_MASTER) in the top."
}
set partition_count [dict size $branches]

# TOP GROUPS
# A register belongs to the group whose first delay buffer
# (clock_trunk.tcl) its clock path reaches, through the tree's buffers and
# gates.
proc trunk_group {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[regexp {^clock_group_(\d+)_delay_1$} [$inst getName] -> group]} {
      return [list $group [$inst findITerm A]]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

set groups {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match "*slgcp*" [$master getName]]} continue
  set found [trunk_group $iterm]
  if {$found eq ""} continue
  lassign $found group input
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} continue
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] input sum count
    dict set groups $group [list $input [expr {$sum + $arrival}] [expr {$count + 1}]]
  } else {
    dict set groups $group [list $input $arrival 1]
  }
}
dict for {group value} $groups {
  lassign $value input sum count
  utl::info FLW 933 [format "Top group %s: %d registers, mean arrival %.3f ns." $group $count [expr {$sum / $count}]]
  dict set branches "clock_group_$group" [list $input [expr {$sum / $count}]]
}

# PADS
# The latest partition sets the target. A top group later than that by over
# half a pad raises it, so that the partitions are padded to the group; a
# later group within half a pad stays, since its registers spread less than
# a partition's.
set means [lmap entry [dict values $branches] {lindex $entry 1}]
set latest_partition [tcl::mathfunc::max {*}[lrange $means 0 [expr {$partition_count - 1}]]]
set target $latest_partition
if {[llength $means] > $partition_count} {
  set latest_group [tcl::mathfunc::max {*}[lrange $means $partition_count end]]
  set target [expr {max($latest_partition, $latest_group - $pin_pad_delay / 2.0)}]
}
set pin_pads 0
dict for {name entry} $branches {
  lassign $entry iterm arrival
  set stages [expr {max(0, int(round(($target - $arrival) / $pin_pad_delay)))}]
  utl::info FLW 964 [format "%s: %.3f ns against the target %.3f, %d pads." $name $arrival $target $stages]
  # Each pad stands beside the trunk leaf that drives the branch, and the
  # legalizer finds it a site there.
  set driver [[$iterm getNet] getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set pad_name "$::env(FLOW_VARIANT)_partition_pad_$pin_pads"
    set pad [odb::dbInst_create $block $pin_pad_master $pad_name]
    set pad_net [odb::dbNet_create $block "${pad_name}_net"]
    $pad_net setSigType CLOCK
    set source [$iterm getNet]
    foreach pin [$pad getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} { $pin connect $source }
      if {[$mterm getIoType] eq "OUTPUT"} { $pin connect $pad_net }
    }
    $iterm disconnect
    $iterm connect $pad_net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    incr pin_pads
  }
}
utl::info FLW 959 "Partition clock pins and top groups padded: $pin_pads pads on [dict size $branches] branches ($partition_count partitions)."
