#!/usr/bin/env bash
# Flat timing must fail on two broken inputs, each with its expected messages: a top that is only
# placed, so no parasitics can be extracted, and constraints whose core clock is 5% faster.
# Run from the project's root; the second case needs the routed top and slice. TOP_WORK may name
# another work folder of the top for the placed database.
set -uo pipefail
case_dir=tests/cases/flat_timing
work=build/flat_timing_cases
top_work=${TOP_WORK:-build/mcr}
placed=$top_work/results/asap7/mcr/base/3_place.odb
passed=0
failed=0

expect_failure() {
  local name=$1 log=$2 expected=$3
  shift 3
  if make --no-print-directory flat-timing FLAT_WORK=$work/$name "$@" > "$log" 2>&1; then
    echo "flat_timing $name: the check passed a broken input"
    failed=$((failed + 1))
    return
  fi
  local missing=0
  while IFS= read -r line; do
    if ! grep -qF -- "$line" "$log"; then
      echo "flat_timing $name: missing '$line'"
      missing=1
    fi
  done < "$expected"
  if [ $missing -ne 0 ]; then
    failed=$((failed + 1))
  else
    echo "flat_timing $name: failed as expected"
    passed=$((passed + 1))
  fi
}

mkdir -p $work

# UNROUTED TOP
if [ -f "$placed" ]; then
  expect_failure unrouted $work/unrouted.log $case_dir/unrouted.txt \
    FLAT_TOP_DB="$placed" FLAT_MODES=func FLAT_CORNERS=slow
else
  echo "flat_timing unrouted: $placed is missing"
  failed=$((failed + 1))
fi

# FASTER CLOCK
# 900 ps in place of 943 in both levels' constraints
sed 's/^set core_period 943$/set core_period 900/' flow/mcr/mcr.sdc > $work/mcr_900.sdc
sed 's/^set period 943$/set period 900/' flow/mcr_slice/mcr_slice.sdc > $work/mcr_slice_900.sdc
if cmp -s flow/mcr/mcr.sdc $work/mcr_900.sdc || cmp -s flow/mcr_slice/mcr_slice.sdc $work/mcr_slice_900.sdc; then
  echo "flat_timing faster_clock: no period line to change in the constraints"
  failed=$((failed + 1))
else
  expect_failure faster_clock $work/faster_clock.log $case_dir/faster_clock.txt \
    FLAT_SDC=$work/mcr_900.sdc FLAT_SLICE_SDC=$work/mcr_slice_900.sdc FLAT_MODES=func FLAT_CORNERS=slow
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
