#!/usr/bin/env bash
# The four-state run must fail on a copy of the RTL whose channel valid register has no reset.
set -uo pipefail
case_dir=tests/cases/four_state
work=${FOUR_STATE_WORK:-build/four_state}_bad
log=$work.log

mkdir -p "$(dirname "$log")"
if FOUR_STATE_WORK=$work tests/four_state/run.sh $case_dir/lost_reset.patch > "$log" 2>&1; then
  echo "four_state case: the run passed the broken RTL"
  echo "0 passed, 1 failed"
  exit 1
fi
cat "$log"
missing=0
while IFS= read -r line; do
  if ! grep -qF -- "$line" "$log"; then
    echo "four_state case: missing '$line'"
    missing=1
  fi
done < $case_dir/expected.txt
if grep -q 'could not run' "$log" || [ $missing -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
