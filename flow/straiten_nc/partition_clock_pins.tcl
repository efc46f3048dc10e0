# PARTITION CLOCK PINS (the top's clock step in its timing ECO)
# Sourced by flow/common/eco_timing.tcl in the top's clock rounds, with
# sign-off's extraction of the routed layout loaded at the slow corner.
#
# The trunk was balanced on the placement estimate. Routed and extracted by
# sign-off, it reached the two west partitions' clock pins 0.15 to 0.17 ns
# after the two east ones (run R41: u_port0 2.575, u_port1 2.545, u_port2
# 2.424, u_port3 2.407 ns), which took 0.17 ns of the flat skew. Each pin that
# arrives over half a pad before the latest gets as many PARTITION_PAD_BUFFER
# pads between its trunk leaf and the pin as bring it nearest to the latest,
# each counted at PARTITION_PIN_PAD_DELAY. The trunk leaf keeps its other
# loads (the top's own clock groups), so the top's registers do not move.
set pin_pad_delay $::env(PARTITION_PIN_PAD_DELAY)
set pin_pad_master [[ord::get_db] findMaster $::env(PARTITION_PAD_BUFFER)]
if {$pin_pad_master eq "NULL"} {
  utl::error FLW 960 "No master $::env(PARTITION_PAD_BUFFER) for the partition clock pin pads."
}

set pin_arrivals {}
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
  dict set pin_arrivals [$inst getName] [list $iterm $arrival]
}
if {[dict size $pin_arrivals] == 0} {
  utl::error FLW 963 "No partition $::env(PARTITION_MASTER) in the top."
}

set latest_pin [tcl::mathfunc::max {*}[lmap entry [dict values $pin_arrivals] {lindex $entry 1}]]
set pin_pads 0
dict for {name entry} $pin_arrivals {
  lassign $entry iterm arrival
  set stages [expr {int(round(($latest_pin - $arrival) / $pin_pad_delay))}]
  utl::info FLW 964 [format "%s/%s: %.3f ns against the latest %.3f, %d pads." \
    $name $::env(PARTITION_CLOCK_PIN) $arrival $latest_pin $stages]
  # Each pad stands beside the trunk leaf that drives the pin, outside the
  # partition, and the legalizer finds it a site there.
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
utl::info FLW 959 "Partition clock pins padded: $pin_pads pads."
