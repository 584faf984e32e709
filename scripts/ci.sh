#!/usr/bin/env bash
# Runs every CI step, counts passes and failures, and ends with the summary line.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export LC_ALL=C.UTF-8
THREADS=${THREADS:-8}
LOGS=build/ci
mkdir -p $LOGS
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -30 "$LOGS/$name.log"
  fi
}

# A partial sign-off run passes only when it ends on SIGNOFF PARTIAL.
signoff_partial() {
  local log=$1
  shift
  signoff run "$@" -j "$THREADS" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && tail -1 "$log" | grep -q "^SIGNOFF PARTIAL"
}

# FUNCTION
step part_bench signoff_partial $LOGS/part_bench.out signoff/mbd_part.toml --only lock,design,bench,mutants --out build/signoff/ci_part_bench
step top_bench signoff_partial $LOGS/top_bench.out signoff/mbd_top.toml --only lock,design,bench,mutants --out build/signoff/ci_top_bench

# GENERATED FILES
step hash_package make hash-check

# PARTITION FLOW THROUGH GLOBAL PLACEMENT
step part_flow make -f flow/Makefile BLOCK=mbd_part THREADS=$THREADS ci

# CONSTRAINTS BEFORE ROUTING
step part_early signoff_partial $LOGS/part_early.out signoff/mbd_part.toml --early build/mbd_part/ci/global_place/mbd_part.odb --out build/signoff/ci_part_early
step top_synth make -f flow/Makefile BLOCK=mbd_top THREADS=$THREADS BUILD=build/mbd_top/ci synth
step top_early signoff_partial $LOGS/top_early.out signoff/mbd_top.toml --early build/mbd_top/ci/synth/mbd_top.v --out build/signoff/ci_top_early

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
