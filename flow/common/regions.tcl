# Creates an inclusive region with a group of the given instances. The box is
# shrunk to whole sites and rows, because the detailed placer counts a cell
# that overhangs the region by a fraction of a site as outside it.
proc create_region {name x0 y0 x1 y1 insts} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  lassign [$row getOrigin] origin_x origin_y
  set site [$row getSite]
  set width [$site getWidth]
  set height [$site getHeight]
  set x0 [expr {$origin_x + int(ceil(double($x0 - $origin_x) / $width)) * $width}]
  set x1 [expr {$origin_x + int(floor(double($x1 - $origin_x) / $width)) * $width}]
  set y0 [expr {$origin_y + int(ceil(double($y0 - $origin_y) / $height)) * $height}]
  set y1 [expr {$origin_y + int(floor(double($y1 - $origin_y) / $height)) * $height}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}
