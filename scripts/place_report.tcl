# Run by openroad: make report-place-LEVEL
# Worst paths at the slow corner, hold at both corners, and a picture.

source $::env(REPORT_VARS)
set results $::env(RESULTS_DIR)

# LIBRARIES
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SETUP
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3
report_checks -scenes slow -path_delay max -group_path_count 30 -format end -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3

# HOLD
foreach corner {slow fast} {
  puts "hold at $corner"
  report_checks -scenes $corner -path_delay min -format slack_only -digits 3
}

# AREA AND DENSITY
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10

# PICTURE
if {[info exists ::env(REPORT_IMAGE)]} {
  save_image -width 1600 $::env(REPORT_IMAGE)
}
