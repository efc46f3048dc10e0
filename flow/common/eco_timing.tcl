# TIMING ECO ON THE ROUTED DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# The constraints as loaded, before this session adds margins of its own
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# SIGN-OFF PARASITICS
# The repair reads sign-off's own extraction of this layout, one SPEF a
# corner, because the flow's nominal extraction read 0.5 ns better than
# sign-off at the slow corner (runs R05 and R08). A SPEF of another netlist
# leaves many drivers unannotated and stops the run.
if {![info exists ::env(ECO_SPEF_DIR)] || $::env(ECO_SPEF_DIR) eq ""} {
  utl::error FLW 990 "ECO_SPEF_DIR must name sign-off's parasitics folder of this layout."
}

# After the repair has changed nets, the share of drivers that the SPEF no
# longer names can pass 1% (run R42's first round: 496 of 49,194 after its
# setup repair), so only the first read is held to the limit.
# The round's scenes are the slow and fast corners of one or both
# standard-cell revisions (flow/flow.mk, ECO_SCENES), and a scene such as
# slow_lib014 reads the SPEF of its corner, the name before the underscore.
proc spef_corner {scene} {
  return [lindex [split $scene _] 0]
}

# NETS THAT THE SPEF DOES NOT NAME
# Once the SPEF is read, a net that it does not name carries no wire at all,
# and one whose pins changed lacks its new pins: in trial r48c the hold
# buffer hold8532/X drove 181 fF on its estimate and 0.0 fF after the read.
# The repairs add and change such nets, and their wires are routed again at
# the end of the round, so each of them with a load gets its placement
# estimate at every scene after each read. A driver with loads that still
# has no parasitics then stops the round.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set drivers {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {Found \d+ unannotated drivers} $line]} { set kind unannotated; continue }
    if {[regexp {Found \d+ partially unannotated drivers} $line]} { set kind partial; continue }
    # Drivers stand one space in, a partly annotated driver's loads two.
    if {[regexp {^ (\S+)$} $line -> name]} { lappend drivers [list $name $kind] }
  }
  return $drivers
}

# The net of a driver from that report, or "" where it has no load
proc loaded_net {driver} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $driver]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set pin [sta::find_pin $driver]
    if {$pin eq "NULL"} { utl::error FLW 928 "No driver $driver from the annotation report." }
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  if {$net eq "NULL"} { return "" }
  set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
  incr loads [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "OUTPUT"} continue; set bterm }]]
  if {!$loads} { return "" }
  return [sta::find_net [$net getName]]
}

proc net_load_ff {net} {
  return [expr {[sta::Net_capacitance $net [sta::find_scene [lindex $::env(CORNERS) 0]] max] * 1e15}]
}

proc estimate_unannotated_nets {first} {
  set estimated {unannotated {} partial {}}
  foreach entry [unannotated_drivers] {
    lassign $entry driver kind
    set net [loaded_net $driver]
    if {$net eq ""} continue
    set read [net_load_ff $net]
    est::estimate_parasitic_net $net
    dict lappend estimated $kind [list [get_full_name $net] $read [net_load_ff $net]]
  }
  utl::info FLW 926 [format "Nets with loads that the SPEF leaves unannotated: %d, in part: %d; they take their estimates." \
    [llength [dict get $estimated unannotated]] [llength [dict get $estimated partial]]]
  dict for {kind entries} $estimated {
    foreach entry [lrange [lsort -real -decreasing -index 2 $entries] 0 4] {
      lassign $entry name read load
      utl::info FLW 927 [format "%s (%s): %.1f fF as read, %.1f fF estimated at %s." $name $kind $read $load [lindex $::env(CORNERS) 0]]
    }
  }
  # A net of an unchanged layout missing from sign-off's SPEF is a fault of
  # that extraction, which the estimate only covers.
  if {$first} {
    foreach entry [concat {*}[dict values $estimated]] {
      utl::warn FLW 924 "[lindex $entry 0] has loads but no parasitics in $::env(ECO_SPEF_DIR); it takes its estimate."
    }
  }
  set bare {}
  foreach entry [unannotated_drivers] {
    lassign $entry driver kind
    if {[loaded_net $driver] ne ""} { lappend bare $driver }
  }
  if {[llength $bare]} {
    utl::error FLW 925 "[llength $bare] drivers with loads have no parasitics after the estimates, [lindex $bare 0] first."
  }
}

proc read_signoff_spef {{check 1} {first 0}} {
  foreach scene $::env(CORNERS) {
    set corner [spef_corner $scene]
    set files [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
    if {[llength $files] != 1} {
      utl::error FLW 996 "Expected one SPEF of corner $corner in $::env(ECO_SPEF_DIR), found [llength $files]."
    }
    read_spef -corner $scene [lindex $files 0]
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  regexp {Found (\d+) unannotated drivers} $text -> missing
  set drivers [llength [get_nets *]]
  if {$check && $missing > $drivers / 100} {
    utl::error FLW 989 "$missing of $drivers drivers have no parasitics in $::env(ECO_SPEF_DIR)."
  }
  estimate_unannotated_nets $first
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_signoff_spef 1 1

# PORT BUDGETS
# The written SDC keeps the reference register that the flow chose for the
# port budgets, at its own parasitics. Sign-off chooses it again on this
# layout at each corner: an input port that the round read at +0.10 ns of
# hold missed by 0.012 ns at sign-off's fast corner (run R19). The level's
# SDC is read again over sign-off's parasitics, with the tree built.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_tns
report_worst_slack -min

# Worst setup and hold of each scene
proc report_scenes {} {
  foreach scene $::env(CORNERS) {
    set setup [sta::worst_slack_scene [sta::find_scene $scene] max]
    set hold [sta::worst_slack_scene [sta::find_scene $scene] min]
    utl::info FLW 932 [format "Scene %s: setup %.3f ns, hold %.3f ns." $scene \
      [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
  }
}
report_scenes

# SNAPSHOT
# Master, place and nets of every cell, so that pin swaps count as changes too
proc cell_state {inst} {
  set nets [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }]
  list [[$inst getMaster] getName] [$inst getLocation] $nets
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
remove_fillers

# CLOCK PADS
# A pad is a CLOCK_PAD_BUFFER placed beside the pin that it feeds. The pads
# are made in the database, because insert_buffer crashes in this session.
proc pad_clock_pin {iterm stages} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)]
  lassign [$iterm getAvgXY] found x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name "$::env(FLOW_VARIANT)_clock_pad_$::eco_pad_count"
    incr ::eco_pad_count
    set pad [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    set source [$iterm getNet]
    foreach pin [$pad getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} { $pin connect $source }
      if {[$mterm getIoType] eq "OUTPUT"} { $pin connect $net }
    }
    $iterm disconnect
    $iterm connect $net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
  }
}
set ::eco_pad_count 0

# The clock gate above a register, through the tree's buffers, or "" for a
# register on the free tree.
proc clock_gate_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "*slgcp*" $master]} { return $inst }
    if {![string match "sg13g2_buf*" $master]} { return "" }
    set iterm [$inst findITerm A]
  }
}

