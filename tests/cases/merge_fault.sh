#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# Two faults in copies of the merge, each of which the four-state merge test must catch: the
# arbiter's search index signed again, and tlm_tvalid straight from its register.
mkdir -p build/faults
caught=0
for fault in signed_index valid_register; do
  copy=build/faults/merge_$fault
  rm -rf $copy
  mkdir -p $copy/top
  case $fault in
    signed_index) edit="s/grant + 3'(i)/3'(int'(grant) + i)/g" ;;
    valid_register) edit="s/assign tlm_tvalid = out_valid \&\& rst_n;/assign tlm_tvalid = out_valid;/" ;;
  esac
  sed "$edit" rtl/top/mbd_merge.sv > $copy/top/mbd_merge.sv
  if cmp -s rtl/top/mbd_merge.sv $copy/top/mbd_merge.sv; then
    echo "FAIL merge fault $fault: the edit did not apply"
    exit 1
  fi
  MERGE_RTL=$copy MERGE_BUILD=build/faults/merge_${fault}_sim bash scripts/merge_four_state.sh > $copy.log 2>&1
  if grep -q "^MERGE FOUR STATE PASS" $copy.log || ! grep -q "^ERROR cycle" $copy.log; then
    echo "FAIL merge fault $fault: the test passed or did not run on the faulty RTL (see $copy.log)"
    exit 1
  fi
  grep -m 1 "^ERROR" $copy.log
  echo "merge fault $fault: caught"
done
