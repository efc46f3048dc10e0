# SCAN FLOPS
# scan_replace crashes on this kit once the power grid exists, so the flops
# are swapped here, ahead of the grid.
scan_replace

# PORT REGISTERS
# The registers that capture an input or launch an output, at most one gate
# away from the port.
set ::registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    dict set ::registers $inst 1
  }
}

proc fanout_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $::registers $inst]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[fanout_registers [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc fanin_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $::registers $inst]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[fanin_registers [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(clk|scan_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set found [fanout_registers [$bterm getNet] 1]
  } else {
    set found [fanin_registers [$bterm getNet] 1]
  }
  if {![llength $found]} {
    utl::warn FLW 901 "Port [$bterm getName] has no register within one gate."
  }
  foreach inst $found {
    dict set port_registers $inst 1
  }
}

# PORT BUFFERS
# The ports are buffered here rather than by the flow at global placement, so
# that the buffers can join the port band. Outside it they end up to 0.8 mm
# from their pins, because the band keeps other cells out.
buffer_ports
foreach bterm [$block getBTerms] {
  if {[regexp {^(clk|scan_en$|scan_in)} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    dict set port_registers [$iterm getInst] 1
  }
}

# PORT BAND
# The pin group takes the east half of the south edge. Its registers and
# buffers are held in a band PORT_BAND_DEPTH deep above it, so that one set of
# port budgets holds in every copy of the partition.
set die [$block getDieArea]
set core [$block getCoreArea]
set band_depth [ord::microns_to_dbu $::env(PORT_BAND_DEPTH)]
source $::env(COMMON_DIR)/regions.tcl
create_region port_band [expr {([$die xMin] + [$die xMax]) / 2}] [$core yMin] \
  [$core xMax] [expr {[$die yMin] + $band_depth}] [dict keys $port_registers]
utl::info FLW 902 "Port band holds [dict size $port_registers] registers and buffers."

# PIN CHECK
# Every signal port needs a pin before placement, whether frozen or placed by
# the rule later; with a frozen assignment a port missing from it stops here.
if {[info exists ::env(FOOTPRINT_TCL)] && $::env(FOOTPRINT_TCL) ne ""} {
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE" && [$bpin getPlacementStatus] ne "UNPLACED"} { set placed 1 }
    }
    if {!$placed} { lappend unplaced [$bterm getName] }
  }
  if {[llength $unplaced]} {
    utl::error FLW 922 "Ports without a pin in the frozen assignment: [llength $unplaced], e.g. [lrange $unplaced 0 4]."
  }
  utl::info FLW 923 "Every signal port has a pin of the frozen assignment."
}