# Registers and SRAMs below a clock gate, through the tree's buffers
proc gated_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match "sg13g2_buf*" [$master getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc worst_pin_slack {inst direction} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [sta::find_instance [$inst getName]] -filter "direction==$direction"] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Registers on port paths. scan_en reaches every scan flop and is left out,
# as sign-off holds it by case analysis.
proc port_registers {} {
  set inputs [get_ports -quiet [lmap port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name eq "scan_en"} continue
    set name
  }]]
  set registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst ne ""} { dict set registers [[sta::sta_to_db_inst $inst] getName] 1 }
  }
  return [dict keys $registers]
}

# USEFUL SKEW
# The diagonal registers of the update entries missed setup by up to 0.32 ns
# at sign-off on paths from the scalers across the logic column (runs R14
# and R16), while every path that they start had over 4 ns to spare. Sizing
# could not close them, because the round only estimates the nets that it
# changes. A clock gate whose registers miss ECO_SKEW_TARGET is delayed by
# pads at its clock input, as many as its registers' own outgoing paths
# allow beyond the target. The next hold repair pays for the later capture.
# Gates that clock port registers or SRAMs are left alone, since sign-off
# holds port registers near the mean arrival.
# The clock steps below run only in the rounds named in ECO_CLOCK_ROUNDS.
# Run first on the base layout, they added 45 pads and 215 hold buffers,
# and the round read -0.63 ns at sign-off where the first round without them
# had read -0.31 ns (runs R14 and R23).
set clock_round [expr {[info exists ::env(ECO_CLOCK_ROUNDS)] && $::env(FLOW_VARIANT) in $::env(ECO_CLOCK_ROUNDS)}]

if {$clock_round && [info exists ::env(ECO_SKEW_TARGET)]} {
  set target $::env(ECO_SKEW_TARGET)
  set step $::env(CLOCK_PAD_DELAY)
  set port_set {}
  foreach name [port_registers] { dict set port_set $name 1 }
  set gates {}
  foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $target] {
    set pin [$end pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock_pin $iterm }
    }
    if {$clock_pin eq ""} continue
    set gate [clock_gate_of $clock_pin]
    if {$gate ne ""} { dict set gates [$gate getName] $gate }
  }
  set padded 0
  dict for {name gate} $gates {
    set sinks [gated_sinks $gate]
    set worst_in 1e9
    set worst_out 1e9
    set blocked ""
    foreach sink $sinks {
      if {[[$sink getMaster] isBlock]} { set blocked "an SRAM" }
      if {[dict exists $port_set [$sink getName]]} { set blocked "port register [$sink getName]" }
      set worst_in [expr {min($worst_in, [worst_pin_slack $sink input])}]
      set worst_out [expr {min($worst_out, [worst_pin_slack $sink output])}]
    }
    set needed [expr {int(ceil(($target - $worst_in) / $step))}]
    set room [expr {int(floor(($worst_out - $target) / $step))}]
    set stages [expr {min($needed, $room, $::env(ECO_SKEW_MAX_PADS))}]
    if {$blocked ne "" || $stages < 1} {
      utl::info FLW 970 [format "%s: %d sinks, inputs %.3f, outputs %.3f ns, no pads%s." $name [llength $sinks] $worst_in $worst_out \
        [expr {$blocked ne "" ? " ($blocked)" : ""}]]
      continue
    }
    pad_clock_pin [$gate findITerm CLK] $stages
    incr padded $stages
    utl::info FLW 971 [format "%s: %d sinks, inputs %.3f, outputs %.3f ns, %d pads." $name [llength $sinks] $worst_in $worst_out $stages]
  }
  utl::info FLW 972 "Useful skew: $padded pads at [dict size $gates] clock gates."
}

# LATE PORT REGISTERS
# Sign-off holds port registers within 0.5 ns of the mean clock arrival. A
# state word register stood 0.505 ns after it (run R16), alone behind a
# far-sink buffer of the tree. A port register that arrives over
# ECO_PORT_LATE after the port registers' mean moves to the clock net of its
# own gate whose driver stands within 100 um of it and switches earliest,
# where that net has room for one more load.
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_pin_of {inst} {
  set pin [get_pins -quiet -of_objects [sta::find_instance [$inst getName]] -filter "is_clock==1"]
  if {[llength $pin] != 1} { return "" }
  return [sta::sta_to_db_pin $pin]
}

proc load_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    lassign [$load getAvgXY] found lx ly
    incr x $lx
    incr y $ly
    incr count
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Failing an earlier net, the first buffer up the register's clock path that
# stands over 200 um from the centre of its loads moves there. The tree
# builder left the buffer above this register and three like it 540 um from
# them, so each of their own buffers saw a slow edge.
proc far_clock_driver {iterm} {
  set limit [ord::microns_to_dbu 200]
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match "sg13g2_buf*" [[$inst getMaster] getName]]} { return "" }
    lassign [$inst getLocation] x y
    lassign [load_centre $net] cx cy
    if {abs($cx - $x) + abs($cy - $y) > $limit} { return $inst }
    set iterm [$inst findITerm A]
  }
}

