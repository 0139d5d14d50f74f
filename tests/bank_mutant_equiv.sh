#!/bin/sh
# Sequential equivalence of the bank pipeline with survivor 3 or 15 applied
# usage: tests/bank_mutant_equiv.sh NUMBER OUT_DIR [DEPTH]

set -eu

number=$1
out=$2
depth=${3:-8}

# Model each clock gate as the register enable that it gives, in both copies alike. Test mode is held
# at 0, as in the mutation check, because it forces every gate on.
rm -rf "$out/gold" "$out/gate"
mkdir -p "$out/gold" "$out/gate"
for side in gold gate; do
  cp rtl/bank/syg_bank_pipe.sv rtl/bank/syg_bank_choose.sv rtl/bank/syg_bank_match.sv \
     rtl/bank/syg_bank_lane.sv rtl/bank/syg_bank_sweep.sv "$out/$side/"
  sed -i -e 's/always_ff @(posedge p2_clk) begin/always_ff @(posedge clk) if (p1_valid) begin/' \
         -e 's/always_ff @(posedge p3_clk) begin/always_ff @(posedge clk) if (p2_valid) begin/' \
         -e 's/always_ff @(posedge p4_clk) begin/always_ff @(posedge clk) if (p3_valid) begin/' \
         "$out/$side/syg_bank_pipe.sv"
  gated=$(grep -c 'always_ff @(posedge clk) if (p[123]_valid) begin' "$out/$side/syg_bank_pipe.sv" || true)
  if [ "$gated" -ne 3 ]; then
    echo "bank_mutant_equiv: $gated of 3 gated register groups found" >&2
    exit 2
  fi
done

# Apply the survivor to the gate copy
case $number in
  3)
    sed -i 's/(ahead_set\[way\] \&\& ahead_insert)/(ahead_set[way] \&\& 1'"'"'b1)/' "$out/gate/syg_bank_choose.sv"
    ;;
  15)
    sed -i 's/\.ahead_insert     (p4_insert_new),/.ahead_insert     (1'"'"'b1),/' "$out/gate/syg_bank_pipe.sv"
    ;;
  none)
    ;;
  *)
    echo "bank_mutant_equiv: no proof for survivor $number" >&2
    exit 2
    ;;
esac
changed=$(diff -r "$out/gold" "$out/gate" | grep -c '^>' || true)
if [ "$number" != none ] && [ "$changed" -ne 1 ]; then
  echo "bank_mutant_equiv: survivor $number changed $changed lines, expected 1" >&2
  exit 2
fi
diff -r "$out/gold" "$out/gate" || true

# Leave the p4 decision unpaired: it differs in cycles without an op at p4, when no register takes it
cat > "$out/unpaired.txt" <<NAMES
u_choose.equal_now
u_choose.stamped_now
u_choose.live_now
u_choose.current_now
u_choose.order
u_choose.hits
u_choose.hit_first
u_choose.empty
u_choose.empty_first
u_choose.oldest
u_choose.victim
u_choose.any_empty
u_choose.refresh
u_choose.hit
u_choose.insert_new
u_choose.evict
u_choose.set_way
u_choose.cleared
u_choose.tag_write
u_choose.age_write
hit
insert_new
evict
set_way
cleared
tag_write
age_write
new_tag_row
new_age_row
NAMES

# Read both sides, pair their remaining signals by name and prove every pair by induction
cat > "$out/equiv.ys" <<YOSYS
read_verilog -sv -lib $out/clock_gate_stub.v
read_slang --top syg_bank_pipe $out/gold/syg_bank_pipe.sv $out/gold/syg_bank_choose.sv $out/gold/syg_bank_match.sv $out/gold/syg_bank_lane.sv $out/gold/syg_bank_sweep.sv rtl/common/syg_clock_gate.sv
hierarchy -top syg_bank_pipe
proc
chformal -remove
flatten
opt_clean
rename syg_bank_pipe gold
design -stash gold
read_verilog -sv -lib $out/clock_gate_stub.v
read_slang --top syg_bank_pipe $out/gate/syg_bank_pipe.sv $out/gate/syg_bank_choose.sv $out/gate/syg_bank_match.sv $out/gate/syg_bank_lane.sv $out/gate/syg_bank_sweep.sv rtl/common/syg_clock_gate.sv
hierarchy -top syg_bank_pipe
proc
chformal -remove
flatten
opt_clean
rename syg_bank_pipe gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist $out/unpaired.txt gold gate equiv
hierarchy -top equiv
opt_clean
equiv_simple -seq $depth
equiv_induct -seq $depth
equiv_status -assert
YOSYS
cat > "$out/clock_gate_stub.v" <<STUB
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
STUB
echo "proving survivor $number against the pipeline, induction depth $depth"
# An undecided proof fails: the run is stopped after EQUIV_TIMEOUT seconds (default 900)
status=0
timeout "${EQUIV_TIMEOUT:-900}" yosys -q -l "$out/equiv.log" -s "$out/equiv.ys" || status=$?
if [ $status -ne 0 ]; then
  echo "survivor $number: not proved (exit $status; 124 is the time limit)"
  exit 1
fi
grep -E 'Found [0-9]+ \$equiv cells|proven|unproven' "$out/equiv.log" | tail -n 5
echo "survivor $number: equivalent"
