source [file join $::env(COMMON_DIR) port_diodes.tcl]
detailed_placement
