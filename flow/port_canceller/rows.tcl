source $::env(COMMON_DIR)/cut_rows.tcl

# CLEAR GROUND UNDER THE COLUMN
# The SRAMs block Metal1 to Metal4, so a word that leaves a channel for logic
# placed under the column has no way down but across the lower SRAMs. Logic
# there drew hundreds of vertical tracks over them (run R05), so the rows
# under the column stop at the pin group, and every word leaves its channel
# eastwards. A placement blockage there made global placement diverge.
set block [ord::get_db_block]
set column_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    set column_bottom [expr {min($column_bottom, [[$inst getBBox] yMin])}]
  }
}
set column_bottom [expr {$column_bottom - [ord::microns_to_dbu $::env(MACRO_HALO)]}]
set pin_group_start [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $column_bottom || [$box xMin] >= $pin_group_start} continue
  set site [$row getSite]
  set width [$site getWidth]
  lassign [$row getOrigin] x y
  set start [expr {$x + int(ceil(double($pin_group_start - $x) / $width)) * $width}]
  set sites [expr {([$box xMax] - $start) / $width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $width
  }
  incr trimmed
}
utl::info FLW 905 "Rows trimmed under the SRAM column: $trimmed."
