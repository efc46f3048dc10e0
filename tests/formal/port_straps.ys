# PORT STRAPS
# The partition's functional constraints give paths from its port register
# two cycles (flow/sdc/port_canceller_func.sdc, PORT STRAP). This proof shows
# that the top ties each copy's strap so that, from any state and for any
# inputs, the port register of u_portN holds N after one clock edge: the
# register never changes from the first edge on.
# Run by tests/formal/run.sh, which first reads the SRAM's Liberty and the
# clock gate cell as black boxes and the RTL of design.json's file list (from
# a bad copy too, for its self-test), then this script.
hierarchy -top straiten_nc
proc
flatten
opt_clean
select -assert-count 4 w:u_port?.port
sat -seq 2 -prove-skip 1 -prove u_port0.port 2'd0 -prove u_port1.port 2'd1 -prove u_port2.port 2'd2 -prove u_port3.port 2'd3 -show u_port0.port,u_port1.port,u_port2.port,u_port3.port -verify w:u_port?.port %ci*
