source [file join $::env(COMMON_DIR) fastroute.tcl]

# The spine's long east-west runs, not pin access, fill Metal3 here, and at
# the partition's derating of one half the west end of the spine overflowed
# on Metal3 (run R06).
set_global_routing_layer_adjustment Metal3 0.25

# The clock trunk descends the west margin beside the first partition on
# TopMetal1, so Metal4, the other upright clock layer, is closed there.
set margin_east [[$block getDieArea] xMax]
set margin_south [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set margin_east [expr {min($margin_east, [[$inst getBBox] xMin])}]
    set margin_south [expr {min($margin_south, [[$inst getBBox] yMin])}]
  }
}
set die [$block getDieArea]
set_global_routing_region_adjustment [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns $margin_south] \
  [ord::dbu_to_microns $margin_east] [ord::dbu_to_microns [$die yMax]]] -layer Metal4 -adjustment 1.0

# Over the bit loading SRAM, Metal5 is the only layer left to the links and
# words that pass it along the spine, and no cell pin needs room there, so
# it is not derated.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set box [$inst getBBox]
  set_global_routing_region_adjustment [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] -layer Metal5 -adjustment 0.0
}
