source [file join $::env(COMMON_DIR) clock_gate_copies.tcl]

# Only the root's tree is built. Every gated net is one group behind its
# gate's buffer.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $::env(CLOCK_PORT)]]
