# The chains run between the scan ports that stand in the RTL. execute_dft_plan
# is not used, because it adds scan ports of its own.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first_bit [expr {[info exists ::env(SCAN_FIRST_BIT)] ? $::env(SCAN_FIRST_BIT) : 0}]
set scan_enable [[$block findBTerm scan_en] getNet]

# PLACEMENT FOR THE ORDER
# With every pin fixed at the floorplan the flow skips its placement without
# pins, and the chains were then cut from unplaced cells (run R10). The cells
# are placed here first in that case.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} {
  utl::info FLW 931 "Placing $unplaced unplaced cells without pins, ahead of the chain order."
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {

  # CHAIN ORDER
  # Chains take equal shares of the flops from west to east. Each share is
  # cut into an even number of upright lanes, run north and south in turn,
  # so that a chain starts and ends at the south edge. The lane width sqrt(3A/n)
  # balances the zigzag across a lane against the runs along it.
  set members [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set x_values [lmap flop $members {lindex $flop 0}]
  set y_values [lmap flop $members {lindex $flop 1}]
  set x_min [tcl::mathfunc::min {*}$x_values]
  set width [expr {[tcl::mathfunc::max {*}$x_values] - $x_min + 1}]
  set height [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values] + 1}]
  set lane_width [expr {sqrt(3.0 * $width * $height / [llength $members])}]
  set lanes [expr {max(2, 2 * int(round($width / $lane_width / 2)))}]
  array unset lane
  foreach flop $members {
    set index [expr {min($lanes - 1, int(([lindex $flop 0] - $x_min) * $lanes / $width))}]
    lappend lane($index) $flop
  }
  set order {}
  for {set index 0} {$index < $lanes} {incr index} {
    if {![info exists lane($index)]} continue
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer $direction -index 1 $lane($index)] {
      lappend order [lindex $flop 2]
    }
  }

  # STITCH
  set bit [expr {$first_bit + $chain}]
  set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_net_${bit}_[$inst getName]"]
    }
    set previous [$output getNet]
  }

  # SCAN OUTPUT
  # The RTL ties scan_out low. The port, or its buffer where the ports are
  # already buffered, moves onto the last flop of the chain, and the tie goes.
  set port [$block findBTerm "scan_out\[$bit\]"]
  set tied [$port getNet]
  set buffered 0
  foreach iterm [$tied getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
      set port [$inst findITerm A]
      set tied [$port getNet]
      set buffered 1
    }
  }
  $port disconnect
  if {!$buffered && [info exists ::env(DONT_BUFFER_PORTS)] && $::env(DONT_BUFFER_PORTS)} {
    # The flow will not buffer this port later, so it gets its buffer here.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$bit"]
    set port_net [odb::dbNet_create $block "scan_out_net_$bit"]
    $port connect $port_net
    [$buffer findITerm X] connect $port_net
    set port [$buffer findITerm A]
  }
  $port connect $previous
  while {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $next
  }
  utl::info FLW 930 "Scan chain $bit: [llength $order] flops in $lanes lanes."
}
