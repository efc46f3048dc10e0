# PIN GROUP
# Every pin sits on the east half of the south edge, facing the spine, spread
# at the widest pitch of whole Metal2 tracks that fits.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set group_start [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set group_end [ord::dbu_to_microns [$core xMax]]
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr pins }
}
set track 0.48
set pitch [expr {floor(($group_end - $group_start) / $pins / $track) * $track}]

set_io_pin_constraint -region bottom:$group_start-$group_end -pin_names [get_ports *]
set ::env(PLACE_PINS_ARGS) "-min_distance $pitch"
utl::info FLW 920 "Pin group $group_start to $group_end um, $pins pins at $pitch um."
