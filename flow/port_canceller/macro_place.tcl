# SRAM COLUMN
# The four SRAMs stand in one column in the northwest corner of the core, in
# two facing pairs: R0 above MX, so that each pair's pins face one shared
# channel of SRAM_CHANNEL that opens east onto the datapath. The backs of the
# two pairs are two keep-outs apart.
set block [ord::get_db_block]
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  utl::error FLW 910 "Expected 4 instances of $::env(SRAM_MASTER), found [llength $srams]."
}

set master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set x [ord::dbu_to_microns [$core xMin]]
set top [ord::dbu_to_microns [$core yMax]]
set channel $::env(SRAM_CHANNEL)
set back_gap [expr {2 * $::env(MACRO_HALO)}]

# Each pin edge is put just inside one of the router's tiles, so that the
# tile holding the pins is nearly all outside the SRAM. An edge that cut a
# tile near its lower end left the pins in a tile with almost no capacity,
# which overflowed by hundreds of tracks (run R05). SRAM_CHANNEL is sized so
# that both pin edges of a pair land like this.
set tile $::env(ROUTER_TILE)
proc tile_below {y tile offset} {
  return [expr {floor(($y - $offset) / $tile) * $tile + $offset}]
}
set y(0) [tile_below [expr {$top - $sram_height}] $tile [expr {$tile - 0.6}]]
set y(1) [expr {$y(0) - $channel - $sram_height}]
set y(2) [tile_below [expr {$y(1) - $back_gap - $sram_height}] $tile [expr {$tile - 0.6}]]
set y(3) [expr {$y(2) - $channel - $sram_height}]
foreach name $srams index {0 1 2 3} orientation {R0 MX R0 MX} {
  place_macro -macro_name $name -location [list $x $y($index)] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