if {$clock_round && [info exists ::env(ECO_PORT_LATE)]} {
  set arrivals {}
  foreach name [port_registers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
    set iterm [clock_pin_of $inst]
    if {$iterm eq ""} continue
    dict set arrivals $name [get_property [sta_pin $iterm] arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set reach [ord::microns_to_dbu 100]
  set moved 0
  dict for {name arrival} $arrivals {
    if {$arrival <= $mean + $::env(ECO_PORT_LATE)} continue
    set inst [$block findInst $name]
    set iterm [clock_pin_of $inst]
    set gate [clock_gate_of $iterm]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_arrival $arrival
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || $net eq [$iterm getNet]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match "sg13g2_buf*" [[[$driver getInst] getMaster] getName]]} continue
      lassign [$driver getAvgXY] found dx dy
      if {abs($dx - $x) + abs($dy - $y) > $reach} continue
      set loads [llength [lmap load [$net getITerms] { if {![$load isInputSignal]} continue; set load }]]
      if {$loads >= $::env(CTS_CLUSTER_SIZE)} continue
      if {[clock_gate_of [[$driver getInst] findITerm A]] ne $gate} continue
      set driven [get_property [sta_pin $driver] arrival_max_rise]
      if {$driven < $best_arrival - 0.1} {
        set best $net
        set best_arrival $driven
      }
    }
    if {$best eq ""} {
      set buffer [far_clock_driver $iterm]
      if {$buffer eq ""} {
        utl::info FLW 968 [format "%s: %.3f ns against a mean of %.3f, no earlier clock net within reach." $name $arrival $mean]
        continue
      }
      lassign [load_centre [[$buffer findITerm X] getNet]] cx cy
      $buffer setLocation $cx $cy
      incr moved
      utl::info FLW 966 [format "%s: %.3f ns against a mean of %.3f, clock buffer %s moved to its loads (%.1f, %.1f)." \
        $name $arrival $mean [$buffer getName] [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
      continue
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $best
    incr moved
    # The clock net that the register leaves is routed again. Left with no
    # load, it goes with the buffers that drove only it: in run R52 a clock
    # pad kept an output net with no load, which has no route guide, and the
    # detailed router stopped on it (DRT-0222).
    while {1} {
      set loads [lmap load [$old getITerms] { if {![$load isInputSignal]} continue; set load }]
      set driver [$old getFirstOutput]
      if {[llength $loads] || [llength [$old getBTerms]] || $driver eq "NULL"
          || ![string match "sg13g2_buf*" [[[$driver getInst] getMaster] getName]]} {
        lappend ::eco_left_nets [$old getName]
        break
      }
      set buffer [$driver getInst]
      set input [[$buffer findITerm A] getNet]
      utl::info FLW 934 "[$buffer getName] drove only [$old getName] and is taken out."
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
      set old $input
    }
    utl::info FLW 969 [format "%s: %.3f ns against a mean of %.3f, moved to %s (driver at %.3f)." $name $arrival $mean [$best getName] $best_arrival]
  }
  utl::info FLW 967 [format "Late port registers moved: %d, mean arrival %.3f ns." $moved $mean]
}

# CLOCK OUTLIERS
# The branches are padded to the latest on placement estimates
# (clock_balance.tcl), and sign-off's extraction of the routed tree moves
# some of them. In run R55 the partition's registers stood at 1.60 to 2.14
# ns at slow, mean 1.848 ns, except u_lambda_terms.floor_value[0] and [1],
# two pads behind a leaf buffer on a 392 fF clock net, at 2.245 ns; the one
# SRAM without a pad, memories[2], stood at 1.545 ns, 0.1 ns ahead of the
# other three. The two were 0.700 ns apart, and the flat skew read 0.774 ns
# against 0.7. In the clock round a group of sinks behind a balance pad
# that arrives over ECO_CLOCK_LATE after the registers' mean loses that pad,
# and the pad before it while still late, where every sink of the group
# stays after the mean less CLOCK_BALANCE_TOLERANCE and its inputs have the
# pad's delay and ECO_SETUP_MARGIN to spare. An SRAM gets a pad where that
# brings it nearer its aim, SRAM_CLOCK_LEAD ahead of the mean, and its read
# data have the pad's delay and ECO_SETUP_MARGIN to spare. The earlier
# launch and the later capture cost hold, which the round's hold repair
# pays. Port registers, clock gates and the round's own pads are left alone.
proc balance_pad {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  if {![regexp {^clock_pad_\d+$} [$inst getName]]} { return "" }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set master [[$load getInst] getMaster]
    if {(![$master isSequential] && ![$master isBlock]) || [string match "*slgcp*" [$master getName]]} { return "" }
  }
  return $inst
}

proc pad_delay {pad} {
  set name [$pad getName]
  return [expr {[get_property [sta::find_pin $name/X] arrival_max_rise] - [get_property [sta::find_pin $name/A] arrival_max_rise]}]
}

proc clock_sink_pin {inst} {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm A_CLK]
    return [expr {$iterm eq "NULL" ? "" : $iterm}]
  }
  return [clock_pin_of $inst]
}

