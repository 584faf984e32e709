#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export LC_ALL=C.UTF-8
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
THREADS=${THREADS:-2}
VIEWS=${VIEWS_OUT:-build/views}
WORK=$VIEWS/work
OPENROAD="openroad -no_init -no_splash -exit -threads $THREADS"
STA="sta -no_init -no_splash -exit -threads $THREADS"
rm -rf "$VIEWS"
mkdir -p "$WORK"

# step NAME COMMAND...: one step with its log and run time; the first failure ends the build
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$WORK/$name.log" 2>&1; then
    echo "done $name ($((SECONDS - start)) s)" | tee -a "$WORK/summary.txt"
  else
    echo "FAIL $name ($((SECONDS - start)) s, $WORK/$name.log)" | tee -a "$WORK/summary.txt"
    tail -20 "$WORK/$name.log"
    exit 1
  fi
}

# FINAL DATABASES
# The views are written from the final databases as they stand; the flow builds them (make gds, and for
# the top the partition's abstract).
for block in mbd_part mbd_top; do
  for file in odb gds spef; do
    if [ ! -f build/$block/final/$block.$file ]; then
      echo "FAIL views: build/$block/final/$block.$file is missing (make gds BLOCK=$block)"
      exit 1
    fi
  done
done

# SCAN WINDOWS OF FLAT TIMING
# The top's shift SDC takes its scan port budgets at the pins from flat timing in shift at both corners
# (scripts/signoff.sh, group flat_timing), which must have timed these databases.
SCAN_WINDOWS=${VIEWS_SCAN_WINDOWS:-"build/checks/flat/shift_SS/scan_windows.txt build/checks/flat/shift_FF/scan_windows.txt"}
for table in $SCAN_WINDOWS; do
  if [ ! -f "$table" ]; then
    echo "FAIL views: $table is missing (flat timing in shift, scripts/signoff.sh flat_timing)"
    exit 1
  fi
  if [ "$table" -ot build/mbd_top/final/mbd_top.odb ] || [ "$table" -ot build/mbd_part/final/mbd_part.odb ]; then
    echo "FAIL views: $table is older than the final databases (flat timing in shift, scripts/signoff.sh flat_timing)"
    exit 1
  fi
done

for block in mbd_part mbd_top; do
  out=$VIEWS/$block
  mkdir -p "$out" "$WORK/$block"
  export FLOW_BLOCK=$block FLOW_BUILD=build/$block FLOW_THREADS=$THREADS

  # LAYOUT AND PARASITICS
  # The kit has one set of extraction rules, so the SS and FF parasitics are the same extraction.
  step ${block}_layout cp build/$block/final/$block.gds "$out/"
  for tag in SS FF; do
    step ${block}_spef_$tag cp build/$block/final/$block.spef "$out/${block}_$tag.spef"
  done

  # TIMING VIEWS, ONE SESSION A CORNER AND MODE
  # The LEF comes with the first of them. At the top each partition is timed by its own view of the same
  # mode and corner.
  for mode in func shift capture; do
    for corner in slow fast; do
      step ${block}_liberty_${mode}_$corner env SIGNOFF_MODE=$mode FLOW_CORNER=$corner FLOW_ABSTRACT_STAGE=final \
        FLOW_VIEWS_OUT=$out FLOW_VIEWS_WORK=$WORK/$block FLOW_PARTITION_VIEWS=$VIEWS/mbd_part \
        $OPENROAD flow/lib/abstract.tcl
    done
  done

  # NETLIST AND CONSTRAINTS BY MODE
  # Each SDC is checked in a fresh sta session with the netlist and the views of each corner.
  # The top's shift SDC is also timed with its SPEF and the partitions' views at each corner, and must
  # time clean.
  for mode in func shift capture; do
    windows=()
    if [ $block = mbd_top ] && [ $mode = shift ]; then
      windows=(FLOW_SCAN_WINDOWS="$SCAN_WINDOWS")
    fi
    step ${block}_sdc_$mode env SIGNOFF_MODE=$mode FLOW_VIEWS_OUT=$out "${windows[@]}" $OPENROAD flow/lib/views.tcl
  done
  for mode in func shift capture; do
    for tag in SS FF; do
      partition_view=
      spef=
      if [ $block = mbd_top ]; then
        partition_view=$VIEWS/mbd_part/mbd_part_${mode}_$tag.lib
        if [ $mode = shift ]; then
          spef=$out/${block}_$tag.spef
        fi
      fi
      step ${block}_sdc_read_${mode}_$tag env SDC_CORNER=$tag SDC_DESIGN=$block SDC_FILE=$out/${block}_$mode.sdc \
        SDC_VIEWS="$partition_view" SDC_NETLIST=$out/$block.v SDC_SPEF="$spef" $STA scripts/check_sdc.tcl
      grep "^check_sdc .*worst slack" "$WORK/${block}_sdc_read_${mode}_$tag.log" | tee -a "$WORK/summary.txt"
    done
  done
done

# CHAIN AND PHASE MAPS
# The top's map reads the partition's.
step scan_maps_mbd_part env SCAN_DB=build/mbd_part/final/mbd_part.odb SCAN_OUT=$VIEWS/mbd_part \
  $OPENROAD scripts/scan_maps.tcl
step scan_maps_mbd_top env SCAN_DB=build/mbd_top/final/mbd_top.odb SCAN_OUT=$VIEWS/mbd_top \
  SCAN_PARTITION_MAP=$VIEWS/mbd_part/mbd_part.chains.txt $OPENROAD scripts/scan_maps.tcl

# IR MAPS AND DATA
# The maps are those of the run records, from the sign-off runs of each level and its shift variant.
step ir_pictures env IR_PICTURES_OUT=$WORK/ir ${PYTHON_EXE:-python3} scripts/ir_pictures.py
ir_data=(
  "mbd_part func build/signoff/mbd_part/ir"
  "mbd_part shift build/signoff/mbd_part_shift/ir"
  "mbd_top func build/signoff/mbd_top/ir"
  "mbd_top shift build/signoff/mbd_top_shift/ir"
)
for entry in "${ir_data[@]}"; do
  read -r block mode folder <<< "$entry"
  mkdir -p "$VIEWS/$block/ir"
  step ir_${block}_$mode cp "$WORK/ir/ir_${block}_$mode.png" "$folder/VDD.voltage.csv" "$folder/VSS.voltage.csv" \
    "$VIEWS/$block/ir/"
  for net in VDD VSS; do
    mv "$VIEWS/$block/ir/$net.voltage.csv" "$VIEWS/$block/ir/${mode}_$net.voltage.csv"
  done
done

# PARTITION VIEWS AGAINST THE ROUTED NETLIST
for mode in func shift capture; do
  for corner in slow fast; do
    tag=$([ $corner = slow ] && echo SS || echo FF)
    step check_liberty_${mode}_$tag env LIBERTY_MODE=$mode LIBERTY_CORNER=$corner LIBERTY_OUT=$WORK/check_liberty \
      LIBERTY_VIEW=$VIEWS/mbd_part/mbd_part_${mode}_$tag.lib LIBERTY_NETLIST=$VIEWS/mbd_part/mbd_part.v \
      LIBERTY_SPEF=$VIEWS/mbd_part/mbd_part_$tag.spef $STA scripts/check_liberty.tcl
    grep "^check_liberty.*compared" "$WORK/check_liberty_${mode}_$tag.log" | tee -a "$WORK/summary.txt"
  done
done

echo "views: $VIEWS/mbd_part and $VIEWS/mbd_top written in $SECONDS s"
