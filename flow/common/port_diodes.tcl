# INPUT PORT DIODES
# The top's long wires charge the gates behind an input pin, and the
# abstract's one gate area a pin does not tell the top's router where
# inside they join. The kit's stricter reading of the antenna rule flagged a
# hold buffer 84 um inside an input pin at a ratio of 244.6 (run R35). Every
# gate on an input net more than PORT_DIODE_REACH from the pin gets a diode
# of PORT_DIODE beside it, joined at its own metal. Gates nearer the pin are
# left to the top's diodes beside it, since 320 diodes in the port band made
# its global route overflow (run R39). A gate with such a diode within 40 um
# keeps it, so that each ECO round adds diodes only for new gates: with
# 10 um, legalisation had moved enough of them for the first round to add
# 294 more (run R40).
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(PORT_DIODE)]
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin [$mterm getName]
  }
}
set reach [ord::microns_to_dbu 40]
set pin_reach [ord::microns_to_dbu $::env(PORT_DIODE_REACH)]
set added 0

foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set pin_box [$port getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set diodes {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {[[$iterm getInst] getMaster] eq $diode_master} {
      lappend diodes [list $x $y]
    } else {
      lappend gates [list $x $y]
    }
  }

  foreach gate $gates {
    lassign $gate x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $pin_reach} continue
    set near 0
    foreach diode $diodes {
      if {abs([lindex $diode 0] - $x) + abs([lindex $diode 1] - $y) <= $reach} {
        set near 1
        break
      }
    }
    if {$near} continue
    set name "port_diode_[incr ::port_diode_count]"
    while {[$block findInst $name] ne "NULL"} {
      set name "port_diode_[incr ::port_diode_count]"
    }
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm $diode_pin] connect $net
    lappend diodes [list $x $y]
    incr added
  }
}
utl::info FLW 975 "Input port diodes added: $added."
global_connect
