set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# SPINE HEIGHT
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
  }
}
set spine_bottom [ord::dbu_to_microns [$core yMin]]
set spine_top [expr {[ord::dbu_to_microns $spine_top] - $::env(MACRO_HALO)}]

# CLOCK
# The clock enters at the northwest corner on TopMetal1, midway between the
# core's west edge and the first partition, where its trunk descends.
set clock_x [expr {([ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$die xMin]] + $::env(WEST_MARGIN)) / 2}]
place_pin -pin_name clk -layer TopMetal1 -location [list $clock_x [ord::dbu_to_microns [$die yMax]]] \
  -pin_size {2.0 4.0} -force_to_die_boundary

# LINKS
# Both links and the reset stay within the spine's height.
set_io_pin_constraint -pin_names [get_ports {rst_n eq_*}] -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names [get_ports out_*] -region right:$spine_bottom-$spine_top

# SCAN
# South edge, east of the bit loading SRAM, whose footprint leaves no room for
# the port buffers.
set sram_end [ord::dbu_to_microns [$die xMin]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    set sram_end [expr {[ord::dbu_to_microns [[$inst getBBox] xMax]] + $::env(MACRO_HALO)}]
  }
}
set_io_pin_constraint -pin_names [get_ports scan_*] -region bottom:$sram_end-[ord::dbu_to_microns [$core xMax]]
