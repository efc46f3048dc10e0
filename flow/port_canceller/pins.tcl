# PIN GROUP
# Every pin sits on the south edge, facing the spine, over the core's whole
# width, spread at the widest pitch of whole Metal2 tracks that fits.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set group_start [ord::dbu_to_microns [$core xMin]]
set group_end [ord::dbu_to_microns [$core xMax]]
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr pins }
}
set track 0.48
set pitch [expr {floor(($group_end - $group_start) / $pins / $track) * $track}]

# CLEANED OUT
# The cleaned outputs leave the prediction path, which lies east of the SRAM
# column, so they take the east half. Left to the pin placer, whose cost ties
# across the full edge, 29 of the 32 clean_data pins went to its west end,
# 700 um from their registers (run fp01).
set centre [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set cleaned [get_ports {clean_valid clean_data[*] init_busy}]
set_io_pin_constraint -region bottom:$centre-$group_end -pin_names $cleaned
set others {}
foreach port [get_ports *] {
  if {[lsearch -exact $cleaned $port] < 0} { lappend others $port }
}
set_io_pin_constraint -region bottom:$group_start-$group_end -pin_names $others
set ::env(PLACE_PINS_ARGS) "-min_distance $pitch"
utl::info FLW 920 "Pin group $group_start to $group_end um, $pins pins at $pitch um, cleaned outputs from $centre um."
