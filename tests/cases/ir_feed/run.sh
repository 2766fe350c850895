#!/usr/bin/env bash
# The IR feed check must fail on a feed table whose VDD points are moved by half a bump pitch.
# Run from the project's root; TOP_IR_DB names a database with the top's grid.
set -euo pipefail
case_dir=tests/cases/ir_feed
db=${TOP_IR_DB:-build/mcr/results/asap7/mcr/base/6_final.odb}
table=signoff/mcr_power.toml
work=build/ir_feed_case
mkdir -p $work
log=$work/check_bad.log

test -f "$db" || { echo "ir_feed: $db is missing"; exit 1; }
test -f "$table" || { echo "ir_feed: $table is missing"; exit 1; }
python3 $case_dir/shift.py $table $work/shifted.toml

if make --no-print-directory ir-feed TOP_IR_DB="$db" IR_FEED_TOML=$work/shifted.toml > "$log" 2>&1; then
  echo "ir_feed: the check passed a shifted feed table"
  exit 1
fi
missing=0
while IFS= read -r line; do
  if ! grep -qF -- "$line" "$log"; then
    echo "ir_feed: missing '$line'"
    missing=1
  fi
done < $case_dir/expected.txt
if [ $missing -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
