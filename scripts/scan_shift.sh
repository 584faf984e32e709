#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

level=${1:-}
database=${2:-}
partition_database=${3:-build/mbd_part/final/mbd_part.odb}
map=${SHIFT_MAP:-scan/$level.chains.txt}
out=${SHIFT_BUILD:-build/sim_scripts/scan_shift_$level}
simulator=${SHIFT_SIMULATOR:-icarus}
seed=${SHIFT_SEED:-1}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_BLOCK=$level FLOW_BUILD=$out FLOW_THREADS=${THREADS:-2} TMPDIR=/tmp

fail() {
  echo "FAIL scan shift $level: $*"
  exit 1
}

case $level in
  mbd_part) defines= ;;
  mbd_top) defines=SCAN_TOP ;;
  *) fail "usage: scripts/scan_shift.sh mbd_part|mbd_top DATABASE.odb [PARTITION_DATABASE.odb]" ;;
esac
[ -f "$database" ] || fail "no database '$database'"
[ -f "$map" ] || fail "no chain map '$map'"
mkdir -p $out

# CELL MODELS
# Function is the same at every corner, so the slow corner's Liberty gives the models.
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

# NETLISTS
netlists=$out/$level.v
SHIFT_DB=$database SHIFT_NETLIST=$out/$level.v openroad -no_init -no_splash -exit scripts/scan_shift.tcl > $out/netlist.log 2>&1 \
  && [ -s $out/$level.v ] || fail "cannot write the netlist of $database (see $out/netlist.log)"
if [ $level = mbd_top ]; then
  [ -f "$partition_database" ] || fail "no partition database '$partition_database'"
  SHIFT_DB=$partition_database SHIFT_NETLIST=$out/mbd_part.v FLOW_BLOCK=mbd_part \
    openroad -no_init -no_splash -exit scripts/scan_shift.tcl > $out/partition_netlist.log 2>&1 \
    && [ -s $out/mbd_part.v ] || fail "cannot write the netlist of $partition_database (see $out/partition_netlist.log)"
  netlists="$netlists $out/mbd_part.v"
fi

# CHAIN TABLE
# chain, registers, inverting, phase (scan_clk_a 0, scan_clk_b 1, scan_clk_pN N)
awk -F'\t' -v level=$level '
  $1 == "design" && $2 != level { print "map of " $2 > "/dev/stderr"; bad = 1 }
  $1 == "chain" {
    clock = $9
    if (clock == "scan_clk_a") phase = 0
    else if (clock == "scan_clk_b") phase = 1
    else if (clock ~ /^scan_clk_p[0-3]$/) phase = substr(clock, 11)
    else { print "chain " $2 " on clock " clock > "/dev/stderr"; bad = 1 }
    print $2, $5, $7, phase
  }
  END { exit bad }' $map > $out/chains.txt 2> $out/chains.err || fail "chain map $map: $(cat $out/chains.err)"
[ -s $out/chains.txt ] || fail "no chains in $map"
head -1 $map | grep -q "SCAN_DB=$database " || echo "note: $map was made from another database: $(head -1 $map)"

# SIMULATION
sources="$cells tb/clock_gate_model.sv rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_128x64.sv $netlists tb/scan_shift_tb.sv"
rm -rf $out/scan_shift.vvp $out/obj $out/run.log
case $simulator in
  icarus)
    iverilog -g2012 -o $out/scan_shift.vvp -s scan_shift_tb ${defines:+-D$defines} $sources > $out/compile.log 2>&1 \
      || fail "iverilog (see $out/compile.log)"
    vvp -n $out/scan_shift.vvp +chains=$out/chains.txt +seed=$seed > $out/run.log 2>&1
    ;;
  verilator)
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 -j ${THREADS:-2} --top-module scan_shift_tb \
      ${defines:+-D$defines} -Mdir $out/obj $sources > $out/compile.log 2>&1 || fail "verilator (see $out/compile.log)"
    $out/obj/Vscan_shift_tb +chains=$out/chains.txt +seed=$seed > $out/run.log 2>&1
    ;;
  *) fail "simulator '$simulator' is neither icarus nor verilator" ;;
esac

cat $out/run.log
status=0
logs=$out/netlist.log
[ $level = mbd_top ] && logs="$logs $out/partition_netlist.log"
if grep -h "^FAIL" $logs; then
  echo "FAIL scan shift $level: the netlist written from the database is wrong (see $out/netlist.log)"
  status=1
fi
if ! tail -5 $out/run.log | grep -q "^SCAN SHIFT PASS"; then
  echo "FAIL scan shift $level: see $out/run.log"
  status=1
fi
[ $status -eq 0 ] && echo "scan shift $level: PASS"
exit $status
