#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# The burst totals saturate at 2^32 - 1 packets and 2^48 - 1 bytes, which no run through the ports
# reaches in reasonable time. tb/mbd_part_saturation_tb.sv preloads them through the RTL's hierarchy,
# so this test runs on the RTL alone, outside sign-off. SATURATION_RTL names another copy of rtl/.
rtl=${SATURATION_RTL:-rtl}
out=${SATURATION_BUILD:-build/sim_scripts/saturation}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp

fail() {
  echo "FAIL saturation: $*"
  exit 1
}

rm -rf $out
mkdir -p $out

# CELL MODELS
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
cells=$out/cells.v
yosys -q -p "read_liberty -ignore_miss_func $kit/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz; \
  read_liberty -ignore_miss_func $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz; write_verilog -noattr $cells" \
  > $out/cells.log 2>&1 || fail "yosys cannot read the kit's Liberty (see $out/cells.log)"

# BUILD AND RUN
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/mbd_part.json'))['files']))") || fail "designs/mbd_part.json"
sources=
for file in $files; do
  sources="$sources $rtl/${file#rtl/}"
done
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
  --top-module mbd_part_saturation_tb --Mdir $out/obj -o bench -j 2 \
  $cells tb/clock_gate_model.sv rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_128x64.sv $sources \
  tb/mbd_part_saturation_tb.sv > $out/build.log 2>&1 || fail "verilator (see $out/build.log)"
$out/obj/bench > $out/run.log 2>&1
status=$?
cat $out/run.log
grep -vq "^- " $out/run.log || fail "no output (see $out/run.log)"
[ $status -eq 0 ] && [ "$(grep -v "^- " $out/run.log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $out/run.log \
  || fail "see $out/run.log"
echo "saturation ($rtl): PASS"
