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

# Metal5 over the bit loading SRAM keeps the layer's derating. A region
# adjustment of 0.0 there does not lift it: with one, the global route
# counted 819 fewer Metal5 tracks and ended 13 tracks further over. The same
# setting over the strip above the SRAM gave Metal3 thirteen times the
# tracks of the whole die, so no capacity is raised by region.
