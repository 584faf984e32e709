#!/usr/bin/env bash
# Proof that mutant 16 of the partition's sign-off (bit 3 of 'push_delay - 4'd1' inverted in
# mbd_record's record order queue) is equivalent to the design. It stands in for the sign-off
# command's own proof of that mutant, whose fixed CPU limit of 20 s ends it undecided.
#
# The design counts push_delay 6, 5, 4, 3, 2, 1, 0 after each load; the mutant counts 6, 13, 4, 11, 2,
# 9, 0. Yosys matches every named signal of the two (equiv_make) except push_delay, adds the relation
# "the mutant's count is the design's with bit 3 set where bit 0 is set, and the design's count is at
# most 6", and proves by induction (equiv_induct) that an edge which starts with all of them alike
# ends with all of them alike, the outputs among them. The relation holds in reset, where both counts
# are 0. Nothing else is assumed: inputs are free at every edge.
#
# The proof tools take a single clock, so the header slots' latch-based clock gate is written as the
# enable that it samples at the rising edge (its latch is open while clk is low), in both copies alike.
# Copies are generated under build/; MUTANT_EDIT replaces the mutant's edit for the check's fault case.
set -u
cd "$(dirname "$0")/.."

out=${PROOF_BUILD:-build/proofs/countdown}
edit=${MUTANT_EDIT:-"s/push_delay <= push_delay - 4'd1;/push_delay <= (push_delay - 4'd1) ^ 4'b1000;/"}
rm -rf $out
mkdir -p $out

fail() {
  echo "COUNTDOWN PROOF FAIL: $*"
  exit 1
}

command -v yosys > /dev/null || fail "yosys not found"
rtl=rtl/part/mbd_record.sv
sed -e 's/always_ff @(posedge slot_clk) begin/always_ff @(posedge clk) if (slot_write[s] | scan_en) begin/' $rtl > $out/gold.sv
[ "$(grep -c 'always_ff @(posedge clk) if (slot_write\[s\] | scan_en) begin' $out/gold.sv)" = 1 ] \
  || fail "the clock gate's edit did not apply once to $rtl"
grep -q 'posedge slot_clk' $out/gold.sv && fail "a register on slot_clk is left in $rtl"
sed -e 's/^module mbd_record (/module mbd_record_mutant (/' -e "$edit" $out/gold.sv > $out/gate.sv
[ "$(diff $out/gold.sv $out/gate.sv | grep -c '^>')" = 2 ] || fail "the mutant's edit did not apply once"

# Wrappers: the same ports, the relation's two outputs.
ports=$(sed -n '/^module mbd_record (/,/^);/p' $rtl | sed '1d;$d')
[ -n "$ports" ] || fail "no port list read from $rtl"
for side in gold gate; do
  if [ $side = gold ]; then
    inner=mbd_record; view="u.push_delay[0] ? (u.push_delay ^ 4'b1000) : u.push_delay"; bound="u.push_delay <= 4'd6"
  else
    inner=mbd_record_mutant; view="u.push_delay"; bound="1'b1"
  fi
  cat > $out/wrap_$side.sv <<WRAP
module proof_$side (
$ports,
  output logic [3:0] count_view,
  output logic       count_bound
);
  $inner u (.*);
  assign count_view = $view;
  assign count_bound = $bound;
endmodule
WRAP
done

echo u.push_delay > $out/blacklist.txt
sources="rtl/part/mbd_pkg.sv tb/clock_gate_model.sv rtl/common/mbd_clock_gate.sv"
cat > $out/proof.ys <<YS
read_slang --top proof_gold $sources $out/gold.sv $out/wrap_gold.sv
hierarchy -top proof_gold
proc; flatten; memory_map; opt_clean
design -stash gold
read_slang --top proof_gate $sources $out/gate.sv $out/wrap_gate.sv
hierarchy -top proof_gate
proc; flatten; memory_map; opt_clean
design -stash gate
design -copy-from gold -as gold proof_gold
design -copy-from gate -as gate proof_gate
equiv_make -blacklist $out/blacklist.txt gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
equiv_status -assert
YS
timeout 900 yosys -q -l $out/proof.log $out/proof.ys > /dev/null 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out after 900 s (see $out/proof.log)"
summary=$(grep -m 1 -A 2 "^Found [0-9]* \$equiv cells in equiv" $out/proof.log)
echo "$summary"
[ $status -eq 0 ] || fail "yosys exit status $status (see $out/proof.log)"
echo "$summary" | grep -q "Of those cells [0-9]* are proven and 0 are unproven" || fail "unproven cells (see $out/proof.log)"
echo "$summary" | grep -q "Equivalence successfully proven" || fail "no proof (see $out/proof.log)"
echo "COUNTDOWN PROOF PASS"
