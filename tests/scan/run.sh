#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

# The top is left out when only the partition's netlist is given.
partition=${1:?usage: tests/scan/run.sh PARTITION_NETLIST [TOP_NETLIST]}
top=${2:-}
levels="port_canceller${top:+ straiten_nc}"
out=${SCAN_SIM_DIR:-build/scan_sim}
limit=${SCAN_SIM_TIMEOUT:-1800}
mkdir -p "$out"
for netlist in "$partition" $top; do
  [ -f "$netlist" ] || { echo "SCAN SHIFT FAIL: missing netlist $netlist"; exit 1; }
done
status=0

# CHAINS
# The lengths come from the netlists. A chain that the trace rejects gets
# length 0 in its table, which its simulation then fails.
rm -f "$out"/*.chains "$out"/*.trace
python3 tests/scan/trace_chains.py --top port_canceller \
  --out "$out/port_canceller.chains" "$partition" > "$out/port_canceller.trace" || status=1
if [ -n "$top" ]; then
  python3 tests/scan/trace_chains.py --top straiten_nc --block-map u_port:4:4 \
    --out "$out/straiten_nc.chains" "$top" "$partition" > "$out/straiten_nc.trace" || status=1
fi
for level in $levels; do
  grep -v " ok$" "$out/$level.trace" || true
done

# CELL MODELS
# Icarus runs a zero-delay clock tree in delta steps, so a flop clocked a few
# buffers later takes its predecessor's new Q. A run-time copy of the kit's
# models gives each flop 100 ps from clock to Q.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=$out/sg13g2_stdcell_delayed.v
sed 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' "$cells/sg13g2_stdcell.v" > "$models"
for cell in $(grep -oh 'sg13g2_[sd]*df[a-z0-9_]*' "$partition" $top | sort -u); do
  sed -n "/^module $cell /,/^endmodule/p" "$models" | grep -q 'buf #0.1 (Q' \
    || { echo "SCAN SHIFT FAIL: no clock-to-Q delay in the model of $cell"; exit 1; }
done

# SIMULATION
# The two levels run side by side, one Icarus process each.
simulate() {
  local level=$1
  shift
  iverilog -g2012 -DFUNCTIONAL -o "$out/$level.vvp" -s "${level}_shift_tb" \
    tests/scan/scan_shift_check.sv "tests/scan/${level}_shift_tb.sv" "$@" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$models" "$cells/sg13g2_udp.v" > "$out/$level.compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$out/$level.compile.log" | tail -n 20; return 1; }
  timeout "$limit" vvp -n "$out/$level.vvp" +chains="$out/$level.chains" > "$out/$level.log" 2>&1 \
    || echo "SCAN SHIFT FAIL: $level, simulator stopped with status $?" >> "$out/$level.log"
  grep -q "^SCAN SHIFT PASS" "$out/$level.log"
}
rm -f "$out/port_canceller.log" "$out/straiten_nc.log"
simulate port_canceller "$partition" &
partition_job=$!
if [ -n "$top" ]; then
  simulate straiten_nc "$top" "$partition" &
  top_job=$!
  wait $top_job || status=1
fi
wait $partition_job || status=1

# RESULTS
for level in $levels; do
  grep "^SCAN" "$out/$level.log" || true
done
if [ $status -ne 0 ]; then
  echo "SCAN SHIFT FAIL: $levels"
elif [ -z "$top" ]; then
  echo "SCAN SHIFT PASS: port_canceller only, the top was not checked"
else
  echo "SCAN SHIFT PASS: every chain of port_canceller and straiten_nc"
fi
exit $status
