include = "signoff/straiten_nc.limits.toml"
design = "design.json"

[files]
synth = "build/straiten_nc/results/ihp-sg13g2/straiten_nc/base/1_2_yosys.v"
odb = "build/straiten_nc/results/ihp-sg13g2/straiten_nc/base/6_final.odb"
gds = "build/straiten_nc/results/ihp-sg13g2/straiten_nc/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "port_canceller"
lef = "build/port_canceller/results/ihp-sg13g2/port_canceller/base/port_canceller.lef"
gds = "build/port_canceller/results/ihp-sg13g2/port_canceller/base/6_final.gds"
lib = { slow = "build/port_canceller/results/ihp-sg13g2/port_canceller/base/port_canceller_slow.lib", typical = "build/port_canceller/results/ihp-sg13g2/port_canceller/base/port_canceller_typ.lib", fast = "build/port_canceller/results/ihp-sg13g2/port_canceller/base/port_canceller_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/straiten_nc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/straiten_nc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
