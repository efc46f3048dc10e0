# CAPTURE GATE PER SRAM
# One clock gate drives the capture registers of all four SRAMs, spread over
# both pin channels, and its tree spread them over 0.53 ns. Each SRAM's
# registers get a copy of the gate of their own, with the same enable and
# test enable, placed among them.
set block [ord::get_db_block]
set copies 0

foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $::env(SRAM_MASTER)} continue

  # The capture registers of this SRAM, grouped by the gate that clocks them
  set by_gate {}
  foreach output [$sram getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      set inst [$load getInst]
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
      set driver [[$clock getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match "*slgcp*" [[[$driver getInst] getMaster] getName]]} continue
      dict lappend by_gate [[$driver getInst] getName] $clock
    }
  }

  dict for {gate_name clocks} $by_gate {
    set gate [$block findInst $gate_name]
    set name "${gate_name}_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net

    set x 0
    set y 0
    foreach clock [lsort -unique $clocks] {
      $clock disconnect
      $clock connect $net
      lassign [$clock getAvgXY] found px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set count [llength [lsort -unique $clocks]]
    $copy setLocation [expr {$x / $count}] [expr {$y / $count}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}

# A gate left with no load is removed.
foreach inst [$block getInsts] {
  if {![string match "*slgcp*" [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] == 1} {
    set net [$output getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
utl::info FLW 990 "Capture gates copied per SRAM: $copies."
detailed_placement
