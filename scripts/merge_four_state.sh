#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

rtl=${MERGE_RTL:-rtl}
out=${MERGE_BUILD:-build/sim_scripts/merge_four_state}
rm -rf $out
mkdir -p $out

fail() {
  echo "MERGE FOUR STATE FAIL: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"

iverilog -g2012 -o $out/merge.vvp -s mbd_merge_tb $rtl/top/mbd_merge.sv tb/mbd_merge_tb.sv > $out/compile.log 2>&1 \
  || { cat $out/compile.log; fail "iverilog (see $out/compile.log)"; }
timeout 600 vvp -n $out/merge.vvp > $out/run.log 2>&1
status=$?
cat $out/run.log
[ $status -eq 0 ] || fail "vvp exit status $status"
grep -q "^MERGE FOUR STATE PASS$" $out/run.log || fail "see $out/run.log"
grep -q "^ERROR" $out/run.log && fail "see $out/run.log"
echo "MERGE FOUR STATE PASS"
