source [file join $::env(COMMON_DIR) clock_balance.tcl]
source [file join $::env(COMMON_DIR) post_cts.tcl]
