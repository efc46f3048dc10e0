# Metal2 carries most pin access, so it is derated hardest.
# GRT_METAL2_ADJUSTMENT lets a level derate it less where its upright tracks
# run out (see the partition's configuration).
set metal2_adjustment 0.65
if {[info exists ::env(GRT_METAL2_ADJUSTMENT)]} { set metal2_adjustment $::env(GRT_METAL2_ADJUSTMENT) }
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(CLOCK_ROUTING_LAYERS)]} {
  set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
}

# The SRAMs leave gaps in their Metal4 obstructions, which the router counted as
# vertical capacity across them (run R04), so Metal4 over each SRAM is closed.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set box [$inst getBBox]
  set area [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  set_global_routing_region_adjustment $area -layer Metal4 -adjustment 1.0
}

