# SRAM CAPTURE REGISTERS
# The SRAM's read takes 6.48 ns of the 8.70 ns period at the slow corner, so
# the registers that capture its outputs are held in a band SRAM_CAPTURE_DEPTH
# deep beside its pin edge, just outside the keep-out. Left free, the placer
# pulls them towards their loads, millimetres away.
source $::env(COMMON_DIR)/regions.tcl
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set depth [ord::microns_to_dbu $::env(SRAM_CAPTURE_DEPTH)]

set ::capture_registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    dict set ::capture_registers $inst 1
  }
}

foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $::env(SRAM_MASTER)} continue

  set found {}
  foreach output [$sram getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      set inst [$load getInst]
      if {[dict exists $::capture_registers $inst] && [$inst getGroup] eq "NULL"} {
        dict set found $inst 1
      }
    }
  }

  # The pins are on the bottom edge in R0 and on the top edge in MX.
  set box [$sram getBBox]
  if {[$sram getOrient] eq "MX"} {
    set y0 [expr {[$box yMax] + $halo}]
    set y1 [expr {$y0 + $depth}]
  } else {
    set y1 [expr {[$box yMin] - $halo}]
    set y0 [expr {$y1 - $depth}]
  }
  set name "capture_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]"
  create_region $name [$box xMin] $y0 [$box xMax] $y1 [dict keys $found]
  utl::info FLW 950 "[$sram getName]: [dict size $found] capture registers beside its pins."
}
