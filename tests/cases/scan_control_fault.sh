#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
out=${FAULT_BUILD:-build/faults/scan_control}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf $out
mkdir -p $out

fail() {
  echo "FAIL scan control fault: $*"
  exit 1
}

# CELL MODELS
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
yosys -q -p "read_liberty -ignore_miss_func $kit/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz; \
  read_liberty -ignore_miss_func $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz; write_verilog -noattr $out/cells.v" \
  > $out/cells.log 2>&1 || fail "yosys cannot read the kit's Liberty (see $out/cells.log)"

# BENCHES
caught=0
for level in mbd_part mbd_top; do
  files=$(python3 -c "import json; d = json.load(open('designs/$level.json')); print(' '.join(d['files'] + d['bench']['files']))") \
    || fail "designs/$level.json"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j ${THREADS:-2} \
    --top-module ${level}_tb -Mdir $out/$level $out/cells.v tb/clock_gate_model.sv \
    rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_128x64.sv $files > $out/$level.build.log 2>&1 \
    || fail "verilator $level (see $out/$level.build.log)"

  # Each fault breaks one part of the rule once, so the run must fail on that check. The partition's
  # scan clocks and clk run in its functional runs, and clk is held low in the capture of +test=ports.
  # The top's scan clocks run only in capture, where clk and pclk are held low. The spacing faults
  # move one change or one clock edge of the shift run to within 2.5 ns of the other.
  spacing="scan_en_after_fall:shift scan_en_before_rise:shift test_mode_after_clk:shift test_mode_before_clk:shift"
  case $level in
    mbd_part) faults="scan_en:cfgtiming test_mode:cfgtiming test_mode_clk:cfgtiming clk_test_mode:ports $spacing" ;;
    mbd_top) faults="scan_en:capture test_mode:capture clk_test_mode:capture pclk_test_mode:capture
                     test_mode_clk:workload test_mode_pclk:workload $spacing
                     test_mode_after_pclk:shift test_mode_before_pclk:shift" ;;
  esac
  for entry in $faults; do
    fault=${entry%%:*}
    test="+test=${entry#*:}"
    [ $level = mbd_part ] && test="$test +seed=1"
    case $fault in
      scan_en|test_mode) message="$fault changed at .* while a scan clock is high" ;;
      test_mode_clk) message="test_mode changed at .* while clk is high" ;;
      test_mode_pclk) message="test_mode changed at .* while pclk is high" ;;
      clk_test_mode) message=": clk rose at .* while test_mode is high" ;;
      pclk_test_mode) message=": pclk rose at .* while test_mode is high" ;;
      scan_en_after_fall) message="scan_en changed at .* ns, 1.000 ns after a scan clock fell" ;;
      scan_en_before_rise) message="a scan clock rose at .* ns, 1.000 ns after scan_en or test_mode changed" ;;
      test_mode_after_clk) message="test_mode changed at .* ns, 1.000 ns after clk fell" ;;
      test_mode_before_clk) message=": clk rose at .* ns, .* ns after test_mode changed" ;;
      test_mode_after_pclk) message="test_mode changed at .* ns, 1.000 ns after pclk fell" ;;
      test_mode_before_pclk) message=": pclk rose at .* ns, 1.000 ns after test_mode changed" ;;
    esac
    log=$out/$level.$fault.log
    $out/$level/V${level}_tb $test +fault=$fault +period_ns=0.941 > $log 2>&1
    if grep -q "$message" $log && ! grep -q "^BENCH PASS" $log; then
      echo "caught $level $fault: $(grep -m1 "$message" $log)"
      caught=$((caught + 1))
    else
      echo "FAIL scan control fault: $level $fault not caught (see $log)"
    fi
  done
done
[ $caught -eq 20 ] || exit 1
echo "scan control fault: PASS"
