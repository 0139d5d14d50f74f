#!/bin/sh
# Bank survivor runs on a mutated copy of the RTL
# usage: tests/bank_mutant_kill.sh NUMBER|none OUT_DIR RUN... (runs as in tb/bank.mk, plusargs joined by commas)
# BANK_MODELS and THREADS in the environment reach tb/bank.mk, for example a macro model with a stuck cell.

set -eu

number=$1
out=$2
shift 2
runs="$*"

# Pick the file and the edit of each survivor
case $number in
  3)
    file=rtl/bank/syg_bank_choose.sv
    old='(ahead_set[way] \&\& ahead_insert)'
    new='(ahead_set[way] \&\& 1'"'"'b1)'
    ;;
  11)
    file=rtl/common/syg_march_sp.sv
    old='assign all_one\[macro\] = (rdata\[macro\] == '"'"'1);'
    new='assign all_one[macro] = ((rdata[macro] | ((macro == 4) ? (128'"'"'d1 << 79) : 128'"'"'d0)) == '"'"'1);'
    ;;
  15)
    file=rtl/bank/syg_bank_pipe.sv
    old='\.ahead_insert     (p4_insert_new),'
    new='.ahead_insert     (1'"'"'b1),'
    ;;
  17)
    file=rtl/bank/syg_bank_choose.sv
    old='(live\[way\] \&\& !ahead_cleared\[way\])'
    new='(live[way] \&\& 1'"'"'b1)'
    ;;
  none)
    file=
    ;;
  *)
    echo "bank_mutant_kill: no survivor numbered $number" >&2
    exit 2
    ;;
esac

# Copy the RTL and apply the edit, which must change exactly one line
rm -rf "$out/rtl"
mkdir -p "$out"
cp -r rtl "$out/rtl"
if [ -n "$file" ]; then
  sed -i "s/$old/$new/" "$out/$file"
  changed=$(diff "$file" "$out/$file" | grep -c '^>' || true)
  if [ "$changed" -ne 1 ]; then
    echo "bank_mutant_kill: mutant $number changed $changed lines of $file, expected 1" >&2
    exit 2
  fi
  echo "mutant $number in $out/$file:"
  diff "$file" "$out/$file" || true
else
  echo "unmodified RTL in $out/rtl"
fi

# Build the partition testbench on the copy and run
rtl_files=$(ls "$out"/rtl/common/*.sv "$out"/rtl/bank/*.sv | tr '\n' ' ')
make -f tb/bank.mk BUILD="$out" BANK_RTL="$rtl_files" BANK_BENCH_RUNS="$runs" bench-bank