if {$clock_round && [info exists ::env(ECO_CLOCK_LATE)]} {
  set arrivals {}
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {(![$master isSequential] && ![$master isBlock]) || [string match "*slgcp*" [$master getName]]} continue
    set iterm [clock_sink_pin $inst]
    if {$iterm eq ""} continue
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
    dict set arrivals [$inst getName] $arrival
    if {![$master isBlock]} { lappend registers $arrival }
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set late [expr {$mean + $::env(ECO_CLOCK_LATE)}]
  set early [expr {$mean - $::env(CLOCK_BALANCE_TOLERANCE)}]
  set port_set {}
  foreach name [port_registers] { dict set port_set $name 1 }
  # Delays of the pads, read before any of them is taken out
  set delays {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_pad_\d+$} [$inst getName]]} { dict set delays [$inst getName] [pad_delay $inst] }
  }
  set removed 0
  foreach entry [lsort -real -decreasing -index 1 [lmap {name arrival} $arrivals {list $name $arrival}]] {
    lassign $entry name arrival
    if {[dict get $arrivals $name] <= $late} continue
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock]} continue
    while {[dict get $arrivals $name] > $late} {
      set pad [balance_pad [clock_sink_pin $inst]]
      if {$pad eq ""} {
        utl::info FLW 935 [format "%s: %.3f ns against a mean of %.3f, no balance pad to take out." $name [dict get $arrivals $name] $mean]
        break
      }
      set delay [dict get $delays [$pad getName]]
      set output [[$pad findITerm X] getNet]
      set loads [lmap load [$output getITerms] { if {![$load isInputSignal]} continue; set load }]
      set blocked ""
      foreach load $loads {
        set sink [$load getInst]
        if {[dict exists $port_set [$sink getName]]} { set blocked "port register [$sink getName]" }
        if {[dict get $arrivals [$sink getName]] - $delay < $early} { set blocked "[$sink getName] would be early" }
        set room [worst_pin_slack $sink input]
        if {$room < $delay + $::env(ECO_SETUP_MARGIN)} { set blocked [format "%s has %.3f ns of setup" [$sink getName] $room] }
      }
      if {$blocked ne ""} {
        utl::info FLW 935 [format "%s: %.3f ns against a mean of %.3f, %s kept (%s)." $name [dict get $arrivals $name] $mean [$pad getName] $blocked]
        break
      }
      set input [[$pad findITerm A] getNet]
      foreach load $loads {
        $load disconnect
        $load connect $input
        set sink [[$load getInst] getName]
        dict set arrivals $sink [expr {[dict get $arrivals $sink] - $delay}]
      }
      utl::info FLW 936 [format "%s taken out (%.3f ns) before %d sinks, now %.3f ns against a mean of %.3f." \
        [$pad getName] $delay [llength $loads] [dict get $arrivals $name] $mean]
      lappend ::eco_left_nets [$input getName]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
      incr removed
    }
  }
  set aim [expr {$mean - $::env(SRAM_CLOCK_LEAD)}]
  set padded 0
  dict for {name arrival} $arrivals {
    set inst [$block findInst $name]
    if {![[$inst getMaster] isBlock] || $arrival >= $aim - $::env(CLOCK_PAD_DELAY) / 2} continue
    set room [worst_pin_slack $inst output]
    if {$room < $::env(CLOCK_PAD_DELAY) + $::env(ECO_SETUP_MARGIN)} {
      utl::info FLW 937 [format "%s: %.3f ns against an aim of %.3f, no pad (%.3f ns of setup after it)." $name $arrival $aim $room]
      continue
    }
    pad_clock_pin [clock_sink_pin $inst] 1
    incr padded
    utl::info FLW 937 [format "%s: %.3f ns against an aim of %.3f, one pad." $name $arrival $aim]
  }
  utl::info FLW 938 [format "Clock outliers: %d balance pads taken out, %d SRAM pads, mean arrival %.3f ns." $removed $padded $mean]
}

# The next size of a cell's own family, or none at the largest.
proc stronger_size {cell} {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { return "" }
  if {![regexp {^(.*_)(\d+)$} [get_property $cell ref_name] -> family drive]} { return "" }
  set stronger {}
  foreach lib_cell [get_lib_cells -quiet ${family}*] {
    set other [get_property $lib_cell name]
    if {[regexp "^${family}(\\d+)\$" $other -> size] && $size > $drive} { lappend stronger [list $size $other] }
  }
  return [lindex [lsort -integer -index 0 $stronger] 0 1]
}

# FAR REGISTERS
# In the clock rounds, a register at its largest size that starts a path
# under the setup margin, drives over ECO_FAR_REGISTER_CAP on sign-off's
# extraction and has ECO_FAR_REGISTER_ROOM of setup slack at its inputs
# moves to the centre of its output net's loads, where that centre stands
# over 20 um from it; a port register stays inside the port band
# (PORT_BAND_DEPTH), as the plan holds every port register within about
# 80 um of its pin. Runs R46 and R47 missed setup from the reset_n
# register, an input capture register in the port band: its output net
# to two buffers 230 um away was routed over about 700 um around the
# band's full upright tracks (180 fF in the flow's extraction, 214 fF at
# sign-off), while its input had 3.5 ns to spare. The paths are read
# whole before anything else is asked of the timer: run R47's first
# version of this step read pin slacks between path ends, and OpenSTA
# stopped in PathExpanded on the next one.
if {$clock_round && [info exists ::env(ECO_FAR_REGISTER_CAP)]} {
  set slow [sta::find_scene slow]
  set starts {}
  foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)] {
    set cell [get_cells -quiet -of_objects [get_property $end startpoint]]
    if {$cell ne ""} { dict set starts [get_full_name $cell] $cell }
  }
  set reach [ord::microns_to_dbu 20]
  set far_moved 0
  set band_set {}
  if {[info exists ::env(PORT_BAND_DEPTH)]} {
    foreach port_name [port_registers] { dict set band_set $port_name 1 }
  }
  dict for {name cell} $starts {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    if {[stronger_size $cell] ne ""} continue
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set out $iterm; break }
    }
    if {$out eq ""} continue
    set net [$out getNet]
    set cap [expr {[sta::Net_capacitance [sta::find_net [$net getName]] $slow max] * 1e15}]
    if {$cap < $::env(ECO_FAR_REGISTER_CAP)} continue
    set room [worst_pin_slack $inst input]
    lassign [$out getAvgXY] found x y
    lassign [load_centre $net] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$room < $::env(ECO_FAR_REGISTER_ROOM) || $distance <= $reach} {
      utl::info FLW 963 [format "%s: drives %.1f fF, loads' centre %.1f um away, inputs %.3f ns: left." \
        $name $cap [ord::dbu_to_microns $distance] $room]
      continue
    }
    lassign [$inst getLocation] ix iy
    set nx [expr {$ix + $cx - $x}]
    set ny [expr {$iy + $cy - $y}]
    if {[dict exists $band_set [$inst getName]]} {
      set height [[$inst getBBox] getDY]
      set top [expr {[[$block getDieArea] yMin] + [ord::microns_to_dbu $::env(PORT_BAND_DEPTH)] - $height}]
      set ny [expr {min($ny, $top)}]
    }
    $inst setLocation $nx $ny
    incr far_moved
    utl::info FLW 964 [format "%s: drives %.1f fF, inputs %.3f ns, loads' centre %.1f um away at (%.1f, %.1f), moved to (%.1f, %.1f)." \
      $name $cap $room [ord::dbu_to_microns $distance] [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] \
      [ord::dbu_to_microns $nx] [ord::dbu_to_microns $ny]]
  }
  utl::info FLW 961 "Registers moved to their loads: $far_moved."
}

