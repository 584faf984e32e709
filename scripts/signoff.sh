#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export LC_ALL=C.UTF-8
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
THREADS=${THREADS:-8}
STA_THREADS=${STA_THREADS:-2}
OUT=${CHECKS_OUT:-build/checks}
mkdir -p "$OUT"

# Groups named on the command line, or all of them
groups=("$@")
if [ ${#groups[@]} -eq 0 ]; then
  groups=(levels variants flat_timing targets simulation)
fi
wanted() {
  [[ " ${groups[*]} " == *" $1 "* ]]
}

passed=0
failed=0
result() {
  local verdict=$1
  shift
  echo "$verdict $*"
  echo "$verdict $*" >> "$OUT/summary.txt"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}
rm -f "$OUT/summary.txt"

# The macros' sign-off Liberty views, without power groups (the configurations name them).
if ! python3 scripts/macro_power_libs.py build/macro_libs > "$OUT/macro_power_libs.log" 2>&1; then
  result FAIL "macro_power_libs: the macros' sign-off views were not written ($OUT/macro_power_libs.log)"
fi

# The verdict line names the design after the verdict (SIGNOFF PASS mbd_part: 28 passed; ...).
verdict_passes() {
  [[ "$1" =~ ^SIGNOFF\ PASS(\ |$) ]]
}

# run_signoff NAME ARGUMENTS...: one sign-off run, judged by its last line alone
run_signoff() {
  local name=$1
  shift
  signoff run "$@" > "$OUT/signoff_$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(tail -1 "$OUT/signoff_$name.log")
  if [ $status -eq 0 ] && verdict_passes "$verdict"; then
    result PASS "signoff $name: $verdict"
  else
    result FAIL "signoff $name: ${verdict:-no verdict} (exit $status, $OUT/signoff_$name.log)"
  fi
}

# SIGN-OFF OF EACH LEVEL, PARTITION FIRST
# The top's run reads the partition's run, so the order matters.
# With SIGNOFF_RECORD=1 each level's run writes its main figures to runs/signoff.csv (--record), which
# its record check then compares with; the file is committed with the run's record.
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
# The partition's run takes two jobs: an equivalent mutant's proof there has a CPU limit of 20 s,
# which it overran on one draw with 8 of the 15 cores busy and in run closure_clean on four jobs
# (see the README's weaknesses).
if wanted levels; then
  run_signoff mbd_part signoff/mbd_part.toml --out build/signoff/mbd_part -j "${PART_SIGNOFF_JOBS:-2}" "${record[@]}"
  run_signoff mbd_top signoff/mbd_top.toml --out build/signoff/mbd_top -j "$THREADS" "${record[@]}"
fi

# SHIFT VARIANTS
# One entry per variant run: its name, then the arguments of signoff run. A variant changes only the
# workload and the macros' power, so it runs the power and ir checks, and passes on SIGNOFF PARTIAL
# with no check failed.
variants=(
  "mbd_part_shift signoff/mbd_part_shift.toml --only power,ir --out build/signoff/mbd_part_shift -j $THREADS"
  "mbd_top_shift signoff/mbd_top_shift.toml --only power,ir --out build/signoff/mbd_top_shift -j $THREADS"
)
if wanted variants; then
  for entry in "${variants[@]}"; do
    read -r -a words <<< "$entry"
    name=${words[0]}
    signoff run "${words[@]:1}" > "$OUT/signoff_$name.log" 2>&1
    status=$?
    verdict=$(tail -1 "$OUT/signoff_$name.log")
    if [ $status -eq 0 ] && [[ "$verdict" == "SIGNOFF PARTIAL"* ]] && ! grep -q "^FAIL\|^OPEN\|^ERROR" "$OUT/signoff_$name.log"; then
      result PASS "signoff $name: power and ir pass"
    else
      result FAIL "signoff $name: ${verdict:-no verdict} (exit $status, $OUT/signoff_$name.log)"
    fi
  done
fi

# FLAT TIMING
# One sta session per mode and corner. The netlists and parasitics come from the sign-off runs unless
# named otherwise; {CORNER} in a SPEF path stands for SS or FF, {corner} for slow or fast.
TOP_NETLIST=${FLAT_TOP_NETLIST:-build/signoff/mbd_top/layout/final.v}
PART_NETLIST=${FLAT_PART_NETLIST:-build/signoff/mbd_part/layout/final.v}
TOP_SPEF=${FLAT_TOP_SPEF:-"build/signoff/mbd_top/parasitics/{CORNER}.spef"}
PART_SPEF=${FLAT_PART_SPEF:-"build/signoff/mbd_part/parasitics/{CORNER}.spef"}
# The six sessions run FLAT_JOBS at a time, each with its exit status beside its log, and are judged in
# order once all have ended.
FLAT_JOBS=${FLAT_JOBS:-3}
if wanted flat_timing; then
  for mode in func shift capture; do
    for corner in slow fast; do
      tag=$([ $corner = slow ] && echo SS || echo FF)
      folder=$OUT/flat/${mode}_$tag
      mkdir -p "$folder"
      rm -f "$folder/status"
      while [ "$(jobs -rp | wc -l)" -ge "$FLAT_JOBS" ]; do
        wait -n
      done
      (
        SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$folder \
          FLAT_TOP_NETLIST=$TOP_NETLIST FLAT_PART_NETLIST=$PART_NETLIST \
          FLAT_TOP_SPEF=$(echo "$TOP_SPEF" | sed "s/{CORNER}/$tag/g; s/{corner}/$corner/g") \
          FLAT_PART_SPEF=$(echo "$PART_SPEF" | sed "s/{CORNER}/$tag/g; s/{corner}/$corner/g") \
          timeout 3h sta -no_init -no_splash -exit -threads "$STA_THREADS" scripts/flat_timing.tcl > "$folder/flat.log" 2>&1
        echo $? > "$folder/status"
      ) &
    done
  done
  wait
  for mode in func shift capture; do
    for corner in slow fast; do
      tag=$([ $corner = slow ] && echo SS || echo FF)
      folder=$OUT/flat/${mode}_$tag
      status=$(cat "$folder/status" 2>/dev/null || echo "no status")
      misses=$(grep -c "^FAIL flat_timing:" "$folder/flat.log")
      summary=$(grep -E "^(ok  |FAIL) flat_timing: $mode $tag (setup|hold):" "$folder/flat.log" | sed 's/^.*flat_timing: [a-z]* [A-Z]* //' | paste -sd';' - | sed 's/;/; /g')
      if [ "$status" = 0 ] && [ "$misses" -eq 0 ] && grep -q "^flat_timing $mode $tag: all checks passed" "$folder/flat.log"; then
        result PASS "flat_timing $mode $tag: $summary"
      elif ! grep -q "^flat_timing $mode $tag:" "$folder/flat.log"; then
        result FAIL "flat_timing $mode $tag: did not finish (exit $status, $folder/flat.log)"
      else
        first=$(grep -m1 "^FAIL flat_timing:" "$folder/flat.log" | cut -d: -f2-)
        result FAIL "flat_timing $mode $tag: ${summary:-$first}; $misses FAIL lines in $folder/flat.log"
      fi

      # Skew within each shift phase is measured in the same session.
      if [ $mode = shift ]; then
        spreads=$(grep "shift_skew:" "$folder/flat.log" | sed -E 's/^.*(scan_clk_p[0-3]) .* spread ([-0-9.]+) ps.*$/\1 \2 ps/' | paste -sd, - | sed 's/,/, /g')
        if [ "$(grep -c "^ok   shift_skew:" "$folder/flat.log")" -eq 4 ]; then
          result PASS "shift_skew $tag: spread $spreads"
        elif grep -q "^FAIL shift_skew:" "$folder/flat.log"; then
          result FAIL "shift_skew $tag: spread $spreads, over 100 ps or not measured"
        else
          result FAIL "shift_skew $tag: not measured ($folder/flat.log)"
        fi
      fi
    done
  done
fi

# PARTITION VIEWS AGAINST THE ROUTED PARTITION
# The func views that the top is built with, at both corners, port by port against the netlist and
# parasitics that flat timing reads.
PART_VIEWS=${PART_VIEWS:-build/mbd_part/abstract}
if wanted flat_timing; then
  folder=$OUT/check_liberty
  mkdir -p "$folder"
  for corner in slow fast; do
    tag=$([ $corner = slow ] && echo SS || echo FF)
    log=$folder/func_$tag.log
    LIBERTY_MODE=func LIBERTY_CORNER=$corner LIBERTY_OUT=$folder LIBERTY_VIEW=$PART_VIEWS/mbd_part_$corner.lib \
      LIBERTY_NETLIST=$PART_NETLIST LIBERTY_SPEF=$(echo "$PART_SPEF" | sed "s/{CORNER}/$tag/g; s/{corner}/$corner/g") \
      timeout 1h sta -no_init -no_splash -exit -threads "$STA_THREADS" scripts/check_liberty.tcl > "$log" 2>&1
    status=$?
    summary=$(grep -m1 "^check_liberty func $tag: .* compared" "$log" | cut -d: -f2-)
    if [ $status -eq 0 ] && grep -q "^check_liberty func $tag: all ports within tolerance" "$log"; then
      result PASS "check_liberty func $tag:$summary"
    else
      result FAIL "check_liberty func $tag: ${summary:-did not finish} (exit $status, $(grep -c "^FAIL" "$log") FAIL lines in $log)"
    fi
  done
fi

# TARGETS ON EACH LEVEL'S FINAL DATABASE
if wanted targets; then
  for level in mbd_part mbd_top; do
    database_variable=TARGET_DB_$level
    database=${!database_variable:-build/$level/final/$level.odb}
    log=$OUT/targets_$level.log
    FLOW_BLOCK=$level FLOW_BUILD=build/$level FLOW_THREADS=1 TARGET_DB=$database \
      timeout 1h openroad -no_init -no_splash -exit -threads 1 scripts/check_targets.tcl > "$log" 2>&1
    status=$?
    checks="slvt_share hold_buffer_share clock_path_slew"
    if [ $level = mbd_part ]; then
      # Utilization is judged on the frozen netlist of the floorplan database, and the placement's and
      # the routed figures are reported beside it.
      frozen=${TARGET_FROZEN_DB_mbd_part:-build/mbd_part/floorplan/mbd_part.odb}
      placed=${TARGET_PLACED_DB_mbd_part:-build/mbd_part/global_place/mbd_part.odb}
      FLOW_BLOCK=$level FLOW_BUILD=build/$level FLOW_THREADS=1 TARGET_DB=$frozen TARGET_STAGE=frozen \
        timeout 1h openroad -no_init -no_splash -exit -threads 1 scripts/check_targets.tcl > "$OUT/targets_${level}_frozen.log" 2>&1
      line=$(grep -m1 "^FAIL utilization:\|^ok   utilization:" "$OUT/targets_${level}_frozen.log")
      if [[ $line == "ok   "* ]]; then
        result PASS "utilization $level:${line#ok   utilization:}"
      else
        result FAIL "utilization $level: ${line:-no result ($OUT/targets_${level}_frozen.log)}"
      fi
      FLOW_BLOCK=$level FLOW_BUILD=build/$level FLOW_THREADS=1 TARGET_DB=$placed TARGET_STAGE=placement \
        timeout 1h openroad -no_init -no_splash -exit -threads 1 scripts/check_targets.tcl > "$OUT/targets_${level}_placement.log" 2>&1
      line=$(grep -m1 "^ok   utilization:" "$OUT/targets_${level}_placement.log")
      echo "utilization $level placement:${line#ok   utilization:}" | tee -a "$OUT/summary.txt"
      line=$(grep -m1 "^ok   utilization:" "$log")
      echo "utilization $level routed:${line#ok   utilization:}" | tee -a "$OUT/summary.txt"
    fi
    for check in $checks; do
      line=$(grep -m1 "^FAIL $check:" "$log" || grep -m1 "^ok   $check:" "$log")
      # The script exits 1 when any of its checks fails, so a finished run is told by its summary line.
      if [[ $line == "ok   "* ]] && grep -q "^check_targets $level: " "$log"; then
        result PASS "$check $level:${line#ok   $check:}"
      elif [[ $line == FAIL* ]]; then
        result FAIL "$check $level:${line#FAIL $check:}"
      else
        result FAIL "$check $level: no result (exit $status, $log)"
      fi
    done
  done
fi

# CLOCK GROUP BALANCE
# The partition's two group trees must reach their registers within the budget of the specification's
# clock section, in the modes where both groups take one clock, on the routed database and its SPEF.
GROUP_BUDGET_PS=15
if wanted targets; then
  database=${TARGET_DB_mbd_part:-build/mbd_part/final/mbd_part.odb}
  spef=${TARGET_SPEF_mbd_part:-build/mbd_part/final/mbd_part.spef}
  for mode in func capture; do
    log=$OUT/clock_groups_$mode.log
    SIGNOFF_MODE=$mode GROUP_BUDGET_PS=$GROUP_BUDGET_PS TARGET_DB=$database TARGET_SPEF=$spef FLOW_BLOCK=mbd_part \
      timeout 1h openroad -no_init -no_splash -exit -threads 2 scripts/check_clock_groups.tcl > "$log" 2>&1
    status=$?
    for corner in SS FF; do
      line=$(grep -m1 "^ok   clock_groups $mode $corner:\|^FAIL clock_groups $mode" "$log")
      if [ $status -eq 0 ] && [[ $line == "ok   "* ]]; then
        result PASS "${line#ok   }"
      else
        result FAIL "clock_groups $mode $corner: ${line:-no result (exit $status, $log)}"
      fi
    done
  done
fi

# SCAN MAPS, CHAINS AND SIMULATIONS
# One entry per check and level: the check, the level, then a command that exits 0 on a pass. The maps
# are written from the final databases first, since the chain check reads them.
PART_DB=${TARGET_DB_mbd_part:-build/mbd_part/final/mbd_part.odb}
TOP_DB=${TARGET_DB_mbd_top:-build/mbd_top/final/mbd_top.odb}
simulations=(
  "scan_maps mbd_part env SCAN_DB=$PART_DB openroad -no_init -no_splash -exit scripts/scan_maps.tcl"
  "scan_maps mbd_top env SCAN_DB=$TOP_DB openroad -no_init -no_splash -exit scripts/scan_maps.tcl"
  "chain_check mbd_part tclsh scripts/check_chains.tcl scan/mbd_part.chains.txt"
  "chain_check mbd_top tclsh scripts/check_chains.tcl scan/mbd_top.chains.txt"
  "scan_shift_simulation mbd_part bash scripts/scan_shift.sh mbd_part $PART_DB"
  "scan_shift_simulation mbd_top env SHIFT_SIMULATOR=verilator bash scripts/scan_shift.sh mbd_top $TOP_DB $PART_DB"
  "four_state_reset mbd_part bash scripts/four_state.sh mbd_part $PART_DB"
  "four_state_reset mbd_top bash scripts/four_state.sh mbd_top $TOP_DB $PART_DB"
  "saturation mbd_part bash scripts/saturation.sh"
)
if wanted simulation; then
  for entry in "${simulations[@]}"; do
    read -r -a words <<< "$entry"
    check=${words[0]}
    level=${words[1]}
    command=("${words[@]:2}")
    script=
    for word in "${command[@]}"; do
      if [[ $word == scripts/* ]]; then
        script=$word
        break
      fi
    done
    log=$OUT/${check}_$level.log
    if [ ! -f "$script" ]; then
      result FAIL "$check $level: no script ${script:-in '${command[*]}'}"
      continue
    fi
    timeout 3h "${command[@]}" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
      result PASS "$check $level: $script ($log)"
    else
      result FAIL "$check $level: $script exit $status, $(grep -m1 "FAIL\|rror" "$log" | cut -c1-160)"
    fi
  done
fi

# FAULT INPUTS
# Not part of a sign-off run: each own check must fail on its damaged input under tests/cases.
if wanted faults; then
  # On run closure_accept the partition's SIGNOFF PASS line was read as a miss.
  if verdict_passes "SIGNOFF PASS mbd_part: 28 passed; not applicable: levels" && verdict_passes "SIGNOFF PASS" && \
     ! verdict_passes "SIGNOFF OPEN mbd_top (not signed off): 27 passed; open: ir, drc" && \
     ! verdict_passes "SIGNOFF PARTIAL mbd_top (not signed off): 3 passed" && ! verdict_passes "SIGNOFF PASSED"; then
    result PASS "fault signoff verdict: OPEN, PARTIAL and a malformed line fail, PASS lines pass"
  else
    result FAIL "fault signoff verdict: the verdict line is misread"
  fi

  log=$OUT/targets_fault.log
  FLOW_BLOCK=mbd_part FLOW_BUILD=$OUT FLOW_THREADS=1 TARGET_DB=$PART_DB \
    openroad -no_init -no_splash -exit -threads 1 tests/cases/check_targets_fault.tcl > "$OUT/targets_fault_build.log" 2>&1
  FLOW_BLOCK=mbd_part FLOW_BUILD=build/mbd_part FLOW_THREADS=1 TARGET_DB=$OUT/faults/check_targets_fault.odb TARGET_STAGE=frozen \
    TARGET_SDC=tests/cases/clock_path_slew.sdc openroad -no_init -no_splash -exit -threads 1 scripts/check_targets.tcl > "$log" 2>&1
  status=$?
  missed=
  for check in utilization slvt_share hold_buffer_share clock_path_slew; do
    grep -q "^FAIL $check:" "$log" || missed="$missed $check"
  done
  if [ $status -ne 0 ] && [ -z "$missed" ]; then
    result PASS "fault check_targets: $(grep -c "^FAIL" "$log") FAIL lines on tests/cases/check_targets_fault.tcl and tests/cases/clock_path_slew.sdc"
  else
    result FAIL "fault check_targets: exit $status, no FAIL line for:${missed:- (none)} ($log)"
  fi

  log=$OUT/clock_groups_fault.log
  FLOW_BLOCK=mbd_part FLOW_BUILD=$OUT FLOW_THREADS=1 TARGET_DB=$PART_DB \
    openroad -no_init -no_splash -exit -threads 1 tests/cases/clock_groups_fault.tcl > "$OUT/clock_groups_fault_build.log" 2>&1
  SIGNOFF_MODE=func GROUP_BUDGET_PS=$GROUP_BUDGET_PS TARGET_DB=$OUT/faults/clock_groups_fault.odb FLOW_BLOCK=mbd_part \
    TARGET_SPEF=${TARGET_SPEF_mbd_part:-build/mbd_part/final/mbd_part.spef} \
    openroad -no_init -no_splash -exit -threads 1 scripts/check_clock_groups.tcl > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL clock_groups func SS: group medians" "$log"; then
    result PASS "fault clock_groups: $(grep -m1 "^FAIL clock_groups func SS" "$log" | cut -c6-) on tests/cases/clock_groups_fault.tcl"
  else
    result FAIL "fault clock_groups: exit $status, no FAIL line on tests/cases/clock_groups_fault.tcl ($log)"
  fi

  folder=$OUT/flat/fault_shift_FF
  mkdir -p "$folder"
  SIGNOFF_MODE=shift FLAT_CORNER=fast FLAT_OUT=$folder FLAT_SDC=tests/cases/flat_timing_fault.sdc \
    FLAT_TOP_NETLIST=$TOP_NETLIST FLAT_PART_NETLIST=$PART_NETLIST \
    FLAT_TOP_SPEF=$(echo "$TOP_SPEF" | sed "s/{CORNER}/FF/g; s/{corner}/fast/g") \
    FLAT_PART_SPEF=$(echo "$PART_SPEF" | sed "s/{CORNER}/FF/g; s/{corner}/fast/g") \
    timeout 3h sta -no_init -no_splash -exit -threads "$STA_THREADS" scripts/flat_timing.tcl > "$folder/flat.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL flat_timing: shift FF hold:" "$folder/flat.log" && \
     grep -q "^FAIL shift_skew: scan_clk_p1 FF:" "$folder/flat.log" && \
     grep -q "^FAIL scan_window: shift FF scan_clk_p1 output max:" "$folder/flat.log"; then
    result PASS "fault flat_timing: hold, phase 1 skew and phase 1 scan_out window fail on tests/cases/flat_timing_fault.sdc"
  else
    result FAIL "fault flat_timing: exit $status, hold, phase 1 skew or phase 1 scan_out window did not fail ($folder/flat.log)"
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
