#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
out=${IR_FAULT_OUT:-build/faults/ir_spread}
report=${IR_PARTITION_REPORT:-build/signoff/mbd_part/report.json}
mkdir -p "$out"

# PARTITION POWER TIMES TEN
python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] *= 10
json.dump(report, open(sys.argv[2], "w"), indent=1)
' "$report" "$out/report.json" || { echo "FAIL ir_spread fault: cannot read $report"; exit 1; }

IR_PARTITION_REPORT=$out/report.json IR_OUT=$out \
  openroad -no_init -no_splash -exit -threads "${THREADS:-3}" scripts/ir_spread.tcl > "$out/ir_spread.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) ir_spread|^ir_spread:" "$out/ir_spread.log"

# The check must fail on the drop of both nets, not on its inputs.
if [ $status -ne 0 ] && [ "$(grep -c '^FAIL ir_spread V[DS][DS] [0-9.]*% at' "$out/ir_spread.log")" -eq 2 ]; then
  echo "PASS ir_spread fault: the check fails with ten times the partition power"
else
  echo "FAIL ir_spread fault: the check did not fail on both nets (exit $status, $out/ir_spread.log)"
  exit 1
fi
