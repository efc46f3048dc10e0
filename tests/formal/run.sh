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
exit $status
