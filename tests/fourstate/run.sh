#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/fourstate
mkdir -p "$out"

# NETLISTS
# The synthesized levels, with the kit's cell and SRAM models. Arguments go
# to the simulation, such as +skip_reset.
top=build/straiten_nc/results/ihp-sg13g2/straiten_nc/base/1_2_yosys.v
partition=build/port_canceller/results/ihp-sg13g2/port_canceller/base/1_2_yosys.v
for netlist in "$top" "$partition"; do
  [ -f "$netlist" ] || { echo "missing netlist $netlist (make synth-straiten_nc)"; exit 1; }
done
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
iverilog -g2012 -DFUNCTIONAL -o "$out/fourstate.vvp" -s fourstate_tb \
  tests/fourstate/fourstate_tb.sv "$top" "$partition" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$out/compile.log" | tail -n 20; exit 1; }
vvp -n "$out/fourstate.vvp" "$@" > "$out/run.log" 2>&1 || true
tail -n 8 "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
