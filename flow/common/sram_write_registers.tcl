# SRAM WRITE REGISTERS
# A register whose output reaches an SRAM input, directly or through up to
# two gates, is pulled by the placer into the SRAM column's channels, while
# its input logic stays with the datapath. In trial int1 of the release 1.2
# RTL, 92 of the normaliser's 144 write registers stood there with input
# nets up to 780 um long, and the router took one of them round 1,807 um.
# The path from such a register to the SRAM has the whole cycle, so a
# register farther than SRAM_WRITE_REACH from the driver of its input moves
# to that driver and the long wire goes to its output.
proc reaches_sram {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} { return 1 }
    if {$depth == 0 || [[$inst getMaster] isSequential]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_sram [$output getNet] [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}

set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(SRAM_WRITE_REACH)]
set moved 0
set ties 0
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || [$inst isFixed]} continue
  set output [$inst findITerm Q]
  set input [$inst findITerm D]
  if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
  if {![reaches_sram [$output getNet] 2]} continue
  set driver ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] dx dy
  if {abs($x - $dx) + abs($y - $dy) > $reach} {
    $inst setLocation $dx $dy
    incr moved
    # A tie cell that serves this register alone goes with it. Left
    # behind in the SRAM channel, its net ran back over the SRAM column:
    # in run R51 such nets made 553 of the 1,606 overflowed gcells of the
    # partition's global route.
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} continue
      foreach other [$net getITerms] {
        set tie [$other getInst]
        if {$tie ne $inst && [string match *tie* [[$tie getMaster] getName]] && ![$tie isFixed]} {
          $tie setLocation $dx $dy
          incr ties
        }
      }
    }
  }
}
utl::info FLW 960 "SRAM write registers moved to the drivers of their inputs: $moved, with $ties tie cells of their own."
