#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

level=${1:-}
source=${2:-}
partition_source=${3:-build/mbd_part/final/mbd_part.odb}
out=${FOUR_STATE_BUILD:-build/sim_scripts/four_state_$level}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_BUILD=$out FLOW_THREADS=${THREADS:-2} TMPDIR=/tmp

fail() {
  echo "FAIL four-state $level: $*"
  exit 1
}

case $level in
  mbd_part) defines= ;;
  mbd_top) defines=FOUR_STATE_TOP ;;
  *) fail "usage: scripts/four_state.sh mbd_part|mbd_top rtl|NETLIST.v|DATABASE.odb [PARTITION_SOURCE]" ;;
esac
[ -n "$source" ] || fail "no source: rtl, a netlist (.v) or a database (.odb)"
rm -rf $out
mkdir -p $out

# CELL MODELS
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
cells=${SIM_CELLS:-build/sim_scripts/kit_cells.v}
if [ ! -s $cells ]; then
  mkdir -p $(dirname $cells)
  reads=
  for vt in R L SL; do
    for lib in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
               SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
      reads="$reads read_liberty -ignore_miss_func $kit/asap7sc7p5t_$lib;"
    done
  done
  yosys -q -p "$reads write_verilog -noattr $cells" > $out/cells.log 2>&1 || fail "yosys cannot read the kit's Liberty (see $out/cells.log)"
fi

# design_files MODULE SOURCE: the files that define MODULE from rtl, a netlist or a database
design_files() {
  local module=$1 from=$2
  case $from in
    rtl)
      python3 -c "import json; print(' '.join(json.load(open('designs/$module.json'))['files']))" || return 1
      ;;
    *.v)
      [ -f "$from" ] || { echo "no netlist $from" >&2; return 1; }
      echo $from
      ;;
    *.odb)
      [ -f "$from" ] || { echo "no database $from" >&2; return 1; }
      SHIFT_DB=$from SHIFT_NETLIST=$out/$module.v FLOW_BLOCK=$module \
        openroad -no_init -no_splash -exit scripts/scan_shift.tcl > $out/${module}_netlist.log 2>&1 && [ -s $out/$module.v ] \
        || { echo "cannot write the netlist of $from (see $out/${module}_netlist.log)" >&2; return 1; }
      echo $out/$module.v
      ;;
    *)
      echo "source '$from' is neither rtl, .v nor .odb" >&2
      return 1
      ;;
  esac
}

files=$(design_files $level $source) || fail "$level source"
if [ $level = mbd_top ] && [ $source != rtl ]; then
  partition_files=$(design_files mbd_part $partition_source) || fail "partition source"
  files="$partition_files $files"
fi

# SIMULATION
sources="$cells tb/clock_gate_model.sv rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_128x64.sv $files tb/four_state_tb.sv"
iverilog -g2012 -o $out/four_state.vvp -s four_state_tb ${defines:+-D$defines} $sources > $out/compile.log 2>&1 \
  || fail "iverilog (see $out/compile.log)"
vvp -n $out/four_state.vvp > $out/run.log 2>&1
cat $out/run.log
tail -5 $out/run.log | grep -q "^FOUR STATE PASS" || fail "see $out/run.log"
echo "four-state $level ($source): PASS"