# LEVEL'S OWN CLOCK STEP
# A level may name a clock step of its own (the top balances its partitions'
# clock pins there), which runs in the clock rounds after those above.
if {$clock_round && [info exists ::env(ECO_CLOCK_TCL)]} {
  source $::env(ECO_CLOCK_TCL)
}

# WIDE CLOCK BUFFERS
# The tree builder's root buffers of two gated clocks drove 32 and 16 loads
# against Liberty's fanout limit of 8 (runs R12 and R14). A clock buffer with
# more loads than CTS_CLUSTER_SIZE is cloned on its own input net, each clone
# at the centre of a group of loads taken in order of x, so that no stage
# is added to the branch. Antenna diodes are no fanout and stay on the
# first net. insert_buffer crashes in this session, so the clones are made
# in the database.
proc clone_wide_clock_buffers {limit} {
  set block [ord::get_db_block]
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [llength [$master getMTerms]] > 4} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] > $limit} { lappend wide [list $net $driver [lsort -integer -index 0 $loads]] }
  }
  set clones 0
  foreach entry $wide {
    lassign $entry net driver loads
    set inst [$driver getInst]
    set master [$inst getMaster]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    if {$input eq "" || $input eq "NULL"} {
      utl::error FLW 975 "Clock buffer [$inst getName] has no input net."
    }
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x 0
      set y 0
      foreach load $members {
        incr x [lindex $load 0]
        incr y [lindex $load 1]
      }
      set name "[$inst getName]_clone_$group"
      set clone [odb::dbInst_create $block $master $name]
      set clone_net [odb::dbNet_create $block "${name}_net"]
      $clone_net setSigType CLOCK
      foreach iterm [$clone getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { $iterm connect $input }
        if {[$mterm getIoType] eq "OUTPUT"} { $iterm connect $clone_net }
      }
      foreach load $members {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $clone_net
      }
      $clone setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $clone setPlacementStatus PLACED
      incr clones
    }
    utl::info FLW 976 "[$inst getName]: [llength $loads] loads shared with [expr {$groups - 1}] clones."
  }
  utl::info FLW 977 "Clock buffers over $limit loads: [llength $wide], cloned [set clones] times."
}
clone_wide_clock_buffers $::env(CTS_CLUSTER_SIZE)

# A pin by its full name from a report. get_pins takes it as it stands, bus
# bits and register names with brackets included.
proc pin_by_name {name} {
  return [get_pins -quiet $name]
}

# ELECTRICAL MISSES
# Driver pins over a slew or capacitance limit, the slew held 10% below
# Liberty's so that rerouted nets keep some room.
proc electrical_misses {} {
  set_max_transition [expr {0.9 * [rsz::default_max_slew] * 1e9}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [pin_by_name $name]
    if {$pin eq ""} {
      # A port's own driver is listed on a line of its own.
      if {[get_ports -quiet $name] ne ""} continue
      utl::error FLW 974 "No pin $name from the electrical report."
    }
    if {[get_property $pin direction] eq "input"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    foreach driver $pin { dict set drivers [get_full_name $driver] 1 }
  }
  # The list of violators leaves out a pin whose capacitance is over its
  # limit by less than OpenSTA's comparison tolerance: fanout6985/X of the
  # top drove 300.7 fF against 300 in runs R43 and R44, which sign-off
  # failed and this session read as VIOLATED only as the worst pin. The worst
  # pin of the full report therefore counts too.
  sta::redirect_string_begin
  report_check_types -max_capacitance -verbose
  set text [sta::redirect_string_end]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^Pin (\S+) } $line -> name]} { set worst $name }
    if {$worst ne "" && [regexp {^Slack\s+\S+ \(VIOLATED\)} $line]} {
      set pin [pin_by_name $worst]
      if {$pin ne "" && [get_property $pin direction] eq "output"} {
        dict set drivers [get_full_name $pin] 1
      }
      set worst ""
    }
  }
  # Sign-off holds clock pins to 150 ps at the typical corner, which this
  # session does not load. ECO_CLOCK_SLEW is that limit at the slow corner:
  # the partition's clock arrivals read 1.55 times slower there (1.921 ns
  # against 1.243, run R40), and a leaf pad at 215 ps at typical had been
  # left alone, since Liberty's limit is far above either. The driver of
  # every clock net with a sink over it counts as a miss. A clock-path
  # transition limit in the SDC did not serve: report_check_types left out
  # a pad's pin at 0.392 ns at slow under a limit of 0.20 (run R42), which
  # sign-off then read at 231 ps at typical.
  if {[info exists ::env(ECO_CLOCK_SLEW)]} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew ne "" && $slew > $::env(ECO_CLOCK_SLEW)} {
          dict set drivers "[[$driver getInst] getName]/[[$driver getMTerm] getName]" 1
          break
        }
      }
    }
  }
  return [dict keys $drivers]
}

# A weak driver gets the next size of its own family until its routed load
# passes. The wire stays as it is, so sign-off's parasitics still hold for
# it, and no buffer is added where repair_design would put one far from the
# loads (run R05).
proc upsize_weak_drivers {} {
  set resized 0
  for {set round 1} {$round <= 4} {incr round} {
    set changed 0
    foreach name [electrical_misses] {
      set cell [get_cells -quiet -of_objects [pin_by_name $name]]
      if {$cell eq ""} continue
      set master [stronger_size $cell]
      if {$master eq ""} continue
      replace_cell $cell $master
      incr changed
    }
    if {!$changed} break
    incr resized $changed
  }
  utl::info FLW 987 "Upsized $resized weak drivers."
}
upsize_weak_drivers

