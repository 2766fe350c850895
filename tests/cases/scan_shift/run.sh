#!/usr/bin/env bash
# The scan shift simulation must fail on a copy of the routed slice with two broken chains.
# SLICE_DB names the good database, and its chain report is read from beside it.
set -uo pipefail
case_dir=tests/cases/scan_shift
good=${SLICE_DB:-build/flow/results/asap7/mcr_slice/base/6_final.odb}
chains=$(dirname "$good")/scan_chains.txt
work=${SCAN_SHIFT_WORK:-build/scan_shift}_bad
bad=$work/slice_bad.odb
log=$work/scan_shift.log

test -f "$good" || { echo "scan_shift case: $good is missing"; echo "0 passed, 1 failed"; exit 1; }
test -f "$chains" || { echo "scan_shift case: $chains is missing"; echo "0 passed, 1 failed"; exit 1; }
mkdir -p "$work"
if ! GOOD_DB=$good BAD_DB=$bad CHAINS=$chains openroad -no_init -no_splash -exit $case_dir/break.tcl \
    > "$work/break.log" 2>&1 || [ ! -f "$bad" ]; then
  echo "scan_shift case: break.tcl failed, see $work/break.log"
  echo "0 passed, 1 failed"
  exit 1
fi
grep -E '^chain [01] ' "$work/break.log"

if python3 flow/checks/scan_shift.py --levels mcr_slice --slice-db "$bad" --slice-chains "$chains" \
    --work "$work" > "$log" 2>&1; then
  cat "$log"
  echo "scan_shift case: the check passed a broken database"
  echo "0 passed, 1 failed"
  exit 1
fi
cat "$log"
missing=0
while IFS= read -r line; do
  if ! grep -qF -- "$line" "$log"; then
    echo "scan_shift case: missing '$line'"
    missing=1
  fi
done < $case_dir/expected.txt
if grep -q 'could not run' "$log" || [ $missing -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
