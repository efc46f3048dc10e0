source $::env(COMMON_DIR)/cut_rows.tcl

# CLEAR GROUND UNDER THE COLUMN
# The SRAMs block Metal1 to Metal4, so a word that leaves a channel for logic
# placed under the column has no way down but across the lower SRAMs. Logic
# there drew hundreds of vertical tracks over them (run R05), so above the
# port band the rows under the column stop at the die's centre line, and
# every word leaves its channel eastwards. A placement blockage there made
# global placement diverge.
# The rows inside the band stay whole, since its region admits only the port
# registers and buffers, and so do the rows of a corridor PORT_BAND_CORRIDOR
# deep above it. The legalizer keeps every other cell out of a region, and
# without the corridor the gates between the western pins and their
# registers and the repair buffers beside them found no row within reach
# (run fp01, DPL-0036 on 67 cells).
set block [ord::get_db_block]
set column_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    set column_bottom [expr {min($column_bottom, [[$inst getBBox] yMin])}]
  }
}
set column_bottom [expr {$column_bottom - [ord::microns_to_dbu $::env(MACRO_HALO)]}]
set band_top [expr {[[$block getDieArea] yMin] + [ord::microns_to_dbu [expr {$::env(PORT_BAND_DEPTH) + $::env(PORT_BAND_CORRIDOR)}]]}]
set centre_line [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band_top || [$box yMax] > $column_bottom || [$box xMin] >= $centre_line} continue
  set site [$row getSite]
  set width [$site getWidth]
  lassign [$row getOrigin] x y
  set start [expr {$x + int(ceil(double($centre_line - $x) / $width)) * $width}]
  set sites [expr {([$box xMax] - $start) / $width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $width
  }
  incr trimmed
}
utl::info FLW 905 "Rows trimmed under the SRAM column above the port band and its corridor: $trimmed."