# PARASITICS OF CHANGED NETS
# Nets that the resizer changes are estimated from their Steiner trees.
# Those estimates undercut sign-off's extraction of long nets by about 18%,
# so the layer capacitance is raised at the slow corner. At the fast corner
# the estimate stands near sign-off's lower capacitance and is left alone, so
# that hold is not overstated. The resizer keeps the estimates consistent
# only when they come first, so sign-off's SPEF is read again over them.
set slow [sta::find_scene slow]
foreach scene $::env(CORNERS) {
  if {[spef_corner $scene] ne "slow"} continue
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set_layer_rc -corner $scene -layer $layer \
      -resistance [expr {[est::layer_resistance $tech_layer $slow] * 1e-9}] \
      -capacitance [expr {1.2 * [est::layer_capacitance $tech_layer $slow] * 1e6}]
  }
}
estimate_parasitics -placement
read_signoff_spef

# BUFFER CHAINS
# A joined net on a failing path is buffered again below as a long wire.
source [file join $::env(COMMON_DIR) buffer_chains.tcl]
remove_buffer_chains

# DRIVERS AT THEIR LARGEST SIZE
# A driver that still misses (an SRAM read data pin, which allows 64 fF, or a
# gate with no stronger size) is buffered by repair_design, with every other
# net held, because insert_buffer crashes in this session. Its Steiner
# estimate of a 300 um read data net stays under 64 fF, so only a wire
# length limit makes it buffer. The SRAM read paths have 1 ns of slack for
# the buffer.
set held {}
foreach name [electrical_misses] {
  set cell [get_cells -quiet -of_objects [pin_by_name $name]]
  if {$cell eq "" || [stronger_size $cell] ne ""} continue
  utl::info FLW 984 "Buffering $name ([get_property $cell ref_name])."
  lappend held [get_nets -of_objects [pin_by_name $name]]
}
if {[llength $held]} {
  set_dont_touch [get_nets *]
  unset_dont_touch $held
  repair_design -max_wire_length 100 -slew_margin 10 -cap_margin 10
  unset_dont_touch [get_nets *]
}

# LONG WIRES ON FAILING PATHS
# Repair alone stalls on paths whose last gate drives a register 300 um
# away (product_high[108] at -0.65 ns). Nets over 40 fF on those paths get
# buffers every 250 um first, which setup repair then sizes.
proc long_wires {margin} {
  set slow [sta::find_scene slow]
  set nets {}
  foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set net [get_nets -of_objects $pin]
      if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
      if {[sta::Net_wire_capacitance $net $slow max] > 40e-15} { dict set nets [get_full_name $net] 1 }
    }
  }
  return [get_nets -quiet [dict keys $nets]]
}
# ECO_LONG_WIRES = 0 leaves this step out, for a round on a layout whose
# remaining paths run through the full port band (trial eco4n).
set long {}
if {![info exists ::env(ECO_LONG_WIRES)] || $::env(ECO_LONG_WIRES)} {
  set long [long_wires $::env(ECO_SETUP_MARGIN)]
}
utl::info FLW 983 "Buffering [llength $long] long nets on failing paths."
if {[llength $long]} {
  set_dont_touch [get_nets *]
  unset_dont_touch $long
  repair_design -max_wire_length 250 -slew_margin 10 -cap_margin 10
  unset_dont_touch [get_nets *]
}

# LONG OUTPUT WIRES
# A level's timing view gives each output's slew at the pin, and where a weak
# driver feeds a long wire the view's figure drifts from the level's own
# timing (make handoff-readback allows 10%). In run R54 the top's eq_ready
# register drove 590 um (157 fF of wire) to its port buffer, and that buffer
# 1,300 um (392 fF) to the pin: 1.14 ns of slew on the netlist against
# 1.02 ns on the view at slow. Where a level sets ECO_OUTPUT_WIRE_FF, every
# net from an output port back through its buffers to the first other cell
# whose wire is over that load gets buffers every 250 um. In R54's top the
# next heaviest such net carried 151 fF.
proc output_wires {limit} {
  set slow [sta::find_scene slow]
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
      if {[$net getSigType] ne "SIGNAL"} break
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
      }
      if {[llength $drivers] != 1} break
      set inst [[lindex $drivers 0] getInst]
      set pin [sta::find_pin "[$inst getName]/[[[lindex $drivers 0] getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} break
      set sta_net [get_nets -of_objects $pin]
      if {[sta::Net_wire_capacitance $sta_net $slow max] > $limit * 1e-15} {
        dict set nets [get_full_name $sta_net] 1
      }
      if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_buffer]} break
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    }
  }
  return [get_nets -quiet [dict keys $nets]]
}
set outputs {}
if {[info exists ::env(ECO_OUTPUT_WIRE_FF)] && $::env(ECO_OUTPUT_WIRE_FF) ne ""} {
  set outputs [output_wires $::env(ECO_OUTPUT_WIRE_FF)]
}
utl::info FLW 991 "Buffering [llength $outputs] long nets on output ports."
if {[llength $outputs]} {
  set_dont_touch [get_nets *]
  unset_dont_touch $outputs
  repair_design -max_wire_length 250 -slew_margin 10 -cap_margin 10
  unset_dont_touch [get_nets *]
}

