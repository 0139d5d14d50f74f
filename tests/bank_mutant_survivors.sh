#!/bin/sh
# Kill or prove each survivor of the bank's mutation check
# usage: tests/bank_mutant_survivors.sh OUT_DIR "STUCK_MODELS"

set -u

out=$1
stuck_models=$2
failed=0

# Expect a run to pass on the real RTL and fail on the mutant
kill() {
  number=$1
  run=$2
  models=$3
  label=$4
  if [ -n "$models" ]; then
    export BANK_MODELS="$models"
  else
    unset BANK_MODELS
  fi
  echo "== $label: $run on the unmodified RTL"
  if tests/bank_mutant_kill.sh none "$out/real_$label" "$run" > "$out/real_$label.log" 2>&1; then
    tail -n 1 "$out/real_$label.log"
  else
    tail -n 5 "$out/real_$label.log"
    echo "FAIL $label: $run fails on the unmodified RTL"
    failed=1
  fi
  echo "== $label: $run with survivor $number"
  if tests/bank_mutant_kill.sh "$number" "$out/mutant_$number" "$run" > "$out/mutant_$number.log" 2>&1; then
    tail -n 1 "$out/mutant_$number.log"
    echo "FAIL $label: survivor $number passes $run"
    failed=1
  else
    grep -h '^FAIL' "$out/mutant_$number/bench/syg_bank/$run.log" | head -n 3
    tail -n 2 "$out/mutant_$number.log" | head -n 1
    echo "survivor $number killed by $run"
  fi
}

mkdir -p "$out"
kill 17 test=lifetime_raise "" lifetime_raise
kill 11 test=bist,broken_macro=4 "$stuck_models" stuck_age_cell

# Prove the two survivors that no input can show
for number in 3 15; do
  echo "== survivor $number: equivalence of the pipeline"
  if ! tests/bank_mutant_equiv.sh "$number" "$out/equiv_$number"; then
    echo "FAIL survivor $number: not proved equivalent"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "bank-mutants: PASS"
else
  echo "bank-mutants: FAIL"
fi
exit $failed
