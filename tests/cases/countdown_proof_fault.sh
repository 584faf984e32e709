#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# A mutant that is not equivalent, which the countdown proof must refuse: bit 2 inverted instead of
# bit 3, so that the count runs 6, 1, 0 and the first record is pushed four edges early.
log=build/faults/countdown_proof.log
mkdir -p build/faults
MUTANT_EDIT="s/push_delay <= push_delay - 4'd1;/push_delay <= (push_delay - 4'd1) ^ 4'b0100;/" \
  PROOF_BUILD=build/faults/countdown_proof bash scripts/countdown_proof.sh > $log 2>&1
cat $log
if grep -q "^COUNTDOWN PROOF PASS" $log || ! grep -q "unproven cells\|yosys exit status" $log; then
  echo "FAIL countdown proof fault: the proof passed or did not run on a mutant that is not equivalent"
  exit 1
fi
echo "countdown proof fault: refused"