# PARASITICS OF THE REPAIRS
# repair_timing switches to detailed-routing parasitics whenever every net
# has its wires, and each move then updates the global router's incremental
# route. No route is built in this session, so the router held no nets and
# the first move that reached it crashed (Signal 11 in addDirtyNet after a
# resize or a pin swap, in getPinGridPositions after a buffer removal; the
# top's fourth round of runs R43, R44 and R48). Rounds that had left a new
# net unrouted kept the placement estimates and ran through. With the route
# started first, the round ran through, but the repair estimated its new nets
# from the global route: it read eq_tone[7] to u_input.eq_ready at +0.43 ns
# after a hold cell halfway along the port's 2 mm net, the Steiner estimate
# read -0.59 ns and sign-off -0.55 ns (trial r48c). The repairs therefore see
# the layout as unrouted, keep the placement estimates and never reach the
# router.
proc repair_on_placement_estimates {args} {
  rename ::design_is_routed ::design_is_routed_as_loaded
  proc ::design_is_routed {args} { return 0 }
  catch {uplevel 1 $args} result options
  rename ::design_is_routed ""
  rename ::design_is_routed_as_loaded ::design_is_routed
  return -options $options $result
}

# SETUP AND HOLD
# Setup repair sizes and swaps only. Its own rebuffering strung 30 single
# buffers on the accumulator path of the first ECO round (-0.89 ns at
# sign-off), and the long wires are buffered above.
# Pin swaps stay out, as in every round since run R44.
# A round that OpenROAD's setup repair crashed on runs again with
# ECO_OWN_SIZING = 1 (flow/flow.mk), which sizes the cells of each failing
# path itself, one cell at a time, and keeps a size only where its endpoint's
# slack improved.
# The failing paths are read into their endpoints and cells before any cell
# changes: a path that find_timing_paths returned holds the graph's edges,
# which replace_cell renews, and reading the next path after a change stopped
# OpenSTA (an assertion in its edge table, Signal 6, the top's fourth round
# of run R44). Pins and cells stay valid across replace_cell.
proc own_setup_sizing {margin passes} {
  set kept 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set work {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
      set cells {}
      foreach pin [[$end path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} { lappend cells $cell }
      }
      lappend work [$end pin] $cells
    }
    if {![llength $work]} break
    set changed 0
    foreach {end_pin cells} $work {
      foreach cell $cells {
        set master [get_property $cell ref_name]
        set other [stronger_size $cell]
        if {$other eq ""} continue
        set before [get_property $end_pin slack_max]
        replace_cell $cell $other
        if {[get_property $end_pin slack_max] > $before + 0.001} {
          incr kept
          incr changed
        } else {
          replace_cell $cell $master
        }
      }
    }
    utl::info FLW 954 [format "Own sizing pass %d: %d failing endpoints, %d cells sized up." $pass [expr {[llength $work] / 2}] $changed]
    if {!$changed} break
  }
  return $kept
}
if {[info exists ::env(ECO_OWN_SIZING)] && $::env(ECO_OWN_SIZING)} {
  utl::info FLW 953 "Cells sized up on failing paths: [own_setup_sizing $::env(ECO_SETUP_MARGIN) 3]."
} else {
  repair_on_placement_estimates repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering -skip_pin_swap -verbose
}
# Hold takes ECO_HOLD_MARGIN where the level sets one, else the flow's margin.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
repair_on_placement_estimates repair_timing -hold -hold_margin $hold_margin -verbose
upsize_weak_drivers

