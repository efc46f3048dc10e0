# PARTITION BOUNDARY DIODES
# The partition's abstract gives one gate and one diffusion area a pin, so
# the router cannot see the layer at which a gate or driver inside joins the
# pin, nor count the partition's own wire on the nets that its outputs
# drive. A diode is therefore placed beside every input pin of each
# partition and beside every gate that a partition output drives.
set block [ord::get_db_block]
set db [ord::get_db]
set ::diode_master [$db findMaster $::env(BOUNDARY_DIODE)]
foreach mterm [$::diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set ::diode_pin [$mterm getName]
  }
}
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set ::count 0

proc add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode_master "boundary_diode_$::count"]
  incr ::count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $::diode_pin] connect $net
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne $::env(PARTITION_MASTER)} continue
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [expr {[$box yMin] - $halo - 2 * [$::diode_master getHeight]}]
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $partition || ![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
      lassign [$load getAvgXY] found x y
      add_diode $net $x $y
    }
  }
}
utl::info FLW 970 "Placed $::count diodes on the partition boundary nets."

global_connect
detailed_placement
