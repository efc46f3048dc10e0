# TIMING ECO ON THE ROUTED DATABASE
# Setup and hold repair at both corners with the extracted parasitics, then
# legalisation and routing of what changed only. The result is written as the
# fill stage of the ECO variant, from which the flow's final report and GDS
# are made again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own extraction of each corner where a folder of it is given
# (ECO_SPEF_DIR, one SPEF a corner). Otherwise one nominal extraction serves
# both corners, as in the flow's final report, and ECO_SETUP_MARGIN allows
# for sign-off's slow extraction, about 11% above nominal.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  foreach corner $::env(CORNERS) {
    set files [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
    if {[llength $files] != 1} {
      utl::error FLW 996 "Expected one SPEF of corner $corner in $::env(ECO_SPEF_DIR), found [llength $files]."
    }
    read_spef -corner $corner [lindex $files 0]
  }
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# SNAPSHOT
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Slew and capacitance first, since long wires that placement did not foresee
# drive most of the worst paths.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement

# WIRES OF CHANGED NETS
# Every net on a cell that was added, resized or moved loses its wires, so
# that the router connects it afresh.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
utl::info FLW 995 "ECO changed $changed cells."
global_route -end_incremental

# ROUTE AND FILL
# The routing layers are the ones that global routing stored in the database.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1

# Rerouted long nets can break the antenna rules again.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
