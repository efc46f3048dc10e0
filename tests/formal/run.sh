#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/formal
mkdir -p "$out"

# PROOFS
# Each argument is FILE:TASK of an .sby file here. The default set is the
# engine's slot order and the multiply_valid survivor of complex_mac.
# Anything but PASS fails, a time-out or a missing tool included.
for tool in sby yosys yosys-abc z3; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
proofs=("$@")
[ ${#proofs[@]} -gt 0 ] || proofs=(engine_slots:order mac_multiply_valid:stuck_one)

status=0
for proof in "${proofs[@]}"; do
  file=${proof%%:*}
  task=${proof#*:}
  log=$out/${file}_${task}.log
  if timeout 1800 sby -f -d "$out/${file}_${task}" "tests/formal/$file.sby" "$task" > "$log" 2>&1 \
      && grep -q "DONE (PASS" "$log"; then
    echo "PASS  $proof"
  else
    echo "FAIL  $proof (see $log)"
    grep "summary:" "$log" | tail -n 3 || true
    status=1
  fi
done

# PORT STRAPS
# A yosys proof on the whole RTL (tests/formal/port_straps.ys). It must pass
# on the RTL and fail on a copy in which u_port2's strap is 1.
sram_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
[ -r "$sram_lib" ] || { echo "missing file: $sram_lib"; exit 1; }
strap_proof() {
  local folder=$1 log=$2 files
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  files=$(for f in $files; do printf '%s/%s ' "$folder" "$(basename "$f")"; done)
  timeout 600 yosys -p "read_liberty -lib $sram_lib; read_verilog -sv -lib tests/formal/sg13g2_slgcp_1.sv; read_slang $files --top straiten_nc; script tests/formal/port_straps.ys" > "$log" 2>&1 \
    && grep -q "SAT proof finished - no model found: SUCCESS" "$log"
}
if strap_proof rtl "$out/port_straps.log"; then
  echo "PASS  port_straps"
else
  echo "FAIL  port_straps (see $out/port_straps.log)"
  status=1
fi
bad=$out/port_straps_bad
rm -rf "$bad" && mkdir -p "$bad" && cp rtl/*.sv "$bad/"
grep -q "\.port_id       (2'd2)," "$bad/straiten_nc.sv" || { echo "FAIL  port_straps self-test: u_port2's strap not found"; exit 1; }
sed -i "s/\.port_id       (2'd2),/.port_id       (2'd1),/" "$bad/straiten_nc.sv"
if strap_proof "$bad" "$out/port_straps_bad.log"; then
  echo "FAIL  port_straps self-test: the proof passed with u_port2's strap at 1"
  status=1
elif grep -q "SAT proof finished - model found: FAIL" "$out/port_straps_bad.log"; then
  echo "PASS  port_straps self-test (the proof fails with u_port2's strap at 1)"
else
  echo "FAIL  port_straps self-test: the proof did not run (see $out/port_straps_bad.log)"
  status=1
fi

# ENTRY HAZARDS
# The update engine counts at elaboration every read of a rank-one or tap
# entry that falls before its tone's load or after the next tone's, and
# stops on any. It must elaborate on the RTL and stop on a copy whose last
# UPPER slot comes two cycles early. With no hazard, the same elaboration
# also passes the slot collision count below.
engine_files="straiten_pkg.sv clock_gate.sv interval_delay.sv bit_length.sv result_scaler.sv vector_scale.sv denominator_path.sv reciprocal_unit.sv matrix_normaliser.sv complex_mac.sv complex_multiplier.sv update_engine.sv"
engine_elaborates() {
  local folder=$1 log=$2 files
  files=$(for f in $engine_files; do printf '%s/%s ' "$folder" "$f"; done)
  timeout 600 yosys -p "read_slang $files tests/formal/sg13g2_slgcp_1.sv --top update_engine" > "$log" 2>&1
}
if engine_elaborates rtl "$out/entry_hazards.log"; then
  echo "PASS  entry_hazards"
else
  echo "FAIL  entry_hazards (see $out/entry_hazards.log)"
  status=1
fi
bad=$out/entry_hazards_bad
rm -rf "$bad" && mkdir -p "$bad" && cp rtl/*.sv "$bad/"
grep -q "'{56, 0, UPPER,     0, 2}" "$bad/update_engine.sv" || { echo "FAIL  entry_hazards self-test: the last UPPER slot not found"; exit 1; }
sed -i "s/'{56, 0, UPPER,     0, 2}/'{54, 0, UPPER,     0, 2}/" "$bad/update_engine.sv"
if engine_elaborates "$bad" "$out/entry_hazards_bad.log"; then
  echo "FAIL  entry_hazards self-test: the engine elaborated with the last UPPER slot at 54"
  status=1
elif grep -q "entry reads fall outside" "$out/entry_hazards_bad.log"; then
  echo "PASS  entry_hazards self-test (elaboration stops with the last UPPER slot at 54)"
else
  echo "FAIL  entry_hazards self-test: elaboration failed for another reason (see $out/entry_hazards_bad.log)"
  status=1
fi

# The same elaboration stops on two slots of one unit in one phase of the
# tone interval: a copy moves the first GAIN slot from 39 to 57, the phase
# of slot 9.
bad=$out/slot_collisions_bad
rm -rf "$bad" && mkdir -p "$bad" && cp rtl/*.sv "$bad/"
grep -q "'{39, 0, GAIN,      0, 0}" "$bad/update_engine.sv" || { echo "FAIL  slot_collisions self-test: the first GAIN slot not found"; exit 1; }
sed -i "s/'{39, 0, GAIN,      0, 0}/'{57, 0, GAIN,      0, 0}/" "$bad/update_engine.sv"
if engine_elaborates "$bad" "$out/slot_collisions_bad.log"; then
  echo "FAIL  slot_collisions self-test: the engine elaborated with two slots in one phase"
  status=1
elif grep -q "pairs of slots share a unit" "$out/slot_collisions_bad.log"; then
  echo "PASS  slot_collisions self-test (elaboration stops with the first GAIN slot at 57)"
else
  echo "FAIL  slot_collisions self-test: elaboration failed for another reason (see $out/slot_collisions_bad.log)"
  status=1
fi
exit $status
