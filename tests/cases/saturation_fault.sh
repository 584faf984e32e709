#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# The packet total saturates eight counts early in a copy of the RTL, and the saturation test must
# fail on it.
copy=build/faults/saturation_rtl
rm -rf $copy
mkdir -p build/faults
cp -r rtl $copy
sed -i "s/(total_packets\[p\] != '1)/(total_packets[p] != 32'hFFFF_FFF7)/" $copy/part/mbd_window.sv
if cmp -s rtl/part/mbd_window.sv $copy/part/mbd_window.sv; then
  echo "FAIL saturation fault: the edit did not apply"
  exit 1
fi
if SATURATION_RTL=$copy SATURATION_BUILD=build/faults/saturation bash scripts/saturation.sh > build/faults/saturation.log 2>&1; then
  echo "FAIL saturation fault: the test passed on the faulty RTL"
  exit 1
fi
grep -q "^FAIL saturation" build/faults/saturation.log || { echo "FAIL saturation fault: no failure line"; exit 1; }
grep "packets fffffff7" build/faults/saturation.log | head -1
echo "saturation fault: caught"
