include = "signoff/port_canceller.limits.toml"
design = "designs/port_canceller.json"


# The flow variant that holds the final layout: the last round of the timing
# ECO. The netlist of synthesis is the base variant's.
[vars]
variant = "eco"

[files]
synth = "build/port_canceller/results/ihp-sg13g2/port_canceller/base/1_2_yosys.v"
odb = "build/port_canceller/results/ihp-sg13g2/port_canceller/$variant/6_final.odb"
gds = "build/port_canceller/results/ihp-sg13g2/port_canceller/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/port_canceller_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/port_canceller_shift.sdc"]

# The symbol marker is in the plan's partition port list, but the top carries
# it to the output itself, so the partition reads it nowhere.
[[allow]]
what = "unread_input"
names = ["bc_symbol"]
reason = "kept for the plan's port list; the top returns the symbol marker without the partition"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# PORT BUDGETS
# Each partition port meets a spine register under the pin group; the
# derivation and the one revision from the flat run are in doc/physical.rst
# (Port budgets). The first entry holds the loosest group, the others tighten.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.4, 2.5]
output_ns = [-0.1, 2.7]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = "clean_*"
modes = ["func"]
output_ns = [-0.3, 2.7]

[[timing.port]]
name = "init_busy"
modes = ["func"]
output_ns = [-0.3, 2.7]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.5, 5.3]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [-0.5, 5.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.1, 5.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.4, 18.0]
output_ns = [-0.1, 22.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = "clean_*"
modes = ["shift"]
output_ns = [-0.3, 22.0]

[[timing.port]]
name = "init_busy"
modes = ["shift"]
output_ns = [-0.3, 22.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.5, 18.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [-0.5, 18.0]

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "result_scaler"
text = ["if (shift < -8'sd11) begin"]
reason = "the scalers get only sw = sx + E + 12 - su, sp = sx + E + 25 - 2 su and 16; with 16-bit M and r every part of U is below 5 * 2^30, so su <= 18, and with sx >= 0 and E >= 0 no shift is below -11"

[[coverage.exclude]]
module = "matrix_normaliser"
text = ["if (headroom < 6'(needed)) begin"]
reason = "63 - E limits the shift only when E >= 49 and the largest diagonal entry is below 2^(E-49); from E = 39 on a rank-one term is below 16 LSB, so the diagonal falls only in a collapse to 0 at E <= 38, which leaves E <= 53 with every entry at the floor F >= 16 and a shift of at most 10"
