#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${LIBERTY_FAULT_OUT:-build/faults/check_liberty}
netlist=${LIBERTY_NETLIST:-build/mbd_part/final/mbd_part.v}
spef=${LIBERTY_SPEF:-build/mbd_part/final/mbd_part.spef}
rm -rf "$out"
mkdir -p "$out"

# VIEW OF THE CLOCK TREE DATABASE
# Written the way the flow writes the abstract, but from the clock tree stage, before hold repair,
# routing and extraction, as a top that starts early would take it.
SIGNOFF_MODE=func FLOW_CORNER=slow FLOW_ABSTRACT_STAGE=cts FLOW_VIEWS_OUT=$out FLOW_VIEWS_WORK=$out \
  FLOW_BLOCK=mbd_part FLOW_BUILD=build/mbd_part FLOW_THREADS=1 \
  openroad -no_init -no_splash -exit -threads 1 flow/lib/abstract.tcl > "$out/abstract.log" 2>&1 || {
  echo "FAIL check_liberty fault: no view from build/mbd_part/cts/mbd_part.odb ($out/abstract.log)"
  exit 1
}

# The check must fail on port timing, not on its inputs.
LIBERTY_MODE=func LIBERTY_CORNER=slow LIBERTY_OUT=$out LIBERTY_VIEW=$out/mbd_part_func_SS.lib \
  LIBERTY_NETLIST=$netlist LIBERTY_SPEF=$spef \
  sta -no_init -no_splash -exit -threads 1 scripts/check_liberty.tcl > "$out/check_liberty.log" 2>&1
status=$?
grep "^check_liberty" "$out/check_liberty.log"
misses=$(grep -c "^FAIL check_liberty: func SS .* ps apart$" "$out/check_liberty.log")
if [ $status -ne 0 ] && [ "$misses" -gt 0 ]; then
  echo "PASS check_liberty fault: $misses port slacks off on the clock tree database's view"
else
  echo "FAIL check_liberty fault: the check did not fail on port slacks (exit $status, $out/check_liberty.log)"
  exit 1
fi
