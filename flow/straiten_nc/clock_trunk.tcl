# CLOCK TRUNK
# The partitions block Metal1 to TopMetal1 over their area, so the trunk runs
# from the clock pin down the west margin to a root buffer in the spine, east
# along the spine to the midpoint of the four partition clock pins, and back
# out as a balanced tree to one leaf buffer under each pin. The trunk's
# buffers are placed here and the tree builder is told to leave their nets
# alone. The top's own registers hang from the leaf buffer of their quarter
# of the spine, behind CLOCK_GROUP_STAGES buffers, and are brought to the
# partitions' latency after the tree (clock_balance.tcl).
set block [ord::get_db_block]
set db [ord::get_db]
set ::trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set ::chain_master [$db findMaster $::env(CLOCK_CHAIN_BUFFER)]
set clock_net [$block findNet clk]

proc trunk_buffer {name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc buffer_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {$direction eq "input" && [$iterm isInputSignal]} { return $iterm }
    if {$direction eq "output" && [$iterm isOutputSignal]} { return $iterm }
  }
}

# Joins the driver's output to a new net and returns it.
proc drive {driver net_name} {
  set net [odb::dbNet_create [ord::get_db_block] "${net_name}_net"]
  $net setSigType CLOCK
  [buffer_pin $driver output] connect $net
  return $net
}

proc load {net inst} {
  [buffer_pin $inst input] connect $net
}

# REGIONS
# The placement regions have done their work. Kept, they bar the tree's
# buffers from the banks, which their own registers fill (DPL-0036).
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# TIE CELLS BESIDE THEIR LOADS
# The regions kept each tie cell out of its register's band, so the ties of
# the SRAM's capture registers stood up to 540 um away, and their nets
# crossed the SRAM along the spine (run R06). Each tie now moves to its load;
# the tree's legalisation places it beside it.
set moved 0
foreach inst [$block getInsts] {
  if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { lappend loads $load }
      }
    }
  }
  if {[llength $loads] != 1} continue
  lassign [[lindex $loads 0] getAvgXY] found x y
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 962 "Tie cells moved to their loads: $moved."

source [file join $::env(COMMON_DIR) clock_gate_copies.tcl]

# PARTITION CLOCK PINS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set pin_x {}
set partition_pins {}
foreach entry $partitions {
  set inst [lindex $entry 1]
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  lappend pin_x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
  lappend partition_pins $iterm
  set spine_top [ord::dbu_to_microns [[$inst getBBox] yMin]]
}

# The buffers stand in the corridor between the banks and the ends.
set trunk_y [expr {$spine_top - $::env(MACRO_HALO) - $::env(BANK_DEPTH) - $::env(END_GAP) / 2.0 - 3.0}]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set root_x [expr {$core_x + 2.0}]
set middle_x [expr {([lindex $pin_x 0] + [lindex $pin_x 3]) / 2.0}]
set west_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2.0}]
set east_x [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2.0}]

# PORT BUFFER, ROOT AND SPINE RUN
# A buffer beside the clock pin drives the TopMetal1 run down the west
# margin. The port's own driver took that run itself and needed a repeater
# at its foot, 0.6 ns from the pin to the root's output at slow (run R35).
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}
# The clock corner's placement blockage is lifted for the port buffer.
set core_box [$block getCoreArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [$core_box xMin] && [$box yMax] == [$core_box yMax]} {
    odb::dbBlockage_destroy $blockage
  }
}
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {[ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] - 3.0}]
set port_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 8.0}]
set port_buffer [trunk_buffer clock_trunk_port [expr {max($core_x, $port_x)}] $port_y]
set root [trunk_buffer clock_trunk_root $root_x $trunk_y]
foreach iterm $sinks {
  $iterm disconnect
}
load $clock_net $port_buffer
load [drive $port_buffer clock_trunk_descent] $root

set stages [expr {int(ceil(($middle_x - $root_x) / $::env(CLOCK_TRUNK_SPACING)))}]
set step [expr {($middle_x - $root_x) / $stages}]
set driver $root
for {set index 1} {$index <= $stages} {incr index} {
  set net [drive $driver "clock_trunk_spine_$index"]
  set name [expr {$index == $stages ? "clock_trunk_middle" : "clock_trunk_spine_$index"}]
  set driver [trunk_buffer $name [expr {$root_x + $index * $step}] $trunk_y]
  load $net $driver
}
set middle $driver

# BALANCED BRANCHES
# Middle to each half, half to each leaf, with one repeater on each half.
set middle_net [drive $middle clock_trunk_halves]
set leaves {}
foreach half {west east} half_x [list $west_x $east_x] pair {{0 1} {2 3}} {
  set repeater [trunk_buffer "clock_trunk_${half}_repeater" [expr {($middle_x + $half_x) / 2.0}] $trunk_y]
  load $middle_net $repeater
  set net [drive $repeater "clock_trunk_${half}_run"]
  set branch [trunk_buffer "clock_trunk_${half}" $half_x $trunk_y]
  load $net $branch
  set branch_net [drive $branch "clock_trunk_${half}_leaves"]
  foreach index $pair {
    set leaf [trunk_buffer "clock_trunk_leaf_$index" [lindex $pin_x $index] $trunk_y]
    load $branch_net $leaf
    lappend leaves $leaf
  }
}

# LEAVES
# Each leaf drives its partition's clock pin and the chain that feeds the
# top's registers in its quarter of the spine. The chain has at least one
# buffer, so that the tree builder's group net is not the partition's.
if {$::env(CLOCK_GROUP_STAGES) < 1} {
  utl::error FLW 961 "CLOCK_GROUP_STAGES must be at least 1."
}
set group_nets {}
foreach leaf $leaves iterm $partition_pins index {0 1 2 3} {
  set leaf_net [drive $leaf "clock_partition_$index"]
  $iterm connect $leaf_net
  set x [lindex $pin_x $index]
  set driver $leaf
  set net $leaf_net
  for {set stage 1} {$stage <= $::env(CLOCK_GROUP_STAGES)} {incr stage} {
    set buffer [odb::dbInst_create $block $::chain_master "clock_group_${index}_delay_$stage"]
    $buffer setLocation [ord::microns_to_dbu [expr {$x + 4.0 * $stage}]] [ord::microns_to_dbu [expr {$trunk_y - 4.0}]]
    $buffer setPlacementStatus PLACED
    load $net $buffer
    set net [drive $buffer "clock_group_${index}_delay_$stage"]
    set driver $buffer
  }
  set group_net [drive $driver "clock_group_$index"]
  lappend group_nets $group_net
}

# Each of the top's clock sinks joins the group of the nearest leaf.
set boundaries [list $west_x $middle_x $east_x]
foreach iterm $sinks {
  if {[$iterm getInst] in [lmap entry $partitions {lindex $entry 1}]} continue
  set x [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
  set group 0
  foreach boundary $boundaries {
    if {$x > $boundary} { incr group }
  }
  $iterm connect [lindex $group_nets $group]
}

# TREE BUILDER
# Only the group nets get a tree. Each gated net is one group behind its
# gate's buffer.
set tree_nets [lmap net $group_nets {$net getName}]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
utl::info FLW 960 "Clock trunk: $stages spine stages, [llength $tree_nets] nets left to the tree builder."
