source [file join [file dirname [info script]] pin_assignment.tcl]

# CLOCK PIN
# The clock pin keeps x = 712.32 um, the west end of the east-half pin group
# of release 1.1, where the top's trunk leaves meet it. From that group's
# east end, the run to the tree's root took 0.57 ns over 1,360 um at slow
# (run R36's trial). The pin placer put it at 393.6 um (run fp02), so it
# takes the slot of init_busy, which moves one slot east and stays in the
# cleaned outputs' half, and cfg_enable[2] takes the clock pin's slot.
place_pin -pin_name {clk} -layer Metal2 -location {712.32 0.36} -force_to_die_boundary
place_pin -pin_name {init_busy} -layer Metal2 -location {716.16 0.36} -force_to_die_boundary
place_pin -pin_name {cfg_enable[2]} -layer Metal2 -location {393.6 0.36} -force_to_die_boundary