# HOLD LEFTOVERS
# The repair read the top's input eq_data[14] to u_input.beat_data[14] as
# mended in each of three rounds without adding a cell to its path, and
# sign-off read it at -0.065 ns (run R41, and its third round on trial):
# with sign-off's SPEF read again the session reads it at -0.048 ns, as
# before the repair, so the repair had only changed the session's own
# parasitics of the port's net. Sign-off's SPEF is therefore read again over
# fresh estimates, and each register or SRAM pin still short of half the margin
# gets an ECO_HOLD_CELL in front of it where its setup slack leaves
# ECO_HOLD_SETUP_ROOM, up to three passes.
proc hold_leftovers {margin} {
  set pins {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [$end pin]
    if {[get_property $pin is_port]} continue
    lappend pins [list $pin [$end slack]]
  }
  return $pins
}
if {[info exists ::env(ECO_HOLD_CELL)]} {
  set hold_master [[ord::get_db] findMaster $::env(ECO_HOLD_CELL)]
  if {$hold_master eq "NULL"} { utl::error FLW 958 "No master $::env(ECO_HOLD_CELL)." }
  set hold_cells 0
  set ::hold_leftover_cells {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    read_signoff_spef 0
    set added 0
    foreach entry [hold_leftovers [expr {$hold_margin / 2}]] {
      lassign $entry pin hold
      set hold [sta::time_sta_ui $hold]
      set name [get_full_name $pin]
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup < $::env(ECO_HOLD_SETUP_ROOM)} {
        utl::info FLW 956 [format "%s: hold %.3f ns, setup %s ns, no room for a hold cell." $name $hold $setup]
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      # A pin that a buffer drives alone gets the cell at that buffer's
      # input, so that the buffer still drives the wire to the pin: in run
      # R45 the cell at reference_lanes[125] took the place of its buffer on
      # a 150 fF wire (sg13g2_buf_4 there, hold9230).
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [llength [$net getBTerms]] == 0 &&
          [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set loads [lmap load [$net getITerms] { if {![$load isInputSignal]} continue; set load }]
        set buffer_input [[$driver getInst] findITerm A]
        if {[llength $loads] == 1 && $buffer_input ne "NULL" && [$buffer_input getNet] ne "NULL"} {
          set iterm $buffer_input
          set net [$iterm getNet]
        }
      }
      set cell_name "$::env(FLOW_VARIANT)_hold_cell_$hold_cells"
      set cell [odb::dbInst_create $block $hold_master $cell_name]
      set cell_net [odb::dbNet_create $block "${cell_name}_net"]
      foreach cell_pin [$cell getITerms] {
        set mterm [$cell_pin getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { $cell_pin connect $net }
        if {[$mterm getIoType] eq "OUTPUT"} { $cell_pin connect $cell_net }
      }
      $iterm disconnect
      $iterm connect $cell_net
      lassign [$iterm getAvgXY] found x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      utl::info FLW 957 [format "%s: hold %.3f ns at pass %d, %s added." $name $hold $pass $cell_name]
      lappend ::hold_leftover_cells [list $cell $iterm $net $hold]
      incr hold_cells
      incr added
    }
    if {!$added} break
  }
  estimate_parasitics -placement
  read_signoff_spef 0
  utl::info FLW 955 "Hold cells added after the repair: $hold_cells."
}

# SRAM OUTPUTS
# An SRAM read data net over 90% of the SRAM's 64 fF gets a buffer beside
# the SRAM pin, which then drives the net. Setup repair had sized the loads
# of A_DOUT[16] past the limit in run R16, and in run R31 a buffer that
# repair_design put near the load left 62 fF of wire on the SRAM.
set slow [sta::find_scene slow]
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![info exists ::env(SRAM_MASTER)] || [[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[sta::Net_capacitance [sta::find_net [$net getName]] $slow max] < 0.9 * 64e-15} continue
    set name "$::env(FLOW_VARIANT)_sram_buffer_$sram_buffers"
    incr sram_buffers
    set buffer [odb::dbInst_create $block $sram_buffer $name]
    set short [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    $iterm connect $short
    foreach pin [$buffer getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} { $pin connect $short }
      if {[$mterm getIoType] eq "OUTPUT"} { $pin connect $net }
    }
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
utl::info FLW 965 "SRAM outputs over 90% of their limit buffered at the pin: $sram_buffers."
estimate_unannotated_nets 0

report_worst_slack -max
report_tns
report_worst_slack -min
report_scenes

# INPUT PORT DIODES
# Hold buffers that this round put on input nets get their diodes too.
if {[info exists ::env(PORT_DIODE)]} {
  source [file join $::env(COMMON_DIR) port_diodes.tcl]
}

# LEGALISATION
# Only new and resized cells move, so that every other wire stays valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[dict get $before $name] ne [cell_state $inst]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# HOLD CELLS AFTER LEGALISATION
# A hold leftover cell is placed on its pin, but the legalizer can move it
# far off where the rows are full: in the partition's last round of run R45
# eco_hold_cell_0, at the scan input of reference_lanes[125] in the full port
# band, was set down where it drove 150 fF to its pin at 0.95 ns of slew, and
# sign-off read setup at -0.450 ns there (with 1.0 ns of room at insertion).
# Each such cell is therefore checked again where it stands, and one that
# stands more than ECO_HOLD_CELL_REACH (25 um) from its pin, or whose
# endpoint's setup slack falls under ECO_SETUP_MARGIN, is taken out again,
# which leaves that pin's hold as the repair left it. Distance decides where
# the estimate does not: on a trial of that round the cell stood 161.4 um
# from its pin and the session read +0.48 ns of setup, since the estimate
# cannot see the detour that the detailed router takes in the full band.
if {[info exists ::hold_leftover_cells] && [llength $::hold_leftover_cells]} {
  estimate_parasitics -placement
  read_signoff_spef 0
  set removed 0
  foreach entry $::hold_leftover_cells {
    lassign $entry cell iterm net hold
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set setup [get_property [sta::find_pin $name] slack_max]
    lassign [$iterm getAvgXY] found px py
    lassign [$cell getLocation] cx cy
    set distance [ord::dbu_to_microns [expr {abs($px - $cx) + abs($py - $cy)}]]
    set cell_name [$cell getName]
    set reach [expr {[info exists ::env(ECO_HOLD_CELL_REACH)] ? $::env(ECO_HOLD_CELL_REACH) : 25}]
    if {$distance <= $reach && ($setup eq "" || $setup >= $::env(ECO_SETUP_MARGIN))} {
      utl::info FLW 949 [format "%s: %s stands %.1f um from its pin, setup %s ns, kept." $name $cell_name $distance $setup]
      continue
    }
    set cell_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $cell_net
    incr removed
    utl::warn FLW 948 [format "%s: %s stood %.1f um from its pin with setup at %s ns and was taken out; hold stays at %.3f ns." $name $cell_name $distance $setup $hold]
  }
  utl::info FLW 947 "Hold leftover cells taken out after legalisation: $removed."
}

# WIRES OF CHANGED NETS
# Every net on a cell that was added, resized or moved loses its wires. A
# cell that stays where it was loses only the wires of the nets that its pins
# took on, such as a buffer's output or a swapped input. A register whose D
# was buffered in run R26 had its 1 mm Q net routed again, 85 fF longer,
# which took the Q past the flop's 300 fF, and the trial of run R31 kept
# it. The nets that removed chains joined are covered, since their loads
# took them on.
set changed 0
set rewired [expr {[info exists ::eco_left_nets] ? $::eco_left_nets : {}}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  incr changed
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location nets
    lassign $state new_master new_location new_nets
    if {$master eq $new_master && $location eq $new_location} {
      foreach old $nets new $new_nets {
        if {$new ne $old && $new ne ""} { lappend rewired $new }
      }
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend rewired [$net getName] }
  }
}
set nets 0
foreach name [lsort -unique $rewired] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr nets
}
utl::info FLW 995 "ECO changed $changed cells and reroutes $nets nets."

# Global routing skips every net that still has its wires. Incremental
# routing is not used, because it loses track of the nets that remove_buffers
# joins (GRT-0703), and after antenna repair its guides were refused as
# congested (DRT-0352).
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion

# ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1

# Rerouted long nets can break the antenna rules again.
# The repair's own incremental route marks the guides as congested where the
# partition's port band is, and the detailed router then refused them
# (DRT-0352, run R40), so the guides are routed again allowing congestion.
# The repair aims 20% under each limit and takes up to five rounds: the
# top's third round of run R44 went from 2 to 2 to 7 nets over in three
# plain rounds, stopped there, and sign-off found 3 nets over (ratios up
# to 316 against 200). Nets still over after the last round are reported.
set antenna_round 0
while {[check_antennas] && $antenna_round < 5} {
  incr antenna_round
  repair_antennas -ratio_margin 20
  global_route -start_incremental
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
}
set antenna_left [check_antennas]
if {$antenna_left} {
  utl::warn FLW 952 "$antenna_left nets break an antenna rule after $antenna_round rounds of repair."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
