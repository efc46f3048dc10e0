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
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $spine_top} {
    odb::dbRow_destroy $row
  }
}
