#!/bin/bash
# ---------------------------------------------------------------------------
# run_faults.sh
# Runs the testbench on designs with one known fault each
# ---------------------------------------------------------------------------
# Each NAME.sed names the RTL file it changes, the runs that must fail and
# the message that must show it: an error line of the bench or of a failed
# assertion.
# The changed copy is built under build/tb/faults/NAME. Exit 1 when a fault
# escapes, or when a script no longer changes its file.
set -u
cd "$(dirname "$0")/../../.."
root=$PWD
status=0
. tools/tools.sh

for script in tests/cases/bench_faults/*.sed; do
  name=$(basename "$script" .sed)
  target=$(sed -n 's/^# file: //p' "$script")
  runs=$(sed -n 's/^# runs: //p' "$script")
  expect=$(sed -n 's/^# expect: //p' "$script")
  work=build/tb/faults/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl models tb "$work"/
  sed -f "$script" "$target" > "$work/$target"
  if cmp -s "$target" "$work/$target"; then
    echo "FAULT $name: the script does not change $target"
    status=1
    continue
  fi

  caught=0
  for run in $runs; do
    (cd "$work" && run_bench "$root/$work/run.log" $run +period_ns=0.7407)
    if grep -i "error" "$work/run.log" | grep -q "$expect"; then
      caught=1
    fi
  done
  if [ $caught -eq 1 ]; then
    echo "FAULT $name: caught by $runs ($(grep -i 'error' "$work/run.log" | grep -m1 "$expect"))"
  else
    echo "FAULT $name: escaped $runs"
    status=1
  fi
done
exit $status
