cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# ROWS BESIDE THE PARTITIONS
# Standard cells stay in the spine. Rows left in the channels and margins
# beside the partitions are too narrow for the grid to reach, so they go.
set block [ord::get_db_block]
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
  }
}
set spine_top [expr {$spine_top - [ord::microns_to_dbu $::env(MACRO_HALO)]}]

# CLOCK CORNER
# A few rows stay in the west margin under the clock pin, for the buffer
# that drives the trunk down the margin. A blockage keeps the placer out of
# them until the trunk is built.
set core [$block getCoreArea]
set first_partition [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set first_partition [expr {min($first_partition, [[$inst getBBox] xMin])}]
  }
}
set corner_bottom [expr {[$core yMax] - [ord::microns_to_dbu $::env(CLOCK_CORNER_HEIGHT)]}]
set corner_right $first_partition
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $spine_top} continue
  if {[$box yMin] >= $corner_bottom && [$box xMax] <= $first_partition} {
    set corner_right [expr {min($corner_right, [$box xMax])}]
    continue
  }
  odb::dbRow_destroy $row
}
set corner [odb::dbBlockage_create $block [$core xMin] $corner_bottom $first_partition [$core yMax]]
utl::info FLW 963 "Clock corner rows kept up to [ord::dbu_to_microns $corner_right] um, under a placement blockage."
