include = "signoff/straiten_nc.limits.toml"
design = "design.json"
# The DRC of the merged GDS ran 52 minutes without a result in run R09.
patience = 3


# The flow variant that holds the final layout: the last round of the timing
# ECO, at both levels. The netlist of synthesis is the base variant's.
[vars]
variant = "eco"
partition_variant = "eco"
synth_variant = "base"

[files]
synth = "build/straiten_nc/results/ihp-sg13g2/straiten_nc/$synth_variant/1_2_yosys.v"
odb = "build/straiten_nc/results/ihp-sg13g2/straiten_nc/$variant/6_final.odb"
gds = "build/straiten_nc/results/ihp-sg13g2/straiten_nc/$variant/6_final.gds"

# The kit's extra rules are left out, as sign-off's release leaves them out
# above 10,000 cells. With them, the merged GDS's DRC had not finished its
# front-end and latch-up parts, both read flat, after 83 minutes (run R11)
# and 2 hours 25 minutes (run R13); what their other parts found is listed
# in the README's open items. The partition's own runs keep them.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "port_canceller"
lef = "build/port_canceller/results/ihp-sg13g2/port_canceller/$partition_variant/port_canceller.lef"
gds = "build/port_canceller/results/ihp-sg13g2/port_canceller/$partition_variant/6_final.gds"
lib = { slow = "build/port_canceller/results/ihp-sg13g2/port_canceller/$partition_variant/port_canceller_slow.lib", typical = "build/port_canceller/results/ihp-sg13g2/port_canceller/$partition_variant/port_canceller_typ.lib", fast = "build/port_canceller/results/ihp-sg13g2/port_canceller/$partition_variant/port_canceller_fast.lib" }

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

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "result_scaler"
text = ["if (shift < -8'sd11) begin"]
reason = "the scalers get only sw = sx + E + 12 - su, sp = sx + E + 25 - 2 su and 16; with 16-bit M and r every part of U is below 5 * 2^30, so su <= 18, and with sx >= 0 and E >= 0 no shift is below -11"

[[coverage.exclude]]
module = "matrix_normaliser"
text = ["if (headroom < 6'(needed)) begin"]
reason = "63 - E limits the shift only when E >= 49 and the largest diagonal entry is below 2^(E-49); from E = 39 on a rank-one term is below 16 LSB, so the diagonal falls only in a collapse to 0 at E <= 38, which leaves E <= 53 with every entry at the floor F >= 16 and a shift of at most 10"
