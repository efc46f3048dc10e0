# Netlist and estimated SPEF of a placed or clock-tree database, so that
# flat_timing.py can judge a tree before routing. The SPEF comes from the
# flow's placement estimate, not from extraction.
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_db $::env(FLAT_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(CLOCK_WIRE_RC)] && $::env(CLOCK_WIRE_RC) ne ""} {
  lassign $::env(CLOCK_WIRE_RC) wire_r wire_c
  set_wire_rc -clock -resistance $wire_r -capacitance $wire_c
}
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
write_verilog $::env(FLAT_NETLIST)
