#!/usr/bin/env bash
# Runs every CI step, counts passes and failures, and ends with the summary line.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export LC_ALL=C.UTF-8
LOGS=build/ci
rm -rf $LOGS
mkdir -p $LOGS

# step NAME COMMAND...: runs one step and leaves PASS or FAIL in NAME.status
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > "$LOGS/$name.status"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" > "$LOGS/$name.status"
  fi
}

# A partial sign-off run passes only when it ends on SIGNOFF PARTIAL.
partial() {
  local out=$1
  shift
  signoff run "$@" --out build/signoff/$out > $LOGS/$out.out 2>&1
  local status=$?
  cat $LOGS/$out.out
  [ $status -eq 0 ] && tail -1 $LOGS/$out.out | grep -q "^SIGNOFF PARTIAL"
}

# THE MACROS' SIGN-OFF LIBERTY VIEWS
# The sign-off configurations name the kit's macro views without power groups, written here.
step macro_libs python3 scripts/macro_power_libs.py build/macro_libs

# FUNCTION OF THE PARTITION
# It runs alone, on two jobs. One equivalent mutant's proof has a CPU limit of 20 s, and on the
# netlist of one draw it needed 20.5 s with 8 busy cores and 25 to 29 s with all 15 busy, so that
# the mutant counted as a survivor.
step part_bench partial ci_part_bench signoff/mbd_part.toml --only lock,design,bench,mutants,coverage -j 2

# The other two groups share the machine's 15 cores: the top's bench with its mutants and coverage,
# and the flow.

# FUNCTION OF THE TOP
step top_bench partial ci_top_bench signoff/mbd_top.toml --only lock,design,bench,mutants,coverage -j 6 &

# FOUR-STATE MERGE, MUTANT 16'S PROOF, GENERATED FILES, BURST TOTALS' SATURATION, PARTITION FLOW THROUGH GLOBAL PLACEMENT, CONSTRAINTS
# BEFORE ROUTING
(
  step merge_four_state bash scripts/merge_four_state.sh
  step merge_fault bash tests/cases/merge_fault.sh
  step countdown_proof bash scripts/countdown_proof.sh
  step countdown_proof_fault bash tests/cases/countdown_proof_fault.sh
  step hash_package make hash-check
  step saturation bash scripts/saturation.sh
  step saturation_fault bash tests/cases/saturation_fault.sh
  step part_flow make -f flow/Makefile BLOCK=mbd_part THREADS=4 ci
  step part_early partial ci_part_early signoff/mbd_part.toml --early build/mbd_part/ci/global_place/mbd_part.odb -j 4
  step top_synth make -f flow/Makefile BLOCK=mbd_top THREADS=4 BUILD=build/mbd_top/ci synth
  step top_early partial ci_top_early signoff/mbd_top.toml --early build/mbd_top/ci/synth/mbd_top.v -j 4
) &

wait

passed=0
failed=0
for name in macro_libs part_bench top_bench merge_four_state merge_fault countdown_proof countdown_proof_fault hash_package saturation saturation_fault part_flow part_early top_synth top_early; do
  if [ -f $LOGS/$name.status ]; then
    cat $LOGS/$name.status
  else
    echo "FAIL $name (did not run)" > $LOGS/$name.status
    cat $LOGS/$name.status
  fi
  if grep -q "^PASS" $LOGS/$name.status; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -30 $LOGS/$name.log
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
