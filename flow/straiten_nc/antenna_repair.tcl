# ANTENNAS ON THE GLOBAL ROUTE
# The top's own global route has no antenna step, so every violation was
# left to the detailed router's repair, which added 813 diodes among routed
# wires and routed again for each of its four rounds. The guides are
# repaired here instead, before the first pass, with a margin for the
# detailed router's longer wires. The repair raises wires to a higher layer
# near the gate where it can and adds a diode where it cannot.
repair_antennas -ratio_margin 20 -iterations 5

# Diodes join the supply nets.
global_connect

check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
